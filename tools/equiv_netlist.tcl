read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The RTL ties its scan outputs low and the chains are stitched in the layout, so these ports
# are compared in neither design. The reference is written without them and their pads, and
# this copy of the netlist loses them too.
foreach bterm [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  if {$port ni $::env(EQUIV_REMOVED_PORTS)} {
    continue
  }
  set net [$bterm getNet]
  set insts {}
  foreach iterm [$net getITerms] {
    lappend insts [$iterm getInst]
  }
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  odb::dbBTerm_destroy $bterm
  odb::dbNet_destroy $net
}

# Pad fillers, corners and bond pads carry no logic and have no timing view, so they stay out.
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* bondpad_70x70} $::env(EQUIV_NETLIST)
