PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_DIR)/tools/tools.mk

BUILD   ?= $(PROJECT_DIR)/build/laoag_dp
STAMPS   = $(BUILD)/stamps
RESULTS  = $(BUILD)/results/ihp-sg13g2/laoag_dp/base
NETLIST  = $(BUILD)/synth/laoag_dp.v
PAD_LIST ?= $(PROJECT_DIR)/flow/pads.tsv
FLOW_SDC ?= $(PROJECT_DIR)/constraints/laoag_dp_flow.sdc
RTL      ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
LANES    ?=
FLOW_EXTRA ?=

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(BUILD) PAD_LIST=$(PAD_LIST) \
  SDC_FILE=$(FLOW_SDC) LAYOUT_TOOL=$(LAYOUT_TOOL) LAYOUT_THREADS=$(LAYOUT_THREADS) $(LAYOUT_FLOW_ARGS) \
  $(FLOW_EXTRA)

LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(foreach size,2048x64 1024x64 512x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

.PHONY: all synth synth-units floorplan place clean check-floorplan check-floorplan-selftest check-floorplan-routed FORCE
all: place

# STAMPS
# A stage runs again only when the checksum of its inputs and settings changes. Each stamp is
# rewritten only when its content differs, so its date stands for the content.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# SYNTHESIS
$(STAMPS)/synth.sum: FORCE
	$(call stamp,$@,$(RTL) $(SYNTH_SCRIPT) $(FLOW_SDC),$(shell $(SYNTH_TOOL) --version) LANES=$(LANES))

$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(BUILD)/synth $(RESULTS)
	SYNTH_TOP=laoag_dp SYNTH_OUT=$(BUILD)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_PARAMETERS="$(if $(LANES),LANES=$(LANES))" SYNTH_SDC=$(FLOW_SDC) SYNTH_RTL="$(RTL)" \
	  $(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth > $(BUILD)/synth/1_synth.log 2>&1 || { tail -20 $(BUILD)/synth/1_synth.log; exit 1; }

synth: $(NETLIST)

# Count by unit, from a build that keeps the module borders; its netlist is not laid out.
synth-units:
	@mkdir -p $(BUILD)/synth_units
	SYNTH_TOP=laoag_dp SYNTH_OUT=$(BUILD)/synth_units SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_UNITS=1 \
	  SYNTH_PARAMETERS="$(if $(LANES),LANES=$(LANES))" SYNTH_SDC=$(FLOW_SDC) SYNTH_RTL="$(RTL)" \
	  $(SYNTH_RUN) > $(BUILD)/synth_units/synth.log 2>&1 || { tail -20 $(BUILD)/synth_units/synth.log; exit 1; }
	grep -A4 "^=== " $(BUILD)/synth_units/cells.txt | grep -E "^===|cells$$" | paste - - \
	  | awk '{print $$2, $$4}' > $(BUILD)/synth_units/module_counts.txt

# FLOORPLAN
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_SDC) $(PAD_LIST) $(LAYOUT_HOOKS) $(addprefix $(PROJECT_DIR)/flow/,config.mk scan_swap.tcl \
  floorplan.tcl pad_ring.tcl tracks.tcl fastroute.tcl macros.tcl regions.tcl pdn.tcl)

$(STAMPS)/floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS),$(shell $(LAYOUT_TOOL) --version) $(LAYOUT_FLOW_ARGS) $(FLOW_EXTRA))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(FLOW) do-floorplan > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	DEF_IN=$(RESULTS)/2_floorplan.odb DEF_OUT=$(BUILD)/floorplan.def $(LAYOUT_RUN) \
	  $(PROJECT_DIR)/flow/export_def.tcl > $(BUILD)/floorplan_def.log 2>&1
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(BUILD)/floorplan.def LAYOUT_IMAGE=$(BUILD)/floorplan.png \
	  LAYOUT_RESOLUTION=2 QT_QPA_PLATFORM=offscreen openroad -exit $(PROJECT_DIR)/flow/layout_image.tcl \
	  > $(BUILD)/floorplan_image.log 2>&1
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(BUILD)/floorplan.def LAYOUT_IMAGE=$(BUILD)/power_grid.png \
	  LAYOUT_SHOW_LAYERS="TopMetal1 TopMetal2" LAYOUT_RESOLUTION=2 QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(PROJECT_DIR)/flow/layout_image.tcl > $(BUILD)/power_grid_image.log 2>&1

floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
# Global placement and the first design repair, which buffers the long wires that global
# placement leaves; the early checks take the DEF of the repaired placement.
PLACE_INPUTS = $(STAMPS)/floorplan.sum $(FLOW_SDC) $(addprefix $(PROJECT_DIR)/flow/,config.mk scan_stitch.tcl \
  timing_reports.tcl place_report.tcl resize_report.tcl)

$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$(PLACE_INPUTS),$(shell $(LAYOUT_TOOL) --version))

$(BUILD)/placed.def: $(STAMPS)/place.sum
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	DEF_IN=$(RESULTS)/3_4_place_resized.odb DEF_OUT=$@ $(LAYOUT_RUN) $(PROJECT_DIR)/flow/export_def.tcl \
	  > $(BUILD)/placed_def.log 2>&1
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$@ LAYOUT_IMAGE=$(BUILD)/placed.png \
	  LAYOUT_RESOLUTION=2 QT_QPA_PLATFORM=offscreen openroad -exit $(PROJECT_DIR)/flow/layout_image.tcl \
	  > $(BUILD)/placed_image.log 2>&1

place: $(BUILD)/placed.def

# CLOCK TREE, ROUTING AND FINISH
include $(PROJECT_DIR)/flow/backend.mk
include $(PROJECT_DIR)/flow/gds.mk
include $(PROJECT_DIR)/flow/views.mk
include $(PROJECT_DIR)/flow/release.mk
include $(PROJECT_DIR)/flow/antenna.mk

# ROLL STUDY
# The phase-roll loop over seconds of frames in the reference model; too slow for CI.
ROLL_STUDY_DIR = $(PROJECT_DIR)/build/roll_study
.PHONY: roll-study
roll-study:
	@mkdir -p $(ROLL_STUDY_DIR)
	cd $(PROJECT_DIR) && python3 model/roll_study.py --seeds 1 2 3 --jobs 3 > $(ROLL_STUDY_DIR)/roll_study.txt
	@cat $(ROLL_STUDY_DIR)/roll_study.txt

# A far echo that starts in mid-call, and none at all, with the far-end signal.
.PHONY: roll-study-late
roll-study-late:
	@mkdir -p $(ROLL_STUDY_DIR)
	cd $(PROJECT_DIR) && python3 model/roll_study.py --late-echo --seeds 1 2 3 --jobs 3 \
	  > $(ROLL_STUDY_DIR)/late_echo.txt
	@cat $(ROLL_STUDY_DIR)/late_echo.txt

# MUTANT PROBE
# Replays one mutant of the last whole sign-off at faster PCM clocks than the cases' own and
# reports whether the host outputs change; needs that run's mutants folder. Not in CI.
MUTANTS_DIR ?= $(PROJECT_DIR)/build/signoff/laoag_dp/mutants
MUTANT ?= 21
.PHONY: mutant-probe
mutant-probe:
	cd $(PROJECT_DIR) && tests/mutant_probe/run.sh $(MUTANTS_DIR) $(PROJECT_DIR)/build/mutant_probe/$(MUTANT) $(MUTANT)

# RANDOM STARTS
# Every bench run of design.json on the RTL from RANDOM_STARTS random start states (seeds 1 to
# RANDOM_STARTS); the sign-off starts the RTL runs from zeros. Not in CI.
RANDOM_STARTS ?= 8
.PHONY: random-start
random-start:
	cd $(PROJECT_DIR) && tests/lanes.sh --random-starts $(RANDOM_STARTS) 2 all

# LATE FRAME START PROBE
# Frame syncs held behind the activations of a frame end, against how late their frame then
# starts; reports where call 0's and call 1's records first change. Not in CI.
LATE_LANES ?= 2
.PHONY: late-start-probe late-start-probe-selftest
late-start-probe:
	cd $(PROJECT_DIR) && tests/late_start_probe.py --lanes $(LATE_LANES) --jobs 3

