# Flow settings, with the files that they include. A derivative's settings
# include the released ones from a path that starts at their own folder, and
# come after them, so that the last assignment of a name is the one that holds.
proc config_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*-?include\s+(\S+)} $line -> included]} {
      regsub {^\$\(\w+\)} $included [file dirname $path] included
      lappend lines [config_text $included]
    } else {
      lappend lines $line
    }
  }
  join $lines \n
}
proc config_value {name} {
  set values [regexp -all -inline -line "^\\s*export\\s+$name\\s*=\\s*(\\S+)" [config_text $::env(CHECK_CONFIG)]]
  if {![llength $values]} {
    return ""
  }
  lindex $values end
}
