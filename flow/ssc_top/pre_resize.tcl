# Before repair: the constraints on the stitched top, the control nets and
# the port buffers
source [file join [file dirname [info script]] check_constraints.tcl]
source [file join [file dirname [info script]] control_nets.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
