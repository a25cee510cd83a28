# ============================================================================
# macro_antennas.tcl: diodes at SRAM inputs from the global route
# ============================================================================

# ----------------------------------------------------------------------------
# Antenna models of the LEF pins
# ----------------------------------------------------------------------------

# OpenROAD's Tcl interface cannot read a pin's antenna model, so the gate
# area and the macro's own cumulative ratio (ANTENNAMAXAREACAR) are taken
# from the LEF files. The largest figure of any layer is kept.
proc lef_antenna_models {lef_files} {
  set models [dict create]
  foreach file $lef_files {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set macro ""
    set pin ""
    foreach line $lines {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set macro $name
        set pin ""
      } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        dict set models $macro $pin [dict create gate 0.0 car 0.0]
      } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
        if {$area > [dict get $models $macro $pin gate]} {
          dict set models $macro $pin gate $area
        }
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $line -> ratio]} {
        if {$ratio > [dict get $models $macro $pin car]} {
          dict set models $macro $pin car $ratio
        }
      }
    }
  }
  if {[dict size $models] == 0} {
    error "no antenna models read from $lef_files"
  }
  return $models
}

proc pin_model {models iterm key} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {![dict exists $models [$master getName] $pin]} {
    return 0.0
  }
  return [dict get $models [$master getName] $pin $key]
}

# ----------------------------------------------------------------------------
# Union-find on guide indices
# ----------------------------------------------------------------------------

proc guide_root {parents_name index} {
  upvar 1 $parents_name parents
  while {$parents($index) != $index} {
    set parents($index) $parents($parents($index))
    set index $parents($index)
  }
  return $index
}

proc boxes_overlap {first second} {
  lassign $first level1 xl1 yl1 xh1 yh1
  lassign $second level2 xl2 yl2 xh2 yh2
  return [expr {$xl1 < $xh2 && $xl2 < $xh1 && $yl1 < $yh2 && $yl2 < $yh1}]
}

# ----------------------------------------------------------------------------
# Strict ratio of one macro input from its net's guides
# ----------------------------------------------------------------------------

