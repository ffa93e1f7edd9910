# NETLIST SIMULATION
# The netlist is written from the latest layout database of the build and simulated with the
# kit's cell models, a model of the clock gate and the SRAM macros' behavioural models.
include $(PROJECT_DIR)/tools/netlist_sim.mk

SIM_DIR      = $(BUILD)/netlist_sim
SIM_NETLIST  = $(SIM_DIR)/laoag_dp.v
SIM_CELLS    = $(SIM_DIR)/cells.v
SRAM_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_LIBRARY  = $(SIM_CELLS) $(PROJECT_DIR)/tests/scan/clock_gate_model.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,2048x64 1024x64 512x64,$(SRAM_MODELS)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
SCAN_DIR     = $(SIM_DIR)/scan
SCAN_CHECK   = python3 $(PROJECT_DIR)/tests/scan/check_chains.py --chains $(BUILD)/scan_chains.tsv \
  --models $(SIM_CELLS)
XPROP_DIR    = $(SIM_DIR)/xprop

.PHONY: sim-models sim-netlist scan-sim scan-sim-selftest xprop-sim xprop-sim-rtl xprop-sim-selftest

sim-models:
	@mkdir -p $(SIM_DIR)
	@$(SIM_MODELS) $(SIM_CELLS) > $(SIM_DIR)/cells.log 2>&1 || { cat $(SIM_DIR)/cells.log; exit 1; }

# The netlist is written again on every call, from the last stage that the build has reached.
sim-netlist: sim-models
	@db=; for stage in 6_final 5_route 4_cts 3_4_place_resized; do \
	  if [ -f $(RESULTS)/$$stage.odb ]; then db=$(RESULTS)/$$stage.odb; break; fi; \
	done; \
	if [ -z "$$db" ]; then echo "sim-netlist: no laid-out database in $(RESULTS)"; exit 1; fi; \
	echo "sim-netlist: $$db"; echo "$$db" > $(SIM_DIR)/netlist_source.txt; \
	NETLIST_DB=$$db NETLIST_OUT=$(SIM_NETLIST) $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/write_netlist.tcl \
	  > $(SIM_DIR)/netlist.log 2>&1 || { tail -20 $(SIM_DIR)/netlist.log; exit 1; }

# A self-test case must fail with the expected message, which the unchanged netlist must not show.
# $(call expect_miss,FOLDER,CASE,PATTERN,TARGET)
define expect_miss
	@if [ "$$(cat $(1)/$(2).status)" = 0 ]; then echo "$(4): $(2): the check passed"; exit 1; fi; \
	if ! grep -Eq '$(3)' $(1)/$(2).log; then echo "$(4): $(2): no '$(3)'"; exit 1; fi; \
	if grep -Eq '$(3)' $(1)/unchanged.log; then echo "$(4): $(2): the unchanged netlist shows '$(3)' too"; exit 1; fi; \
	echo "$(4): $(2): caught, $$(grep -Ec '$(3)' $(1)/$(2).log) x '$(3)'"
endef

# SCAN SHIFT
# The chain file is first held against the netlist's registers and gives the run length. The
# judgement then takes the chain lengths that the simulation measured.
# $(call scan_run,NETLIST,CASE)
define scan_run
	@$(SCAN_CHECK) --netlist $(1) --plusargs $(SCAN_DIR)/$(2).plusargs > $(SCAN_DIR)/$(2).log 2>&1; \
	printf '%s\n' $(SIM_LIBRARY) $(1) $(PROJECT_DIR)/tests/scan/scan_tb.sv > $(SCAN_DIR)/$(2).f; \
	cat $(SCAN_DIR)/$(2).plusargs >> $(SCAN_DIR)/$(2).f 2>/dev/null; \
	start=$$(date +%s); \
	$(call sim_run,$(SCAN_DIR)/$(2).f,scan_tb,$(SCAN_DIR)/$(2).sim.log); simulation=$$?; \
	echo "simulation: exit $$simulation in $$(( $$(date +%s) - start )) s, log $(SCAN_DIR)/$(2).sim.log" \
	  >> $(SCAN_DIR)/$(2).log; \
	$(SCAN_CHECK) --netlist $(1) --log $(SCAN_DIR)/$(2).sim.log >> $(SCAN_DIR)/$(2).log 2>&1; judgement=$$?; \
	if [ $$simulation -eq 0 ] && [ $$judgement -eq 0 ]; then echo 0; else echo 1; fi > $(SCAN_DIR)/$(2).status
endef

scan-sim: sim-netlist
	@mkdir -p $(SCAN_DIR)
	$(call scan_run,$(SIM_NETLIST),netlist)
	@sed -n '/^simulation:/,$$p' $(SCAN_DIR)/netlist.log
	@[ "$$(cat $(SCAN_DIR)/netlist.status)" = 0 ] || { echo "scan-sim: failed, see $(SCAN_DIR)"; exit 1; }

