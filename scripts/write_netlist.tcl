read_db $::env(NETLIST_DB)

# Pad fillers, corners and bond pads carry no logic and have no simulation model.
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* bondpad_70x70} $::env(NETLIST_OUT)