late-start-probe-selftest:
	cd $(PROJECT_DIR) && tests/late_start_probe.py --lanes $(LATE_LANES) --self-test

# FRAME SYNC LATENCY AND PCM QUEUE PROBE
# Every frame sync's latency to the sequencer, each frame's cycle count against the interface's
# count, and the slots that the PCM queue drops, for bench runs at their own or given PCM half
# periods (ns). Reports, does not judge. Not in CI.
PCM_LANES ?= 2
PCM_RUNS ?=
PCM_HALVES ?= case
.PHONY: pcm-probe
pcm-probe:
	cd $(PROJECT_DIR) && tests/pcm_probe/run.sh $(PROJECT_DIR)/build/pcm_probe $(PCM_LANES) "$(PCM_RUNS)" "$(PCM_HALVES)"

# CHECKS
check-floorplan: $(BUILD)/placed.def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(BUILD)/placed.def \
	  --floorplan-def $(BUILD)/floorplan.def --config $(PROJECT_DIR)/flow/config.mk --pads $(PAD_LIST) \
	  --stage stitched --chains $(BUILD)/scan_chains.tsv $(addprefix --lef ,$(LAYOUT_LEFS))

check-floorplan-selftest:
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --selftest

# The routed DEF is held to the pad list: cells, bond order, bond pads and port pins.
check-floorplan-routed: $(RESULTS)/6_final.gds
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(RESULTS)/6_final.def \
	  --floorplan-def $(BUILD)/floorplan.def --config $(PROJECT_DIR)/flow/config.mk --pads $(PAD_LIST) \
	  --stage routed $(addprefix --lef ,$(LAYOUT_LEFS))

# PLACEMENT CHECKS
# The placed DEF is held to the constraints, the macro rules and the supplies, and the logs
# of every step so far are read for constraints that matched nothing.
CHECKS    = $(PROJECT_DIR)/build/checks
LOGS      = $(BUILD)/logs/ihp-sg13g2/laoag_dp/base
KIT_LIB   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach size,2048x64 1024x64 512x64,$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
PLACE_STEPS = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized
PLACE_CHECK = PLACE_LEFS="$(LAYOUT_LEFS)" PLACE_LIBS="$(SLOW_LIBS)" $(LAYOUT_RUN) $(PROJECT_DIR)/flow/place_checks.tcl

.PHONY: check-place check-place-selftest
check-place: $(BUILD)/placed.def
	@mkdir -p $(CHECKS)/place
	@PLACE_DEF=$(BUILD)/placed.def PLACE_SDC=$(RESULTS)/2_floorplan.sdc PLACE_OUT=$(CHECKS)/place \
	  PLACE_LOGS="$(foreach step,$(PLACE_STEPS),$(LOGS)/$(step).log)" \
	  $(PLACE_CHECK) > $(CHECKS)/place/check.log 2>&1; status=$$?; \
	  grep -E "^(FAULT|Unconstrained endpoints|Constraint reads|Macros checked|Supply pins|Placement checks|Error|\[ERROR)" \
	    $(CHECKS)/place/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^Placement checks: no faults" $(CHECKS)/place/check.log; then \
	    echo "check-place: failed, see $(CHECKS)/place/check.log"; exit 1; fi

# Each case plants one kind of fault in a copy of the placed design and must bring up the
# expected message, which the unchanged design must not show.
SELFTEST = $(CHECKS)/selftest
SELFTEST_FLOW = $(SELFTEST)/flow/results/ihp-sg13g2/laoag_dp/base

define expect_fault
	@status=$$(cat $(SELFTEST)/$(1).status); \
	if [ $$status -eq 0 ]; then echo "check-place-selftest: $(1): the check passed"; exit 1; fi; \
	if ! grep -Eq '$(2)' $(SELFTEST)/$(1).log; then echo "check-place-selftest: $(1): no '$(2)'"; exit 1; fi; \
	if grep -Eq '$(2)' $(SELFTEST)/unchanged.log; then \
	  echo "check-place-selftest: $(1): the unchanged design shows '$(2)' too"; exit 1; fi; \
	echo "check-place-selftest: $(1): caught, $$(grep -Ec '$(2)' $(SELFTEST)/$(1).log) x '$(2)'"
