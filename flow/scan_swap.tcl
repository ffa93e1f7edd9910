set db    [ord::get_db]
set block [ord::get_db_block]

proc report_core_cells {label} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  puts [format "Scan swap: %s, %d standard cells, %.0f um2" $label $count $area]
}

report_core_cells "before"

# SCAN ENABLE
# The enable is taken behind its input pad, where the clock gates' test enables already hang.
set scan_en_net "NULL"
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set core_pin [[$iterm getInst] findITerm p2c]
  if {$core_pin != "NULL"} {
    set scan_en_net [$core_pin getNet]
  }
}
if {$scan_en_net == "NULL"} {
  utl::error FLW 911 "No net behind the scan_en input pad."
}

# SCAN DATA TIE
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_pin  [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_net  [odb::dbNet_create $block scan_data_tie]
set tie      [odb::dbInst_create $block [$db findMaster $tie_cell] scan_data_tie]
[$tie findITerm $tie_pin] connect $tie_net

# REGISTERS
# Edge-triggered cells other than the SRAMs; the clock gates' latches are level-sensitive.
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    lappend registers $inst
  }
}

# SCAN TWINS
# The kit names a scan twin with an s ahead of the flop's d (sg13g2_sdfrbpq_1 for
# sg13g2_dfrbpq_1). A twin must have the same pins plus SCD and SCE.
set twins {}
set missing {}
foreach inst $registers {
  set name [[$inst getMaster] getName]
  if {[dict exists $twins $name] || [$inst findITerm SCD] != "NULL"} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
  if {$twin != "NULL"} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
      lappend pins [$mterm getName]
    }
    set twin_pins {}
    foreach mterm [$twin getMTerms] {
      lappend twin_pins [$mterm getName]
    }
    if {[lsort [concat $pins SCD SCE]] != [lsort $twin_pins]} {
      set twin "NULL"
    }
  }
  if {$twin == "NULL"} {
    lappend missing $name
  } else {
    dict set twins $name $twin
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 912 "No scan twin for [join [lsort -unique $missing] {, }]."
}

# SWAP
# The master cannot be swapped in place because the pin sets differ, so each register is
# rebuilt under its own name with its nets.
set swapped {}
set kept 0
foreach inst $registers {
  set name [[$inst getMaster] getName]
  if {![dict exists $twins $name]} {
    incr kept
    continue
  }
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [dict get $twins $name] $inst_name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_en_net
  [$scan findITerm SCD] connect $tie_net
  dict incr swapped "$name to [[dict get $twins $name] getName]"
}

# One tie for each register, so that no tie net spans the die during global placement.
set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/$tie_cell/$tie_pin

# CHECK AND REPORT
set plain 0
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock] && [$inst findITerm SCD] == "NULL"} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 913 "$plain registers are left without scan."
}

dict for {pair count} $swapped {
  puts "Scan swap: $count $pair"
}
puts "Scan swap: $kept registers were scan registers already"
puts "Scan swap: [llength $registers] scan data pins tied low until the chains are stitched"
report_core_cells "after"
