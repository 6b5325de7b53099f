# Placed tile against its floorplan, scan plan and layer limits

# Tolerances
# Before the clock tree, scan, tie cells and port and repair buffers make the
# placed logic about 1.15 times the synthesized area. Placed utilization may
# miss that by 2 points, and the core the planned outline by 2%.
set placed_growth 1.15
set tolerance 0.02

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}

proc report {name value} {
  puts [format "  %-34s %s" $name $value]
}

# Settings, with the files that they include
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*-?include\s+(\S+)} $line -> included]} {
      # A derivative's settings include the released ones from a path
      # that starts at their own folder
      regsub {^\$\(\w+\)} $included [file dirname $path] included
      set settings [dict merge $settings [read_settings $included]]
    } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}
set settings [read_settings $::env(CHECK_CONFIG)]

set file [open $::env(CHECK_LIMITS)]
set limits [read $file]
close $file
regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^\s*top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

# Layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Floorplan check of $::env(CHECK_DEF)"

# Routing layers
set signal_top [dict get $settings MAX_ROUTING_LAYER]
set pin_layer [dict get $settings TILE_PIN_LAYER]
report "top signal layer" "$signal_top (limit $top_layer)"
if {$signal_top ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $signal_top, the specification's top layer is $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[[$tech findLayer $pin_layer] getRoutingLevel] > $top_level} {
  fail "pins on $pin_layer, above $top_layer"
}

# Areas
set sram {}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram $inst
  } else {
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $sram] != 1} {
  fail "[llength $sram] macros, one SRAM expected"
  exit 1
}
set sram_box [$sram getBBox]
set sram_area [expr {double([$sram_box getDX]) * [$sram_box getDY] / $dbu / $dbu}]

set file [open $::env(CHECK_NETLIST)]
set netlist [read $file]
close $file
set synth_area 0.0
foreach {line cell} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\($} $netlist] {
  set master [[ord::get_db] findMaster $cell]
  if {$master ne "NULL" && ![$master isBlock]} {
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Utilization
set growth [dict get $settings TILE_LOGIC_GROWTH]
set target [dict get $settings TILE_UTILIZATION]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set planned_core [expr {($growth * $synth_area + $sram_area) / $target}]
set planned_placed [expr {($placed_growth * $synth_area + $sram_area) / $core_area}]
set placed [expr {($placed_area + $sram_area) / $core_area}]
set final [expr {($growth * $synth_area + $sram_area) / $core_area}]
report "synthesized logic" [format "%.0f um2" $synth_area]
report "placed logic" [format "%.0f um2 (x%.3f)" $placed_area [expr {$placed_area / $synth_area}]]
report "core" [format "%.2f x %.2f um, %.0f um2 (plan %.0f)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area $planned_core]
report "utilization placed" [format "%.1f%% (plan %.1f%% +- %.0f)" [expr {100 * $placed}] \
  [expr {100 * $planned_placed}] [expr {100 * $tolerance}]]
report "utilization after the tree" [format "%.1f%% (target %.0f%%)" [expr {100 * $final}] [expr {100 * $target}]]
if {abs($core_area / $planned_core - 1) > $tolerance} {
  fail "core is not the planned outline"
}
if {abs($placed - $planned_placed) > $tolerance} {
  fail "placed utilization is off the plan by more than [expr {100 * $tolerance}] points"
}

# SRAM orientation and place
report "SRAM" "[$sram getName] [$sram getOrient] at [expr {[$sram_box xMin] / double($dbu)}] [expr {[$sram_box yMin] / double($dbu)}]"
if {[$sram getOrient] ne "MX"} {
  fail "SRAM is [$sram getOrient], its pins must face the logic (MX)"
}
if {[$sram_box yMin] != [$core yMin]} {
  fail "SRAM is not on the core's south edge"
}

# Keep-out around the SRAM
set halo [expr {round([dict get $settings TILE_SRAM_HALO] * $dbu)}]
set keep_x_min [expr {[$sram_box xMin] - $halo}]
set keep_y_min [$sram_box yMin]
set keep_x_max [expr {[$sram_box xMax] + $halo}]
set keep_y_max [expr {[$sram_box yMax] + $halo}]
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keep_x_min && [$box yMin] <= $keep_y_min &&
      [$box xMax] >= $keep_x_max && [$box yMax] >= $keep_y_max} {
    set covered 1
  }
}
if {!$covered} {
  fail "no placement blockage covers the SRAM and its halo"
}
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $keep_x_max && [$box xMax] > $keep_x_min &&
      [$box yMin] < $keep_y_max && [$box yMax] > $keep_y_min} {
    incr inside
  }
}
report "cells in the SRAM keep-out" $inside
if {$inside} {
  fail "$inside cells lie in the SRAM's keep-out"
}

