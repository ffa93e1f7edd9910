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

.PHONY: all synth synth-units floorplan place clean check-floorplan check-floorplan-selftest FORCE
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
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_SDC) $(PAD_LIST) $(LAYOUT_HOOKS) $(addprefix $(PROJECT_DIR)/flow/,config.mk \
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
PLACE_INPUTS = $(STAMPS)/floorplan.sum $(FLOW_SDC) $(addprefix $(PROJECT_DIR)/flow/,config.mk \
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

# CHECKS
check-floorplan: $(BUILD)/placed.def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(BUILD)/placed.def \
	  --floorplan-def $(BUILD)/floorplan.def --config $(PROJECT_DIR)/flow/config.mk --pads $(PAD_LIST) \
	  $(addprefix --lef ,$(LAYOUT_LEFS))

check-floorplan-selftest:
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --selftest

clean:
	rm -rf $(BUILD)

FORCE:
