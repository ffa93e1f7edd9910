# SYNTHESIS
SYNTH_TOOL    = gatesyn
SYNTH_THREADS = 4
SYNTH_SCRIPT  = $(PROJECT_DIR)/tools/synth.tcl
SYNTH_RUN     = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# The stock flow runs on the layout tool in place of openroad, with the hook below added after
# the floorplan step has read the constraints.
LAYOUT_TOOL      = /usr/local/bin/laypnr
LAYOUT_THREADS   = 8
LAYOUT_RUN       = $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit
LAYOUT_HOOKS     = $(PROJECT_DIR)/tools/signoff_aim.tcl
LAYOUT_FLOW_ARGS = POST_FLOORPLAN_TCL=$(PROJECT_DIR)/tools/signoff_aim.tcl

# SIMULATION AND EQUIVALENCE
SIM_TOOL   = poppy
EQUIV_TOOL = eqcheck

# VIEWS
VIEWS_HOOK = $(PROJECT_DIR)/tools/views_timing.tcl
