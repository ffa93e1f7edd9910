set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

proc find_macro {bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)u_bank_${bank}\\." [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 901 "No macro of bank $bank in the netlist."
}

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  $inst setOrient $orient
  $inst setLocation [expr {$grid * round($x * $dbu / $grid)}] [expr {$grid * round($y * $dbu / $grid)}]

  # A turned macro's pins stand in one column on Metal2, only 0.26 um wide, so the router
  # reaches them only where a Metal2 track runs through that column.
  if {[string match *R90 $orient]} {
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
    lassign [$tracks getGridPatternX 0] origin count step
    set offset [expr {($pin_x - $origin) % $step}]
    set shift [expr {$offset > $step / 2 ? $step - $offset : -$offset}]
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {$left + $shift}] $bottom
  }
  $inst setPlacementStatus FIRM
}

# STRIP ROWS
# The west strip of each facing pair is R90 (pins east) and the east strip MXR90 (pins west),
# so that the bit order along the two pin edges of a channel matches.
set strip [[ord::get_db] findMaster RM_IHPSG13_1P_2048x64_c2_bm_bist]
set strip_width  [expr {double([$strip getHeight]) / $dbu}]
set strip_height [expr {double([$strip getWidth]) / $dbu}]

set channel $::env(MACRO_CHANNEL_WIDTH)
set gap [expr {($core_right - $core_left - 4 * $strip_width - 2 * $channel) / 3.0}]
set column_x [list \
  [expr {$core_left + $gap}] \
  [expr {$core_left + $gap + $strip_width + $channel}] \
  [expr {$core_left + 2 * $gap + 2 * $strip_width + $channel}] \
  [expr {$core_left + 2 * $gap + 3 * $strip_width + 2 * $channel}]]
set column_orient {R90 MXR90 R90 MXR90}

# The north row keeps a margin below the core edge for the north pads' wires to the channel
# mouths, and a gap above the middle row for wires between the channels.
set top_margin $::env(MACRO_TOP_MARGIN)
set row_gap    $::env(MACRO_ROW_GAP)
set north_y  [expr {$core_top - $top_margin - $strip_height}]
set middle_y [expr {$north_y - $row_gap - $strip_height}]

foreach {bank row column} {
  near0 middle 0  near1 middle 1  far   middle 2  eq    middle 3
  hist0 north  0  hist1 north  1  hist2 north  2  hist3 north  3
} {
  set y [expr {$row == "north" ? $north_y : $middle_y}]
  place_at [find_macro $bank] [lindex $column_x $column] $y [lindex $column_orient $column]
}

# SOUTH MACROS
# These macros' supply stripes run north-south under the TopMetal1 straps, which reach them
# only where they lie over them. Each macro is therefore shifted by less than a strap pitch
# until the VDD straps lie over its VDDARRAY! stripes; the VSS straps then follow.
proc stripe_phase {master pitch} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set phases {}
  foreach mpin [[$master findMTerm VDDARRAY!] getMPins] {
    foreach box [$mpin getGeometry] {
      set center [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
      lappend phases [expr {fmod($center, $pitch)}]
    }
  }
  set phases [lsort -real $phases]
  return [expr {([lindex $phases 0] + [lindex $phases end]) / 2.0}]
}

set strap_pitch  $::env(PDN_STRAP_PITCH)
set strap_center [expr {$core_left + $::env(PDN_STRAP_OFFSET) + $::env(PDN_STRAP_WIDTH) / 2.0}]
set stripe_pitch $::env(SRAM_STRIPE_PITCH)
set center [expr {($core_left + $core_right) / 2.0}]
foreach {bank side} {dline west state east} {
  set inst [find_macro $bank]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set x [expr {$side == "west" ? $center - $gap / 2 - $width : $center + $gap / 2}]
  set phase [stripe_phase $master $stripe_pitch]
  set shift [expr {fmod($x + $phase - $strap_center, $strap_pitch)}]
  if {$shift < 0} {
    set shift [expr {$shift + $strap_pitch}]
  }
  if {$side == "west"} {
    set x [expr {$x - $shift}]
  } else {
    set x [expr {$x + $strap_pitch - $shift}]
  }
  place_at $inst $x $core_bottom MX
}

# HALOS
# Hard blockages keep cells off each macro and its halo. On the pin edge the halo is narrow,
# so the bank interface registers stand right at the pins.
set halo     $::env(MACRO_HALO)
set pin_halo $::env(MACRO_PIN_HALO)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left   [expr {double([$box xMin]) / $dbu - $halo}]
  set bottom [expr {double([$box yMin]) / $dbu - $halo}]
  set right  [expr {double([$box xMax]) / $dbu + $halo}]
  set top    [expr {double([$box yMax]) / $dbu + $halo}]
  switch [$inst getOrient] {
    R90   { set right  [expr {$right - $halo + $pin_halo}] }
    MXR90 { set left   [expr {$left + $halo - $pin_halo}] }
    MX    { set top    [expr {$top - $halo + $pin_halo}] }
  }
  set left   [expr {max($left, $core_left)}]
  set bottom [expr {max($bottom, $core_bottom)}]
  set right  [expr {min($right, $core_right)}]
  set top    [expr {min($top, $core_top)}]
  create_blockage -region [list $left $bottom $right $top] -inst [$inst getName]
}

# CHANNEL KEEP-OUTS
# Only the bank interfaces belong in the channels, and the buses to the lanes need their
# tracks, so the placer may fill a channel no further than this density.
set channel_bottom [expr {$middle_y - $pin_halo}]
set channel_top    [expr {$north_y + $strip_height}]
foreach column {0 2} {
  set left  [expr {[lindex $column_x $column] + $strip_width + $pin_halo}]
  set right [expr {[lindex $column_x $column] + $strip_width + $channel - $pin_halo}]
  create_blockage -region [list $left $channel_bottom $right $channel_top] \
    -max_density $::env(MACRO_CHANNEL_DENSITY)
}

# ROUTING GAPS
# The gap between the two pairs of strips, the gap between the rows and the margin above the
# north row carry wires between the channels and to the north pads. Cells placed there held
# the lane logic away from the south band and overflowed global routing at up to twice
# the gaps' capacity, so they hold no cells. The margin above the east strip stays open for
# the SPI frame registers, next to their pads.
set middle_top [expr {$middle_y + $strip_height}]
set north_top  [expr {$north_y + $strip_height}]
create_blockage -region [list [expr {[lindex $column_x 1] + $strip_width}] $middle_y \
  [lindex $column_x 2] $core_top]
foreach x $column_x {
  create_blockage -region [list $x $middle_top [expr {$x + $strip_width}] $north_y]
}
foreach x [lrange $column_x 0 2] {
  create_blockage -region [list $x $north_top [expr {$x + $strip_width}] $core_top]
}
