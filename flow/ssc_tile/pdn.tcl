# ssc_tile power grid: Metal1 rails, Metal4 and Metal5 straps

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The Metal5 straps are the tile's supply pins. They run over the SRAM too,
# which blocks nothing above Metal4.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $::env(TILE_STRAP_WIDTH) \
  -pitch $::env(TILE_STRAP_PITCH) -offset $::env(TILE_STRAP_OFFSET)
add_pdn_stripe -grid core -layer Metal5 -width $::env(TILE_STRAP_WIDTH) \
  -pitch $::env(TILE_STRAP_PITCH) -offset $::env(TILE_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# SRAM
# Its VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over its whole
# height, and the core's Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells $::env(TILE_SRAM) -voltage_domains CORE \
  -halo $::env(TILE_SRAM_HALO)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
