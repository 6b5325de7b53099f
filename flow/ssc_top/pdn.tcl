# ssc_top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails follow the rows, which cut_rows leaves in the spine, the
# margins and the channels. TopMetal1 runs north-south over the whole die and
# TopMetal2 east-west, and only these two carry power at the top. The
# TopMetal2 straps are 10 um wide, so the kit's TM2.bR asks 5 um between
# neighbours that run side by side for over 50 um. VDD and VSS stand 20 um
# apart, and so do the pairs.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 24.0 -pitch 60.0 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 20.0 -pitch 60.0 -offset 15.0

# The rail stacks are held to two cuts across (0.7 um), so they block only a
# narrow column of Metal2 to Metal5 under each TopMetal1 strap.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Tiles
# Each tile brings its supply out on Metal5 straps across its width. The
# TopMetal1 straps above cross them, and this grid drops vias at every
# crossing.
define_pdn_grid -macro -name tiles -cells [list $::env(TILE_MODULE)] -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}