endef

check-place-selftest: $(BUILD)/placed.def
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST_FLOW)

	# unchanged design
	PLACE_DEF=$(BUILD)/placed.def PLACE_SDC=$(RESULTS)/2_floorplan.sdc PLACE_OUT=$(SELFTEST) \
	  PLACE_LOGS="$(LOGS)/1_synth.log" $(PLACE_CHECK) > $(SELFTEST)/unchanged.log 2>&1; echo $$? > $(SELFTEST)/unchanged.status

	# macros: one off the core, one unplaced, one on top of another, one off the grid
	awk '/u_bank_near0\.[^ ]* RM_/ { x = $$7; y = $$8 } \
	  /u_bank_near1\.[^ ]* RM_/ { $$7 = x; $$8 = y } \
	  /u_bank_hist0\.[^ ]* RM_/ { $$7 = 0 } \
	  /u_bank_dline\.[^ ]* RM_/ { $$7 = $$7 + 1 } \
	  /u_bank_hist1\.[^ ]* RM_/ { $$0 = "    - " $$2 " " $$3 " + UNPLACED ;" } \
	  { print }' $(BUILD)/placed.def > $(SELFTEST)/macro.def
	PLACE_DEF=$(SELFTEST)/macro.def PLACE_SDC=$(RESULTS)/2_floorplan.sdc PLACE_OUT=$(SELFTEST) \
	  PLACE_LOGS="$(LOGS)/1_synth.log" $(PLACE_CHECK) > $(SELFTEST)/macro.log 2>&1; echo $$? > $(SELFTEST)/macro.status

	# supplies: the SRAM array supply pins left off VDD, the VDD vias onto the SRAM stripes
	# taken out, and a piece of VDD strap on its own
	awk '/^    - / { net = $$2 } \
	  net == "VDD" && /NEW Metal4 .* via4_5_/ { next } \
	  { sub(/ \( \* VDDARRAY! \)/, ""); print } \
	  /NEW TopMetal2 / && !planted { print "      NEW TopMetal2 5000 + SHAPE STRIPE ( 30000 30000 ) ( 60000 30000 )"; planted = 1 }' \
	  $(BUILD)/placed.def > $(SELFTEST)/supply.def
	PLACE_DEF=$(SELFTEST)/supply.def PLACE_SDC=$(RESULTS)/2_floorplan.sdc PLACE_OUT=$(SELFTEST) \
	  PLACE_LOGS="$(LOGS)/1_synth.log" $(PLACE_CHECK) > $(SELFTEST)/supply.log 2>&1; echo $$? > $(SELFTEST)/supply.status

	# constraints: irq without an output delay
	sed '/set_output_delay.*{irq}/d' $(RESULTS)/2_floorplan.sdc > $(SELFTEST)/endpoint.sdc
	PLACE_DEF=$(BUILD)/placed.def PLACE_SDC=$(SELFTEST)/endpoint.sdc PLACE_OUT=$(SELFTEST) \
	  PLACE_LOGS="$(LOGS)/1_synth.log" $(PLACE_CHECK) > $(SELFTEST)/endpoint.log 2>&1; echo $$? > $(SELFTEST)/endpoint.status

	# constraints: a line naming a missing port, read by the flow's own first step
	cp $(NETLIST) $(SELFTEST_FLOW)/1_2_yosys.v
	{ cat $(FLOW_SDC); echo 'set_input_delay -clock clk 1.0 [get_ports no_such_port]'; } > $(SELFTEST_FLOW)/1_2_yosys.sdc
	$(FLOW) WORK_HOME=$(SELFTEST)/flow do-1_synth > $(SELFTEST)/flow.log 2>&1 || { tail -20 $(SELFTEST)/flow.log; exit 1; }
	PLACE_DEF=$(BUILD)/placed.def PLACE_SDC=$(RESULTS)/2_floorplan.sdc PLACE_OUT=$(SELFTEST) \
	  PLACE_LOGS="$(SELFTEST)/flow/logs/ihp-sg13g2/laoag_dp/base/1_synth.log" \
	  $(PLACE_CHECK) > $(SELFTEST)/sdc.log 2>&1; echo $$? > $(SELFTEST)/sdc.status

	$(call expect_fault,macro,FAULT macro: u_core\.u_bank_hist0\.[^ ]* at .* lies outside the core)
	$(call expect_fault,macro,FAULT macro: u_core\.u_bank_hist1\.[^ ]* is not placed)
	$(call expect_fault,macro,FAULT macro: .*u_bank_near[01]\..* overlaps .*u_bank_near[01]\.)
	$(call expect_fault,macro,FAULT macro: u_core\.u_bank_dline\.[^ ]* has an edge at .* off the)
	$(call expect_fault,supply,FAULT supply: .*/VDDARRAY! .* is on no supply net)
	$(call expect_fault,supply,FAULT supply: no via of VDD lands on Metal4 of u_core\.u_bank_)
	$(call expect_fault,supply,FAULT grid: check_power_grid on VDD)
	$(call expect_fault,endpoint,FAULT unconstrained: no timing constraint ends at irq$$)
	$(call expect_fault,sdc,FAULT sdc: 1_synth\.log: .*no_such_port)
	@echo "check-place-selftest: every planted fault was caught"

