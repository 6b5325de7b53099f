# Chip-level timing of the top's hand-off views, one mode and corner a session

set mode $::env(CHIP_MODE)
set corner $::env(CHIP_CORNER)
set clocking $::env(CHIP_CLOCKING)
set reports $::env(CHIP_REPORTS)
file mkdir $reports
set figures [open $reports/figures.txt w]

source [file join [file dirname [info script]] timing_report.tcl]

proc stop {text} {
  puts "FAIL chip: $text"
  exit 1
}

foreach lib $::env(CHIP_LIBS) {
  read_liberty $lib
}
set block_cell $::env(TOP_MODULE)
if {![llength [get_lib_cells -quiet */$block_cell]]} {
  stop "no Liberty cell $block_cell"
}

# Block ports, from the hand-off netlist's declarations
set file [open $::env(CHIP_BLOCK_NETLIST)]
set ports {}
set declarations {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      lappend ports [list $direction $name]
      lappend declarations [list $name $name]
    } else {
      set bits {}
      for {set bit $msb} {$bit != $lsb + ($msb >= $lsb ? -1 : 1)} {incr bit [expr {$msb >= $lsb ? -1 : 1}]} {
        lappend ports [list $direction "$name\[$bit\]"]
        lappend bits "$name\[$bit\]"
      }
      lappend declarations [list $name $bits]
    }
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $file
if {![llength $ports]} {
  stop "no port declarations in $::env(CHIP_BLOCK_NETLIST)"
}

# Budgets, clocks and derates from the block's hand-off constraints
# Every line is either carried into the chip's constraints, turned into a
# neighbour register, or named here as not needed at the chip level.
set clocks {}
set budgets {}
set carried {}
set driver {}
set loads {}
set cases {}
set file [open $::env(CHIP_SDC)]
set text [string map [list \\\n " "] [read $file]]
close $file
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  regexp {^(\S+)} $line -> command
  switch -- $command {
    create_clock {
      if {![regexp {\-name (\S+) .*-period ([0-9.]+).*\[get_ports \{?([^\]\}]+)\}?\]} $line -> name period port]} {
        stop "clock not understood: $line"
      }
      dict set clocks $name [list $period [string trim $port]]
      lappend carried $line
    }
    set_clock_uncertainty -
    set_timing_derate {
      lappend carried $line
    }
    set_input_delay -
    set_output_delay {
      if {![regexp {^\S+ ([0-9.eE+-]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) .*\[get_ports \{([^\}]+)\}\]$} $line -> \
              value clock side port]} {
        stop "port budget not understood: $line"
      }
      if {[dict exists $budgets $port clock] && [dict get $budgets $port clock] ne $clock} {
        stop "$port has budgets on two clocks"
      }
      dict set budgets $port clock $clock
      dict set budgets $port [string range $side 1 end] $value
    }
    set_driving_cell {
      if {![regexp {\-lib_cell (\S+) -pin \{?(\w+)\}?} $line -> cell pin]} {
        stop "driving cell not understood: $line"
      }
      set driver [list $cell $pin]
    }
    set_load {
      if {![regexp {^set_load -pin_load ([0-9.eE+-]+) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
        stop "load not understood: $line"
      }
      dict set loads $port $value
    }
    set_case_analysis {
      if {![regexp {^set_case_analysis (\d) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
        stop "case analysis not understood: $line"
      }
      dict set cases $port $value
    }
    set_propagated_clock -
    set_max_delay -
    set_false_path -
    set_max_transition -
    set_max_fanout -
    set_max_capacitance -
    set_units -
    set -
    current_design {
      # The chip's clocks are ideal with the latencies below, and the bounds
      # on crossings and resets and the design rules stay inside the block.
    }
    default {
      stop "constraint not understood: $line"
    }
  }
}
if {![dict size $clocks] || ![dict size $budgets] || ![llength $driver]} {
  stop "the constraints give [dict size $clocks] clocks, [dict size $budgets] port budgets and no driving cell"
}

# Balance points and the clocking under test
# balance clocks the neighbours at the notes' balance point; late moves
# them later by CHIP_SHIFT (the bad input); latest clocks them at the
# latest arrival at any register, CHIP_LATEST_<clock> from the flat check,
# which counts from the port;
# tree_path at the Liberty's clock tree path values.
set file [open $::env(CHIP_BALANCE)]
set balance {}
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 10} {
    stop "balance point not understood: $line"
  }
  lassign $line clock line_mode line_corner - early late - - pin_late slew
  if {$line_mode eq $mode && $line_corner eq $corner} {
    dict set balance $clock [list $early $late $slew $pin_late]
  }
}
close $file

