# Workload power of the top's own cells at one stage, at the typical corner

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DATABASE)

# Functional mode, with the clock as built at this stage
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built [expr {$::env(ESTIMATE_CLOCKS) eq "propagated"}]
read_sdc $::env(ESTIMATE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -$::env(ESTIMATE_PARASITICS)

# Activity
# The pin activities come from a sign-off power run of an earlier layout of
# the same netlist. Its registers and synthesized cells keep their names, and
# the activity of every pin that the file does not name, repair buffers
# among them, is propagated from the annotated ones. The file gives each
# pin's transitions per second and duty by name.
set activity [dict create]
set channel [open $::env(ESTIMATE_ACTIVITY)]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
}
close $channel
if {![dict size $activity]} {
  utl::error FLW 957 "no activity in $::env(ESTIMATE_ACTIVITY)"
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
}
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "user"} {
    incr annotated
  }
}
if {$annotated < $pins / 2} {
  utl::error FLW 958 "only $annotated of $pins pins take an activity from $::env(ESTIMATE_ACTIVITY)"
}

# Instances in the columns of sign-off's power table
set table [open $::env(ESTIMATE_OUT)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set macros 0.0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  set total [expr {$total + [lindex $power 3]}]
  if {![string match sg13g2_* $cell]} {
    set macros [expr {$macros + [lindex $power 3]}]
  }
}
close $table
write_verilog $::env(ESTIMATE_OUT)/netlist.v

# Totals by the timer's own groups, for the class table's cross-check
with_output_to_variable report {report_power -digits 6}
set groups {}
foreach group {Sequential Combinational Clock Macro} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> value]} {
    utl::error FLW 959 "no $group row in report_power"
  }
  dict set groups $group [expr {1e3 * $value}]
}
set json [open $::env(ESTIMATE_OUT)/report.json w]
puts $json [format {{"name": "%s", "figures": {"power_mw": %.6f, "macro_power_mw": %.6f, "clock_power_mw": %.6f, "sequential_power_mw": %.6f, "combinational_power_mw": %.6f}}} \
  $::env(ESTIMATE_NAME) [expr {1e3 * $total}] [expr {1e3 * $macros}] [dict get $groups Clock] \
  [dict get $groups Sequential] [dict get $groups Combinational]]
close $json
utl::info FLW 986 [format "%s: %.3f mW in the top's own cells, %d of %d pins annotated" \
  $::env(ESTIMATE_NAME) [expr {1e3 * ($total - $macros)}] $annotated $pins]
