# LIMITS
set limits [dict create \
  skew      [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}] \
  insertion [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.5}] \
  hold      [expr {[info exists ::env(CLOCK_HOLD_SHARE_LIMIT)] ? $::env(CLOCK_HOLD_SHARE_LIMIT) : 10.0}]]
set corners {slow fast}

# CORNER SESSIONS
# Each corner is timed in a session of its own, so that every arrival is that corner's alone.
# This session starts both, then writes the report from their figures.
if {[info exists ::env(CLOCK_REPORT_CORNER)]} {
  set corner $::env(CLOCK_REPORT_CORNER)
  foreach lib $::env(CLOCK_REPORT_[string toupper $corner]_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CLOCK_REPORT_DB)

  # The flow constraints as the built tree sees them, in operation: test_mode low, so the pad
  # clocks alone reach their domains.
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_REPORT_SDC)
  set_case_analysis 0 [get_ports test_mode]
  source $::env(CLOCK_REPORT_RC)
  set_propagated_clock [all_clocks]
  switch $::env(CLOCK_REPORT_STAGE) {
    cts { estimate_parasitics -placement }
    grt { estimate_parasitics -global_routing }
    route {
      # The layout tool's extraction stops on the pad nets, so the routed figures come from
      # the sign-off run's parasitics of the same layout where it has made them.
      if {[info exists ::env(CLOCK_REPORT_SPEF_DIR)]} {
        set spef [glob -nocomplain [file join $::env(CLOCK_REPORT_SPEF_DIR) ${corner}_*.spef]]
        if {[llength $spef] != 1} {
          error "no single parasitics file for the $corner corner in $::env(CLOCK_REPORT_SPEF_DIR)"
        }
        read_spef [lindex $spef 0]
      } else {
        extract_parasitics -ext_model_file $::env(CLOCK_REPORT_RCX)
      }
    }
    default { error "unknown stage $::env(CLOCK_REPORT_STAGE)" }
  }

  # SINKS
  # The test clock muxes leave the pad clocks' registers on clk's network too, so these are
  # taken out by clock.
  set macros [get_cells -filter "ref_name=~RM_IHPSG13_*"]
  set sinks {}
  foreach pin [concat [all_registers -rise_clock clk -edge_triggered -clock_pins] \
    [get_pins -of_objects $macros -filter "name==A_CLK"]] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pin [all_registers -clock [get_clocks {pcm_clk spi_sck}] -clock_pins] {
    dict unset sinks [get_full_name $pin]
  }
  set sram_pins [llength [get_pins -of_objects $macros -filter "name==A_CLK"]]
  if {$sram_pins != 10} {
    error "found $sram_pins SRAM clock pins, not 10"
  }

  # ARRIVALS
  set late_arrivals {}
  set early_arrivals {}
  set unclocked {}
  dict for {name pin} $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e9} {
      lappend unclocked $name
      continue
    }
    lappend late_arrivals [list $late $name]
    lappend early_arrivals [list $early $name]
  }
  if {[llength $unclocked] > 0} {
    error "[llength $unclocked] sinks have no clock arrival, such as [lindex $unclocked 0]"
  }
  set late_arrivals [lsort -real -index 0 $late_arrivals]
  set early_arrivals [lsort -real -index 0 $early_arrivals]
  set sum 0.0
  foreach arrival $late_arrivals {
    set sum [expr {$sum + [lindex $arrival 0]}]
  }
  lassign [lindex $late_arrivals 0] earliest earliest_pin
  lassign [lindex $late_arrivals end] latest latest_pin
  lassign [lindex $early_arrivals 0] earliest_early earliest_early_pin

  # HOLD CELLS
  # Hold repair names its cells hold*, and the SRAM input step names its delay cells sram_hold*.
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match sram_hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }

  set channel [open $::env(CLOCK_REPORT_FIGURES) w]
  puts $channel "sinks\t[dict size $sinks]"
  puts $channel "sram_pins\t$sram_pins"
  puts $channel "skew\t[format %.3f [expr {$latest - $earliest}]]"
  puts $channel "window\t[format %.3f [expr {$latest - $earliest_early}]]"
  puts $channel "earliest\t[format %.3f $earliest]\t$earliest_pin"
  puts $channel "insertion\t[format %.3f $latest]\t$latest_pin"
  puts $channel "mean\t[format %.3f [expr {$sum / [llength $late_arrivals]}]]"
  puts $channel "hold_cells\t$hold_cells"
  puts $channel "hold_area\t[format %.1f $hold_area]"
  puts $channel "cell_area\t[format %.1f $cell_area]"
  puts $channel "hold\t[format %.2f [expr {100.0 * $hold_area / $cell_area}]]"
  close $channel
  exit 0
}

