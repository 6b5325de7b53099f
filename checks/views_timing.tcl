# Port timing of the routed ssc_top, or of its timing model as the chip sees it

set figures_path $::env(VIEWS_FIGURES)
set clock_slews $::env(VIEWS_CLOCK_SLEWS)
set slews $::env(VIEWS_SLEWS)
set loads $::env(VIEWS_LOADS)
lassign $::env(VIEWS_DRIVER) driver driver_pin
set driver_slews $::env(VIEWS_DRIVER_SLEWS)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

set file [open $::env(VIEWS_SDC)]
set sdc_lines [split [string map [list \\\n " "] [read $file]] \n]
close $file

# Design
# The model is timed as an instance in a wrapper with the netlist's ports,
# joined to them without wires, so that the timer reads its tables as a
# chip's would: at the pin's slew and at the pin's capacitance plus the load.
if {[info exists ::env(VIEWS_MODEL)]} {
  set design model
  set file [open $::env(VIEWS_NETLIST)]
  set declarations {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $file
  set wrapper [file rootname $figures_path]_wrapper.v
  set file [open $wrapper w]
  puts $file "module views_chip ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $file "  $direction $range $name;"
  }
  puts $file "  $::env(TOP_MODULE) block ([join [lmap declaration $declarations {format .%s(%s) [lindex $declaration 2] [lindex $declaration 2]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $wrapper
  link_design views_chip
  set kept [lsearch -all -inline -regexp $sdc_lines {^\s*(create_clock|set_propagated_clock)\s}]
} else {
  # Routed top
  # The final SDC is read without its driving cells, port delays and loads,
  # as the model's writer read it. The bound on the resets ignores clock
  # latency, and the writer turns it into setup arcs that count it, so the
  # resets are timed here as ordinary paths.
  set design routed
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(TOP_MODULE)
  read_spef $::env(VIEWS_SPEF)
  set kept [lsearch -all -inline -not -regexp $sdc_lines {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_load)\s}]
  set kept [lsearch -all -inline -not -regexp $kept {^\s*set_max_delay\s.*-from\s+\[(list\s+\[)?get_ports\M}]
}
set sdc [file rootname $figures_path].sdc
set file [open $sdc w]
puts $file [join $kept \n]
close $file
read_sdc $sdc

# Every port delay is zero, so that a slack reads directly as a setup or
# hold time or as a clock-to-output delay. The model leaves clock
# uncertainty to the constraints of whoever reads it.
set_clock_uncertainty 0 [all_clocks]

# Port groups
set groups {
  sensor_weight_in {sens_valid sens_data* wgt_valid wgt_data* wgt_bank}
  act_ready_in {act_ready}
  refill_in {refill_valid refill_last refill_data*}
  reset_in {rst_n fabric_rst_n}
  test_in {scan_en test_mode scan_in*}
  act_out {act_valid act_data*}
  sens_wgt_ready_out {sens_ready wgt_ready}
  refill_ready_out {refill_ready}
  stat_error_out {stat_error*}
  scan_out {scan_out*}
}

set figures [open $figures_path w]
puts $figures "design $design"

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set clock_ports [get_ports [lsort -unique [lmap clock $clocks {get_full_name [get_property [get_clocks $clock] sources]}]]]
set clock_names [lmap port $clock_ports {get_full_name $port}]
set inputs [lsort -dictionary [lmap port [all_inputs] {
  set name [get_full_name $port]
  expr {$name in $clock_names ? [continue] : $name}
}]]
set outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
set input_ports [get_ports $inputs]
set output_ports [get_ports $outputs]

set port_group {}
foreach port [concat $inputs $outputs] {
  foreach {group patterns} $groups {
    if {[lsearch -exact [lmap pattern $patterns {string match $pattern $port}] 1] >= 0} {
      dict set port_group $port $group
      break
    }
  }
  if {![dict exists $port_group $port]} {
    puts $figures "ungrouped $port"
  }
}

# Worst path of one port, edge and clock
# Setup and hold come out as requirements at the pin, clock-to-output as
# arrivals. Nothing is written where no path exists.
proc figure {check args} {
  set side [expr {$check in {setup late} ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  set values [lmap path $paths {
    expr {$check in {setup hold} ? -[get_property $path slack] : [get_property $path arrival]}
  }]
  set values [lsort -real $values]
  expr {$check eq "early" ? [lindex $values 0] : [lindex $values end]}
}

proc measure_inputs {condition clock clock_slew} {
  global figures inputs port_group found
  set period [get_property [get_clocks $clock] period]
  foreach port $inputs {
    if {![dict exists $port_group $port]} {
      continue
    }
    foreach edge {rise fall} {
      foreach check {setup hold} {
        set value [figure $check -${edge}_from [get_ports $port] -to [get_clocks $clock]]
        if {$value eq ""} {
          continue
        }
        if {$check eq "setup"} {
          set value [expr {$period + $value}]
        }
        dict set found $port 1
        puts $figures [format "figure %s %s %s %s %s %s %s %.5f" [dict get $port_group $port] $port $clock \
          $check $edge $clock_slew $condition $value]
      }
    }
  }
}

# Setup and hold of the inputs
# First at an ideal slew at the pin, then behind the chip's driver at a
# slew at the driver's input. The driver comes last, because it hides the
# pin slew from then on.
set found {}
foreach clock $clocks {
  set_input_delay 0 -clock [get_clocks $clock] $input_ports
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach slew $slews {
      set_input_transition $slew $input_ports
      measure_inputs slew=$slew $clock $clock_slew
    }
  }
  unset_input_delay -clock [get_clocks $clock] $input_ports
}
foreach clock $clocks {
  set_input_delay 0 -clock [get_clocks $clock] $input_ports
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach slew $driver_slews {
      set_driving_cell -lib_cell $driver -pin $driver_pin -input_transition_rise $slew -input_transition_fall $slew $input_ports
      measure_inputs driver=$slew $clock $clock_slew
    }
  }
  unset_input_delay -clock [get_clocks $clock] $input_ports
}

# Clock-to-output of the outputs
# The model's delay arcs carry no on-chip variation, because the reader's
# own derates apply to them as to any cell. Its checks carry it, because no
# derate reaches a check. The outputs are therefore timed with the derates
# taken off.
unset_timing_derate
foreach clock $clocks {
  set_output_delay 0 -clock [get_clocks $clock] $output_ports
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach load $loads {
      set_load $load $output_ports
      foreach port $outputs {
        if {![dict exists $port_group $port]} {
          continue
        }
        foreach edge {rise fall} {
          foreach check {late early} {
            set value [figure $check -from [get_clocks $clock] -${edge}_to [get_ports $port]]
            if {$value ne ""} {
              dict set found $port 1
              puts $figures [format "figure %s %s %s %s %s %s load=%s %.5f" [dict get $port_group $port] $port $clock \
                $check $edge $clock_slew $load $value]
            }
          }
        }
      }
    }
  }
  unset_output_delay -clock [get_clocks $clock] $output_ports
}

# A port without any timed path
foreach port [concat $inputs $outputs] {
  if {[dict exists $port_group $port] && ![dict exists $found $port]} {
    puts $figures "untimed [dict get $port_group $port] $port"
  }
}

puts $figures end
close $figures
