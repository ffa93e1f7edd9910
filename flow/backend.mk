.PHONY: cts grt route finish routed-image clock-report clock-report-selftest

CLOCK_REPORT = $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/clock_report.tcl
FAST_LIBS    = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach size,2048x64 1024x64 512x64,$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_fast_1p32V_m55C.lib)
CLOCK_REPORT_LIBS = CLOCK_REPORT_SLOW_LIBS="$(SLOW_LIBS)" CLOCK_REPORT_FAST_LIBS="$(FAST_LIBS)" \
  CLOCK_REPORT_SDC=$(FLOW_SDC) CLOCK_REPORT_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
  CLOCK_REPORT_RCX=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
  CLOCK_REPORT_SPEF_DIR=$(PROJECT_DIR)/build/signoff/laoag_dp/parasitics

# CLOCK TREE
# Detailed placement of the repaired placement, then the trunk, the tree and the repair on it.
CTS_INPUTS = $(STAMPS)/place.sum $(FLOW_SDC) $(addprefix $(PROJECT_DIR)/,flow/config.mk flow/detail_place.tcl flow/cts.tcl \
  tools/clock_tree.tcl)

$(STAMPS)/cts.sum: $(BUILD)/placed.def FORCE
	$(call stamp,$@,$(CTS_INPUTS),$(shell $(LAYOUT_TOOL) --version))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(FLOW) do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts \
	  > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }

cts: $(RESULTS)/4_cts.odb
	CLOCK_REPORT_DB=$(RESULTS)/4_cts.odb CLOCK_REPORT_STAGE=cts \
	  CLOCK_REPORT_OUT=$(BUILD)/clock_report_cts.rst $(CLOCK_REPORT_LIBS) $(CLOCK_REPORT) \
	  > $(BUILD)/clock_report_cts.log 2>&1; status=$$?; grep -E "^(MISS|PASS|Error)" $(BUILD)/clock_report_cts.log; \
	  [ $$status -eq 0 ]

# GLOBAL ROUTE
GRT_INPUTS = $(STAMPS)/cts.sum $(PROJECT_DIR)/flow/global_route.tcl

$(STAMPS)/grt.sum: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$(GRT_INPUTS),$(shell $(LAYOUT_TOOL) --version))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(FLOW) do-5_1_grt > $(BUILD)/grt.log 2>&1 || { tail -20 $(BUILD)/grt.log; exit 1; }

grt: $(RESULTS)/5_1_grt.odb

# DETAILED ROUTE
# Decap cells in the row gaps, detailed routing with its antenna repair, then the fill cells,
# then the ECO that reroutes the nets of flow/route_eco.tsv on the routed database.
ROUTE_INPUTS = $(STAMPS)/grt.sum $(addprefix $(PROJECT_DIR)/flow/,decap.tcl route_eco.tcl route_eco.tsv)

$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$@,$(ROUTE_INPUTS),$(shell $(LAYOUT_TOOL) --version))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	ECO_DB=$(RESULTS)/5_route.odb ECO_LIST=$(PROJECT_DIR)/flow/route_eco.tsv ECO_DRC=$(BUILD)/route_eco_drc.rpt \
	  $(LAYOUT_RUN) $(PROJECT_DIR)/flow/route_eco.tcl > $(BUILD)/route_eco.log 2>&1 \
	  || { rm -f $@; tail -20 $(BUILD)/route_eco.log; exit 1; }

route: $(RESULTS)/5_route.odb

# FINISH
# The final database, DEF and netlist, and the merged GDS, still without seal ring and metal
# fill. The layout tool's extraction stops on the pad nets, whose port, pad and bond pad meet
# only as overlapping pin shapes, so the final report runs without parasitics and sign-off
# extracts on its own.
$(STAMPS)/finish.sum: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$(STAMPS)/route.sum,$(shell $(LAYOUT_TOOL) --version))

$(RESULTS)/6_final.gds: $(STAMPS)/finish.sum
	$(FLOW) RCX_RULES= do-finish do-gds > $(BUILD)/finish.log 2>&1 || { tail -20 $(BUILD)/finish.log; exit 1; }

finish: $(RESULTS)/6_final.gds

# The routed picture shows Metal2 to Metal5 over the cells and macros.
$(BUILD)/routed.png: $(RESULTS)/6_final.gds
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_IMAGE=$@ \
	  LAYOUT_SHOW_LAYERS="Metal2 Metal3 Metal4 Metal5" LAYOUT_RESOLUTION=2 QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(PROJECT_DIR)/flow/layout_image.tcl > $(BUILD)/routed_image.log 2>&1

routed-image: $(BUILD)/routed.png

# CLOCK REPORT
# The report is read after the tree and after routing, each at both corners, into runs/. A
# stage that the build has not reached counts as a miss. The routed report reads the sign-off
# run's parasitics of the final layout, so it runs after the sign-off command.
CLOCK_REPORT_RUN ?=

clock-report:
	@status=0; for stage in cts route; do \
	  db=$(RESULTS)/4_cts.odb; if [ $$stage = route ]; then db=$(RESULTS)/5_route.odb; fi; \
	  if [ ! -f $$db ]; then echo "MISS $$stage: no $$db"; status=1; continue; fi; \
	  CLOCK_REPORT_DB=$$db CLOCK_REPORT_STAGE=$$stage CLOCK_REPORT_RUN=$(CLOCK_REPORT_RUN) \
	    CLOCK_REPORT_OUT=$(PROJECT_DIR)/runs/clock_report_$$stage.rst $(CLOCK_REPORT_LIBS) $(CLOCK_REPORT) \
	    > $(BUILD)/clock_report_$$stage.log 2>&1 || status=1; \
	  grep -E "^(MISS|PASS|Error)" $(BUILD)/clock_report_$$stage.log | sed "s/^/$$stage: /"; \
	done; [ $$status -eq 0 ]

# A skew limit of 0.01 ns must make the report fail and name the miss.
clock-report-selftest: $(RESULTS)/4_cts.odb
	@CLOCK_REPORT_DB=$(RESULTS)/4_cts.odb CLOCK_REPORT_STAGE=cts \
	  CLOCK_REPORT_OUT=$(BUILD)/clock_report_selftest.rst CLOCK_SKEW_LIMIT=0.01 $(CLOCK_REPORT_LIBS) \
	  $(CLOCK_REPORT) > $(BUILD)/clock_report_selftest.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "clock-report-selftest: the report passed a 0.01 ns skew limit"; exit 1; fi; \
	if ! grep -q "^MISS skew" $(BUILD)/clock_report_selftest.log; then \
	  echo "clock-report-selftest: no skew miss in $(BUILD)/clock_report_selftest.log"; exit 1; fi; \
	echo "clock-report-selftest: caught, $$(grep -c '^MISS skew' $(BUILD)/clock_report_selftest.log) x 'MISS skew'"
