# Scan flops in place of plain ones, after the floorplan and before the grid

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twins of the kit's flops
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $scan_enable
}

# Swap
# Each flop is rebuilt as its twin under the same name and on the same nets,
# with SCE on scan_en. SCD stays open until the chains are stitched by
# placement. Clock gates keep their own test enable and are left alone.
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

# Every register must now be a scan flop
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [[$block findInst [get_full_name $cell]] getMaster]
  if {![$master isBlock] && [$master findMTerm SCD] eq "NULL"} {
    lappend plain [get_full_name $cell]
  }
}
if {[llength $plain]} {
  utl::error FLW 921 "[llength $plain] registers have no scan twin, such as [lindex $plain 0]"
}
utl::info FLW 922 "$swapped flops swapped for scan flops"
