set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 5

# A pad's core pin, with a net made for it if it has none.
proc pad_core_pin {port pin} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if {$core_pin == "NULL"} {
      continue
    }
    if {[$core_pin getNet] == "NULL"} {
      $core_pin connect [odb::dbNet_create $block scan_pad_[regsub -all {\W} $port _]]
    }
    return $core_pin
  }
  utl::error FLW 921 "No pad with pin $pin on port $port."
}

# A tie left without loads goes, with its net.
proc remove_idle_tie {net} {
  if {$net == "NULL" || [llength [$net getITerms]] != 1} {
    return 0
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] != "OUTPUT"} {
      return 0
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN REGISTERS AND THEIR CLOCKS
# The flow constraints hold test_mode at 0, so each register shows its own domain here. A
# register that takes a clock's falling edge heads a chain.
set registers {}
set domain {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm SCD] != "NULL"} {
    lappend registers $inst
    set clocks [get_property [get_pins -of_objects $cell -filter is_register_clock] clocks]
    if {[llength $clocks] != 1} {
      utl::error FLW 922 "Scan register [$inst getName] has [llength $clocks] clocks."
    }
    dict set domain [$inst getName] [get_name $clocks]
  }
}
set register_count [llength $registers]

set heads {}
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -fall_clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] != "NULL" && $inst ni $heads} {
      lappend heads $inst
    }
  }
}
if {[llength $heads] > $chain_count} {
  utl::error FLW 923 "[llength $heads] falling-edge registers, more than one for each chain."
}

# SYNCHRONIZERS
# A synchronizer's first stage is followed at once by its second stage, which takes its scan
# data from its own D net. The first stage then still feeds that stage alone, through any
# buffers that placement put between them, and no chain can end on it.
proc sinks_through_buffers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set output [[$iterm getInst] getFirstOutput]
    if {[get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer] && $output != "NULL"} {
      lappend sinks {*}[sinks_through_buffers [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set second_stage {}
foreach inst $registers {
  if {![regexp {\.(meta|stage1)\$} [$inst getName]]} {
    continue
  }
  set sinks [sinks_through_buffers [[$inst findITerm Q] getNet]]
  set sink [lindex $sinks 0]
  if {[llength $sinks] != 1 || [[$sink getMTerm] getName] != "D" || [[$sink getInst] findITerm SCD] == "NULL"} {
    utl::error FLW 924 "Synchronizer stage [$inst getName] does not feed one scan register alone."
  }
  dict set second_stage [$inst getName] [$sink getInst]
}
set followers {}
dict for {first second} $second_stage {
  lappend followers [$second getName]
}

# ORDER
# The chains take vertical columns from east to west, in the order of their pads along the
# north edge. Each column is cut into an even number of strips of equal register count, about
# 50 um wide, and the chain runs down the first strip, up the next and so on, so that both
# ends of a chain lie at the north ends of strips, toward its pads.
set items {}
foreach inst $registers {
  set name [$inst getName]
  if {$inst in $heads || $name in $followers} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $second_stage $name]
  }
  lappend items [list {*}[center $inst] $members]
}
set items [lsort -integer -decreasing -index 0 $items]

set strip_width [expr {50.0 * $dbu}]
set chains {}
set remaining $register_count
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [lrange $heads $chain $chain]
  set target [expr {round(double($remaining) / ($chain_count - $chain))}]
  set size [llength $head]
  set end $start
  while {$end < [llength $items] && ($size < $target || $chain == $chain_count - 1)} {
    incr size [llength [lindex $items $end 2]]
    incr end
  }
  set column [lrange $items $start [expr {$end - 1}]]
  set start $end
  incr remaining -$size

  set width [expr {[lindex $column 0 0] - [lindex $column end 0]}]
  set strips [expr {max(2, 2 * round($width / (2 * $strip_width)))}]
  set order $head
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * [llength $column] / $strips}]
    set last  [expr {($strip + 1) * [llength $column] / $strips - 1}]
    set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer $direction -index 1 [lrange $column $first $last]] {
      lappend order {*}[lindex $item 2]
    }
  }
  # The tail drives scan_out, which must be low while rst_n is low and known after reset, so
  # the chain ends on the nearest clk register with a reset of its own. scan_out is timed on
  # clk, and a register of another domain there would make a crossing.
  set tail [llength $order]
  while {[incr tail -1] > 0} {
    set inst [lindex $order $tail]
    set name [$inst getName]
    if {$name in $followers || [dict exists $second_stage $name] || $inst in $heads
        || [dict get $domain $name] ne "clk"} {
      continue
    }
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset == "NULL"} {
      continue
    }
    set driver [$reset getFirstOutput]
    if {$driver != "NULL" && ![string match *tie* [[[$driver getInst] getMaster] getName]]} {
      break
    }
  }
  if {$tail <= 0} {
    utl::error FLW 932 "Chain $chain has no register with a reset to end on."
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  lappend chains $order
}