# The figures of each corner are passed in a file beside the database, in the build folder, so
# that none is left beside a committed report.
foreach corner $corners {
  set ::env(CLOCK_REPORT_CORNER) $corner
  set ::env(CLOCK_REPORT_FIGURES) [file rootname $::env(CLOCK_REPORT_DB)].clock_$corner.tsv
  file delete $::env(CLOCK_REPORT_FIGURES)
  if {[catch {exec [info nameofexecutable] -threads 4 -exit [info script] >@ stdout 2>@ stderr} message]} {
    puts "Error: the $corner corner session failed: $message"
    exit 1
  }
  set channel [open $::env(CLOCK_REPORT_FIGURES)]
  foreach line [split [string trim [read $channel]] \n] {
    set fields [split $line \t]
    dict set figures $corner [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
}
unset ::env(CLOCK_REPORT_CORNER)

# REPORT
proc figure {corner name} {
  return [lindex [dict get $::figures $corner $name] 0]
}

set misses {}
set rows {}
foreach corner $corners {
  foreach {name label unit} {skew "Skew across registers and SRAM clock pins" ns \
    insertion "Insertion delay from the clk pad, largest" ns \
    hold "Hold cells over standard-cell area" %} {
    set value [figure $corner $name]
    set limit [dict get $limits $name]
    if {$value <= $limit} {
      set result met
      puts "PASS $name $corner: $value $unit within $limit $unit"
    } else {
      set result missed
      lappend misses "$name $corner"
      puts "MISS $name $corner: $value $unit over $limit $unit"
    }
    dict set rows $corner $name [list $label "$value $unit" "at most $limit $unit" $result]
  }
}

set channel [open $::env(CLOCK_REPORT_OUT) w]
puts $channel ".. Generated by scripts/clock_report.tcl; edit the script, not this file."
puts $channel ""
puts $channel "Clock report"
puts $channel "============"
puts $channel ""
puts $channel "The figures below were read from the layout after the stage\
  ``$::env(CLOCK_REPORT_STAGE)``, from ``[file tail $::env(CLOCK_REPORT_DB)]``, with the clocks\
  propagated and each corner timed on its own. The sinks are the rising-edge register clock\
  pins of ``clk`` and the clock pins of the ten SRAMs. Skew is the latest late arrival less the\
  earliest late arrival at those pins, so the 5% derates do not enter it. The insertion delay\
  counts from the ``clk`` port, through its pad. Hold cells are those that hold repair and the\
  SRAM input step inserted."
if {[info exists ::env(CLOCK_REPORT_RUN)] && $::env(CLOCK_REPORT_RUN) ne ""} {
  puts $channel ""
  puts $channel "The layout is that of the run ``$::env(CLOCK_REPORT_RUN)``."
}
foreach corner $corners {
  set title "[string totitle $corner] corner"
  puts $channel ""
  puts $channel $title
  puts $channel [string repeat - [string length $title]]
  puts $channel ""
  puts $channel ".. list-table::"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  puts $channel "   * - Figure"
  puts $channel "     - Value"
  puts $channel "     - Target"
  puts $channel "     - Result"
  foreach name {skew insertion hold} {
    lassign [dict get $rows $corner $name] label value target result
    puts $channel "   * - $label"
    puts $channel "     - $value"
    puts $channel "     - $target"
    puts $channel "     - $result"
  }
  puts $channel "   * - Insertion delay from the clk pad, mean"
  puts $channel "     - [figure $corner mean] ns"
  puts $channel "     - none"
  puts $channel "     - "
  puts $channel "   * - Arrival window with the 5% derates (latest late less earliest early)"
  puts $channel "     - [figure $corner window] ns"
  puts $channel "     - none"
  puts $channel "     - "
  puts $channel "   * - Sinks (of them SRAM clock pins)"
  puts $channel "     - [figure $corner sinks] ([figure $corner sram_pins])"
  puts $channel "     - "
  puts $channel "     - "
  puts $channel "   * - Hold cells, their area and the standard-cell area"
  puts $channel "     - [figure $corner hold_cells], [figure $corner hold_area] um2,\
    [figure $corner cell_area] um2"
  puts $channel "     - "
  puts $channel "     - "
  puts $channel ""
  puts $channel "The earliest sink is ``[lindex [dict get $figures $corner earliest] 1]``\
    ([figure $corner earliest] ns), the latest ``[lindex [dict get $figures $corner insertion] 1]``\
    ([figure $corner insertion] ns)."
}
puts $channel ""
if {[llength $misses] == 0} {
  puts $channel "Every figure meets its target at both corners."
} else {
  puts $channel "Missed: [join $misses {, }]."
}
close $channel

if {[llength $misses] > 0} {
  exit 1
}
