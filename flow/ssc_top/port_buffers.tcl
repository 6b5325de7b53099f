# Port buffers at their pins
# Placement puts a port's buffer near the port's loads, up to 1.8 mm into the
# spine, so the chip's driver would see the whole wire to it. The hand-off
# models then differ from the routed top, because the chip's timer takes that
# wire as one load. Each buffer on a port is moved to just inside its pin,
# and the repair that follows buffers the wire beyond it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set inset [expr {round($::env(TOP_PORT_BUFFER_INSET) * $dbu)}]

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1 || [llength [$net getITerms]] > 2} {
    continue
  }
  set buffer [lindex $buffers 0]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset - $width)}]
  set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset - $height)}]
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 984 "$moved port buffers moved to their pins"
