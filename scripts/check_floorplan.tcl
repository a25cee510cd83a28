# ============================================================================
# check_floorplan.tcl: placed database against the floorplan and scan targets
# ============================================================================

set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/flow/5_place.odb"}]
read_db $database

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set faults 0

proc verdict {name passed detail} {
  global faults
  puts [format "%-14s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr faults
  }
}

proc microns {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The outline is sized for 56% once the clock tree and its repair are in.
# A placed database sits about two points below that, a routed one at it.
set utilization_range {53.0 57.5}
set aspect_ratio      1.6
set frozen_die        {0.00 0.00 3765.60 2362.50}
set frozen_core       {4.80 7.56 3760.80 2354.94}
set halo              40.0
set signal_layers     {Metal2 Metal3 Metal4}
set west_pins         {fe_clk fe_rst_n fe_valid fe_data*}
set connector_pins    {clk rst_n}
set chain_clocks      {clk clk clk clk clk clk clk fe_clk}

# Wrapper      Row  Orientation (pin edge: R0 south, MX north)
set macro_plan {
  u_di0        R1   R0
  u_di1        R1   R0
  u_di2        R1   R0
  u_di3        R1   R0
  u_di4        R2   MX
  u_di5        R2   MX
  u_tb         R2   MX
  u_di6        R3   R0
  u_di7        R3   R0
  u_di8        R3   R0
  u_bb0        R4   MX
  u_bb1        R4   MX
  u_bb2        R4   MX
  u_bb3        R4   MX
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_area  [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area  0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict utilization [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
  [format "%.1f%% of the core (cells and macros), target %s%%" $utilization [join $utilization_range " to "]]
verdict outline [expr {abs($ratio - $aspect_ratio) < 0.02}] \
  [format "core %.2f x %.2f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] $ratio]

# Frozen outline, compared in database units
proc box_units {box} {
  global micron
  set units {}
  foreach value $box {
    lappend units [expr {round($value * $micron)}]
  }
  return $units
}

set die [$block getDieArea]
set die_units  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_units [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
verdict frozen [expr {$die_units eq [box_units $frozen_die] && $core_units eq [box_units $frozen_core]}] \
  [format "die %.2f x %.2f um, core (%.2f %.2f) to (%.2f %.2f) um, frozen die %s, core %s" \
    [microns [$die dx]] [microns [$die dy]] {*}[lmap value $core_units {microns $value}] \
    [join [lrange $frozen_die 2 3] " x "] [join $frozen_core " "]]

# ----------------------------------------------------------------------------
# Macro rows and orientations
# ----------------------------------------------------------------------------

# The signal pins of each macro lie on one edge. That edge must face a band:
# at least two halos clear of the core edge and of every other macro.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set low 0
  set high 0
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach geometry [$pin getGeometries] {
      set shape  [lindex $geometry 1]
      set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$centre - [$box yMin] < [$box yMax] - $centre} {
        incr low
      } else {
        incr high
      }
    }
  }
  if {$low && !$high} {
    return south
  }
  if {$high && !$low} {
    return north
  }
  return mixed
}

set placed_macros [dict create]
foreach inst $macros {
  dict set placed_macros [lindex [split [$inst getName] /] 0] $inst
}

set wrong {}
foreach {wrapper row orientation} $macro_plan {
  if {![dict exists $placed_macros $wrapper]} {
    lappend wrong "$wrapper missing"
    continue
  }
  set inst [dict get $placed_macros $wrapper]
  set edge [pin_edge $inst]
  set box  [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    lappend wrong "$wrapper is [$inst getOrient], planned $orientation"
  }
  if {$edge eq "mixed"} {
    lappend wrong "$wrapper has pins on both edges"
    continue
  }
  set front_low  [expr {$edge eq "north" ? [$box yMax] : [$box yMin] - round(2 * $halo * $micron)}]
  set front_high [expr {$edge eq "north" ? [$box yMax] + round(2 * $halo * $micron) : [$box yMin]}]
  if {$front_low < [$core yMin] || $front_high > [$core yMax]} {
    lappend wrong "$wrapper faces the core edge with its pins"
  }
  foreach other $macros {
    set that [$other getBBox]
    if {$other ne $inst && [$that xMin] < [$box xMax] && [$box xMin] < [$that xMax] && [$that yMin] < $front_high && $front_low < [$that yMax]} {
      lappend wrong "$wrapper faces [$other getName] with its pins"
    }
  }
}
verdict macros [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $macros] macros in rows R1 to R4, pin edges towards the bands"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set keep_out [expr {round($halo * $micron) - 1}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set that [$macro getBBox]
    if {[$box xMax] > [$that xMin] - $keep_out && [$box xMin] < [$that xMax] + $keep_out &&
        [$box yMax] > [$that yMin] - $keep_out && [$box yMin] < [$that yMax] + $keep_out} {
      lappend intruders "[$inst getName] near [$macro getName]"
      break
    }
  }
}
verdict keep-outs [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells inside a halo, e.g. [lrange $intruders 0 2]" : "no cell within $halo um of a macro"}]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set connector_low  1e12
set connector_high 0
foreach inst $macros {
  if {[lindex [split [$inst getName] /] 0] in {u_di6 u_di7 u_di8 u_di4 u_di5 u_tb}} {
    set connector_low  [expr {min($connector_low,  [[$inst getBBox] yMin])}]
    set connector_high [expr {max($connector_high, [[$inst getBBox] yMax])}]
  }
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set misplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set expected [expr {[matches $name $west_pins] ? "west" : "east"}]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } else {
        set side north
      }
      if {$side ne $expected} {
        lappend misplaced "$name on the $side edge"
      }
      if {$layer ni $signal_layers} {
        lappend misplaced "$name on $layer"
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[matches $name $connector_pins] && ($centre < $connector_low || $centre > $connector_high)} {
        lappend misplaced "$name outside the east connector"
      }
    }
  }
}
verdict pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] "; "] : "stream west, output, clock, reset, test and BIST east, none north or south, Metal2 to Metal4"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The clock of a register is traced back through buffers, inverters and
# clock gates to its port.
proc clock_port {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} {
      return ""
    }
    set pin $next
  }
  return ""
}