# Pins on the spine-facing edge
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

proc sram_pin_x {sram name} {
  set box [[$sram findITerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

set off_edge {}
set off_lane {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shape [pin_box $bterm]
  if {![llength $shape]} {
    fail "pin $name is not placed"
    continue
  }
  lassign $shape x_min y_min x_max y_max layer
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $top_supply_layer} {
      fail "supply pin $name on $layer, not $top_supply_layer"
    }
    continue
  }
  if {$y_max != [$die yMax] || $layer ne $pin_layer} {
    lappend off_edge $name
  }
  if {[regexp {^(op|wr)_data\[(\d+)\]$} $name -> bus bit]} {
    set lane [expr {$bus eq "op" ? $bit / 20 : $bit / 16}]
    set low [expr {[sram_pin_x $sram "A_DOUT\[[expr {16 * $lane}]\]"] - 30 * $dbu}]
    set high [expr {[sram_pin_x $sram "A_DOUT\[[expr {16 * $lane + 15}]\]"] + 30 * $dbu}]
    if {$x_min < $low || $x_max > $high} {
      lappend off_lane $name
    }
  }
}
report "pins off the north edge or layer" [llength $off_edge]
report "lane pins off their lane" [llength $off_lane]
if {[llength $off_edge]} {
  fail "pins not on the north edge on $pin_layer: [lrange $off_edge 0 9]"
}
if {[llength $off_lane]} {
  fail "operand or write pins not above their lane: [lrange $off_lane 0 9]"
}

# Scan chains
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The next scan flop on a net, past buffers that repair put on the hop.
# Only SCD pins carry scan data, so the first one reached is the next flop.
proc next_scan_flop {net output} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$output in [lmap bterm [$net getBTerms] {$bterm getName}]} {
        return port
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [$iterm getInst]
        }
        if {![$iterm isInputSignal]} continue
        set inputs 0
        set outputs {}
        foreach term [[$iterm getInst] getITerms] {
          if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            incr inputs
          }
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend outputs [$term getNet]
          }
        }
        if {$inputs == 1 && [llength $outputs] == 1} {
          lappend further [lindex $outputs 0]
        }
      }
    }
    set nets $further
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
    fail "flop [$inst getName] ([$master getName]) has no scan"
  }
}

set band [dict get $settings SCAN_BAND]
foreach chain [dict get $settings SCAN_CHAINS] {
  lassign [split $chain :] clock input output
  set net [[$block findBTerm $input] getNet]
  set order {}
  set length 0
  set last {}
  while {1} {
    set next [next_scan_flop $net $output]
    if {$next eq "port"} break
    if {$next eq "" || [dict get $scan_flops [$next getName]]} {
      fail "chain $input breaks after [llength $order] flops"
      break
    }
    dict set scan_flops [$next getName] 1
    lappend order $next
    set root [clock_root [[$next findITerm CLK] getNet]]
    if {$root ne $clock} {
      fail "flop [$next getName] on chain $input is clocked from $root, not $clock"
    }
    lassign [$next getLocation] x y
    if {[llength $last]} {
      set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
    set net [[$next findITerm Q] getNet]
  }
  set bound [expr {2 * sqrt([llength $order] * $core_area)}]
  report "chain $input to $output" [format "%d flops on %s, %.0f um of hops (bound %.0f)" \
    [llength $order] $clock [expr {$length / double($dbu)}] $bound]
  if {$length / double($dbu) > $bound} {
    fail "chain $input is not ordered by location"
  }
  foreach pattern [dict get $settings SCAN_NOT_LAST] {
    if {[llength $order] && [string match $pattern [[lindex $order end] getName]]} {
      fail "chain $input ends on the synchronizer stage [[lindex $order end] getName]"
    }
  }
}
# Spare scan flops (spare_*) stay off the chains until an ECO gives them a
# function, so they are counted apart
set loose 0
set spare_flops 0
dict for {name on_chain} $scan_flops {
  if {$on_chain} continue
  if {[string match spare_* $name]} {
    incr spare_flops
  } else {
    incr loose
  }
}
report "spare scan flops off the chains" $spare_flops
report "scan flops off every chain" $loose
if {$loose} {
  fail "$loose scan flops are on no chain"
}

if {$failures} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: pass"
