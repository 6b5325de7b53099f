# Registers whose next state differs between two synthesized netlists, by eqcheck
# usage: tclsh changed_registers.tcl WORK OUT GOLDEN CANDIDATE TOP "CLOCKS" LIBERTY...
# WORK is made afresh. OUT gets one register a line. Only differences at a
# register's data pin are taken: one at an output or a macro pin stops it.

package require json

lassign $argv work out golden candidate top clocks
set libraries [lrange $argv 6 end]

file delete -force $work
file mkdir $work/in
set work [exec realpath $work]
file copy $golden $work/in/golden.v
file copy $candidate $work/in/candidate.v

set job [open $work/job.yaml w]
puts $job "input_paths: \['in/golden.v', 'in/candidate.v'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libraries {string cat ' [file normalize $lib] '}] {, }]\]"
puts $job "registers: paired"
puts $job "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
puts $job "threads: [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]"
puts $job "budget_wall_s: 900"
puts $job "report_json: 'report.json'"
close $job

set status [catch {exec sh -c "cd $work && eqcheck --config job.yaml > eqcheck.log 2>&1"}]
set handle [open $work/report.json]
set report [json::json2dict [read $handle]]
close $handle
set verdict [dict get $report verdict]
if {$verdict eq "EQUIVALENT"} {
  puts stderr "changed_registers: the netlists are equal, so nothing changed"
  exit 1
}
if {$verdict ne "NOT-EQUIVALENT"} {
  puts stderr "changed_registers: eqcheck gave no answer ($verdict), see $work/eqcheck.log"
  exit 1
}
set comparison [dict get $report comparison]
if {[dict get $comparison differences_truncated]} {
  puts stderr "changed_registers: eqcheck cut its list of differences short"
  exit 1
}

set registers {}
foreach difference [dict get $comparison differences] {
  set point [dict get $difference golden]
  if {![regexp {^(.*?)(\$_[A-Z0-9_]+_)?:data$} $point -> register]} {
    puts stderr "changed_registers: $point differs, and it is no register's data pin"
    exit 1
  }
  lappend registers $register
}
set handle [open $out w]
puts $handle [join [lsort -unique $registers] \n]
close $handle
puts "changed_registers: [llength [lsort -unique $registers]] registers differ: [lsort -unique $registers]"
