# DECAP CELLS
# Decap cells close the gaps in the rows before detailed routing, so the router works around
# their Metal1 and the rows carry active area. Without them, the rows of the sparse south band
# were closed by fill cells that have no Activ, and the lowest 800 um window of the filled chip
# held 23.16% Activ against the rule's 25% (AFil.g2). Fill cells without decap close the gaps
# that are left, after routing, since decap cells placed then break M1.b.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
filler_placement -prefix DECAP_ $decap_cells
global_connect

set decap_count 0
set decap_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    set master [$inst getMaster]
    incr decap_count
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {$decap_count == 0} {
  error "no decap cell was placed"
}
puts "Decap cells: $decap_count, [format %.1f $decap_area] um2"
check_placement -verbose
