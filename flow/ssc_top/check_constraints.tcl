# Constraints on the stitched top: every endpoint and port is timed
#
# rst_n and fabric_rst_n are asynchronous and bounded by set_max_delay alone.
# check_setup counts them, and the synchronizer input that fabric_rst_n
# drives, as untimed, so each such finding passes only if the timer reports a
# checked path from that port or to that endpoint.

with_output_to_variable findings {
  set clean [check_setup -verbose]
}

set untimed {}
if {!$clean} {
  set kind ""
  foreach line [split $findings \n] {
    if {[string match "Warning:*input ports missing set_input_delay*" $line]} {
      set kind input
    } elseif {[string match "Warning:*unconstrained endpoint*" $line]} {
      set kind endpoint
    } elseif {[string match "Warning:*" $line]} {
      set kind other
      lappend untimed $line
    } elseif {[string trim $line] ne ""} {
      set name [string trim $line]
      set paths {}
      if {$kind eq "input"} {
        set paths [find_timing_paths -from [get_ports $name]]
      } elseif {$kind eq "endpoint"} {
        set object [get_pins -quiet $name]
        if {![llength $object]} {
          set object [get_ports $name]
        }
        set paths [find_timing_paths -to $object]
      }
      if {![llength $paths]} {
        lappend untimed $name
      }
    }
  }
}

if {[llength $untimed]} {
  puts $findings
  utl::error FLW 981 "untimed ports, endpoints or clocks: [lrange $untimed 0 4]"
}