# The strict deck judges each metal layer on the metal up to that layer
# that joins the gate, and a layer counts nothing where a diode or a driver
# is joined by that metal. Guide boxes on one layer join where they overlap,
# and boxes on neighbouring layers join through a via. Each gcell that a
# guide covers counts one gcell pitch of wire at the layer's width, which is
# an upper estimate of the wire inside the guide. Vias are left out.
# Returns the worst cumulative ratio, its layer, the gate area there and the
# lowest layer that joins a diode or driver, or an empty list for a net
# without guides.
proc macro_input_ratio {iterm models pitch join_slack} {
  set net [$iterm getNet]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  set guides {}
  set widths [dict create]
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    set level [$layer getRoutingLevel]
    lappend guides [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set widths $level [$layer getWidth]
  }
  if {[llength $guides] == 0} {
    return {}
  }
  set count [llength $guides]

  # Guide pairs that join, with the layer from which they join
  set joins {}
  for {set first 0} {$first < $count} {incr first} {
    set level1 [lindex $guides $first 0]
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      set level2 [lindex $guides $second 0]
      if {abs($level1 - $level2) <= 1 && [boxes_overlap [lindex $guides $first] [lindex $guides $second]]} {
        lappend joins [list [expr {max($level1, $level2)}] $first $second]
      }
    }
  }

  # Pins with the guides that reach them on the lowest guide layer
  set pins {}
  set macro_pin {}
  foreach member [$net getITerms] {
    set type [[$member getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set shapes {}
    set pin_level 99
    foreach geometry [$member getGeometries] {
      lassign $geometry layer rect
      set level [$layer getRoutingLevel]
      if {$level == 0} {
        continue
      }
      lappend shapes [list $level [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      set pin_level [expr {min($pin_level, $level)}]
    }
    set reached {}
    set reach_level 99
    for {set index 0} {$index < $count} {incr index} {
      set guide [lindex $guides $index]
      foreach shape $shapes {
        lassign $shape level xl yl xh yh
        lassign $guide guide_level gxl gyl gxh gyh
        if {$xl <= $gxh && $gxl <= $xh && $yl <= $gyh && $gyl <= $yh} {
          if {$guide_level < $reach_level} {
            set reach_level $guide_level
            set reached {}
          }
          if {$guide_level == $reach_level} {
            lappend reached $index
          }
          break
        }
      }
    }
    set protects [expr {[$member isOutputSignal] || [[[$member getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
    set gate [expr {[$member isInputSignal] ? [pin_model $models $member gate] : 0.0}]
    set entry [list [expr {max($pin_level, $reach_level)}] $reached $gate $protects]
    if {$member eq $iterm} {
      set macro_pin $entry
    } else {
      lappend pins $entry
    }
  }
  lassign $macro_pin macro_level macro_guides macro_gate
  if {[llength $macro_guides] == 0} {
    return {}
  }

  set layers {}
  set top_level [tcl::mathfunc::max {*}[lmap guide $guides {lindex $guide 0}]]
  for {set judged 1} {$judged <= $top_level} {incr judged} {
    array unset parents
    for {set index 0} {$index < $count} {incr index} {
      set parents($index) $index
    }
    foreach join $joins {
      lassign $join level first second
      if {$level <= $judged} {
        set parents([guide_root parents $first]) [guide_root parents $second]
      }
    }
    if {$macro_level > $judged} {
      continue
    }
    set roots [lsort -unique [lmap index $macro_guides {guide_root parents $index}]]

    # Gates and protection joined at this layer
    set gates $macro_gate
    set protected 0
    foreach pin $pins {
      lassign $pin level reached gate protects
      if {$level > $judged} {
        continue
      }
      set member_roots [lmap index $reached {guide_root parents $index}]
      if {[llength [lmap root $member_roots {expr {$root in $roots ? $root : [continue]}}]] == 0} {
        continue
      }
      set gates [expr {$gates + $gate}]
      set protected [expr {$protected || $protects}]
    }

    # Metal of this layer in the gate's part of the net
    array unset cells
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $guides $index] level xl yl xh yh
      if {$level != $judged || [guide_root parents $index] ni $roots} {
        continue
      }
      for {set x [expr {$xl / $pitch}]} {$x < max($xl / $pitch + 1, round(double($xh) / $pitch))} {incr x} {
        for {set y [expr {$yl / $pitch}]} {$y < max($yl / $pitch + 1, round(double($yh) / $pitch))} {incr y} {
          set cells($x,$y) 1
        }
      }
    }
    set increment 0.0
    if {$gates > 0 && [array size cells] > 0} {
      set width [dict get $widths $judged]
      set increment [expr {[array size cells] * double($pitch) * $width / $micron / $micron / $gates}]
    }
    lappend layers [list $judged $gates $increment $protected]
  }

  # A layer counts while no driver or diode is joined at least join_slack
  # layers below it.
  set cumulative [pin_model $models $iterm car]
  set worst [list $cumulative $macro_level $macro_gate]
  set joined 0
  foreach layer $layers {
    lassign $layer judged gates increment protected
    if {$protected && $joined == 0} {
      set joined $judged
    }
    if {$joined == 0 || $judged < $joined + $join_slack} {
      set cumulative [expr {$cumulative + $increment}]
    }
    if {$cumulative > [lindex $worst 0]} {
      set worst [list $cumulative $judged $gates]
    }
  }
  return [concat $worst $joined]
}

# ----------------------------------------------------------------------------
# Every macro input
# ----------------------------------------------------------------------------

# Rows of ratio, instance, pin, net, layer, gate area and joining layer,
# worst first
proc macro_input_ratios {models join_slack} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "no global route in the database"
  }
  set pitch [lindex [$grid getGridX] 1]
  set names [dict create]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      dict set names [$layer getRoutingLevel] [$layer getName]
    }
  }
  dict set names 0 none
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[pin_model $models $iterm gate] <= 0} {
        error "no antenna gate area for [$inst getName]/[[$iterm getMTerm] getName] in the macro LEF"
      }
      set result [macro_input_ratio $iterm $models $pitch $join_slack]
      if {$result eq ""} {
        error "macro input [$inst getName]/[[$iterm getMTerm] getName] has no global route guides"
      }
      lassign $result ratio level gates joined
      lappend rows [list $ratio [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
        [dict get $names $level] $gates [dict get $names $joined]]
    }
  }
  if {[llength $rows] == 0} {
    error "no macro inputs found"
  }
  return [lsort -real -decreasing -index 0 $rows]
}

