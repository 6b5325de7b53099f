# After global routing and its repairs: strong drivers on the long nets, and
# the nets of the resized cells routed again
global_route -start_incremental
source [file join [file dirname [info script]] .. strong_drivers.tcl]
detailed_placement
global_route -end_incremental
