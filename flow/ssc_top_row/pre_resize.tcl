# Before repair at placement: the slow corner's wire values, then the
# two-row top's steps
source [file join [file dirname [info script]] .. slow_wire_rc.tcl]
source $::env(TOP_FLOW_DIR)/pre_resize.tcl