proc tree_path {lib_path pin} {
  set file [open $lib_path]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return {}
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set found {}
  foreach side {min max} {
    if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[0-9.\]+)" \
            $body -> value]} {
      return {}
    }
    lappend found $value
  }
  return $found
}

set latencies {}
dict for {clock spec} $clocks {
  if {![dict exists $balance $clock]} {
    stop "no balance point of $clock at the $corner corner"
  }
  lassign [dict get $balance $clock] early late slew pin_late
  switch -- $clocking {
    balance {}
    late {
      set early [expr {$early + $::env(CHIP_SHIFT)}]
      set late [expr {$late + $::env(CHIP_SHIFT)}]
    }
    latest {
      if {![info exists ::env(CHIP_LATEST_$clock)]} {
        stop "no latest arrival of $clock given"
      }
      set shift [expr {$::env(CHIP_LATEST_$clock) - $pin_late - $late}]
      set early [expr {$early + $shift}]
      set late [expr {$late + $shift}]
    }
    tree_path {
      set values [tree_path $::env(CHIP_BLOCK_LIB) [lindex $spec 1]]
      if {[llength $values] != 2} {
        stop "no clock tree path values on pin [lindex $spec 1] in $::env(CHIP_BLOCK_LIB)"
      }
      lassign $values early late
    }
    default {
      stop "CHIP_CLOCKING is balance, late, latest or tree_path, not $clocking"
    }
  }
  dict set latencies $clock [list $early $late $slew]
  figure ${clock}_neighbour_latency_ns [format "%.3f early, %.3f late" $early $late]
}

# Chip netlist
# Every port with a budget gets a neighbour register. A launch register's
# clock-to-output stands for the input delay, and a capture register's setup
# and hold for the output delay, so that the neighbours see exactly the
# specification's budgets when they are clocked as the chip would clock them.
proc net_name {port} {
  string map {[ _ ] {}} $port
}

set chip $reports/chip.v
set file [open $chip w]
set chip_ports [dict keys $clocks]
set body {}
set connected {}
set launches {}
set captures {}
lassign $driver driver_cell driver_pin
lappend body "  wire one;"
lappend body "  sg13g2_tiehi tie (.L_HI(one));"
foreach entry $ports {
  lassign $entry direction port
  set net [net_name $port]
  set clock_ports [lmap {name spec} $clocks {lindex $spec 1}]
  if {$port in $clock_ports} {
    dict set connected $port $port
    continue
  }
  dict set connected $port $net
  if {![dict exists $budgets $port]} {
    # Resets and test pins without a budget stay chip ports.
    lappend chip_ports $net
    continue
  }
  set clock [dict get $budgets $port clock]
  set clock_port [lindex [dict get $clocks $clock] 1]
  lappend body "  wire $net;"
  if {$direction eq "input"} {
    lappend body "  wire ${net}_q;"
    lappend body "  sg13g2_dfrbpq_1 launch_$net (.CLK($clock_port), .D(one), .RESET_B(one), .Q(${net}_q));"
    lappend body "  $driver_cell drive_$net (.A(${net}_q), .$driver_pin\($net\));"
    lappend launches [list $port launch_$net $clock]
  } else {
    lappend body "  sg13g2_dfrbpq_1 capture_$net (.CLK($clock_port), .D($net), .RESET_B(one), .Q());"
    lappend captures [list $port capture_$net $clock]
  }
}
puts $file "module chip ([join $chip_ports {, }]);"
foreach port $chip_ports {
  puts $file "  input $port;"
}
puts $file [join $body \n]
set connections {}
foreach declaration $declarations {
  lassign $declaration name bits
  set nets [lmap bit $bits {dict get $connected $bit}]
  if {[llength $nets] == 1 && $bits eq $name} {
    lappend connections ".$name\([lindex $nets 0]\)"
  } else {
    lappend connections ".$name\(\{[join $nets {, }]\}\)"
  }
}
puts $file "  $block_cell block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $chip
link_design chip

