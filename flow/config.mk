PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow
KIT_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# DESIGN
export DESIGN_NAME     = laoag_dp
export DESIGN_NICKNAME = laoag_dp
export PLATFORM        = ihp-sg13g2
export WORK_HOME       = $(PROJECT_DIR)/build/laoag_dp
export FLOW_VARIANT    = base

# The layout tool and its thread count come from the tools include of the top Makefile.
export OPENROAD_EXE = $(LAYOUT_TOOL)
export NUM_CORES    = $(LAYOUT_THREADS)

# SYNTHESIS
# The netlist is made by the project's own synthesis step and only read here.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/laoag_dp.v
export SDC_FILE           ?= $(PROJECT_DIR)/constraints/laoag_dp_flow.sdc
export SYNTH_HIERARCHICAL  = 0

# CORNERS
SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# SRAM VIEWS
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lef/$(sram).lef)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/gds/$(sram).gds)

# CELLS
export DONT_USE_CELLS += sg13g2_IOPad*
export FILL_CELLS      = sg13g2_fill_1 sg13g2_fill_2

# FLOORPLAN
# Die and core are set by the floorplan hook from the netlist's area, so no size is given here.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL     = $(FLOW_DIR)/pad_ring.tcl
export PAD_LIST          = $(FLOW_DIR)/pads.tsv
export MAKE_TRACKS       = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL     = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export DONT_BUFFER_PORTS = 1

# MACRO PLACEMENT
# The macros and their keep-outs are placed by script, so the stock macro placer finds
# nothing to place and adds no halos of its own.
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO      = 0 0
export MACRO_CHANNEL_WIDTH   = 220
export MACRO_CHANNEL_DENSITY = 50
export MACRO_TOP_MARGIN      = 40
export MACRO_ROW_GAP         = 60
export MACRO_HALO            = 10
export MACRO_PIN_HALO        = 2
export POST_MACRO_PLACE_TCL  = $(FLOW_DIR)/regions.tcl
export PORT_REGION_DEPTH     = 300

# SCAN FLOPS
# The registers are swapped for scan flops ahead of macro placement, so that the port regions
# take up the new cells. Scan replacement after the power grid has crashed the layout tool.
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_swap.tcl

# POWER GRID
# The strap pitch is eight SRAM stripe pitches, and VSS straps stand 3.5 stripe pitches east
# of VDD straps, so that both lie over the south macros' own stripes.
export PDN_TCL           = $(FLOW_DIR)/pdn.tcl
export PDN_RING_WIDTH    = 5.0
export PDN_RING_SPACING  = 2.0
export PDN_RING_OFFSET   = 2.5
export PDN_STRAP_WIDTH   = 5.0
export PDN_STRAP_PITCH   = 89.92
export PDN_STRAP_SPACING = 34.34
export PDN_STRAP_OFFSET  = 20.0
export SRAM_STRIPE_PITCH = 11.24

# PLACE
# The logic fills about a quarter of the south band. At 0.60 the placer packed the lanes under
# the middle of the macro rows and global routing overflowed there.
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_report.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/resize_report.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/detail_place.tcl

# SCAN CHAINS
# The chains are stitched by location after global placement, ahead of the first repair, which
# then buffers scan_en and the long hops.
export PRE_RESIZE_TCL   = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_FILE = $(WORK_HOME)/scan_chains.tsv

# CLOCK TREE
# The same hook sets up the tree before it is built and repairs timing after it, so the stock
# repair in the tree step is skipped. The constraints are read again on the built tree
# from their own variable, because the flow drops SDC_FILE by then.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export CLOCK_TREE_TOOL_TCL    = $(PROJECT_DIR)/tools/clock_tree.tcl
export CLOCK_TREE_SDC         = $(SDC_FILE)
export CLOCK_TREE_MAX_SKEW    = 0.5
export CLOCK_TREE_APART       = u_core.u_spi_clk_mux.u_mux/A1
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 100
export SKIP_CTS_REPAIR_TIMING = 1

# Hold into the SRAMs needs 0.1 ns in hand; their inputs get a delay cell each where short.
export HOLD_SLACK_MARGIN = 0.1
export SRAM_HOLD_CELL    = sg13g2_dlygate4sd3_1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# DETAILED ROUTE
# Decap cells close the row gaps ahead of the router; FILL_CELLS, placed after it, hold none.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl

# REPORTS
# report_checks -from does not end where test_mode selects a clock ahead of its reference pin.
export SKIP_REPORT_METRICS = 1
