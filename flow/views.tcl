set top laoag_dp
set out $::env(VIEWS_OUT)
set logs [file join $out logs]

proc timed {view script} {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "VIEW %s %.1f" $view [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# CORNER AND LAYOUT SESSIONS
# The driver below starts each of these with VIEWS_SESSION set. A model or parasitics file is
# written with one corner loaded, because with several the fast model takes slow delays.
if {[info exists ::env(VIEWS_SESSION)]} {
  set corner $::env(VIEWS_CORNER)
  switch $::env(VIEWS_SESSION) {
    same {
      # The flow writes its final DEF from this database once the routing obstructions are
      # taken out. Written the same way here, it must equal the DEF that the sign-off read,
      # comment lines apart.
      read_db $::env(VIEWS_DB)
      foreach obstruction [[ord::get_db_block] getObstructions] {
        odb::dbObstruction_destroy $obstruction
      }
      set check [file join $logs same.def]
      write_def $check
      set written [lindex [exec grep -v {^#} $check | sha256sum] 0]
      set signed [lindex [exec grep -v {^#} $::env(VIEWS_DEF) | sha256sum] 0]
      file delete $check
      if {$written ne $signed} {
        error "the database $::env(VIEWS_DB) is not the layout of $::env(VIEWS_DEF)"
      }
      puts "SAME the database writes the DEF that the sign-off read"
    }

    layout {
      read_db $::env(VIEWS_DB)
      set block [ord::get_db_block]

      # Pad fillers, corners, fill and decap cells have no signal pin. They stay in the
      # netlist with supplies, which holds every cell of the layout, and leave the other,
      # which then names the same instances as the parasitics.
      set physical {}
      foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
          if {[string match {*SPACER} [$master getType]] || [string match {ENDCAP*} [$master getType]] \
            || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical [$master getName]
          }
        }
      }
      timed $top.v { write_verilog -remove_cells $physical $out/$top.v }
      timed $top.pg.v { write_verilog -include_pwr_gnd $out/$top.pg.v }
      set cells 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $physical} {
          incr cells
        }
      }
      set channel [open [file join $logs counts.tsv] w]
      puts $channel "netlist\t$cells"
      puts $channel "netlist_pg\t[llength [$block getInsts]]"
      close $channel

      # Each routing layer in use is blocked over the whole die, but for the pins: on the pins'
      # layer and every routing layer above it, each pin's footprint is cut out of the
      # obstruction with that layer's minimum spacing around it, so it stays open from above.
      timed $top.lef {
        write_abstract_lef -bloat_occupied_layers $out/$top.blocked.lef
        set tech [[ord::get_db] getTech]
        set micron [expr {double([$tech getDbUnitsPerMicron])}]
        set lowest {}
        foreach bterm [$block getBTerms] {
          foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
              set level [[$box getTechLayer] getRoutingLevel]
              if {$lowest eq {} || $level < $lowest} {
                set lowest $level
              }
            }
          }
        }
        if {$lowest eq {}} {
          error "the layout has no pin shapes"
        }
        set margins {}
        foreach layer [$tech getLayers] {
          if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest} {
            lappend margins --margin [$layer getName]=[expr {[$layer getSpacing] / $micron}]
          }
        }
        puts [exec python3 $::env(VIEWS_OPEN_PINS) {*}$margins $out/$top.blocked.lef $out/$top.lef]
        file delete $out/$top.blocked.lef
      }
    }

    spef {
      # The kit's rules are nominal, so the slow and fast files take their capacitance times
      # the factors that the sign-off applies to them, and resistance as extracted.
      read_db $::env(VIEWS_DB)
      define_process_corner -ext_model_index 0 $corner
      set factor [dict get $::env(VIEWS_CAP_SCALE) $corner]
      timed ${top}_$corner.spef {
        extract_parasitics -ext_model_file $::env(VIEWS_RCX)
        if {$factor == 1.0} {
          write_spef $out/${top}_$corner.spef
        } else {
          write_spef $out/${top}_$corner.nominal.spef
          puts [exec python3 $::env(VIEWS_SCALE_SPEF) --factor $factor \
            $out/${top}_$corner.nominal.spef $out/${top}_$corner.spef]
          file delete $out/${top}_$corner.nominal.spef
        }
      }
    }

    model {
      foreach lib $::env(VIEWS_[string toupper [lindex [split $corner _] 0]]_LIBS) {
        read_liberty $lib
      }
      read_db $::env(VIEWS_DB)

      # The driving cells that the constraints put on the inputs left the models unchanged,
      # so the file is read as signed off.
      read_sdc $out/${top}_func.sdc
      if {[info exists ::env(VIEWS_HOOK)] && $::env(VIEWS_HOOK) ne ""} {
        source $::env(VIEWS_HOOK)
      }
      set_propagated_clock [all_clocks]
      read_spef $out/${top}_$corner.spef
      report_worst_slack -max -digits 3
      report_worst_slack -min -digits 3
      # The model is written with every supply at the core's voltage and no supply on its pins,
      # which are the pads'. IOVDD takes the pad library's I/O supply at this corner (the
      # library of the corner's list that gives a voltage for iovdd), and every pin IOVDD and
      # IOVSS as its supplies.
      set pad_libs {}
      foreach lib $::env(VIEWS_[string toupper [lindex [split $corner _] 0]]_LIBS) {
        set channel [open $lib]
        for {set line 0} {$line < 200 && [gets $channel text] >= 0} {incr line} {
          if {[regexp -nocase {^\s*voltage_map\s*\(\s*iovdd\s*,} $text]} {
            lappend pad_libs $lib
            break
          }
        }
        close $channel
      }
      if {[llength $pad_libs] != 1} {
        error "[llength $pad_libs] libraries of the $corner corner give an I/O supply, not one"
      }
      timed ${top}_$corner.lib {
        write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.core.lib
        puts [exec python3 $::env(VIEWS_IO_SUPPLY) --pad-lib [lindex $pad_libs 0] \
          $out/${top}_$corner.core.lib $out/${top}_$corner.lib]
        file delete $out/${top}_$corner.core.lib
      }
    }

    default { error "unknown session $::env(VIEWS_SESSION)" }
  }
  exit 0
}

# SIGN-OFF RECORD
# The sign-off report lists each file that it read with its SHA-256. The GDS, the DEF and the
# constraints must be those, and the verdict must be PASS or OPEN.
proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

set channel [open $::env(VIEWS_SIGNOFF_REPORT)]
set report [read $channel]
close $channel
if {![regexp {"verdict":\s*"([A-Z]+)"} $report -> verdict]} {
  error "no verdict in $::env(VIEWS_SIGNOFF_REPORT)"
}
if {$verdict ni {PASS OPEN}} {
  error "the sign-off verdict is $verdict, so there is no signed-off layout"
}
if {![regexp {"inputs":\s*\{([^\}]*)\}} $report -> inputs]} {
  error "no list of inputs in $::env(VIEWS_SIGNOFF_REPORT)"
}
set signed {}
foreach {- path hash} [regexp -all -inline {"([^"]+)":\s*"([0-9a-f]{64})"} $inputs] {
  dict set signed $path $hash
}

