source $::env(FLOW_DIR)/timing_reports.tcl
write_timing_reports 3_3_place_gp
