# Before global routing: the slow corner's wire values, then the two-row
# top's capacity and antenna steps
source [file join [file dirname [info script]] .. slow_wire_rc.tcl]
source $::env(TOP_FLOW_DIR)/global_route.tcl