# CI
# The steps run in this order and each is counted. A step that needs the placed design is not
# run once placement has failed, and counts as failed.
CI_DIR    = $(PROJECT_DIR)/build/ci
CI_STEPS  = check-model check-pads check-echo check-echo-selftest check-function place check-place equiv check-early \
  check-floorplan check-floorplan-selftest check-place-selftest
CI_PLACED = check-place equiv check-early check-floorplan check-place-selftest

.PHONY: ci check-model check-pads check-function check-early tool-names
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/result.txt
	@passed=0; failed=0; placed=1; printf 'step\tresult\tseconds\n' > $(CI_DIR)/steps.tsv; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if [ $$placed -eq 0 ] && echo " $(CI_PLACED) " | grep -q " $$step "; then \
	    result="not run, placement failed"; \
	  elif $(MAKE) --no-print-directory -C $(PROJECT_DIR) $$step; then \
	    result=passed; \
	  else \
	    result=failed; \
	  fi; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  if [ $$step = place ] && [ "$$result" != passed ]; then placed=0; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  printf '%s\t%s\t%s\n' $$step "$$result" $$seconds >> $(CI_DIR)/steps.tsv; \
	  echo "ci: $$step $$result in $$seconds s"; \
	done; \
	column -t -s "$$(printf '\t')" $(CI_DIR)/steps.tsv; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/result.txt; \
	[ $$failed -eq 0 ]

check-model:
	cd $(PROJECT_DIR) && python3 -m pytest -q model/test_model.py

check-pads:
	cd $(PROJECT_DIR) && python3 scripts/gen_pads.py --rtl rtl/laoag_dp.sv --check

# The echo stage alone against the reference model's echo finishing, on random inputs that
# reach every gain, saturation and rounding tie. The self-test spoils one expected freq.
ECHO_DIR     = $(BUILD)/echo_check
ECHO_SOURCES = $(PROJECT_DIR)/rtl/echo_stage.sv $(PROJECT_DIR)/rtl/sine_rom.sv $(PROJECT_DIR)/tests/echo/echo_tb.sv

# $(call echo_run,CASE,GENERATOR_OPTIONS)
define echo_run
	@mkdir -p $(ECHO_DIR)
	@python3 $(PROJECT_DIR)/tests/echo/gen_vectors.py --out $(ECHO_DIR)/$(1).txt $(2)
	@printf '%s\n' $(ECHO_SOURCES) +vectors=$(ECHO_DIR)/$(1).txt > $(ECHO_DIR)/$(1).f
	@$(call sim_run,$(ECHO_DIR)/$(1).f,echo_tb,$(ECHO_DIR)/$(1).log); echo $$? > $(ECHO_DIR)/$(1).status
endef

