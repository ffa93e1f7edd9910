set faults {}

proc fault {kind text} {
  lappend ::faults $kind
  puts "FAULT $kind: $text"
}

# DESIGN
foreach lef $::env(PLACE_LEFS) {
  read_lef $lef
}
foreach lib $::env(PLACE_LIBS) {
  read_liberty $lib
}
read_def $::env(PLACE_DEF)
read_sdc $::env(PLACE_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# UNCONSTRAINED ENDPOINTS
# A clock defined on an output port (host_clk) is timed as the latency of every path that it
# captures, so its port is listed as not judged rather than as an unconstrained endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set report $::env(PLACE_OUT)/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set endpoints {}
set counted 0
while {[gets $channel line] >= 0} {
  if {[regexp {^Warning: There (is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> verb count]} {
    incr counted $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend endpoints $name
  } elseif {[string trim $line] ne ""} {
    fault unparsed "$report: $line"
  }
}
close $channel
if {[llength $endpoints] != $counted} {
  fault unparsed "$report counts $counted unconstrained endpoints and lists [llength $endpoints]"
}
set skipped {}
foreach name $endpoints {
  if {$name in $clock_ports} {
    lappend skipped $name
  } else {
    fault unconstrained "no timing constraint ends at $name"
  }
}
puts "Unconstrained endpoints: [llength $endpoints], of which clock source ports not judged: [join $skipped {, }]"

# CONSTRAINTS THAT MATCH NOTHING
# Each step of the flow echoes read_sdc and prints what the reader could not match right
# after it, as warnings of the timer.
set reads 0
foreach log $::env(PLACE_LOGS) {
  if {![file readable $log]} {
    fault sdc "flow log $log is missing"
    continue
  }
  set channel [open $log]
  set after_read 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^read_sdc\s} $line]} {
      set after_read 1
      incr reads
    } elseif {$after_read && [regexp {^\[(WARNING|ERROR) } $line]} {
      fault sdc "[file tail $log]: $line"
    } elseif {$after_read && ![regexp {^\[} $line]} {
      set after_read 0
    }
  }
  close $channel
}
if {$reads == 0} {
  fault sdc "no step of the flow logs a read_sdc"
}
puts "Constraint reads inspected: $reads in [llength $::env(PLACE_LOGS)] logs"

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fault macro "the layout holds no macro"
}

foreach inst $macros {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fault macro "$name is not placed ([$inst getPlacementStatus])"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macro [format "%s at (%.3f %.3f) to (%.3f %.3f) um lies outside the core" $name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$coordinate % $grid != 0} {
      fault macro [format "%s has an edge at %.3f um, off the %.3f um manufacturing grid" $name \
        [expr {double($coordinate) / $dbu}] [expr {double($grid) / $dbu}]]
      break
    }
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  set a [$first getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [lindex $macros $j]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault macro "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "Macros checked: [llength $macros]"

# SUPPLY PINS
# Every supply pin of a macro, pad, pad filler or corner must be on a supply net of its own
# kind. Standard cells are held to a net alone, because their rails meet the rows only after
# detailed placement.
set pins 0
set open_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set ring [expr {[$master isBlock] || [$master isPad]}]
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {$ring} {
        fault supply "[$inst getName]/[[$iterm getMTerm] getName] ([$master getName]) is on no supply net"
      } else {
        lappend open_cells [$inst getName]/[[$iterm getMTerm] getName]
      }
    } elseif {[$net getSigType] ne $kind} {
      fault supply "[$inst getName]/[[$iterm getMTerm] getName] is a $kind pin on [$net getName], a [$net getSigType] net"
    }
  }
}
if {[llength $open_cells] > 0} {
  fault supply "[llength $open_cells] standard cell supply pins are on no net, such as [lrange $open_cells 0 4]"
}
puts "Supply pins checked: $pins"

# MACRO SUPPLY LANDINGS
# The grid check below leaves the cells' pins out, so each macro must have at least one via of
# each of its supply nets landing on its supply pin layer inside its outline.
set landings [dict create]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict set landings [$inst getName] [[$iterm getNet] getName] [[$box getTechLayer] getName] 0
        }
      }
    }
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      set layer [[$via getBottomLayer] getName]
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]
            && [dict exists $landings $name $net_name $layer]} {
          dict set landings $name $net_name $layer [expr {[dict get $landings $name $net_name $layer] + 1}]
          break
        }
      }
    }
  }
}
dict for {name nets} $landings {
  dict for {net_name layers} $nets {
    dict for {layer count} $layers {
      if {$count == 0} {
        fault supply "no via of $net_name lands on $layer of $name"
      }
    }
  }
}

# POWER GRID
# The cells stand off the rows until detailed placement, so the grid is checked as it stands
# at the floorplan stage. Every shape of each net must be joined to the rest and to the pads.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fault grid "check_power_grid on $net: $message"
  }
}

# VERDICT
if {[llength $faults] > 0} {
  puts "Placement checks: [llength $faults] faults ([join [lsort -unique $faults] {, }])"
  exit 1
}
puts "Placement checks: no faults"
