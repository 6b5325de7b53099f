# ssc_tile pins, all on the north edge, which faces the spine at the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer $::env(TILE_PIN_LAYER)]
set die [$block getDieArea]

set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
  }
}

proc sram_pin_x {sram name} {
  set box [[$sram findITerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Wanted positions
# Each pin gets the x where its logic is: a wr_data bit above its A_DIN pin,
# and a lane's operands spread over that lane's A_DOUT bits.
set wanted {}
set lanes [expr {[llength [get_ports op_data*]] / 20}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set low [sram_pin_x $sram "A_DOUT\[[expr {16 * $lane}]\]"]
  set high [sram_pin_x $sram "A_DOUT\[[expr {16 * $lane + 15}]\]"]
  for {set bit 0} {$bit < 16} {incr bit} {
    set index [expr {16 * $lane + $bit}]
    lappend wanted [list [sram_pin_x $sram "A_DIN\[$index\]"] "wr_data\[$index\]"]
  }
  for {set bit 0} {$bit < 20} {incr bit} {
    set index [expr {20 * $lane + $bit}]
    lappend wanted [list [expr {$low + ($bit + 0.5) * ($high - $low) / 20}] "op_data\[$index\]"]
  }
}

# Middle group
# Command, refill address, clock, result and scan pins sit above the SRAM's
# control pins, where the feeder and the accumulator are, with clk at the
# centre.
set middle {scan_in scan_en test_mode rst_n cmd_start wr_en}
lappend middle {*}[lsort -dictionary [lmap port [get_ports {wr_addr* cfg_slot_map*}] {get_name $port}]]
lappend middle clk res_valid
lappend middle {*}[lsort -dictionary [lmap port [get_ports res_data*] {get_name $port}]]
lappend middle scan_out

set centre [expr {([sram_pin_x $sram A_ADDR\[0\]] + [sram_pin_x $sram A_DLY]) / 2}]
set step [expr {$::env(TILE_PIN_MIDDLE_PITCH) * $dbu}]
set first [expr {$centre - [lsearch $middle clk] * $step}]
set position 0
foreach name $middle {
  lappend wanted [list [expr {$first + $position * $step}] $name]
  incr position
}

if {[llength $wanted] != [llength [get_ports *]]} {
  utl::error FLW 911 "pins.tcl places [llength $wanted] of [llength [get_ports *]] ports"
}

# Free tracks in order
# Pins keep two tracks apart, so that each can be reached from below.
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch
set width [expr {[$layer getWidth] / double($dbu)}]
set length [expr {max($width, [$layer getArea] / double($dbu) / $dbu / $width)}]
set y [expr {[$die yMax] / double($dbu) - $length / 2}]
set last -1000000
foreach pin [lsort -real -index 0 $wanted] {
  lassign $pin x name
  set track [expr {max(round(($x - $origin) / double($pitch)), $last + 2)}]
  set last $track
  place_pin -pin_name $name -layer [$layer getName] \
    -location [list [expr {($origin + $track * $pitch) / double($dbu)}] $y] -pin_size [list $width $length]
}
