# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring sits in the gap between the pad ring and the core and takes its supply from the
# VDD and VSS pads. Vertical TopMetal1 and horizontal TopMetal2 straps cover the core, and the
# Metal1 rails of the rows reach TopMetal1 through stacked vias.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $::env(PDN_RING_WIDTH) \
  -spacings $::env(PDN_RING_SPACING) -core_offsets $::env(PDN_RING_OFFSET) -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) \
  -pitch $::env(PDN_STRAP_PITCH) -spacing $::env(PDN_STRAP_SPACING) -offset $::env(PDN_STRAP_OFFSET) \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(PDN_STRAP_WIDTH) \
  -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM HOOKUP
# The TopMetal1 straps reach the SRAMs' Metal4 supply stripes by stacked vias, and Metal5 over
# a macro carries only the via landings. On the turned strips the stripes run east-west and
# every strap crosses them. On the south macros they run north-south under the straps, which
# the macro placement has laid over them.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}
