source $::env(FLOW_DIR)/timing_reports.tcl
write_timing_reports 3_4_place_resized
