# Before repair: the constraints on the stitched top, then the control nets
source [file join [file dirname [info script]] check_constraints.tcl]
source [file join [file dirname [info script]] control_nets.tcl]
