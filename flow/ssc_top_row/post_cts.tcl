# After the tree: the slow corner's wire values, then the two-row top's
# balance, port buffers and repair, then strong drivers on the long nets
source [file join [file dirname [info script]] .. slow_wire_rc.tcl]
source $::env(TOP_FLOW_DIR)/post_cts.tcl
source [file join [file dirname [info script]] .. strong_drivers.tcl]
detailed_placement
check_placement -verbose
