# Flat timing of ssc_top and its tiles, one mode and corner a session

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set reports $::env(CHECK_REPORTS)
file mkdir $reports
set figures [open $reports/figures.txt w]

source [file join [file dirname [info script]] timing_report.tcl]

# Clock tree limits
# The skew limit covers every register and SRAM of both levels, and is
# shared between a tile, the top's own registers and the six tile clock pins.
set clock_name clk
set insertion_limit 5.9
set skew_limit 0.6
set share_limits {tile 0.25 top 0.25 pins 0.1}

# Netlists of both levels
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier $::env(TOP_MODULE)
puts "Flat timing of $::env(TOP_MODULE), $mode mode, $corner corner"

# Tile instances
# The linker may give each copy a module of its own (ssc_tile_u_tile1).
set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] && [regexp "^$::env(TILE_MODULE)(_|\$)" [get_property $cell ref_name]]} {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
figure tiles [llength $tiles]
if {![llength $tiles]} {
  fail link "no $::env(TILE_MODULE) instance in the top's netlist"
  exit 1
}

# Parasitics, the top's and each tile's under its instance
read_spef $::env(CHECK_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(CHECK_TILE_SPEF)
}

# Every driven net needs parasitics. Tie cells' nets and outputs that drive
# nothing are let off, because they have no delay to lose.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    continue
  }
  set name [string trim $line]
  if {$section eq "" || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set inputs [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $inputs] || $net in {{} NULL} ||
        [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
      continue
    }
  }
  lappend missing $name
}
if {$section eq ""} {
  fail parasitics "the annotation report was not understood"
}
figure unannotated_drivers [llength $missing]
if {[llength $missing]} {
  fail parasitics "[llength $missing] drivers have no parasitics, such as [join [lrange $missing 0 4]]"
}

# Constraints of the mode, with the test pins held and the clocks propagated
# through the tree. A placed layout has no tree yet, and its clocks stay
# ideal.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set propagated [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(CHECK_TIMING_SDC)
figure constraints [file tail $::env(CHECK_TIMING_SDC)]
if {$propagated} {
  set_propagated_clock [all_clocks]
}
figure clocks $::env(CHECK_CLOCKS)

# Setup and hold
foreach {side check} {max setup min hold} {
  set slack [worst_slack -$side]
  if {$slack > 1e6} {
    fail $check "no path is timed"
    continue
  }
  figure ${check}_slack_ns [format %.3f $slack]
  figure ${check}_tns_ns [format %.3f [total_negative_slack -$side]]
  figure ${check}_failing_endpoints [sta::endpoint_violation_count $side]
  if {$slack < 0} {
    fail $check [format "worst slack %.3f ns" $slack]
  }
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/$check.rpt
}

# The 50 worst setup endpoints, for flow/path_classes.tcl
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set table [open $reports/worst_paths.tsv w]
puts $table "slack\tstart\tend"
foreach row [lrange [lsort -real -index 0 $rows] 0 49] {
  puts $table [format "%.3f\t%s\t%s" {*}$row]
}
close $table

# Paths across the tile boundary
# Neither level's own sign-off sees these whole, so their worst slack is
# reported apart.
set boundary {}
foreach tile $tiles {
  lappend boundary {*}[get_pins -of_objects [get_cells $tile]]
}
foreach {side check} {max setup min hold} {
  set slacks [lmap path [find_timing_paths -through $boundary -path_delay $side -group_path_count 1] {
    get_property $path slack
  }]
  if {[llength $slacks]} {
    figure crossing_${check}_slack_ns [format %.3f [tcl::mathfunc::min {*}$slacks]]
  }
  report_checks -through $boundary -path_delay $side -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -digits 3 > $reports/crossing_$check.rpt
}

# Clock tree
# Nothing can be measured on ideal clocks, and that fails too.
if {!$propagated} {
  fail clock_tree "the clocks are ideal, so the tree is not measured"
  close $figures
  puts "Flat timing, $mode $corner: $failures failures"
  exit 1
}

