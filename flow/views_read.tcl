set top laoag_dp
set out $::env(VIEWS_OUT)
set logs [file join $out logs]

proc corner_libs {corner} {
  return $::env(VIEWS_[string toupper [lindex [split $corner _] 0]]_LIBS)
}

# A netlist gives no port a supply type, so a port takes that of the cell pins on its net.
proc ports {} {
  foreach port [[ord::get_db_block] getBTerms] {
    set kind [$port getSigType]
    foreach pin [[$port getNet] getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
        set kind [[$pin getMTerm] getSigType]
        break
      }
    }
    puts "PIN [$port getName] [string tolower [$port getIoType]] [string tolower $kind]"
  }
}

proc link_netlist {netlist} {
  read_verilog $netlist
  link_design $::top
}

# READ SESSIONS
# The kit's views are read first, and each session prints READ as it starts on the views, so
# that the driver below can tell their warnings from the kit's.
if {[info exists ::env(VIEWS_SESSION)]} {
  set corner $::env(VIEWS_CORNER)
  switch $::env(VIEWS_SESSION) {
    lef {
      read_lef [lindex $::env(VIEWS_LEFS) 0]
      puts "READ $top.lef"
      read_lef $out/$top.lef
      set master [[ord::get_db] findMaster $top]
      if {$master eq "NULL"} {
        error "$top.lef holds no macro $top"
      }
      puts "FACT class [$master getType]"
      puts "FACT size [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]"
      foreach pin [$master getMTerms] {
        set shapes 0
        foreach mpin [$pin getMPins] {
          incr shapes [llength [$mpin getGeometry]]
        }
        if {$shapes == 0} {
          puts "FAULT lef: pin [$pin getName] has no shape"
        }
        puts "PIN [$pin getName] [string tolower [$pin getIoType]] [string tolower [$pin getSigType]]"
      }
      set blocked {}
      foreach box [$master getObstructions] {
        lappend blocked [[$box getTechLayer] getName]
      }

      # Each pin must stay open from above: no obstruction on its layer or any routing layer
      # over it may reach into the pin's shape.
      set open 0
      foreach pin [$master getMTerms] {
        foreach mpin [$pin getMPins] {
          foreach shape [$mpin getGeometry] {
            set level [[$shape getTechLayer] getRoutingLevel]
            set covered {}
            foreach box [$master getObstructions] {
              set layer [$box getTechLayer]
              if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $level} {
                continue
              }
              if {[$box xMin] < [$shape xMax] && [$box xMax] > [$shape xMin]
                  && [$box yMin] < [$shape yMax] && [$box yMax] > [$shape yMin]} {
                lappend covered [$layer getName]
              }
            }
            if {[llength $covered] > 0} {
              puts "FAULT lef: obstruction on [join [lsort -unique $covered] {, }] covers pin [$pin getName]"
            } else {
              incr open
            }
          }
        }
      }
      puts "FACT open_pin_shapes $open"
      foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [lsearch -exact $blocked [$layer getName]] < 0} {
          puts "FAULT lef: no obstruction on [$layer getName]"
        }
      }
    }

    netlist - netlist_pg {
      foreach lef $::env(VIEWS_LEFS) {
        read_lef $lef
      }
      foreach lib [corner_libs [lindex $::env(VIEWS_CORNERS) 0]] {
        read_liberty $lib
      }
      set netlist [expr {$::env(VIEWS_SESSION) eq "netlist" ? "$top.v" : "$top.pg.v"}]
      puts "READ $netlist"
      link_netlist $out/$netlist
      set block [ord::get_db_block]
      puts "FACT instances [llength [$block getInsts]]"
      ports

      # Every supply pin of every cell must be on a net in the netlist with supplies.
      if {$::env(VIEWS_SESSION) eq "netlist_pg"} {
        set open 0
        foreach inst [$block getInsts] {
          foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
              incr open
            }
          }
        }
        if {$open > 0} {
          puts "FAULT netlist_pg: $open supply pins are on no net"
        }
      }
    }

    spef - shift {
      foreach lef $::env(VIEWS_LEFS) {
        read_lef $lef
      }
      foreach lib [corner_libs $corner] {
        read_liberty $lib
      }
      puts "READ $top.v"
      link_netlist $out/$top.v
      if {$::env(VIEWS_SESSION) eq "spef"} {
        puts "READ ${top}_func.sdc"
        read_sdc $out/${top}_func.sdc
        puts "READ ${top}_$corner.spef"
        read_spef $out/${top}_$corner.spef

        # A net that the file leaves out keeps no parasitics and brings no warning.
        report_parasitic_annotation -report_unannotated
      } else {
        puts "READ ${top}_shift.sdc"
        read_sdc $out/${top}_shift.sdc
      }
    }

    liberty {
      puts "READ ${top}_$corner.lib"
      read_liberty $out/${top}_$corner.lib
      set cell [get_lib_cells -quiet ${top}_$corner/$top]
      if {[llength $cell] != 1} {
        error "${top}_$corner.lib holds no cell $top in a library ${top}_$corner"
      }
      foreach pin [get_lib_pins -of_objects $cell] {
        puts "PIN [get_property $pin name] [get_property $pin direction] signal"
      }

      # The pad ring's supply: IOVDD at the I/O voltage that the corner's pad library gives,
      # and every pin and bus on IOVDD and IOVSS.
      set expected {}
      foreach lib $::env(VIEWS_[string toupper [lindex [split $corner _] 0]]_LIBS) {
        set channel [open $lib]
        for {set line 0} {$line < 200 && [gets $channel text] >= 0} {incr line} {
          if {[regexp -nocase {^\s*voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} $text -> volts]} {
            lappend expected $volts
            break
          }
        }
        close $channel
      }
      set channel [open $out/${top}_$corner.lib]
      set text [read $channel]
      close $channel
      set iovdd none
      set directions [regexp -all -line {^\s*direction\s*:} $text]
      set powered [regexp -all -line {^\s*related_power_pin\s*:\s*"IOVDD"\s*;} $text]
      set grounded [regexp -all -line {^\s*related_ground_pin\s*:\s*"IOVSS"\s*;} $text]
      if {![regexp -line {^\s*voltage_map\("IOVDD",\s*([0-9.]+)\)} $text -> iovdd]} {
        puts "FAULT liberty_$corner: no voltage for IOVDD"
      } elseif {[llength $expected] != 1 || $iovdd != [lindex $expected 0]} {
        puts "FAULT liberty_$corner: IOVDD at $iovdd V, the pad library gives {$expected}"
      }
      if {$directions == 0 || $powered != $directions || $grounded != $directions} {
        puts "FAULT liberty_$corner: $powered of $directions pins on IOVDD and $grounded on IOVSS"
      }
      puts "FACT iovdd_$corner $iovdd"
    }

    default { error "unknown session $::env(VIEWS_SESSION)" }
  }
  exit 0
}

