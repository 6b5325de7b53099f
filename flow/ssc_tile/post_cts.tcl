# Repair after the tree, then the clock order at the SRAM read

source [file join [file dirname [info script]] .. post_cts.tcl]

# Arrivals are taken midway between early and late at the corner's rising
# edge, as sign-off takes them.
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 973 "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
  }
}
set readers {}
foreach iterm [$sram getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
      lappend readers [[$load getInst] getName]/CLK
    }
  }
}
set readers [lsort -unique $readers]

foreach corner $::env(CORNERS) {
  set sram_arrival [rise_arrival [get_pins [$sram getName]/$::env(TILE_SRAM_CLOCK)] $corner]
  set first [tcl::mathfunc::min {*}[lmap name $readers {rise_arrival [get_pins $name] $corner}]]
  utl::info FLW 974 [format "%s: SRAM clock at %.3f ns, first of %d read registers at %.3f ns" \
    $corner $sram_arrival [llength $readers] $first]
  if {$first < $sram_arrival} {
    utl::error FLW 975 "$corner: a read register is clocked before the SRAM"
  }
}