# Clock arrivals at every register and SRAM of both levels
# Skew is taken between the arrivals midway between early and late, so that
# the derates do not count as skew. Insertion is the latest late arrival.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6} {
    return {}
  }
  list $early $late [expr {($early + $late) / 2}]
}

# The tile clocks its SRAM ahead of the registers by design (CHECK_SRAM_LEAD,
# the grade's lead at the slow corner). The SRAM's clock pin counts in the
# skew at its real arrival, like every other sink, and the lead that was
# built, against the mean of its tile's registers, is reported apart.
set sram_lead [expr {[info exists ::env(CHECK_SRAM_LEAD)] ? $::env(CHECK_SRAM_LEAD) : 0.0}]
set clock [get_clocks $clock_name]
set groups {}
set sram_arrivals {}
set register_arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins -clock $clock] {
  set name [get_full_name $pin]
  set times [arrival $pin]
  if {![llength $times]} {
    lappend unclocked $name
    continue
  }
  set owner [lindex [split $name /] 0]
  set group [expr {$owner in $tiles ? $owner : "top"}]
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict lappend sram_arrivals $group [lindex $times 2]
  } else {
    dict lappend register_arrivals $group [lindex $times 2]
  }
  dict lappend groups $group [list $name {*}$times]
  dict lappend groups all [list $name {*}$times]
}
set built_leads {}
foreach group [dict keys $sram_arrivals] {
  set registers [dict get $register_arrivals $group]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$registers]] / [llength $registers]}]
  foreach sram [dict get $sram_arrivals $group] {
    lappend built_leads [expr {$mean - $sram}]
  }
}
if {[llength $built_leads]} {
  figure sram_clock_lead_ns [format "%.3f to %.3f (target %.3f)" [tcl::mathfunc::min {*}$built_leads] \
    [tcl::mathfunc::max {*}$built_leads] $sram_lead]
}
if {[llength $unclocked]} {
  fail clock_tree "[llength $unclocked] clock pins see no $clock_name, such as [join [lrange $unclocked 0 4]]"
}

# A hierarchical pin has no arrival of its own, so a tile's clock pin is
# stood for by the cells that its port drives inside the tile (the root of
# the tile's tree). All six copies load their pin alike.
foreach tile $tiles {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/$clock_name]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      set times [arrival $pin]
      if {[llength $times]} {
        lappend loads [list [get_full_name $pin] {*}$times]
      }
    }
  }
  if {![llength $loads]} {
    fail clock_tree "no cell on $tile/$clock_name sees $clock_name"
    continue
  }
  dict lappend groups pins [lindex [lsort -real -index 3 $loads] end]
}

set report [open $reports/clock.rpt w]
puts $report [format "%-10s %7s %9s %9s %9s %8s  %s" group sinks first last latest skew "first and last sink"]
set spreads {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set sinks [lsort -real -index 3 [dict get $groups $group]]
  set first [lindex $sinks 0]
  set last [lindex $sinks end]
  set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
  set spread [expr {[lindex $last 3] - [lindex $first 3]}]
  dict set spreads $group $spread
  puts $report [format "%-10s %7d %9.3f %9.3f %9.3f %8.3f  %s .. %s" $group [llength $sinks] \
    [lindex $first 3] [lindex $last 3] $latest $spread [lindex $first 0] [lindex $last 0]]
  if {$group eq "all"} {
    set insertion $latest
  }
}
close $report

if {![info exists insertion]} {
  fail clock_tree "no register or SRAM is clocked by $clock_name"
} else {
  figure clock_insertion_ns [format %.3f $insertion]
  figure clock_skew_ns [format %.3f [dict get $spreads all]]
  if {$insertion > $insertion_limit} {
    fail clock_tree [format "insertion delay %.3f ns, limit %.1f ns" $insertion $insertion_limit]
  }
  if {[dict get $spreads all] > $skew_limit} {
    fail clock_tree [format "skew %.3f ns over both levels, limit %.2f ns" [dict get $spreads all] $skew_limit]
  }
}

