# Bad hand-off views for the view check's tests
# tclsh checks/bad_views.tcl move_pin LEF OUT PIN MICRONS
# tclsh checks/bad_views.tcl drop_arc LIBERTY OUT PIN TIMING_TYPE
# tclsh checks/bad_views.tcl slow_arc LIBERTY OUT PIN TIMING_TYPE NANOSECONDS
# tclsh checks/bad_views.tcl shrink_arc LIBERTY OUT PIN TIMING_TYPE NANOSECONDS SLEW

lassign $argv action source target pin
set file [open $source]
set lines [split [read $file] \n]
close $file

# First and last line of the group that opens on line first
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

# Timing group of a pin, by its type, without an sdf_cond
proc find_timing {lines pin type} {
  set head "pin(\"$pin\") \{"
  set start [lsearch -exact [lmap line $lines {string trim $line}] $head]
  if {$start < 0} {
    error "no pin $pin"
  }
  set end [group_end $lines $start]
  for {set index $start} {$index < $end} {incr index} {
    if {![regexp {^\s*timing\(\) \{} [lindex $lines $index]]} {
      continue
    }
    set last [group_end $lines $index]
    set body [join [lrange $lines $index $last] \n]
    if {[regexp "timing_type : $type;" $body] && ![regexp {sdf_cond} $body]} {
      return [list $index $last]
    }
    set index $last
  }
  error "pin $pin has no $type arc"
}

switch $action {
  move_pin {
    # Every rectangle of the pin shifted along x
    set distance [lindex $argv 4]
    set start [lsearch -exact $lines "  PIN $pin"]
    set end [lsearch -exact $lines "  END $pin"]
    if {$start < 0 || $end < 0} {
      error "no pin $pin in $source"
    }
    set moved 0
    for {set index $start} {$index < $end} {incr index} {
      if {[regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} [lindex $lines $index] -> head x1 y1 x2 y2 tail]} {
        lset lines $index "$head[expr {$x1 + $distance}] $y1 [expr {$x2 + $distance}] $y2$tail"
        incr moved
      }
    }
    if {!$moved} {
      error "pin $pin has no rectangle"
    }
  }
  drop_arc {
    lassign [find_timing $lines $pin [lindex $argv 4]] first last
    set lines [lreplace $lines $first $last]
  }
  slow_arc {
    # Every delay of the arc's cell_rise table made later
    set delay [lindex $argv 5]
    lassign [find_timing $lines $pin [lindex $argv 4]] first last
    set table [lsearch -regexp [lrange $lines $first $last] {^\s*cell_rise\(}]
    if {$table < 0} {
      error "the arc has no cell_rise table"
    }
    set index [expr {$first + $table + 1}]
    while {![regexp {\}} [lindex $lines $index]]} {
      set line [lindex $lines $index]
      foreach span [lreverse [regexp -all -indices -inline -- {-?[0-9]+\.[0-9]+} $line]] {
        lassign $span from to
        set number [string range $line $from $to]
        set line [string replace $line $from $to [format %.5f [expr {$number + $delay}]]]
      }
      lset lines $index $line
      incr index
    }
  }
  shrink_arc {
    # The arc's rise_constraint made smaller from the given data slew up
    lassign [lrange $argv 5 6] delay slew
    lassign [find_timing $lines $pin [lindex $argv 4]] first last
    set table [lsearch -regexp [lrange $lines $first $last] {^\s*rise_constraint\(}]
    if {$table < 0} {
      error "the arc has no rise_constraint table"
    }
    set index [expr {$first + $table}]
    regexp {rise_constraint\((\w+)\)} [lindex $lines $index] -> template
    set head [lsearch -regexp $lines "^\\s*lu_table_template\\($template\\)"]
    if {$head < 0} {
      error "no table template $template"
    }
    set axis ""
    foreach line [lrange $lines $head [group_end $lines $head]] {
      regexp {^\s*index_2\("([^"]*)"\)} $line -> axis
    }
    set columns [lmap value [split $axis ,] {expr {$value >= $slew}}]
    if {[lsearch $columns 1] < 0} {
      error "the table has no data slew at or above $slew"
    }
    incr index
    while {![regexp {\}} [lindex $lines $index]]} {
      set line [lindex $lines $index]
      if {[regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> before row after]} {
        set row [lmap value [split $row ,] shrink $columns {expr {$shrink ? [format %.5f [expr {$value - $delay}]] : $value}}]
        lset lines $index "$before[join $row ,]$after"
      }
      incr index
    }
  }
  default {
    error "unknown action $action"
  }
}

set file [open $target w]
puts -nonewline $file [join $lines \n]
close $file
