.PHONY: gds

# SEAL RING AND FILL
# The kit's seal ring is drawn to the die of the final DEF, then merged with the fill into
# the top cell of a copy of the flow's GDS. The flow's own 6_final.gds is left as it is.
KIT_KLAYOUT  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_BUILD    = $(BUILD)/gds
SEAL_RING    = $(GDS_BUILD)/seal_ring.gds
SEALED_GDS   = $(RESULTS)/6_final_sealed.gds
FILL_THREADS ?= 4
PYTHON_EXE   ?= python3

$(SEAL_RING): $(RESULTS)/6_final.gds
	@mkdir -p $(GDS_BUILD)
	die=$$(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  /^DIEAREA/ { print $$3 / units, $$4 / units, ($$7 - $$3) / units, ($$8 - $$4) / units; exit }' \
	  $(RESULTS)/6_final.def); \
	[ -n "$$die" ] || { echo "gds: no DIEAREA in $(RESULTS)/6_final.def"; exit 1; }; \
	set -- $$die; \
	cd $(GDS_BUILD) && PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
	  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd offset_x=$$1 -rd offset_y=$$2 -rd width=$$3 -rd height=$$4 \
	  -rd output=$@ > $(GDS_BUILD)/seal_ring.log 2>&1 || { tail -20 $(GDS_BUILD)/seal_ring.log; exit 1; }
	@test -s $@ || { echo "gds: the seal ring script wrote no $@"; exit 1; }

$(SEALED_GDS): $(RESULTS)/6_final.gds $(SEAL_RING) $(PROJECT_DIR)/scripts/metal_fill.py
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/metal_fill.py --input $(RESULTS)/6_final.gds --seal-ring $(SEAL_RING) \
	  --output $(GDS_BUILD)/6_final_sealed.gds --top laoag_dp --threads $(FILL_THREADS) \
	  > $(GDS_BUILD)/fill.log 2>&1 || { tail -20 $(GDS_BUILD)/fill.log; exit 1; }
	mv $(GDS_BUILD)/6_final_sealed.gds $@
	@grep "^metal_fill: wrote" $(GDS_BUILD)/fill.log

gds: $(SEALED_GDS)
