# Functional ECO on the routed, signed-off top
# ECO_CONE names the Tcl file that eco/cones.py wrote from the patched
# synthesis: the changed registers, the cells of their fan-in cones and the
# registers at the cones' inputs. The cones are copied into the database,
# the gates that then drive nothing are removed, and only the new cells are
# placed and only the touched nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

source $::env(ECO_CONE)
set prefix $::env(ECO_PREFIX)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_eco.rpt w]

proc eco_figures {report label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set figures [format "%-28s setup %7.3f ns, hold %7.3f ns, antennas %d" $label $setup $hold [check_antennas]]
  puts $report $figures
  utl::info FLW 961 $figures
  flush $report
  return [list $setup $hold]
}

proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc eco_name {name} {
  return "$::prefix[regsub -all {[^A-Za-z0-9_]} $name _]"
}

# Released figures
eco_extract $::env(RESULTS_DIR)/5_eco_released.spef
eco_figures $report "released"

# Each released cell keeps its placement status, restored after the new
# cells are legalized around it
set released_status {}
foreach inst [$block getInsts] {
  dict set released_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# Nets at the cones' inputs
# A leaf is a register's output pin in the patched netlist. The same
# register in the database gives the net; a pin that is unused there gets a
# net of its own.
set net_of {}
set touched {}
foreach leaf $eco_leaves {
  lassign $leaf name kind source pin
  if {$kind ne "register"} {
    utl::error FLW 962 "cone input $name is a $kind, which the ECO does not connect"
  }
  set inst [$block findInst $source]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "register $source of the cone is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 964 "register $source has no pin $pin in the database"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [eco_name $name]]
    $iterm connect $net
  }
  dict set net_of $name $net
  dict set touched [$net getName] $net
}

# Cone cells and their own nets
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master [eco_name $name]]
  lappend new_insts $inst
  foreach {pin net_name} $connections {
    if {![dict exists $net_of $net_name]} {
      set net [odb::dbNet_create $block [eco_name $net_name]]
      dict set net_of $net_name $net
      dict set touched [$net getName] $net
    }
    [$inst findITerm $pin] connect [dict get $net_of $net_name]
  }
}
global_connect

# Changed registers take their new data nets
set old_data {}
foreach register $eco_registers {
  lassign $register name data
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 965 "changed register $name is not in the database"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_of $data]
  lappend old_data $old
  dict set touched [$old getName] $old
}

# Gates that drive nothing
# Starting from the old data nets, a cell whose outputs have no loads left is
# removed, and its inputs are followed in turn. Registers, macros and cells
# that drive a port are never removed.
proc eco_clocked {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set queue $old_data
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[eco_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [eco_clocked $master]} {
      continue
    }
    set dead 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [eco_loads [$output getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      dict set touched [$input getName] $input
      lappend queue $input
    }
  }
}

# Nets left with no pins
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

puts $report "changed registers: [llength $eco_registers]"
puts $report "cells added: [llength $new_insts]"
puts $report "cells removed: [llength $removed]"
foreach name [lsort $removed] {
  puts $report "  removed $name"
}
flush $report

# Placement of the new cells
# Each new cell starts at the mean of the pins that it connects to, taken
# over a few rounds so that cells deep in the cone follow their neighbours,
# and the legalizer then moves only the new cells, with every other cell
# locked.
# Legalization that moves only cells that the ECO added
proc eco_legalize {block released_status} {
  foreach inst [$block getInsts] {
    if {[dict exists $released_status [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released_status $name]} {
      $inst setPlacementStatus [dict get $released_status $name]
    }
  }
  check_placement -verbose
}

proc eco_pin_centre {inst} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

foreach inst $new_insts {
  $inst setPlacementStatus NONE
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set centre [eco_pin_centre $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    utl::error FLW 966 "[$inst getName] connects to no placed cell"
  }
}

eco_legalize $block $released_status

# Wiring of the touched nets
# The released wires of every net whose pins changed are destroyed, and the
# incremental global route and the detailed router route them again.
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts $report "nets rerouted: [dict size $touched]"
flush $report
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

eco_extract $::env(RESULTS_DIR)/5_eco_routed.spef
lassign [eco_figures $report "after the change"] setup hold

# Paths through the new cells, read before any repair
set eco_pins {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend eco_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
report_checks -path_delay max -through [get_pins $eco_pins] -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/5_eco_changed_setup.rpt
report_checks -path_delay min -through [get_pins $eco_pins] -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/5_eco_changed_hold.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/5_eco_worst_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_eco_electrical.rpt
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
puts $report "slew, capacitance and fanout violations after the change: $electrical"

# Repair of what the change broke
# Only when a limit is missed: the fillers come out again and only the nets
# whose pins change are routed again.
set antennas [check_antennas]
if {$setup < 0 || $hold < $::env(ECO_HOLD_MARGIN) || $antennas || $electrical} {
  global_route -start_incremental
  read_spef $::env(RESULTS_DIR)/5_eco_routed.spef
  if {$electrical} {
    repair_design -cap_margin $::env(ECO_CAP_MARGIN)
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -verbose
  }
  if {$hold < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  eco_legalize $block $released_status
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
puts $report "slew, capacitance and fanout violations after the ECO: $electrical"

write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/5_route.odb
eco_extract $::env(RESULTS_DIR)/5_eco_final.spef
eco_figures $report "after the ECO"
close $report