# Scan inputs and outputs seen from a net, through any buffers and hold
# delay cells that repair inserted.
proc scan_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach term [$current getBTerms] {
      lappend ports [$term getName]
    }
    foreach pin [$current getITerms] {
      set inst [$pin getInst]
      set name [[$pin getMTerm] getName]
      if {$name eq "SCD"} {
        lappend loads $inst
      } elseif {$name eq "A" && [regexp {^sg13g2_(buf|dlygate4sd)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $loads $ports]
}

set chain_faults {}
set stitched [dict create]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend chain_faults "chain $index has no ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set clocks {}
  set ends 0
  while {$length < 100000} {
    lassign [scan_loads $net] loads ports
    if {"scan_out\[$index\]" in $ports} {
      set ends 1
    }
    if {[llength $loads] != 1} {
      break
    }
    set last [lindex $loads 0]
    dict set stitched [$last getName] $index
    dict set clocks [clock_port [$last findITerm CLK]] 1
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set expected [lindex $chain_clocks $index]
  if {!$ends} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\] ($length flops)"
  }
  if {[dict keys $clocks] ne [list $expected]} {
    lappend chain_faults "chain $index is clocked by [dict keys $clocks], planned $expected"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    lappend chain_faults "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts [format "  chain %d  %-7s %5d flops" $index $expected $length]
}

# Every flop is in a chain but the first stage of a synchronizer.
set left_out 0
set first_stages 0
foreach inst $cells {
  set pins {}
  foreach pin [$inst getITerms] {
    lappend pins [[$pin getMTerm] getName]
  }
  if {"CLK" ni $pins || "Q" ni $pins || "GCLK" in $pins} {
    continue
  }
  if {[string match *stage1* [$inst getName]]} {
    incr first_stages
    if {[dict exists $stitched [$inst getName]] || "SCD" in $pins} {
      lappend chain_faults "synchronizer stage [$inst getName] is a scan flop"
    }
  } elseif {![dict exists $stitched [$inst getName]]} {
    incr left_out
  }
}
if {$left_out} {
  lappend chain_faults "$left_out flops are in no chain"
}
verdict scan [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] "; "] : "8 chains (7 on clk, 1 on fe_clk), [dict size $stitched] flops, $first_stages synchronizer first stages left out"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_metal1 [[$tech findLayer TopMetal1] getRoutingLevel]
set top_metal2 [$tech findLayer TopMetal2]
set layer_faults {}
if {[$block getMaxRoutingLayer] < 1 || [$block getMaxRoutingLayer] > $top_metal1} {
  lappend layer_faults "signal routing is allowed up to level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$special} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      # Every path, junction and via of the routed wire, by its layer
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_metal1} {
          lappend layer_faults "[$net getName] routes on [$layer getName]"
          break
        }
      }
    }
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {!$special && ![$box isVia] && [$box getTechLayer] eq $top_metal2} {
        lappend layer_faults "[$net getName] has a special wire on TopMetal2"
        break
      }
    }
  }
}
verdict layers [expr {![llength $layer_faults]}] \
  [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 5] "; "] : "signals on Metal2 to TopMetal1, TopMetal2 supply only"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$faults} {
  puts "FLOORPLAN CHECK FAIL ($faults of 7 targets missed in $database)"
  exit 1
}
puts "FLOORPLAN CHECK PASS ($database)"
exit 0
