# Row pins by edge

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Tile row and spine, from the placed tiles
set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend row [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
set row [lsort -real -index 0 $row]
set spine_bottom [tcl::mathfunc::max {*}[lmap tile $row {lindex $tile 2}]]
set spine_top [expr {[$core yMax] / $dbu}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# West edge at spine height: sensors, weights and the compute reset
set_io_pin_constraint -region [format "left:%.2f-%.2f" $spine_bottom $spine_top] \
  -pin_names {sens_valid sens_ready sens_data* wgt_valid wgt_ready wgt_data* wgt_bank rst_n}

# East edge at spine height: actuator commands and status
set_io_pin_constraint -region [format "right:%.2f-%.2f" $spine_bottom $spine_top] \
  -pin_names {act_valid act_ready act_data* stat_error*}

# North edge above the middle of the row
# The FIFO's write side stands under the refill pins, and the decoder beside
# it drives the write bus to all six tiles from the middle. The scan and test
# pins stand beside them, so that every chain and the test controls start in
# the middle as well and nothing but the clock climbs the west margin.
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$middle - 30.0}] [expr {$middle + 30.0}]] \
  -pin_names {refill_valid refill_ready refill_last refill_data* fabric_clk fabric_rst_n}
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$middle + 32.0}] [expr {$middle + 52.0}]] \
  -pin_names {scan_en test_mode scan_in* scan_out*}

# Southwest corner: the compute clock
set_io_pin_constraint -region "bottom:0-2" -pin_names {clk}

# Buses in bit order
# The chip's wiring and the integration notes take each bus as one ordered
# group. The groups are kept in the database, and a pin may join only one,
# so they are made only where the database has none yet.
proc bus_bits {name} {
  lsort -dictionary [lmap port [get_ports "${name}\[*\]"] {get_name $port}]
}
if {[llength [$block getBTermGroups]] == 0} {
  foreach bus {sens_data wgt_data act_data stat_error scan_in scan_out refill_data} {
    set_io_pin_constraint -group -order -pin_names [bus_bits $bus]
  }
}

place_pins -hor_layers $::env(TOP_PIN_LAYERS_H) -ver_layers $::env(TOP_PIN_LAYERS_V) -corner_avoidance 0 \
  -min_distance 1 -min_distance_in_tracks