# DRIVER
# Any warning or error once the first view is being read is a fault, except those below.
# The bond pad, the pad fillers and the corner cell have a layout view and no timing view.
set kit_warnings {
  {ORD-2011\] LEF master (bondpad_70x70|sg13g2_Corner|sg13g2_Filler[0-9]+) has no liberty cell}
}

set threads [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 4}]
set first [lindex $::env(VIEWS_CORNERS) 0]
set sessions [list lef {} netlist {} netlist_pg {}]
foreach corner $::env(VIEWS_CORNERS) {
  lappend sessions spef $corner liberty $corner
}
lappend sessions shift $first

set faults {}
set pins {}
set facts {}
file mkdir $logs
foreach {session corner} $sessions {
  set name [string trimright ${session}_$corner _]
  set log [file join $logs read_$name.log]
  set ::env(VIEWS_SESSION) $session
  set ::env(VIEWS_CORNER) $corner
  set status [catch {exec [info nameofexecutable] -threads $threads -exit [info script] > $log 2>@1}]
  if {$status} {
    lappend faults "$name: the session failed"
  }

  set reading 0
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[string match {READ *} $line]} {
      set reading 1
      puts "Read $name: [lindex $line 1]"
    } elseif {[regexp {^FAULT (.*)$} $line -> fault]} {
      lappend faults $fault
    } elseif {[regexp {^PIN (\S+) (\S+) (\S+)$} $line -> pin direction kind]} {
      dict set pins $name $pin [list $direction $kind]
    } elseif {[regexp {^Found ([0-9]+) (.*unannotated drivers)} $line -> count what] && $count > 0} {
      lappend faults "$name: $count $what"
    } elseif {[regexp {^FACT (\S+) (.*)$} $line -> key value]} {
      dict set facts $name $key $value
      puts "Read $name: $key $value"
    } elseif {[regexp {^(\[WARNING|\[ERROR|Error)} $line] && ($reading || [string match Error* $line])} {
      set known 0
      foreach pattern $kit_warnings {
        if {[regexp $pattern $line]} {
          set known 1
        }
      }
      if {!$known} {
        lappend faults "$name: $line"
      }
    }
  }
  close $channel
  if {!$reading} {
    lappend faults "$name: no view was read"
  }
}
unset ::env(VIEWS_SESSION) ::env(VIEWS_CORNER)

