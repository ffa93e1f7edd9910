# AREAS FROM THE NETLIST
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Scan swaps every register for its scan twin after this step, so the core is sized for
# the twins' area.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbpq?_(\d)$} $name -> drive]} {
    set twin [$db findMaster [string map {dfrb sdfrb} $name]]
    if {$twin ne "NULL"} {
      set extra [expr {double([$twin getWidth]) * [$twin getHeight] - double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
      set cell_area [expr {$cell_area + $extra / ($dbu * $dbu)}]
    }
  }
}

# CORE AND DIE
# The core side is rounded to the nearest 30.24 um, a whole number of rows (3.78 um) and of
# sites (0.48 um), so the square core loses nothing to snapping and stays within 1% of the
# target utilization. Each side of the die adds at least
# 337.5 um for the seal ring gap, bond pads, pad cells and core ring. The core's lower left
# corner is rounded up onto the site and row grid, and the die up to whole microns for the
# 1 um pad sites.
set utilization 0.52
set step   30.24
set margin 337.5
set side   [expr {$step * round(sqrt(($cell_area + $macro_area) / $utilization) / $step)}]
set left   [expr {0.48 * ceil($margin / 0.48)}]
set bottom [expr {3.78 * ceil($margin / 3.78)}]
set die    [expr {ceil($side + $margin + max($left, $bottom))}]

set ::env(DIE_AREA)  [list 0 0 $die $die]
set ::env(CORE_AREA) [list $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]]

puts [format "Floorplan: standard cells %.0f um2, macros %.0f um2, core %.2f um square, die %.0f um, utilization %.1f%%" \
  $cell_area $macro_area $side $die [expr {100.0 * ($cell_area + $macro_area) / ($side * $side)}]]
