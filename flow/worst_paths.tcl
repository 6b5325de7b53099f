# Worst setup paths of one level at the slow corner, one per endpoint

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DATABASE)

# Functional mode as sign-off reads it, with the test pins held
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built [expr {$::env(PATHS_CLOCKS) eq "propagated"}]
read_sdc $::env(PATHS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {[info exists ::env(TOP_SLOW_WIRE_CAP)] && $::env(TOP_SLOW_WIRE_CAP) ne ""} {
  set ::env(TOP_SLOW_WIRE_CORNER) ""
  source [file join [file dirname [info script]] slow_wire_rc.tcl]
}
if {$::env(PATHS_PARASITICS) eq "spef"} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -$::env(PATHS_PARASITICS)
}

# The port budgets count from the registers' mean clock arrival, which the
# SDC takes when it is read, so it is read again over the wires.
if {$::clock_tree_built} {
  read_sdc $::env(PATHS_SDC)
}

# One line a path, the worst first: slack in ns, startpoint, endpoint.
# Every path group is searched, then the worst are kept over all groups.
set count $::env(PATHS_COUNT)
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lappend rows [list [get_property $path slack] $start $end]
}
set out [open $::env(PATHS_OUT) w]
puts $out "slack\tstart\tend"
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
  lassign $row slack start end
  puts $out [format "%.3f\t%s\t%s" $slack $start $end]
}
close $out
puts "wrote $::env(PATHS_OUT)"
