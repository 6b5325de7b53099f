# Classes of the worst setup paths, from the tables of worst_paths.tcl or of
# the flat timing check
#   tclsh flow/path_classes.tcl TABLE...
# Each path falls in the first class whose start and end patterns match it.

set classes {
  {scan ports}               {scan_*}                   {*}
  {scan ports}               {*}                        {scan_*}
  {SRAM read}                {*u_sram.u_macro*}         {*}
  {SRAM address and data}    {*}                        {*u_sram.u_macro/*}
  {resets}                   {*}                        {*/RESET_B}
  {accumulate loop}          {*}                        {*u_accumulator.acc*}
  {reduction tree}           {*}                        {*u_reduce.*}
  {lane multiply}            {*}                        {*u_lane.*}
  {control fan-out to tiles} {*u_sequencer.*}           {u_tile*/*}
  {broadcast}                {*}                        {u_tile*/op_data*}
  {refill bus to tiles}      {*}                        {u_tile*/wr_*}
  {results to blend}         {u_tile*}                  {*}
  {blend}                    {*u_blend.*}               {*u_blend.*}
}

# A name without a hierarchy separator is a port of the level.
proc class_of {start end} {
  global classes
  foreach {name start_pattern end_pattern} $classes {
    if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
      return $name
    }
  }
  if {[string first / $start] < 0} {
    return "inputs"
  }
  if {[string first / $end] < 0} {
    return "outputs"
  }
  return "other registers"
}

foreach table $argv {
  set counts {}
  set worst {}
  set handle [open $table]
  gets $handle header
  set rows 0
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] slack start end
    if {![string is double -strict $slack]} {
      puts stderr "$table: line not understood: $line"
      exit 1
    }
    incr rows
    set class [class_of $start $end]
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $start $end]
    }
  }
  close $handle
  if {!$rows} {
    puts stderr "$table: no paths"
    exit 1
  }
  puts "$table: $rows paths"
  foreach class [lsort [dict keys $counts]] {
    lassign [dict get $worst $class] slack start end
    puts [format "  %-26s %3d  worst %7.3f ns  %s -> %s" $class [dict get $counts $class] $slack $start $end]
  }
}