# AGREEMENT
# The abstract, both netlists and the three models must name the same ports, in the same
# directions, and the netlists must hold as many cells as the layout wrote.
proc signals {name} {
  set result {}
  if {[dict exists $::pins $name]} {
    dict for {pin fields} [dict get $::pins $name] {
      if {[lindex $fields 1] eq "signal"} {
        lappend result "$pin [lindex $fields 0]"
      }
    }
  }
  return [lsort $result]
}

proc without {list others} {
  set result {}
  foreach item $list {
    if {$item ni $others} {
      lappend result $item
    }
  }
  return $result
}

set reference [signals netlist]
if {[llength $reference] == 0} {
  lappend faults "netlist: no signal ports"
}
foreach name [concat lef netlist_pg [lmap corner $::env(VIEWS_CORNERS) { string cat liberty_$corner }]] {
  set these [signals $name]
  if {$these ne $reference} {
    set missing [without $reference $these]
    set extra [without $these $reference]
    lappend faults "$name: signal pins differ from the netlist's, missing {[join $missing {, }]}, extra {[join $extra {, }]}"
  }
}
foreach name {lef netlist_pg} {
  set supplies {}
  if {[dict exists $pins $name]} {
    dict for {pin fields} [dict get $pins $name] {
      if {[lindex $fields 1] ne "signal"} {
        lappend supplies "$pin [lindex $fields 1]"
      }
    }
  }
  dict set supply $name [lsort $supplies]
}
if {[dict get $supply lef] ne [dict get $supply netlist_pg]} {
  lappend faults "lef: supply pins {[join [dict get $supply lef] {, }]} differ from the netlist's {[join [dict get $supply netlist_pg] {, }]}"
}
if {[llength [dict get $supply lef]] == 0} {
  lappend faults "lef: no supply pin"
}

set channel [open [file join $logs counts.tsv]]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name count
  if {![dict exists $facts $name instances]} {
    lappend faults "$name: no count of instances"
  } elseif {[dict get $facts $name instances] != $count} {
    lappend faults "$name: [dict get $facts $name instances] instances linked, the layout wrote $count"
  }
}
close $channel
if {![dict exists $facts lef class] || [dict get $facts lef class] ne "BLOCK"} {
  lappend faults "lef: the macro is not of class BLOCK"
}

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults] > 0} {
  puts "Views read back: [llength $faults] faults"
  exit 1
}
puts "Views read back: no faults, [llength $reference] signal pins and\
  [llength [dict get $supply lef]] supply pins agree"