# CHECKS BEFORE WIRING
set seen {}
foreach order $chains {
  foreach inst $order {
    dict incr seen [$inst getName]
  }
  set last [lindex $order end]
  if {[dict exists $second_stage [$last getName]]} {
    utl::error FLW 925 "A chain ends on synchronizer stage [$last getName]."
  }
  foreach inst [lrange $order 1 end] {
    if {$inst in $heads} {
      utl::error FLW 926 "Falling-edge register [$inst getName] stands inside a chain."
    }
  }
}
if {[dict size $seen] != $register_count || [llength [concat {*}$chains]] != $register_count} {
  utl::error FLW 927 "The chains hold [llength [concat {*}$chains]] places for $register_count scan registers."
}

# A synchronizer pair can move a cut by one register.
set lengths [lsort -integer [lmap order $chains {llength $order}]]
if {[lindex $lengths end] - [lindex $lengths 0] > 2} {
  utl::error FLW 931 "Chain lengths $lengths are not balanced."
}

# WIRING
set ties_removed 0
set hop_total 0
set hop_longest 0
set crossings {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [[pad_core_pin scan_in\[$chain\] p2c] getNet]
  set previous_inst ""
  set position 0
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    set old [$scan_data getNet]
    if {$old != "NULL"} {
      $scan_data disconnect
      incr ties_removed [remove_idle_tie $old]
    }
    if {[$inst getName] in $followers} {
      $scan_data connect [[$inst findITerm D] getNet]
    } else {
      $scan_data connect $previous
    }
    if {$previous_inst != ""} {
      lassign [center $previous_inst] x0 y0
      lassign [center $inst] x1 y1
      set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      incr hop_total $hop
      set hop_longest [expr {max($hop_longest, $hop)}]
      set from [dict get $domain [$previous_inst getName]]
      set to   [dict get $domain [$inst getName]]
      if {$from != $to} {
        dict incr crossings "$from to $to"
      }
    }
    set q [$inst findITerm Q]
    if {[$q getNet] == "NULL"} {
      $q connect [odb::dbNet_create $block scan_chain${chain}_$position]
    }
    set previous [$q getNet]
    set previous_inst $inst
    incr position
  }

  set scan_out [pad_core_pin scan_out\[$chain\] c2p]
  set old [$scan_out getNet]
  $scan_out disconnect
  incr ties_removed [remove_idle_tie $old]
  $scan_out connect $previous
}

# CHECKS AFTER WIRING
set undriven 0
foreach inst $registers {
  set net [[$inst findITerm SCD] getNet]
  if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
    incr undriven
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set expected [[pad_core_pin scan_in\[$chain\] p2c] getNet]
  foreach inst $order {
    if {[$inst getName] in $followers} {
      set expected [[$inst findITerm D] getNet]
    }
    if {[[$inst findITerm SCD] getNet] != $expected} {
      utl::error FLW 928 "Chain $chain is broken at [$inst getName]."
    }
    set expected [[$inst findITerm Q] getNet]
  }
  if {[[pad_core_pin scan_out\[$chain\] c2p] getNet] != $expected} {
    utl::error FLW 929 "Chain $chain does not end on scan_out\[$chain\]."
  }
}
if {$undriven > 0} {
  utl::error FLW 930 "$undriven scan data pins are undriven."
}

# REPORT
# Registers go by their netlist names, without the escapes of the layout database.
set chains_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chains_file "chain\tposition\tregister"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set position 0
  foreach inst $order {
    puts $chains_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
  puts "Scan stitch: chain $chain, [llength $order] registers, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $chains_file

puts [format "Scan stitch: %d registers, %d synchronizer pairs kept together, %d ties removed, no scan data pin undriven" \
  $register_count [dict size $second_stage] $ties_removed]
puts [format "Scan stitch: chain wire %.0f um between registers, longest hop %.0f um" \
  [expr {double($hop_total) / $dbu}] [expr {double($hop_longest) / $dbu}]]
dict for {pair count} $crossings {
  puts "Scan stitch: hops from $pair: $count"
}
