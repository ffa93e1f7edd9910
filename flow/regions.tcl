set block [ord::get_db_block]
set core  [$block getCoreArea]

proc macro_box {bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)u_bank_${bank}\\." [$inst getName]]} {
      set box [$inst getBBox]
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  utl::error FLW 902 "No macro of bank $bank in the netlist."
}

# Registers behind a net, through the buffers and inverters of a clock.
proc registers_on {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend registers $inst
    } elseif {[llength [$master getMTerms]] <= 4} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend registers {*}[registers_on [$out getNet]]
        }
      }
    }
  }
  return $registers
}

proc output_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst == "NULL"} {
    utl::error FLW 903 "No instance $inst_name in the netlist."
  }
  return [[$inst findITerm $pin] getNet]
}

proc make_region {name insts boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -unique $insts] {
    $group addInst $inst
  }
  puts "Region $name: [llength [lsort -unique $insts]] registers"
}

# PORT REGIONS
# The serial ports' pad-side registers stand by their pads. The pads lie beside the strips,
# so each group gets the free band between the strips and the core edge next to its pads, and
# a block of the south band below. The SPI frame state must be near its pads, because
# spi_cs_n resets it only 5 ns before the next rising spi_sck edge. The clk side of each port
# stays free, next to the core logic that it serves.
set core_left   [$core xMin]
set core_bottom [$core yMin]
set core_right  [$core xMax]
set core_top    [$core yMax]
set near0 [macro_box near0]
set hist0 [macro_box hist0]
set eq    [macro_box eq]
set hist3 [macro_box hist3]
set band  [expr {round($::env(PORT_REGION_DEPTH) * [$block getDbUnitsPerMicron])}]

set pcm_registers [registers_on [output_net u_core.u_pcm_clk_mux.u_mux X]]
make_region pcm_region $pcm_registers [list \
  [list $core_left [lindex $near0 1] [lindex $near0 0] [lindex $hist0 3]] \
  [list $core_left [expr {[lindex $near0 1] - $band}] [lindex $near0 2] [lindex $near0 1]]]

# The gates that make the SPI registers' reset from spi_cs_n and rst_n stand with them too,
# since spi_cs_n rises only 5 ns ahead of the next spi_sck edge. The region keeps to the
# corner by the SPI pads for the same reason.
proc reset_gates {net depth} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || $depth == 0} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst getGroup] != "NULL"
      || [regexp {IOPad|tie} [$master getName]] || [llength [$master getMTerms]] > 6} {
    return {}
  }
  set gates [list $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend gates {*}[reset_gates [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $gates
}

set spi_registers [registers_on [output_net u_core.u_spi_clk_mux.u_mux X]]
set spi_gates {}
foreach register $spi_registers {
  set reset [$register findITerm RESET_B]
  if {$reset != "NULL" && [$reset getNet] != "NULL"} {
    lappend spi_gates {*}[reset_gates [$reset getNet] 4]
  }
}
set spi_gates [lsort -unique $spi_gates]
puts "SPI reset gates: [llength $spi_gates]"
set spi_depth [expr {round(400 * [$block getDbUnitsPerMicron])}]
make_region spi_region [concat $spi_registers $spi_gates] [list \
  [list [lindex $hist3 2] [expr {$core_top - $spi_depth}] $core_right $core_top] \
  [list [lindex $hist3 0] [lindex $hist3 3] [lindex $hist3 2] $core_top]]

# The host port's output registers are those that drive its pads.
set host_registers {}
foreach pad [$block getInsts] {
  if {[string match u_pad_host_* [$pad getName]] && [$pad findITerm c2p] != "NULL"} {
    set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
    if {$driver != "NULL" && [[[$driver getInst] getMaster] isSequential]} {
      lappend host_registers [$driver getInst]
    }
  }
}
make_region host_region $host_registers [list \
  [list [lindex $eq 2] $core_bottom $core_right [lindex $hist3 1]] \
  [list [lindex $eq 0] [expr {[lindex $eq 1] - $band}] [lindex $eq 2] [lindex $eq 1]]]

# BANK PIN REGISTERS
# Each strip's pin registers stand in a 60 um band of the channel along its pin edge, beside
# the macro. Left to the placer, they gathered at the channel mouth, so that every macro pin ran
# the length of the channel and the channels needed twice their tracks. The middle of the
# channel stays free for repair buffers, which a region does not admit.
set half_channel [expr {round(60 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^u_core\.u_bank_([a-z0-9]+)\.} [$inst getName] -> bank]} {
    continue
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R90     { set edge [list [$box xMax] [$box yMin] [expr {[$box xMax] + $half_channel}] [$box yMax]] }
    MXR90   { set edge [list [expr {[$box xMin] - $half_channel}] [$box yMin] [$box xMin] [$box yMax]] }
    default { continue }
  }
  set registers {}
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isSequential] && [string match "u_core.u_bank_${bank}.*" [$cell getName]]} {
      lappend registers $cell
    }
  }
  make_region bank_${bank}_region $registers [list $edge]
}
