# Metal-only ECO of the refill FIFO's ready on a routed top, with spare cells
# ECO_SOURCE holds the product's final database, and ECO_PATCH names the
# patch: the nets that it reads, its spare cells and the register pins that
# it moves. No cell is added, removed, moved or resized; only wires change.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

source $::env(ECO_PATCH)
set prefix $::env(ECO_PREFIX)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_eco.rpt w]

proc eco_figures {report label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set figures [format "%-28s setup %7.3f ns, hold %7.3f ns, antennas %d" $label $setup $hold [check_antennas]]
  puts $report $figures
  utl::info FLW 991 $figures
  flush $report
}

proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

eco_extract $::env(RESULTS_DIR)/5_eco_start.spef
eco_figures $report "start"

# Cells and places of the start, to show at the end that none changed
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Registers by their RTL name, without the escapes of the database and the
# suffix that synthesis adds
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] "" name
  dict set registers $name $inst
}

proc eco_pin {register pin} {
  if {![dict exists $::registers $register]} {
    utl::error FLW 992 "register $register of the patch is not in the layout"
  }
  set iterm [[dict get $::registers $register] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 993 "register $register has no pin $pin"
  }
  return $iterm
}

# Nets that the patch reads, all taken before any pin moves
set net_of {}
set touched {}
set lost {}
set anchors {}
foreach binding $patch_bindings {
  lassign $binding bit register pin
  set iterm [eco_pin $register $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 994 "pin $pin of $register has no net"
  }
  dict set net_of $bit $net
  dict lappend anchors $bit [$iterm getInst]
}

# Free spares by type: gates whose outputs are open
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie_* $name] || [string match *_flop $name]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc eco_centre {points} {
  set xs 0.0
  set ys 0.0
  foreach point $points {
    set xs [expr {$xs + [lindex $point 0]}]
    set ys [expr {$ys + [lindex $point 1]}]
  }
  return [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
}

proc eco_nearest {master point} {
  set best ""
  set best_distance 0
  if {![dict exists $::free $master]} {
    return ""
  }
  foreach inst [dict get $::free $master] {
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Spares nearest to the registers that the patch touches
set points {}
foreach entry $patch_pins {
  lappend points [[[eco_pin [lindex $entry 0] [lindex $entry 1]] getInst] getLocation]
}
set centre [eco_centre $points]
set chosen {}
foreach cell $patch_cells {
  lassign $cell name master connections
  set spare [eco_nearest $master $centre]
  if {$spare eq ""} {
    utl::error FLW 995 "no free spare of type $master is left"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
  dict set chosen $name $spare
}

# Wiring
# Each spare leaves its tie net, and each moved pin leaves its start net.
set dbu [$block getDbUnitsPerMicron]
proc eco_net {bit} {
  if {![dict exists $::net_of $bit]} {
    set net [odb::dbNet_create $::block "$::prefix[regsub -all {[^A-Za-z0-9_]} $bit _]"]
    dict set ::net_of $bit $net
  }
  return [dict get $::net_of $bit]
}

proc eco_move {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set ::touched [$old getName] $old
    dict set ::lost [$old getName] $old
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  $inst setDoNotTouch $keep
}

foreach cell $patch_cells {
  lassign $cell name master connections
  set spare [dict get $chosen $name]
  foreach {pin bit} $connections {
    eco_move [$spare findITerm $pin] [eco_net $bit]
  }
  $spare setDoNotTouch 1
  lassign [$spare getLocation] x y
  puts $report [format "spare %-16s %-16s as %-10s at %8.1f %8.1f um" [$spare getName] $master $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $patch_pins {
  lassign $entry register pin bit
  set iterm [eco_pin $register $pin]
  set old [$iterm getNet]
  eco_move $iterm [eco_net $bit]
  puts $report [format "pin %s/%s from %s to %s" $register $pin [$old getName] [[eco_net $bit] getName]]
}

# Fanout of the nets that gained loads
set fanout_limit $::env(ECO_MAX_FANOUT)
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  puts $report [format "net %-32s %3d loads" $name $loads]
  if {$loads > $fanout_limit} {
    utl::error FLW 996 "net $name has $loads loads, over $fanout_limit"
  }
}

# Tie nets of the spares keep their tie cell, with or without loads
foreach name [dict keys $touched] {
  if {[string match spare_*_low_* $name]} {
    [dict get $touched $name] setDoNotTouch 1
  }
}

# Routing of the touched nets
# A net that lost a pin is routed again from scratch, since its old wire
# would still reach that pin. A net that only gained loads keeps its wire
# and gets a branch.
set rerouted 0
foreach name [dict keys $lost] {
  set wire [[dict get $lost $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts $report "nets touched: [dict size $touched], of which [dict size $lost] lost a pin and $rerouted had their wire removed"
flush $report
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Antennas
# A rerouted net that breaks an antenna rule gets the nearest free spare
# diode, moved from its tie net onto the net, and both are routed again.
proc eco_antenna_nets {report_file} {
  set nets {}
  set net ""
  set handle [open $report_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
      set net $name
    } elseif {$net ne "" && [string match *VIOLATED* $line]} {
      dict set nets $net 1
    }
  }
  close $handle
  return [dict keys $nets]
}

set diodes_used 0
set antenna_report $::env(REPORTS_DIR)/5_eco_antenna.rpt
for {set round 0} {[check_antennas -verbose -report_file $antenna_report] > 0} {incr round} {
  if {$round == 3} {
    utl::error FLW 997 "antenna violations remain after three rounds of spare diodes"
  }
  global_route -start_incremental
  foreach name [eco_antenna_nets $antenna_report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 998 "antenna report names net $name, which is not in the database"
    }
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [[$iterm getInst] getLocation]
    }
    set diode [eco_nearest $::env(ECO_DIODE) [eco_centre $points]]
    if {$diode eq ""} {
      utl::error FLW 999 "no free spare diode is left for $name"
    }
    dict set free $::env(ECO_DIODE) [lsearch -all -inline -not -exact [dict get $free $::env(ECO_DIODE)] $diode]
    set tie [[$diode findITerm A] getNet]
    eco_move [$diode findITerm A] $net
    $diode setDoNotTouch 1
    foreach rerouted_net [list $net $tie] {
      set wire [$rerouted_net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    incr diodes_used
    puts $report "spare [$diode getName] $::env(ECO_DIODE) on $name"
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
puts $report "spare diodes used: $diodes_used"

# No cell may have been added, removed, moved, resized or turned
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
    incr changed_cells
  }
}
incr changed_cells [expr {[dict size $start_cells] - [llength [$block getInsts]]}]
puts $report "cells added, removed, moved or changed: $changed_cells"
if {$changed_cells} {
  utl::error FLW 990 "the ECO changed $changed_cells cells"
}

eco_extract $::env(RESULTS_DIR)/5_eco_routed.spef
eco_figures $report "after the ECO"

# Paths through the moved pins
set moved {}
foreach entry $patch_pins {
  lappend moved [[[eco_pin [lindex $entry 0] [lindex $entry 1]] getInst] getName]/[lindex $entry 1]
}
report_checks -path_delay max -to [get_pins $moved] -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/5_eco_patch_setup.rpt
report_checks -path_delay min -to [get_pins $moved] -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/5_eco_patch_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_eco_electrical.rpt
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
puts $report "slew, capacitance and fanout violations after the ECO: $electrical"
close $report

write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/5_route.odb
