# eqcheck job for a netlist of the flow against the RTL, with EQUIV_* set

# Work folder
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so the inputs are copied to in/ below the real EQUIV_WORK.
set top $::env(EQUIV_TOP)
set work [file normalize [file join [pwd] $::env(EQUIV_WORK)]]
file delete -force $work
file mkdir $work/in
set work [exec realpath $work]

set netlist [open $::env(EQUIV_NETLIST)]
set text [read $netlist]
close $netlist

# Scan
# EQUIV_SCAN is scan_in:scan_en:scan_out, or empty for a netlist without
# scan. The ports may be buses, as at the top. The RTL leaves scan_out tied low and scan_en unread. The netlist
# shifts only while scan_en is high, so the job holds it low, and scan_out is
# taken off both sides.
set constants {}
set removed {}
if {$::env(EQUIV_SCAN) ne ""} {
  lassign [split $::env(EQUIV_SCAN) :] scan_in scan_en scan_out
  lappend constants "$scan_en: 0"
  lappend removed --remove-port $scan_out
  regsub "(module $top\\s*\\(\[^)\]*?),\\s*$scan_out\\M" $text {\1} text
  regsub "\\n\\s*output\\s+(\\\[\[^\]\]*\\\]\\s*)?$scan_out\\s*;" $text "\n  wire \\1$scan_out;" text
}
set copy [open $work/in/netlist.v w]
puts -nonewline $copy $text
close $copy

# Reference
set libraries {}
foreach lib $::env(EQUIV_LIBS) {
  lappend libraries --lib $lib
}
exec gatesyn ref --top $top {*}$libraries {*}$removed -o $work/in/reference.v {*}$::env(EQUIV_RTL) >& $work/reference.log

set hints {}
if {$::env(EQUIV_STAGES) ne ""} {
  file copy $::env(EQUIV_STAGES) $work/in/stages
  set hints "hints: \['in/stages'\]"
}

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $::env(EQUIV_LIBS) {string cat ' [file normalize $lib] '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $::env(EQUIV_CLOCKS) {string cat ' $clock '}] {, }]\]"
if {[llength $::env(EQUIV_CLOCKS)] > 1} {
  puts $job "control_rule: off"
}
if {[llength $constants]} {
  puts $job "constants: {[join $constants {, }]}"
}
if {$hints ne ""} {
  puts $job $hints
}
puts $job "threads: $::env(NUM_CORES)"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'report.json'"
close $job
