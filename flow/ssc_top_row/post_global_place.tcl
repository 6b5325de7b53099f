# After global placement: the held drivers are let go, then the scan chains
# and the spare cells as in the two-row top
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
source [file join [file dirname [info script]] .. post_global_place.tcl]