set tile_spread 0.0
foreach tile $tiles {
  if {[dict exists $spreads $tile]} {
    set tile_spread [expr {max($tile_spread, [dict get $spreads $tile])}]
  }
}
dict set spreads tile $tile_spread
foreach {share label} {tile "inside a tile" top "over the top's registers" pins "between the tile clock pins"} {
  if {![dict exists $spreads $share]} {
    fail clock_tree "no sinks $label"
    continue
  }
  set spread [dict get $spreads $share]
  figure clock_skew_${share}_ns [format %.3f $spread]
  if {$spread > [dict get $share_limits $share]} {
    fail clock_tree [format "skew %.3f ns %s, share %.2f ns" $spread $label [dict get $share_limits $share]]
  }
}

# Other clocks
# fabric_clk has a tree of its own at the top, which the chip balances
# against its crossbar's clock. Its insertion and skew are measured the same
# way and held to the same limits.
foreach other [get_clocks *] {
  set name [get_name $other]
  if {$name eq $clock_name} {
    continue
  }
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $other] {
    set times [arrival $pin]
    if {[llength $times]} {
      lappend sinks $times
    }
  }
  if {![llength $sinks]} {
    fail clock_tree "no register is clocked by $name"
    continue
  }
  set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
  set middles [lmap sink $sinks {lindex $sink 2}]
  set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  figure ${name}_insertion_ns [format %.3f $latest]
  figure ${name}_skew_ns [format %.3f $spread]
  if {$latest > $insertion_limit} {
    fail clock_tree [format "%s insertion delay %.3f ns, limit %.1f ns" $name $latest $insertion_limit]
  }
  if {$spread > $skew_limit} {
    fail clock_tree [format "%s skew %.3f ns, limit %.2f ns" $name $spread $skew_limit]
  }
}

# Clock-path transition limits
# They are read from the SDC's text, with the files that it sources, and
# every pin of the named clock's tree is held to them here.
proc sdc_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set all {}
  foreach line $lines {
    lappend all $line
    if {[regexp {^\s*source\s+(\S+)} $line -> included] && [file exists $included]} {
      lappend all {*}[sdc_lines $included]
    }
  }
  return $all
}

set slew_limits {}
foreach line [sdc_lines $::env(CHECK_SDC)] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
    continue
  }
  set value {}
  foreach word [regexp -all -inline {\S+} $line] {
    if {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  if {$value eq "" || ![regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
    fail clock_slew "set_max_transition line not understood: [string trim $line]"
    continue
  }
  foreach name $names {
    dict set slew_limits $name $value
  }
}

set tree_slews {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  foreach pin_clock [get_property $pin clocks] {
    dict lappend tree_slews [get_name $pin_clock] [list [get_full_name $pin] [get_property $pin slew_max]]
  }
}
foreach name [lsort [dict keys $tree_slews]] {
  set slews [lsort -real -index 1 [dict get $tree_slews $name]]
  lassign [lindex $slews end] worst_pin worst
  figure clock_slew_${name}_ns [format "%.3f (%d pins, worst %s)" $worst [llength $slews] $worst_pin]
  if {[dict exists $slew_limits $name]} {
    set limit [dict get $slew_limits $name]
    set over [lmap entry $slews {expr {[lindex $entry 1] > $limit ? [lindex $entry 0] : [continue]}}]
    if {[llength $over]} {
      fail clock_slew [format "%d pins of %s's tree over %.3f ns, such as %s" [llength $over] $name $limit \
        [join [lrange $over end-4 end]]]
    }
  }
}
foreach name [dict keys $slew_limits] {
  if {![dict exists $tree_slews $name]} {
    fail clock_slew "the SDC limits the slew of $name, which reaches no pin"
  }
}
if {![dict size $slew_limits]} {
  puts "  no set_max_transition -clock_path in the SDC, so the clock slews above are not judged"
}

close $figures
if {$failures} {
  puts "Flat timing, $mode $corner: $failures failures"
  exit 1
}
puts "Flat timing, $mode $corner: pass"
