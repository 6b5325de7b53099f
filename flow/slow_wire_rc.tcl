# Slow-corner wire capacitance as sign-off reads it
# Sign-off's slow corner takes the extraction's wire capacitance times
# TOP_SLOW_WIRE_CAP, which the platform's values leave out, so repair read
# long nets up to 0.5 ns faster than sign-off did. The platform's layer and
# wire values are set again for the slow corner with that factor, and every
# repair of the stage works with them.

set factor $::env(TOP_SLOW_WIRE_CAP)
# A session with the slow corner alone, such as the slack table's, has no
# corner to name.
set corner [list -corner slow]
if {[info exists ::env(TOP_SLOW_WIRE_CORNER)]} {
  set corner $::env(TOP_SLOW_WIRE_CORNER)
}
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer resistance capacitance]} {
    set_layer_rc {*}$corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    incr scaled
  } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind resistance capacitance]} {
    set_wire_rc -$kind {*}$corner -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    incr scaled
  }
}
close $channel
if {$scaled < 3} {
  utl::error FLW 952 "only $scaled wire values read from $::env(PLATFORM_DIR)/setRC.tcl"
}
utl::info FLW 953 "slow corner: $scaled wire values with $factor times their capacitance"
