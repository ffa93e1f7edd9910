# EQUIVALENCE
# eqcheck proves the netlist of the placed database against the RTL. It refuses a path through
# a symbolic link and inputs in its own folder, so it runs in the resolved folder with every
# input in in/ below it.
#
# The proof holds scan_en at 0 and leaves the scan outputs out, because the chains exist only
# in the layout. Pads are compared at their pins, so a constant on the scan_en port would stop
# at its pad, and both designs get that pad replaced by a wire. The synthesis stages are not
# given as hints: with these changes their boxes no longer match, and the proof needs none.
EQUIV_DIR     = $(PROJECT_DIR)/build/equiv/placed
EQUIV_THREADS = 4
EQUIV_REMOVED_PORTS = scan_out
EQUIV_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS    = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(EQUIV_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                $(foreach size,2048x64 1024x64 512x64,$(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIBERTY = $(subst $(equiv_space),$(equiv_comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

.PHONY: equiv
equiv: $(BUILD)/placed.def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

	# placed netlist
	EQUIV_DB=$(RESULTS)/3_4_place_resized.odb EQUIV_NETLIST=$(EQUIV_DIR)/in/laoag_dp_placed.v \
	  EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
	  $(LAYOUT_RUN) $(PROJECT_DIR)/tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }

	# reference
	$(SYNTH_TOOL) ref --top laoag_dp $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  $(if $(LANES),-G LANES=$(LANES)) \
	  -o $(EQUIV_DIR)/in/laoag_dp_ref.v --findings $(EQUIV_DIR)/findings.txt $(RTL) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

	# scan_en pad
	for design in laoag_dp_ref laoag_dp_placed; do \
	  awk -f $(PROJECT_DIR)/tools/equiv_pad_bypass.awk $(EQUIV_DIR)/in/$$design.v > $(EQUIV_DIR)/$$design.v \
	    && mv $(EQUIV_DIR)/$$design.v $(EQUIV_DIR)/in/$$design.v || exit 1; \
	done

	# proof
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  $(PROJECT_DIR)/tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  grep "Verdict:" $(EQUIV_DIR)/eqcheck.out | sed 's/^.*Verdict: //' | tee $(EQUIV_DIR)/verdict.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(EQUIV_DIR)/eqcheck.out; echo "equiv: eqcheck exit $$status"; exit 1; fi
