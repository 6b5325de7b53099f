# After global routing and its repairs: the tile clock pins and the register
# branches balanced on the global route's wires, strong drivers on the long nets, and the nets of the
# changed cells routed again
global_route -start_incremental
source [file join $::env(TOP_FLOW_DIR) eco_tile_pins.tcl]
set tile_pin_report [open $::env(REPORTS_DIR)/5_1_tile_pins.rpt w]
eco_tile_pins::balance $tile_pin_report
if {[info exists ::env(ECO_BRANCH_SPREAD)] && $::env(ECO_BRANCH_SPREAD) ne ""} {
  eco_tile_pins::balance $tile_pin_report [eco_tile_pins::branches] "register branches" reach $::env(ECO_BRANCH_TOLERANCE)
}
close $tile_pin_report
source [file join [file dirname [info script]] .. strong_drivers.tcl]
detailed_placement
global_route -end_incremental