.PHONY: check-echo check-echo-selftest
check-echo:
	$(call echo_run,vectors,)
	@grep -E "ECHO|MISMATCH" $(ECHO_DIR)/vectors.log | head -n 12
	@[ "$$(cat $(ECHO_DIR)/vectors.status)" = 0 ] && grep -q "^ECHO PASS" $(ECHO_DIR)/vectors.log

check-echo-selftest:
	$(call echo_run,spoiled,--spoil 100)
	@if [ "$$(cat $(ECHO_DIR)/spoiled.status)" = 0 ]; then echo "check-echo-selftest: the spoiled vector passed"; exit 1; fi
	@grep -q "ECHO FAIL: 1 of 20000" $(ECHO_DIR)/spoiled.log \
	  || { echo "check-echo-selftest: no 'ECHO FAIL: 1 of 20000'"; exit 1; }
	@echo "check-echo-selftest: caught, $$(grep -m1 MISMATCH $(ECHO_DIR)/spoiled.log)"

# The last line must be SIGNOFF PASS or PARTIAL. Rows in signoff/pending may stand.
check-function:
	@mkdir -p $(CI_DIR)
	cd $(PROJECT_DIR) && signoff run signoff/laoag_dp.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/function -j 4 2>&1 | tee $(CI_DIR)/function.log
	@tail -n 1 $(CI_DIR)/function.log | grep -Eq '^SIGNOFF (PASS|PARTIAL) ' \
	  || { echo "check-function: the verdict is not SIGNOFF PASS or PARTIAL"; exit 1; }

check-early: $(BUILD)/placed.def
	@mkdir -p $(CI_DIR)
	cd $(PROJECT_DIR) && signoff run signoff/laoag_dp.toml --early $(BUILD)/placed.def \
	  --out $(CI_DIR)/early -j 4 2>&1 | tee $(CI_DIR)/early.log
	@tail -n 1 $(CI_DIR)/early.log | grep -Eq '^SIGNOFF (PASS|PARTIAL) ' \
	  || { echo "check-early: the verdict is not SIGNOFF PASS or PARTIAL"; exit 1; }

# SIGN-OFF
# From a clean checkout the chip is built to its GDS, then the sign-off command and the
# project's own scripts run. Every step runs even where an earlier one failed, and the target
# fails unless all of them pass. Misses that stand are listed in signoff/pending.
SIGNOFF_DIR   = $(PROJECT_DIR)/build/signoff
SIGNOFF_STEPS = finish gds signoff-run clock-report scan-sim capture-sim xprop-sim check-floorplan check-floorplan-routed

# The decks read the whole chip flat, one process each. A run at eight jobs, beside other
# jobs, was stopped for want of memory (47 GB) in the decks, so four run at a time.
SIGNOFF_JOBS ?= 4

# A run that moves the main figures renews runs/signoff.csv with SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-run
signoff-run:
	@mkdir -p $(SIGNOFF_DIR)
	cd $(PROJECT_DIR) && signoff run signoff/laoag_dp.toml --out $(SIGNOFF_DIR)/laoag_dp -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 \
	  | tee $(SIGNOFF_DIR)/signoff.log
	@tail -n 1 $(SIGNOFF_DIR)/signoff.log | grep -q '^SIGNOFF PASS ' \
	  || { echo "signoff-run: the verdict is not SIGNOFF PASS"; exit 1; }

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@passed=0; failed=0; printf 'step\tresult\tseconds\n' > $(SIGNOFF_DIR)/steps.tsv; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -C $(PROJECT_DIR) $$step; then result=passed; else result=failed; fi; \
	  if [ $$result = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  printf '%s\t%s\t%s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(SIGNOFF_DIR)/steps.tsv; \
	done; \
	column -t -s "$$(printf '\t')" $(SIGNOFF_DIR)/steps.tsv; \
	echo "$$passed passed, $$failed failed" | tee $(SIGNOFF_DIR)/result.txt; \
	[ $$failed -eq 0 ]

tool-names:
	@echo $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

include $(PROJECT_DIR)/tools/equiv.mk
include $(PROJECT_DIR)/tests/netlist_sim.mk

clean:
	rm -rf $(BUILD)

FORCE:
