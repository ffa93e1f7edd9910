set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [expr {double([[$block getDieArea] xMax]) / $dbu}]

# PAD SUPPLIES
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
# The rows stand 140 um inside the die edge, 70 um for the seal ring gap and 70 um of bond pads.
set pad_height 180.0
set ring_offset 140.0
make_fake_io_site -name pad_site -width 1 -height $pad_height
make_fake_io_site -name corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $ring_offset

# PADS
# Positions count counter-clockwise from the north end of the west side, so they run against
# the row direction on the west and north sides. Every side has 16 places at an even pitch.
set pads_per_side 16
set row_start [expr {$ring_offset + $pad_height}]
set pitch     [expr {($die - 2 * $row_start) / $pads_per_side}]
set pad_width [expr {double([[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth]) / $dbu}]

set pad_list [open $::env(PAD_LIST)]
while {[gets $pad_list line] >= 0} {
  set fields [split $line "\t"]
  lassign $fields package_pin side position instance
  if {![string is integer -strict $position]} {
    continue
  }
  set side [string tolower $side]
  if {$side in {west north}} {
    set slot [expr {$pads_per_side + 1 - $position}]
  } else {
    set slot $position
  }
  set location [expr {$row_start + ($slot - 0.5) * $pitch - $pad_width / 2}]
  place_pad -row IO_[string toupper $side] -location $location $instance
}
close $pad_list

# CORNERS
# The corner cells have no logic, so they are made here rather than carried by the netlist.
set corner_master [[ord::get_db] findMaster sg13g2_Corner]
set far_corner [expr {$die - $row_start}]
foreach {corner orient x y} [list \
  sw R0   $ring_offset $ring_offset \
  se MY   $far_corner  $ring_offset \
  ne R180 $far_corner  $far_corner \
  nw MX   $ring_offset $far_corner] {
  set inst [odb::dbInst_create $block $corner_master u_corner_$corner]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# FILLERS
# Fillers close every gap between pads, so the pad ring's supply rails run unbroken and no
# supply pad abuts another.
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$fillers
}
connect_by_abutment

# BOND PADS
# The pad cells carry no bond opening, so each gets a 70 um bond pad on its outer edge.
set pads [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pads

# PORTS
# Each signal port is one pin on its bond pad's Metal5, so no signal pin stands above the
# routing layers and the router's checker finds one pin a port. A supply port gets one pin on
# each of its bond pads, so that every supply pad feeds its rail: the pins that the flow made
# are cleared the first time a port is met, and the pins of its later pads are kept.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set cleared {}
foreach pad [$block getInsts] {
  if {![string match IO_BOND_* [$pad getName]]} {
    continue
  }
  set net [[$pad findITerm pad] getNet]
  if {$net == "NULL"} {
    continue
  }
  foreach bterm [$net getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {!$supply || ![dict exists $cleared [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      dict set cleared [$bterm getName] 1
    }
    set bpin [odb::dbBPin_create $bterm]
    set box [$pad getBBox]
    odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
  }
}

remove_io_rows
global_connect