proc write_macro_input_ratios {rows file} {
  set channel [open $file w]
  puts $channel "ratio\tinstance\tpin\tnet\tlayer\tgate_um2\tjoined"
  foreach row $rows {
    lassign $row ratio inst pin net layer gates joined
    puts $channel [format "%.1f\t%s\t%s\t%s\t%s\t%.4f\t%s" $ratio $inst $pin $net $layer $gates $joined]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Diodes beside the selected pins
# ----------------------------------------------------------------------------

# Each diode starts on its pin and is legalized to the nearest free site
# outside the macro's halo, with every other cell locked. The global route
# of the touched nets is made again by the incremental router.
proc insert_macro_diodes {rows limit congestion_report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster sg13g2_antennanp]

  global_route -start_incremental
  set diodes {}
  foreach row $rows {
    lassign $row ratio inst_name pin_name net_name
    if {$ratio < $limit} {
      continue
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$block findNet $net_name]
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $master macro_antenna_[llength $diodes]]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes [list $diode $iterm]
    puts [format "macro antenna: %s on %s/%s (%s), estimate %.1f" [$diode getName] $inst_name $pin_name $net_name $ratio]
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [string match macro_antenna_* [$inst getName]] == 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental -congestion_report_file $congestion_report

  set micron [$block getDbUnitsPerMicron]
  set farthest 0.0
  foreach item $diodes {
    lassign $item diode iterm
    set pin [$iterm getBBox]
    set diode_box [$diode getBBox]
    set distance [expr {(max(0, [$pin xMin] - [$diode_box xMax], [$diode_box xMin] - [$pin xMax]) + \
      max(0, [$pin yMin] - [$diode_box yMax], [$diode_box yMin] - [$pin yMax])) / double($micron)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "macro antenna: %d diodes placed, farthest %.1f um from its pin" [llength $diodes] $farthest]
  return [llength $diodes]
}

# ----------------------------------------------------------------------------
# Buffers at inputs that a diode did not protect
# ----------------------------------------------------------------------------

# The incremental route after the diodes can take a net up a layer before it
# reaches its diode, so that the diode counts only from there. In a trial of
# release 2.1 u_di8 A_ADDR[0] estimated 274.6 before its diode and 260.3
# after it, joined on Metal5. Such an input gets a buffer beside its pin
# that drives it alone: the long wire then ends at the buffer's input, which
# the router's own antenna check covers, and the pin's net is a few microns.
proc insert_macro_pin_buffers {rows limit congestion_report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster sg13g2_buf_2]

  global_route -start_incremental
  set buffers {}
  foreach row $rows {
    lassign $row ratio inst_name pin_name net_name
    if {$ratio < $limit} {
      continue
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$block findNet $net_name]
    set box [$iterm getBBox]
    set name macro_antenna_buffer_[llength $buffers]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm X] connect $pin_net
    [$buffer findITerm A] connect $net
    lappend buffers $buffer
    puts [format "macro antenna: %s on %s/%s (%s), estimate %.1f after its diode" $name $inst_name $pin_name $net_name $ratio]
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match macro_antenna_buffer_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental -congestion_report_file $congestion_report
  return [llength $buffers]
}

# ----------------------------------------------------------------------------
# Selection, diodes and the estimate after
# ----------------------------------------------------------------------------

# The estimate after the diodes takes the layer where the guides join a
# diode or driver as it stands, and the stage stops on any input that still
# reaches the deck's limit.
proc protect_macro_inputs {lef_files limit join_slack deck_limit report} {
  set models [lef_antenna_models $lef_files]
  set rows [macro_input_ratios $models $join_slack]
  write_macro_input_ratios $rows $report
  set selected [llength [lmap row $rows {expr {[lindex $row 0] >= $limit ? 1 : [continue]}}]]
  lassign [lindex $rows 0] ratio inst pin
  puts [format "macro antenna: %d macro inputs, worst estimate %.1f at %s/%s, %d at %g or more" \
    [llength $rows] $ratio $inst $pin $selected $limit]

  set placed [insert_macro_diodes $rows $limit [file rootname $report]_congestion.rpt]

  set rows [macro_input_ratios $models 0]
  write_macro_input_ratios $rows [file rootname $report]_after.tsv
  set over [llength [lmap row $rows {expr {[lindex $row 0] >= $deck_limit ? 1 : [continue]}}]]
  lassign [lindex $rows 0] ratio inst pin
  puts [format "macro antenna: after the diodes, worst estimate %.1f at %s/%s, %d at %g or more" \
    $ratio $inst $pin $over $deck_limit]
  if {$over > 0} {
    incr placed [insert_macro_pin_buffers $rows $deck_limit [file rootname $report]_buffer_congestion.rpt]
    set rows [macro_input_ratios $models 0]
    write_macro_input_ratios $rows [file rootname $report]_buffered.tsv
    set over [llength [lmap row $rows {expr {[lindex $row 0] >= $deck_limit ? 1 : [continue]}}]]
    lassign [lindex $rows 0] ratio inst pin
    puts [format "macro antenna: after the pin buffers, worst estimate %.1f at %s/%s, %d at %g or more" \
      $ratio $inst $pin $over $deck_limit]
  }
  if {$over > 0} {
    error "$over macro inputs reach the strict antenna limit of $deck_limit after the diodes"
  }
  return $placed
}