# Chip constraints
set sdc [open $reports/chip.sdc w]
puts $sdc [join $carried \n]
close $sdc
read_sdc $reports/chip.sdc
# The view's arcs count from its clock pins, so the clocks are propagated
# from the chip's ports, which join the pins without wires, at the slew that
# the block's driving cell gave them.
dict for {clock values} $latencies {
  lassign $values early late slew
  set_propagated_clock [get_clocks $clock]
  set_input_transition $slew [get_ports [lindex [dict get $clocks $clock] 1]]
}
foreach {port value} $cases {
  set_case_analysis $value [get_ports [net_name $port]]
}

# Neighbours
# A neighbour's clock pin is set to the latency under test. A budget is the
# arrival at the block's pin, so it stands as the launch register's delay,
# without derate, and the driving cell adds only its slew.
set d_pin [get_lib_pins */sg13g2_dfrbpq_1/D]
set d_cap [get_property $d_pin capacitance]
foreach entry $launches {
  lassign $entry port cell clock
  lassign [dict get $latencies $clock] early late
  set_clock_latency -min $early [get_pins $cell/CLK]
  set_clock_latency -max $late [get_pins $cell/CLK]
  set_timing_derate -cell_delay -early 1.0 [get_cells $cell]
  set_timing_derate -cell_delay -late 1.0 [get_cells $cell]
  set_assigned_delay -cell -from $cell/CLK -to $cell/Q -max [dict get $budgets $port max]
  set_assigned_delay -cell -from $cell/CLK -to $cell/Q -min [dict get $budgets $port min]
  set_assigned_delay -cell -from drive_[string range $cell 7 end]/A -to drive_[string range $cell 7 end]/$driver_pin 0.0
}
foreach entry $captures {
  lassign $entry port cell clock
  lassign [dict get $latencies $clock] early late
  set_clock_latency -min $early [get_pins $cell/CLK]
  set_clock_latency -max $late [get_pins $cell/CLK]
  set_assigned_check -setup -from $cell/CLK -to $cell/D [dict get $budgets $port max]
  set_assigned_check -hold -from $cell/CLK -to $cell/D [expr {-[dict get $budgets $port min]}]
  if {[dict exists $loads $port]} {
    set_load [expr {max(0.0, [dict get $loads $port] - $d_cap)}] [get_nets [net_name $port]]
  }
}

# Worst slack of each port group
set groups {
  sens_ {sens_*}
  wgt_ {wgt_*}
  act_ {act_*}
  stat_error {stat_error*}
  refill_ {refill_*}
  scan {scan_in* scan_out*}
}
set grouped {}
foreach entry [concat $launches $captures] {
  set port [lindex $entry 0]
  set group ""
  foreach {name patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set group $name
      }
    }
  }
  if {$group eq ""} {
    stop "port $port has a budget and no group"
  }
  dict lappend grouped $group $port
}
set rows {}
foreach {group patterns} $groups {
  if {![dict exists $grouped $group]} {
    fail $group "no port of the group has a budget"
    continue
  }
  set pins [lmap port [dict get $grouped $group] {get_pins "block/$port"}]
  foreach {side check} {max setup min hold} {
    set worst {}
    set untimed {}
    foreach pin $pins {
      set through [expr {[get_property $pin direction] eq "input" ? "-to" : "-through"}]
      set path [lindex [find_timing_paths $through $pin -path_delay $side -group_path_count 1] 0]
      if {$path eq "" || ![string is double -strict [get_property $path slack]]} {
        lappend untimed [get_full_name $pin]
        continue
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
    if {[llength $untimed]} {
      fail $group "$check is not timed through [llength $untimed] pins, such as [join [lrange $untimed 0 3]]"
    }
    if {$worst eq ""} {
      continue
    }
    lassign $worst slack pin
    figure ${group}_${check}_slack_ns [format "%.3f (%s)" $slack $pin]
    lappend rows [list $group $check $slack]
    if {$slack < 0} {
      fail $group [format "%s slack %.3f ns at %s" $check $slack $pin]
      set through [expr {[get_property [get_pins $pin] direction] eq "input" ? "-to" : "-through"}]
      report_checks $through [get_pins $pin] -path_delay $side -format full_clock_expanded -digits 3 \
        >> $reports/failing.rpt
    }
  }
}
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
    > $reports/$check.rpt
}

close $figures
if {$failures} {
  puts "Chip timing, $mode $corner, $clocking: $failures failures"
  exit 1
}
puts "Chip timing, $mode $corner, $clocking: pass"
