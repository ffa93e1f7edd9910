set top      $env(SYNTH_TOP)
set out_dir  $env(SYNTH_OUT)
set kit      $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
# The standard cells go first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {2048x64 1024x64 512x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

# The technology LEF gives the wires; the library's wire load model would double the logic.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {2048x64 1024x64 512x64} {
  read_lef $platform/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}

# CELLS
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_layout_estimate -no_port_buffers
set_thread_count $env(SYNTH_THREADS)

# REGISTERS
# Registers stay one for one with the RTL, including constant and equal ones, so that the
# sign-off RTL check can pair them; this costs some 5% of cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# HIERARCHY
# The layout netlist is flat, with instance paths joined by dots as the constraints name them.
# For the count by unit, SYNTH_UNITS keeps every module and lets logic cross the borders;
# the cell count then moves by under 1%.
set units [expr {[info exists env(SYNTH_UNITS)] && $env(SYNTH_UNITS)}]
if {$units} {
  set_keep_hierarchy -all -across
}

# SOURCES
set parameters {}
foreach setting $env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_RTL)
link_design $top

# Instantiated clock gates stay even where their enable is constant, and every pad stays even
# where nothing reads it (scan inputs before stitching).
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *]
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad*} *]

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
if {$units} {
  write_netlist -flat -paths $out_dir/$top.v
} else {
  write_netlist $out_dir/$top.v
}
