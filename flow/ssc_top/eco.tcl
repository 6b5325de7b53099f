# ECO on the routed top, from the base run into this flow variant

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/5_route.odb
read_sdc $::env(ECO_SOURCE)/5_route.sdc
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

# Rounds
# top.mk runs the stage again on its own result while the last round
# repaired something, up to ECO_ROUNDS times, so that every round starts
# from a fresh extraction of the routed database. The first round starts
# the report.
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
  set eco_round $::env(ECO_ROUND)
}
set report [open $::env(REPORTS_DIR)/5_eco.rpt [expr {$eco_round == 1 ? "w" : "a"}]]
if {[info exists ::env(ECO_ROUND)]} {
  puts $report "round $eco_round"
}

proc eco_figures {report label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set figures [format "%-26s setup %7.3f ns, hold %7.3f ns, antennas %d" $label \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [check_antennas]]
  puts $report $figures
  utl::info FLW 960 $figures
  return [list [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
}

# Extracted timing of the routed database
# The extraction reaches the timer only through a SPEF file. Where the
# layout's repairs take sign-off's slow-corner wire capacitance
# (TOP_SLOW_WIRE_CAP), the slow corner reads a copy with every capacitance
# scaled by it, and the fast corner one scaled by TOP_FAST_WIRE_CAP where
# that is given.
set eco_flow [file dirname [file normalize [info script]]]
proc eco_read_spef {spef} {
  if {![info exists ::env(TOP_SLOW_WIRE_CAP)] || $::env(TOP_SLOW_WIRE_CAP) eq ""} {
    read_spef $spef
    return
  }
  set slow [file rootname $spef]_slow.spef
  exec python3 [file join $::eco_flow .. spef_scale.py] $spef $slow $::env(TOP_SLOW_WIRE_CAP)
  read_spef -corner slow $slow
  if {[info exists ::env(TOP_FAST_WIRE_CAP)] && $::env(TOP_FAST_WIRE_CAP) ne ""} {
    set fast [file rootname $spef]_fast.spef
    exec python3 [file join $::eco_flow .. spef_scale.py] $spef $fast $::env(TOP_FAST_WIRE_CAP)
    read_spef -corner fast $fast
  } else {
    read_spef -corner fast $spef
  }
}

proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_read_spef $spef
}

# Drivers near their load limit
# Sign-off's extraction at the slow corner reads up to about 11% more
# capacitance than this one, so a driver loaded beyond ECO_CAP_MARGIN percent
# short of its limit here is repaired with that margin.
proc eco_loaded_pins {margin} {
  with_output_to_variable text {report_check_types -max_capacitance -max_count 100}
  set loaded {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> pin limit load]} {
      if {$load > (1.0 - $margin / 100.0) * $limit} {
        lappend loaded $pin
      }
    }
  }
  return $loaded
}

define_process_corner -ext_model_index 0 X
eco_extract $::env(RESULTS_DIR)/5_eco_routed.spef

# Output ports as the chip times them
# Where a layout's settings give ECO_CHIP_OUTPUTS, each output's setup
# budget is also timed against a virtual clock at the balance point, the
# slow corner's early arrival at the register nearest the mean. The chip
# clocks the neighbour from a branch of its own tree, so the path gets no
# credit for the trunk that it shares with that register, as it does
# against the port budget itself. The written constraints leave them out.
set chip_outputs [expr {[info exists ::env(ECO_CHIP_OUTPUTS)] && $::env(ECO_CHIP_OUTPUTS) ne ""}]
if {$chip_outputs} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  source /opt/signoff/sdc.tcl
  set file [open $::env(ECO_SOURCE)/5_route.sdc]
  set budgets {}
  foreach line [split [read $file] \n] {
    if {[regexp {^create_clock -name (\S+) -period ([0-9.]+) } $line -> clock value]} {
      set period($clock) $value
    }
    if {[regexp {^set_clock_uncertainty -setup ([0-9.]+) (\S+)$} $line -> value clock]} {
      set uncertainty($clock) $value
    }
    if {[regexp {^set_output_delay ([0-9.]+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{([^\}]+)\}\]$} $line -> \
            value clock port]} {
      dict lappend budgets $clock [list $port $value]
    }
  }
  close $file
  set ::clock_tree_built 1
  dict for {clock ports} $budgets {
    set pin [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
      error "no slow-corner arrival of $clock at [get_full_name $pin]"
    }
    create_clock -name chip_$clock -period $period($clock)
    set_clock_latency $early [get_clocks chip_$clock]
    set_clock_uncertainty -setup $uncertainty($clock) [get_clocks chip_$clock]
    foreach entry $ports {
      lassign $entry port value
      set_output_delay -clock chip_$clock -max $value -add_delay [get_ports $port]
    }
    puts $report [format "%d outputs of %s timed against chip_%s at %.3f ns" [llength $ports] $clock $clock $early]
  }
}
lassign [eco_figures $report "routed"] setup hold
set antennas [check_antennas]
set loaded [eco_loaded_pins $::env(ECO_CAP_MARGIN)]
puts $report "drivers within $::env(ECO_CAP_MARGIN)% of their load limit: [llength $loaded] [lrange $loaded 0 9]"