scan-sim-selftest: sim-netlist
	rm -rf $(SCAN_DIR)/selftest
	mkdir -p $(SCAN_DIR)/selftest
	$(call scan_run,$(SIM_NETLIST),selftest/unchanged)

	# the middle registers of chains 1 and 2 swap their scan data
	python3 $(PROJECT_DIR)/tests/scan/break_chain.py --netlist $(SIM_NETLIST) --chains $(BUILD)/scan_chains.tsv \
	  --fault swap --out $(SCAN_DIR)/selftest/swap.v
	$(call scan_run,$(SCAN_DIR)/selftest/swap.v,selftest/swap)

	# the head of chain 3 loses its scan data
	python3 $(PROJECT_DIR)/tests/scan/break_chain.py --netlist $(SIM_NETLIST) --chains $(BUILD)/scan_chains.tsv \
	  --fault open --out $(SCAN_DIR)/selftest/open.v
	$(call scan_run,$(SCAN_DIR)/selftest/open.v,selftest/open)

	$(call expect_miss,$(SCAN_DIR)/selftest,swap,CHAIN 1 LENGTH [0-9]+: FAIL,scan-sim-selftest)
	$(call expect_miss,$(SCAN_DIR)/selftest,swap,CHAIN 2 LENGTH [0-9]+: FAIL,scan-sim-selftest)
	$(call expect_miss,$(SCAN_DIR)/selftest,open,CHAIN 3: FAIL. the marker never reached scan_out.3.,scan-sim-selftest)
	$(call expect_miss,$(SCAN_DIR)/selftest,open,FAIL +length sum,scan-sim-selftest)
	@echo "scan-sim-selftest: every broken chain was caught"

# SCAN CAPTURE
# Sixteen patterns are shifted in, each captured in one clk cycle with scan_en low and shifted out.
# capture_check.py works out the captured state from the netlist and the cells' Liberty
# functions and compares it with what came out; it also fails on a register that clk does not
# reach in test mode and on a reset pin that is not high in the capture state.
CAPTURE_DIR     = $(SIM_DIR)/capture
CAPTURE_LIBERTY = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CAPTURE_CHECK   = python3 $(PROJECT_DIR)/tests/scan/capture_check.py --chains $(BUILD)/scan_chains.tsv \
  --liberty $(CAPTURE_LIBERTY)
CAPTURE_PATTERNS = 16

# $(call capture_run,SIMULATED NETLIST,CASE,JUDGED NETLIST)
define capture_run
	@$(CAPTURE_CHECK) --netlist $(3) --patterns $(CAPTURE_PATTERNS) --plusargs $(CAPTURE_DIR)/$(2).plusargs \
	  > $(CAPTURE_DIR)/$(2).log 2>&1; \
	printf '%s\n' $(SIM_LIBRARY) $(1) $(PROJECT_DIR)/tests/scan/capture_tb.sv > $(CAPTURE_DIR)/$(2).f; \
	cat $(CAPTURE_DIR)/$(2).plusargs >> $(CAPTURE_DIR)/$(2).f 2>/dev/null; \
	start=$$(date +%s); \
	$(call sim_run,$(CAPTURE_DIR)/$(2).f,capture_tb,$(CAPTURE_DIR)/$(2).sim.log); simulation=$$?; \
	echo "simulation: exit $$simulation in $$(( $$(date +%s) - start )) s, log $(CAPTURE_DIR)/$(2).sim.log" \
	  >> $(CAPTURE_DIR)/$(2).log; \
	$(CAPTURE_CHECK) --netlist $(3) --log $(CAPTURE_DIR)/$(2).sim.log >> $(CAPTURE_DIR)/$(2).log 2>&1; judgement=$$?; \
	if [ $$simulation -eq 0 ] && [ $$judgement -eq 0 ]; then echo 0; else echo 1; fi > $(CAPTURE_DIR)/$(2).status
endef

.PHONY: capture-sim capture-sim-selftest
capture-sim: sim-netlist
	@mkdir -p $(CAPTURE_DIR)
	$(call capture_run,$(SIM_NETLIST),netlist,$(SIM_NETLIST))
	@sed -n '/^simulation:/,$$p' $(CAPTURE_DIR)/netlist.log
	@[ "$$(cat $(CAPTURE_DIR)/netlist.status)" = 0 ] || { echo "capture-sim: failed, see $(CAPTURE_DIR)"; exit 1; }

