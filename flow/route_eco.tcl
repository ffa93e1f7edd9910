# ROUTING ECO
# Reroutes the nets listed in flow/route_eco.tsv on the routed database. Each net loses its
# wires and is routed again. A net listed with a layer also gets a routing obstruction there,
# which keeps the router off the place of the fault and goes once the net is routed. The stage
# fails when a listed net is missing or left unrouted, or when the router leaves a violation or
# an antenna fault.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

set channel [open $::env(ECO_LIST)]
set obstructions {}
set nets {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] name layer_name x0 y0 x1 y1 reason
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_eco: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend nets $name
  if {$layer_name eq "-"} {
    puts "ECO net $name: no keep-out"
    continue
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "route_eco: no layer $layer_name"
  }
  lappend obstructions [odb::dbObstruction_create $block $layer \
    [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
  puts "ECO net $name: keep-out on $layer_name ($x0 $y0) ($x1 $y1)"
}
close $channel
if {[llength $nets] == 0} {
  puts "ECO: no nets listed, the database is left as it is"
  exit 0
}

detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 10 -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

foreach name $nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "route_eco: $name is not routed"
  }
}
if {[file exists $::env(ECO_DRC)] && [file size $::env(ECO_DRC)] > 0} {
  error "route_eco: the router left violations in $::env(ECO_DRC)"
}
if {[check_antennas]} {
  error "route_eco: antenna faults after the reroute"
}
write_db $::env(ECO_DB)
puts "ECO: [llength $nets] nets rerouted"
