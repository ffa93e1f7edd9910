foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# VIEW
# Cells, macros, pads and blockages, with only the layers named in LAYOUT_SHOW_LAYERS;
# wires and the other layers would hide the floorplan at this scale.
set shown [expr {[info exists ::env(LAYOUT_SHOW_LAYERS)] ? $::env(LAYOUT_SHOW_LAYERS) : {}}]
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] in {ROUTING CUT} && $name ni $shown} {
    lappend options -display_option [list Layers/$name false]
  }
}
lappend options -display_option {Tracks/Pref false} -display_option [list "Tracks/Non Pref" false]
lappend options -display_option {Misc/Instances/Names true}
save_image -resolution $::env(LAYOUT_RESOLUTION) {*}$options $::env(LAYOUT_IMAGE)
