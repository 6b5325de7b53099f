# A copy of a netlist with one connection changed:
#   tclsh checks/bad_netlist.tcl NETLIST COPY swap INSTANCE INSTANCE PIN
#   tclsh checks/bad_netlist.tcl NETLIST COPY open INSTANCE PIN
#   tclsh checks/bad_netlist.tcl NETLIST COPY tie INSTANCE PIN VALUE

lassign $argv netlist copy fault

set file [open $netlist]
set text [read $file]
close $file

# Start and end of a pin's connection inside one instance
proc pin_span {text name pin} {
  if {[regexp {[^A-Za-z0-9_]} $name]} {
    set written "\\$name "
  } else {
    set written "$name "
  }

  # The instance's name is followed by its connections, a wire's by ;
  set start -1
  while {[set start [string first " $written" $text [expr {$start + 1}]]] >= 0} {
    set after [string trimleft [string range $text [expr {$start + [string length " $written"]}] [expr {$start + 200}]]]
    if {[string index $after 0] eq "("} break
  }
  if {$start < 0} {
    puts stderr "no instance $name"
    exit 2
  }

  set end [string first ";" $text $start]
  set open [string first ".$pin\(" $text $start]
  if {$open < 0 || $open > $end} {
    puts stderr "$name has no pin $pin"
    exit 2
  }
  set open [expr {$open + [string length ".$pin\("]}]
  set close [string first ")" $text $open]
  return [list $open [expr {$close - 1}]]
}

switch $fault {
  swap {
    # The later span is replaced first, so that the earlier one keeps its place
    lassign [lrange $argv 3 end] first second pin
    set spans {}
    foreach name [list $first $second] {
      lassign [pin_span $text $name $pin] open close
      lappend spans [list $open $close [string range $text $open $close]]
    }
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] open_a close_a net_a
    lassign [lindex $spans 1] open_b close_b net_b
    set text [string replace $text $open_b $close_b $net_a]
    set text [string replace $text $open_a $close_a $net_b]
    puts "$pin of $first and $second exchanged"
  }
  open {
    lassign [lrange $argv 3 end] name pin
    lassign [pin_span $text $name $pin] open close
    set text [string replace $text $open $close ""]
    puts "$pin of $name left open"
  }
  tie {
    lassign [lrange $argv 3 end] name pin value
    lassign [pin_span $text $name $pin] open close
    set text [string replace $text $open $close $value]
    puts "$pin of $name tied to $value"
  }
  default {
    puts stderr "unknown change $fault"
    exit 2
  }
}

set file [open $copy w]
puts -nonewline $file $text
close $file
