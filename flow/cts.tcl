# The flow sources this file twice in the clock tree step: before the tree is built, where it
# finds the clock and sets up the tree, and after, where it repairs timing on the built tree.
if {![info exists ::clock_tree_planned]} {
  # CLOCK SOURCE
  set block [ord::get_db_block]
  set pad [get_cells -of_objects [get_nets -of_objects [get_ports clk]] -filter "ref_name=~sg13g2_IOPad*"]
  set pad_pin [sta::sta_to_db_pin [get_pins -of_objects $pad -filter "direction==output"]]
  set clock_net [$pad_pin getNet]
  lassign [$pad_pin getAvgXY] found pad_x pad_y
  set dbu [$block getDbUnitsPerMicron]
  puts "Clock pad [get_full_name $pad] at [expr {$pad_x / $dbu}] [expr {$pad_y / $dbu}] um drives [$clock_net getName]"

  # SINKS
  # Register clock pins and the SRAM clock pins, both of them behind the bank clock gates.
  set macros [get_cells -filter "ref_name=~RM_IHPSG13_*"]
  set sinks [concat [all_registers -clock clk -edge_triggered -clock_pins] \
    [get_pins -of_objects $macros -filter "name==A_CLK"]]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [lsort -unique $sinks] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set sink_count [llength [lsort -unique $sinks]]
  set centroid_x [expr {round($sum_x / $sink_count)}]
  set centroid_y [expr {round($sum_y / $sink_count)}]
  puts "Clock sinks: $sink_count, centroid at [expr {$centroid_x / $dbu}] [expr {$centroid_y / $dbu}] um"

  # REGIONS
  # The placement regions have placed their registers and are removed before the tree. With
  # them in place, the tree builder put the leaf buffers of the SPI and host registers in the
  # east strip across the SRAMs, up to 700 um away, though the strip was at most a fifth full,
  # and the slowest slew at a register rose from 153 to 304 ps.
  foreach group [$block getGroups] {
    if {[$group getRegion] != "NULL"} {
      odb::dbGroup_destroy $group
    }
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }

  # TEST CLOCK BRANCH
  # The SPI registers sit in the northeast corner, over 6 mm from the clk pad, and take clk only
  # in shift, through the test input of their clock mux. Balanced with the rest, that branch drew
  # the trunk north past the centroid and took the latest register from 2.8 to 3.9 ns. The test
  # input is therefore left off clk while the tree is built, and the mux is kept as one cell,
  # which the builder would otherwise copy for spi_sck.
  set ::clock_tree_apart {}
  foreach pin_name $::env(CLOCK_TREE_APART) {
    lassign [split $pin_name /] inst_name term_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $term_name]
    if {[$iterm getNet] != $clock_net} {
      error "$pin_name is not on [$clock_net getName]"
    }
    $iterm disconnect
    set_dont_touch [get_cells $inst_name]
    lappend ::clock_tree_apart $pin_name
    puts "Left out of the tree: $pin_name"
  }

  # TREE
  # The tree builder lays the trunk itself, buffering the long way from the pad while it builds
  # the tree. A trunk laid by hand ahead of it left the registers 1.6 ns apart, against 0.9 ns.
  set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets]
  if {[env_var_exists_and_non_empty CLOCK_TREE_TOOL_TCL]} {
    source $::env(CLOCK_TREE_TOOL_TCL)
  }
  puts "Clock tree arguments: $::env(CTS_ARGS)"
  set ::clock_tree_planned 1
  return
}

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
if {[env_var_exists_and_non_empty CLOCK_TREE_TOOL_TCL]} {
  source $::env(CLOCK_TREE_TOOL_TCL)
}

# TEST CLOCK BRANCH
# Each test input that was left out joins the clock net of the nearest clock gate, whose gate
# and subtree take about as long as the mux and its subtree. It joins after the tree is evened
# out, which otherwise spends clk skew on the test clock.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clock_gates [get_cells -filter "ref_name=~sg13g2_*lgcp*"]
foreach pin_name $::clock_tree_apart {
  lassign [split $pin_name /] inst_name term_name
  set inst [[ord::get_db_block] findInst $inst_name]
  lassign [$inst getLocation] mux_x mux_y
  set nearest ""
  foreach gate $clock_gates {
    lassign [[sta::sta_to_db_inst $gate] getLocation] x y
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $gate
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no clock gate to join $pin_name to"
  }
  set gate_net [[[sta::sta_to_db_inst $nearest] findITerm CLK] getNet]
  unset_dont_touch [get_cells $inst_name]
  [$inst findITerm $term_name] connect $gate_net
  puts "$pin_name joins [$gate_net getName] at [get_full_name $nearest],\
    [format %.0f [expr {$nearest_distance / double($dbu)}]] um away"
}

# KEEP THE TREE
# Timing repair otherwise resizes the tree's buffers and gates for data slack. Left free, it
# took the skew from 0.45 to 2.5 ns and the latest sink from 4.3 to 6.3 ns. The cells are also
# made firm, because dont_touch does not keep legalization from moving them, and on a crowded
# placement it moved tree buffers several hundred microns from their sinks.
set tree_cells 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set_dont_touch [get_cells [$inst getName]]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
      }
      incr tree_cells
    }
  }
  set_dont_touch [get_nets [$net getName]]
}
puts "Clock tree cells kept: $tree_cells"
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SRAM INPUT HOLD
# Each SRAM input that misses hold at either corner gets one delay cell at its pin before the
# general repair, so the padding stands at the macro and not back at the shared drivers.
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*"] -filter "direction==input"]
set sram_hold_pins {}
foreach pin $sram_inputs {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < $::env(HOLD_SLACK_MARGIN)} {
    lappend sram_hold_pins $pin
  }
}
puts "SRAM inputs: [llength $sram_inputs], below the hold margin: [llength $sram_hold_pins]"
foreach pin $sram_hold_pins {
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [$db_pin getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(SRAM_HOLD_CELL) -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_hold -net_name sram_hold
}
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD
# The tool hook may add options of its own, such as keeping the registers where the tree
# reached them.
if {![info exists ::clock_tree_repair_args]} {
  set ::clock_tree_repair_args {}
}
repair_timing_helper {*}$::clock_tree_repair_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