# The faulty netlists are simulated and judged against the unchanged one.
capture-sim-selftest: sim-netlist
	rm -rf $(CAPTURE_DIR)/selftest
	mkdir -p $(CAPTURE_DIR)/selftest
	$(call capture_run,$(SIM_NETLIST),selftest/unchanged,$(SIM_NETLIST))

	# the PCM clock mux's select tied low: the PCM registers miss clk in test mode
	python3 $(PROJECT_DIR)/tests/scan/capture_fault.py --netlist $(SIM_NETLIST) --fault mux \
	  --out $(CAPTURE_DIR)/selftest/mux.v
	$(call capture_run,$(CAPTURE_DIR)/selftest/mux.v,selftest/mux,$(CAPTURE_DIR)/selftest/mux.v)

	# one register's data inverted in the simulated netlist only
	python3 $(PROJECT_DIR)/tests/scan/capture_fault.py --netlist $(SIM_NETLIST) --fault invert \
	  --out $(CAPTURE_DIR)/selftest/invert.v
	$(call capture_run,$(CAPTURE_DIR)/selftest/invert.v,selftest/invert,$(SIM_NETLIST))

	$(call expect_miss,$(CAPTURE_DIR)/selftest,mux,^UNCLOCKED pattern [0-9]+ u_core.u_pcm,capture-sim-selftest)
	$(call expect_miss,$(CAPTURE_DIR)/selftest,invert,^MISMATCH pattern [0-9]+ chain [0-9]+ position [0-9]+ u_core.u_regs.bus_rdata.0.,capture-sim-selftest)
	@echo "capture-sim-selftest: both faults were caught"

# FAULT COVERAGE
# Single stuck-at coverage of random capture patterns, from capture_check.py's model of the
# netlist that capture-sim simulates; nothing is simulated. There is no bar: the figure is a
# measurement. FAULTS is a sample size or all.
FAULT_DIR      = $(SIM_DIR)/faults
FAULTS         ?= all
FAULT_PATTERNS ?= 32
FAULT_COVERAGE  = python3 $(PROJECT_DIR)/tests/scan/fault_coverage.py --netlist $(SIM_NETLIST) \
  --chains $(BUILD)/scan_chains.tsv --liberty $(CAPTURE_LIBERTY)

.PHONY: fault-coverage fault-coverage-selftest
fault-coverage: sim-netlist
	@mkdir -p $(FAULT_DIR)
	@$(FAULT_COVERAGE) --faults $(FAULTS) --patterns $(FAULT_PATTERNS) --check-full 50 \
	  > $(FAULT_DIR)/coverage.log 2>&1; status=$$?; cat $(FAULT_DIR)/coverage.log; exit $$status

# A register fed by another through buffers must be caught, and the output faults of a buffer
# added to a copy of the netlist, driving nothing, must not.
fault-coverage-selftest: sim-netlist
	rm -rf $(FAULT_DIR)/selftest
	mkdir -p $(FAULT_DIR)/selftest
	@$(FAULT_COVERAGE) --selftest $(FAULT_DIR)/selftest > $(FAULT_DIR)/selftest.log 2>&1; status=$$?; \
	  cat $(FAULT_DIR)/selftest.log; exit $$status

# FOUR-STATE SIMULATION
# $(call xprop_run,SOURCES,CASE)
define xprop_run
	@printf '%s\n' $(SIM_LIBRARY) $(1) $(PROJECT_DIR)/tests/xprop/xprop_tb.sv > $(XPROP_DIR)/$(2).f; \
	start=$$(date +%s); \
	$(call sim_run,$(XPROP_DIR)/$(2).f,xprop_tb,$(XPROP_DIR)/$(2).log); status=$$?; \
	echo "simulation: exit $$status in $$(( $$(date +%s) - start )) s" >> $(XPROP_DIR)/$(2).log; \
	if [ $$status -eq 0 ] && ! grep -q '^XPROP PASS' $(XPROP_DIR)/$(2).log; then status=1; fi; \
	echo $$status > $(XPROP_DIR)/$(2).status
endef

xprop-sim: sim-netlist
	@mkdir -p $(XPROP_DIR)
	$(call xprop_run,$(SIM_NETLIST),netlist)
	@grep -E 'UNKNOWN|UNWATCHED|XPROP|simulation:' $(XPROP_DIR)/netlist.log
	@[ "$$(cat $(XPROP_DIR)/netlist.status)" = 0 ] || { echo "xprop-sim: failed, see $(XPROP_DIR)/netlist.log"; exit 1; }

xprop-sim-rtl: sim-models
	@mkdir -p $(XPROP_DIR)
	$(call xprop_run,$(RTL),rtl)
	@grep -E 'UNKNOWN|UNWATCHED|XPROP|simulation:' $(XPROP_DIR)/rtl.log
	@[ "$$(cat $(XPROP_DIR)/rtl.status)" = 0 ] || { echo "xprop-sim-rtl: failed, see $(XPROP_DIR)/rtl.log"; exit 1; }

xprop-sim-selftest: sim-netlist
	rm -rf $(XPROP_DIR)/selftest
	mkdir -p $(XPROP_DIR)/selftest
	$(call xprop_run,$(SIM_NETLIST),selftest/unchanged)

	# the host_clk register loses its reset
	python3 $(PROJECT_DIR)/tests/xprop/cut_reset.py --netlist $(SIM_NETLIST) \
	  --register 'u_core\.u_host\.host_clk\$$\S*' --out $(XPROP_DIR)/selftest/cut.v
	$(call xprop_run,$(XPROP_DIR)/selftest/cut.v,selftest/cut)

	$(call expect_miss,$(XPROP_DIR)/selftest,cut,^UNKNOWN host_clk ,xprop-sim-selftest)
	@echo "xprop-sim-selftest: the cut reset was caught"
