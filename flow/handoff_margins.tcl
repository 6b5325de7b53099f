# Margins of the top's timing view, from its errors against the routed top
# tclsh flow/handoff_margins.tcl, with HANDOFF_LIB_IN, HANDOFF_ROUTED, HANDOFF_MODEL,
# HANDOFF_MARGINS and HANDOFF_LIB_OUT set

# Figures
# Both files come from checks/views_timing.tcl at the same points, one on
# the routed top and one on the view as written.
proc read_figures {path design} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines 0] ne "design $design" || [lindex $lines end] ne "end"} {
    error "$path is not a complete set of $design figures"
  }
  set figures {}
  foreach line [lrange $lines 1 end-1] {
    if {![regexp {^figure \S+ (\S+) (\S+) (setup|hold|late|early) (rise|fall) (\S+) (\S+) (\S+)$} $line \
        -> port clock check edge clock_slew condition value]} {
      error "$path: line not understood: $line"
    }
    dict set figures [list $port $clock $check $edge $clock_slew $condition] $value
  }
  return $figures
}

set routed [read_figures $::env(HANDOFF_ROUTED) routed]
set model [read_figures $::env(HANDOFF_MODEL) model]

# Largest shortfall of each table
# A setup or hold requirement or a late delay below the routed top's is
# optimistic, and so is an early delay above it. A table's margin is its
# largest shortfall over every point, rounded up to 1 ps, and never below 0.
set margins {}
dict for {key value} $routed {
  lassign $key port clock check edge
  if {![dict exists $model $key]} {
    error "the view has no $check arc for $port $edge from $clock at [lrange $key 4 5]"
  }
  set shortfall [expr {$value - [dict get $model $key]}]
  if {$check eq "early"} {
    set shortfall [expr {-$shortfall}]
  }
  set table [list $port $clock $check $edge]
  if {![dict exists $margins $table] || $shortfall > [lindex [dict get $margins $table] 1]} {
    set margin [expr {max(0.0, ceil($shortfall * 1000 - 1e-6) / 1000.0)}]
    dict set margins $table [list $margin $shortfall {*}[lrange $key 4 5]]
  }
}
dict for {key value} $model {
  if {![dict exists $routed $key]} {
    error "the view has a [lindex $key 2] arc for [lindex $key 0] [lindex $key 3] from [lindex $key 1] that the routed top lacks"
  }
}

# Liberty
# A table is found by its pin, related pin, type and edge. An early
# clock-to-output group is the one with an sdf_cond. Setup, hold and late
# tables are raised by their margin and early ones lowered.
proc group_end {lines first} {
  set depth 0
  for {set index $first} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    incr depth [regexp -all \{ $line]
    incr depth -[regexp -all \} $line]
    if {$depth == 0} {
      return $index
    }
  }
  error "group at line [expr {$first + 1}] is not closed"
}

set file [open $::env(HANDOFF_LIB_IN)]
set lines [split [read $file] \n]
close $file

set applied {}
set output {}
set pin ""
set pin_end -1
set related ""
set type ""
set early 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
    set pin_end [group_end $lines $index]
  } elseif {$index > $pin_end} {
    set pin ""
  }
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set related ""
    set type ""
    set early 0
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  if {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early 1
  }
  set check ""
  if {$pin ne "" && [regexp {^(\s*)(\w+)\(\w+\)\s*\{} $line -> indent table_type]} {
    switch -glob $type,$table_type {
      setup_rising,*_constraint { set check setup }
      hold_rising,*_constraint { set check hold }
      rising_edge,cell_* { set check [expr {$early ? "early" : "late"}] }
    }
  }
  if {$check eq ""} {
    lappend output $line
    continue
  }
  set edge [expr {[string match rise* $table_type] || [string match cell_rise $table_type] ? "rise" : "fall"}]
  set table [list $pin $related $check $edge]
  if {![dict exists $margins $table]} {
    error "no $check figures of $pin $edge from $related in $::env(HANDOFF_ROUTED)"
  }
  set margin [lindex [dict get $margins $table] 0]
  set shift [expr {$check eq "early" ? -$margin : $margin}]
  set last [group_end $lines $index]
  lappend output "$indent/* [format %+.3f $shift] ns from the routed top */" $line
  for {set row [expr {$index + 1}]} {$row < $last} {incr row} {
    set text [lindex $lines $row]
    if {$margin > 0 && [regexp {^\s*(values\()?"} $text]} {
      foreach span [lreverse [regexp -all -indices -inline -- {-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?} $text]] {
        lassign $span from to
        set number [string range $text $from $to]
        set text [string replace $text $from $to [format %.5f [expr {$number + $shift}]]]
      }
    }
    lappend output $text
  }
  lappend output [lindex $lines $last]
  dict set applied $table 1
  set index $last
}

dict for {table entry} $margins {
  if {![dict exists $applied $table]} {
    error "the view has no [lindex $table 2] table for [lindex $table 0] [lindex $table 3] from [lindex $table 1]"
  }
}

set note "  /* Setup, hold and clock-to-output tables moved by their largest shortfall against the routed top\
  over the range that the integration notes give (section Timing models). */"
set output [linsert $output [expr {[lsearch -regexp $output {^library\s*\(}] + 1}] $note]

set file [open $::env(HANDOFF_LIB_OUT) w]
puts -nonewline $file [join $output \n]
close $file

# Margins by table, largest first
set file [open $::env(HANDOFF_MARGINS) w]
foreach entry [lsort -real -decreasing -index 1 [lmap {table value} $margins {list $table {*}$value}]] {
  lassign $entry table margin shortfall clock_slew condition
  lassign $table port clock check edge
  puts $file [format "%-16s %-10s %-5s %-4s %.3f ns (shortfall %+.4f ns at clock slew %s ns, %s)" \
    $port $clock $check $edge $margin $shortfall $clock_slew $condition]
}
close $file
