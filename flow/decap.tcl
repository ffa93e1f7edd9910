# DECAP CELLS
# Decap cells close the gaps in the rows before detailed routing, so the router works around
# their Metal1 and the rows carry active area. Without them, the rows of the sparse south band
# were closed by fill cells that have no Activ, and the lowest 800 um window of the filled chip
# held 23.16% Activ against the rule's 25% (AFil.g2). Decap cells placed after routing break
# M1.b instead. The gaps of one to three sites, too narrow for a decap cell, take fill cells in
# the same step, since the placer stops on a gap that it cannot fill.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Every row gap closed with decap took the lowest Activ window from 23.16 to 34.93% and doubled
# the layout's shapes, which the decks read flat. Every second decap cell along a row is taken
# out again, and its gap gets fill cells after routing.
set decaps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend decaps [list $y $x $inst]
  }
}
set index 0
foreach decap [lsort -integer -index 0 [lsort -integer -index 1 $decaps]] {
  if {$index % 2} {
    odb::dbInst_destroy [lindex $decap 2]
  }
  incr index
}
global_connect

set decap_count 0
set decap_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]]} {
    incr decap_count
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {$decap_count == 0} {
  error "no decap cell was placed"
}
puts "Decap cells: $decap_count, [format %.1f $decap_area] um2"
check_placement -verbose