set sources [concat [list $::env(VIEWS_GDS) $::env(VIEWS_DEF)] $::env(VIEWS_SDC)]
foreach path $sources {
  set names [lsearch -all -inline -glob [dict keys $signed] "*[file tail $path]"]
  if {[llength $names] != 1} {
    error "the sign-off report names [llength $names] files like [file tail $path], not one"
  }
  if {[sha256 $path] ne [dict get $signed [lindex $names 0]]} {
    error "$path is not the [lindex $names 0] that the sign-off read"
  }
  puts "SIGNED $path"
}
puts "Sign-off verdict: $verdict"

# COPIES
foreach path [glob -nocomplain [file join $out $top*] [file join $out views.tsv]] {
  file delete $path
}
file delete -force $logs
file mkdir $out $logs
set times {}
set start [clock milliseconds]
file copy -force $::env(VIEWS_GDS) $out/$top.gds
dict set times $top.gds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
foreach sdc $::env(VIEWS_SDC) {
  set start [clock milliseconds]
  file copy -force $sdc $out/[file tail $sdc]
  dict set times [file tail $sdc] [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# SESSIONS
set threads [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 4}]
set sessions [list same {} layout {}]
foreach corner $::env(VIEWS_CORNERS) {
  lappend sessions spef $corner
}
foreach corner $::env(VIEWS_CORNERS) {
  lappend sessions model $corner
}

set notes {}
foreach {session corner} $sessions {
  set name [string trimright ${session}_$corner _]
  set log [file join $logs $name.log]
  set ::env(VIEWS_SESSION) $session
  set ::env(VIEWS_CORNER) $corner
  set start [clock milliseconds]
  if {[catch {exec [info nameofexecutable] -threads $threads -exit [info script] > $log 2>@1}]} {
    puts "Error: the $name session failed, see $log"
    puts [exec tail -n 5 $log]
    exit 1
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {^VIEW (\S+) (\S+)$} $line -> view time]} {
      dict set times $view $time
    } elseif {[regexp {^worst slack (max|min) (\S+)} $line -> side slack]} {
      puts [format "Slack %-4s %-16s %s ns" $side $corner $slack]
    } elseif {[string match {SAME *} $line] || [string match {scale_spef: *} $line]
              || [string match {lef_open_pins: *} $line] || [string match {lib_io_supply: *} $line]} {
      puts $line
    } elseif {[string match {\[WARNING *} $line]} {
      dict lappend notes $name $line
    }
  }
  close $channel
  puts [format "Session %-20s %6.1f s" $name $seconds]
}
unset ::env(VIEWS_SESSION) ::env(VIEWS_CORNER)

# LIST
# Every view must exist and hold something. The table gives each one's size and the time of
# its own command, without the session's start.
set views [list $top.gds {*}[lmap sdc $::env(VIEWS_SDC) { file tail $sdc }] $top.v $top.pg.v $top.lef]
foreach corner $::env(VIEWS_CORNERS) {
  lappend views ${top}_$corner.spef ${top}_$corner.lib
}
set channel [open [file join $out views.tsv] w]
puts $channel "view\tbytes\tseconds"
set missing 0
foreach view $views {
  set path [file join $out $view]
  if {![file exists $path] || [file size $path] == 0 || ![dict exists $times $view]} {
    puts "Error: no view $path"
    incr missing
    continue
  }
  puts $channel "$view\t[file size $path]\t[dict get $times $view]"
  puts [format "View %-34s %12d bytes %7s s" $view [file size $path] [dict get $times $view]]
}
close $channel
dict for {name lines} $notes {
  foreach line [lsort -unique $lines] {
    puts "Note $name: $line"
  }
}
if {$missing > 0} {
  exit 1
}
puts "Views written to $out"
