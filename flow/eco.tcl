# ============================================================================
# eco.tcl: timing repair of the routed block on extracted parasitics
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl

# The first round repairs the routed database and buffers ports and far
# clock sinks. The second repairs what the first left, since the nets that
# a round adds are timed without wire until they are routed.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_from  [dict get {1 6_3_route 2 6_4_eco} $eco_round]
set eco_to    [dict get {1 6_4_eco 2 6_5_eco} $eco_round]
read_stage $eco_from

set_dont_use $repair_dont_use
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Repair works on the same extraction as sign-off, made in a session of its
# own (flow/extract.tcl).
read_corner_spefs $flow_build/${eco_to}_in.spef

puts "before the ECO"
foreach corner {slow fast} {
  report_corner_slack $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

# Place and master of every cell before the repair
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $states
}

set before [cell_states]

remove_fillers
global_route -start_incremental

if {$eco_round == 1} {
  # Sign-off wants a buffer between every switching port and its logic, and
  # placement left 46 ports on flip-flops or gates.
  buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

  # A flop far from the driver of its clock leaf gets a buffer of its own
  # beside it. The leaf of u_bb3/write_q reached 1.2 mm east of its other
  # sinks, with 186 ps of clock slew at typical against 150 ps.
  set micron [$block getDbUnitsPerMicron]
  set far_buffers 0
  foreach net [$block getNets] {
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] - x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 400 * $micron} {
          lappend far [list $iterm $x $y]
        }
      }
    }
    foreach entry $far {
      lassign $entry iterm x y
      incr far_buffers
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] clock_far_$far_buffers]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set far_net [odb::dbNet_create $block clock_far_${far_buffers}_net]
      $far_net setSigType CLOCK
      $iterm disconnect
      $iterm connect $far_net
      [$buffer findITerm X] connect $far_net
      [$buffer findITerm A] connect $net
    }
  }
  puts "ECO: $far_buffers clock sinks more than 400 um from their leaf driver buffered"
  global_connect
}

# The second round also keeps 10% of capacitance in hand, since one macro
# output ended 3 fF over its limit once the first round's nets were routed.
if {$eco_round == 1} {
  repair_design -slew_margin 10
} else {
  repair_design -slew_margin 10 -cap_margin 10
}
# Nets that repair creates have no wire until they are routed, so setup
# keeps 0.1 ns in hand; with 0.05 ns one endpoint ended 0.010 ns short.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 0.05

# Cells that kept their master and place are locked while the new and
# resized ones are legalized around them, and set free again after.
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dict set changed $name 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getOrigin]}]
  if {[dict exists $changed $name] || $moved} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# Nets that repair left without any load or driver are gone already.
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [dict size $changed] new or resized cells, [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental -congestion_report_file $flow_build/${eco_to}_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $flow_build/${eco_to}_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
  check_placement -verbose
  detailed_route \
    -output_drc $flow_build/${eco_to}_drc.rpt \
    -verbose 1
}
check_antennas

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins
report_stage eco
write_stage $eco_to

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------

read_extracted_parasitics $flow_build/${eco_to}_out.spef
puts "after the ECO"
foreach corner {slow fast} {
  report_corner_slack $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