# Tile clock pins
# Where a layout's settings give ECO_TILE_PIN_TOLERANCE, the tile clock pins
# are timed on the extraction, and pins further apart than ECO_TILE_PIN_SPREAD
# (by default the tolerance) are balanced to within the tolerance by the pads
# ahead of their taps (eco_tile_pins.tcl).
set tile_pins_apart 0
if {[info exists ::env(ECO_TILE_PIN_TOLERANCE)] && $::env(ECO_TILE_PIN_TOLERANCE) ne ""} {
  source [file join $eco_flow eco_tile_pins.tcl]
  set tile_pin_spread $::env(ECO_TILE_PIN_TOLERANCE)
  if {[info exists ::env(ECO_TILE_PIN_SPREAD)]} {
    set tile_pin_spread $::env(ECO_TILE_PIN_SPREAD)
  }
  lassign [eco_tile_pins::spread [eco_tile_pins::pins]] earliest latest
  set tile_pins_apart [expr {$latest - $earliest > $tile_pin_spread}]
  puts $report [format "tile clock pins %.3f ns apart, balanced above %.3f ns" [expr {$latest - $earliest}] $tile_pin_spread]
}

# Register branches
# Where a layout's settings give ECO_BRANCH_SPREAD, the mean arrivals of the
# register taps' and clock gates' branches are timed on the extraction as
# well, and branches further apart than that are balanced to within
# ECO_BRANCH_TOLERANCE by the same pads.
set branches_apart 0
if {[info exists ::env(ECO_BRANCH_SPREAD)] && $::env(ECO_BRANCH_SPREAD) ne ""} {
  set branches [eco_tile_pins::branches]
  lassign [eco_tile_pins::spread $branches] earliest latest
  set branches_apart [expr {$latest - $earliest > $::env(ECO_BRANCH_SPREAD)}]
  puts $report [format "register branches %.3f ns apart, balanced above %.3f ns" [expr {$latest - $earliest}] $::env(ECO_BRANCH_SPREAD)]
}

# Slow drivers on the routed database
# Where a layout's settings give ECO_DRIVER_SLEW, every driver whose slew on
# the extraction is over it at the slow corner is sized up or buffered as
# before routing (strong_drivers.tcl).
set slow_drivers 0
if {[info exists ::env(ECO_DRIVER_SLEW)] && $::env(ECO_DRIVER_SLEW) ne ""} {
  set ::strong_drivers_later 1
  source [file join $eco_flow .. strong_drivers.tcl]
  set slow_drivers [strong_drivers::count $::env(ECO_DRIVER_SLEW)]
  puts $report "drivers over $::env(ECO_DRIVER_SLEW) ns of slew: $slow_drivers"
}

# Repair
# Where nothing fails, the database passes through unchanged. Otherwise the
# fillers come out so that repair has room, and only the nets whose pins
# changed are routed again.
set setup_margin 0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set repaired [expr {$setup < $setup_margin || $hold < $::env(ECO_HOLD_MARGIN) || $antennas || [llength $loaded] \
  || $tile_pins_apart || $branches_apart || $slow_drivers}]
if {$repaired} {
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap} \
    -digits 3 > $::env(REPORTS_DIR)/5_eco_hold.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap} \
    -digits 3 > $::env(REPORTS_DIR)/5_eco_setup.rpt
  # The incremental route falls back on estimated parasitics, so the
  # extracted ones are read in again for the repair.
  remove_fillers
  global_route -start_incremental
  eco_read_spef $::env(RESULTS_DIR)/5_eco_routed.spef
  if {$tile_pins_apart} {
    eco_tile_pins::balance $report
    lassign [eco_figures $report "tile pins balanced"] setup hold
  }
  if {$branches_apart} {
    eco_tile_pins::balance $report $branches "register branches" reach $::env(ECO_BRANCH_TOLERANCE)
    lassign [eco_figures $report "branches balanced"] setup hold
  }
  if {[llength $loaded]} {
    repair_design -cap_margin $::env(ECO_CAP_MARGIN)
  }
  if {$slow_drivers} {
    strong_drivers::repair $::env(ECO_DRIVER_SLEW)
  }
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  if {$hold < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

  # Antennas on the rerouted nets
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
}

# The database goes out before the last extraction, which drops the
# router's patches.
if {!$chip_outputs} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
}
write_db $::env(RESULTS_DIR)/5_route.odb
eco_extract $::env(RESULTS_DIR)/5_eco_final.spef
eco_figures $report "after ECO"
if {!$repaired} {
  puts $report "nothing to repair"
}
close $report
