# Layer and via values of the estimates and the extraction
# The platform's values, with each via's resistance set back to the kit's.
# The platform gives every via 2 ohms, a tenth of the technology LEF's, and
# the extraction reads the via resistance from the database. The router
# builds long nets as stairs of Metal4 and Metal5 with dozens of vias, so the
# row's flow read them up to 0.2 ns faster than sign-off, which takes the
# kit's values (run 039).

source $::env(PLATFORM_DIR)/setRC.tcl

set channel [open $::env(TECH_LEF)]
set layer ""
set cut 0
set restored {}
while {[gets $channel line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set_layer_rc -via $layer -resistance [sta::resistance_sta_ui $ohms]
    lappend restored $layer $ohms
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $channel

foreach {via ohms} $restored {
  if {abs([[[ord::get_db_tech] findLayer $via] getResistance] - $ohms) > 1e-6} {
    utl::error FLW 956 "$via keeps [[[ord::get_db_tech] findLayer $via] getResistance] ohms, not the kit's $ohms"
  }
}
foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if {[lsearch -exact $restored $via] < 0} {
    utl::error FLW 957 "no resistance of $via in $::env(TECH_LEF)"
  }
}
utl::info FLW 958 "via resistances of the kit: $restored"
