# ============================================================================
# eco.tcl: timing repair of the routed block on extracted parasitics
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl

# The first round repairs the routed database and buffers ports and far
# clock sinks. The second and third repair what the round before left, since
# the nets that a round adds are timed without wire until they are routed.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_from  [dict get {1 6_3_route 2 6_4_eco 3 6_5_eco} $eco_round]
set eco_to    [dict get {1 6_4_eco 2 6_5_eco 3 6_6_eco} $eco_round]
read_stage $eco_from

# The strict antenna deck reads slightly more than the router's check: in
# runs 56 and 57 it marked the D pin of u_di6/u_collar.macro_address[9] at
# 200.9 and the A pin of u_di6/wire21687 at 200.0 against 200, where the
# router read 199.99 and 199.54. The last round checks and repairs antennas
# against 95% of each layer's cumulative limit, and the limits of the
# technology are put back before the database is written.
set antenna_limits {}
if {$eco_round == 3} {
  foreach layer [[ord::get_db_tech] getLayers] {
    set rule [$layer getDefaultAntennaRule]
    if {$rule ne "NULL" && [$rule getCAR] > 0} {
      lappend antenna_limits $rule [$rule getCAR]
      $rule setCAR [expr {0.95 * [$rule getCAR]}]
    }
  }
}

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

# A buffer beside one pin, on a net of its own between the pin and the cell
proc insert_pin_buffer {iterm name location {master sg13g2_buf_4}} {
  global db block
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$buffer eq "NULL"} {
    error "ECO: no buffer $name, a cell of that name exists"
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block ${name}_net]
  $pin_net setSigType [$net getSigType]
  $iterm disconnect
  $iterm connect $pin_net
  if {[$iterm isOutputSignal]} {
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm X] connect $pin_net
    [$buffer findITerm A] connect $net
  }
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
      insert_pin_buffer $iterm clock_far_$far_buffers [list $x $y]
    }
  }
  puts "ECO: $far_buffers clock sinks more than 400 um from their leaf driver buffered"
  global_connect
}

# A register clock pin whose extracted slew at slow passes 0.2 ns gets a
# buffer of its own beside it, in both rounds. Sign-off holds clock slew to
# 150 ps at typical. In run 26 u_blind_detector/detect_tsc[1] had 284 ps at
# slow and 174 ps at typical (a ratio of 0.61): its leaf buffer drove 0.33 pF
# of wire to sinks 1 mm apart, and the pin was 330 um from it, inside the
# far-sink distance. 0.2 ns at slow is about 122 ps at typical.
set clock_slew_limit 0.200
set slew_buffers 0
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $clock_slew_limit} {
    lassign [$iterm getAvgXY] - x y
    incr slew_buffers
    puts [format "ECO: %s clock slew %.3f ns at slow" [get_full_name $pin] $slew]
    insert_pin_buffer $iterm clock_slew_${eco_round}_$slew_buffers [list $x $y]
  }
}
puts "ECO: $slew_buffers register clock pins over $clock_slew_limit ns of slew at slow buffered"
global_connect

# A macro output that drives three quarters of its Liberty limit (64 fF on
# the SRAMs' data outputs) gets a buffer of its own on the nearest row, just
# outside the halo. Repair buffered such a net (u_bb0/u_macro/B_DOUT[12],
# 67 fF in run 19) with a cell that legalization moved 200 um along the
# macro's edge, which left the long wire on the macro pin.
set macro_output_limit 64.0e-15
set scene [sta::find_scene slow]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
}
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set sta_net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    if {[$sta_net capacitance $scene max] <= 0.75 * $macro_output_limit} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set best ""
    foreach row $rows {
      lassign $row x0 y0 x1
      if {$x >= $x0 && $x < $x1 && ($best eq "" || abs($y0 - $y) < abs([lindex $best 1] - $y))} {
        set best [list $x $y0]
      }
    }
    incr macro_buffers
    insert_pin_buffer $iterm macro_out_buffer_${eco_round}_$macro_buffers $best
  }
}
puts "ECO: $macro_buffers macro outputs over 75% of their capacitance limit buffered at the pin"
global_connect

# Macro clock pins outside the lead window of review finding R6 are trimmed
# on sign-off's extraction: delay cells go behind the pin buffer of a pin
# that leads too far, and come out behind it, then in front of it, for one
# that leads too little. The tree's estimates left 16 of 36 pins outside the
# window after routing.
source flow/clock_lead.tcl
set delay_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.14}
set lead_target [expr {([lindex $lead_window 0] + [lindex $lead_window 1]) / 2}]
set lead_tolerance [expr {([lindex $lead_window 1] - [lindex $lead_window 0]) / 2}]
set trim_nets {}
set trimmed_pins 0
set trimmed_nets [dict create]
# A delay cell that the trim adds goes behind the pin buffer, between it and
# the macro pin, where its input slew is the buffer's. In front of the pin
# buffer it sat at the far end of the branch wire: in run 29 a cell counted
# at 0.25 ns made u_bb0 B_CLK 0.54 ns later, and the pin ended at 0.503 ns.
proc is_trim_cell {inst} {
  global delay_cells
  return [expr {[dict exists $delay_cells [[$inst getMaster] getName]] && [string match clock_trim_* [$inst getName]]}]
}
foreach row [macro_leads] {
  lassign $row iterm clock count lead
  set pin_net [$iterm getNet]
  # The pin buffer is the first cell back from the pin that the trim did not add.
  set pin_buffer [[$pin_net getFirstOutput] getInst]
  while {[is_trim_cell $pin_buffer]} {
    set pin_buffer [[[[$pin_buffer findITerm A] getNet] getFirstOutput] getInst]
  }
  # The BIST pins of a two-port macro share one net and are trimmed once.
  if {[dict exists $trimmed_nets [$pin_net getName]] || abs($lead - $lead_target) <= $lead_tolerance} {
    continue
  }
  dict set trimmed_nets [$pin_net getName] 1
  set buffer_input [$pin_buffer findITerm A]
  set error [expr {$lead - $lead_target}]
  set added {}
  set removed {}
  # Too late: the trim's own delay cells behind the pin buffer come out
  # first, the one nearest the pin first.
  while {$error < -$lead_tolerance / 2} {
    set trim_driver [[$pin_net getFirstOutput] getInst]
    if {![is_trim_cell $trim_driver]} {
      break
    }
    set master [[$trim_driver getMaster] getName]
    set inner_net [[$trim_driver findITerm A] getNet]
    set inner_driver [$inner_net getFirstOutput]
    $inner_driver disconnect
    odb::dbInst_destroy $trim_driver
    odb::dbNet_destroy $inner_net
    $inner_driver connect $pin_net
    lappend trim_nets [$pin_net getName]
    lappend removed $master
    set error [expr {$error + [dict get $delay_cells $master]}]
  }
  # Then the delay cells in front of the pin buffer, and a smaller one goes
  # back where one took too much.
  while {$error < -$lead_tolerance / 2} {
    set delay_net [$buffer_input getNet]
    set driver [$delay_net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set delay_inst [$driver getInst]
    set master [[$delay_inst getMaster] getName]
    if {![dict exists $delay_cells $master] || ![string match clock_* [$delay_inst getName]]} {
      break
    }
    set source_net [[$delay_inst findITerm A] getNet]
    $buffer_input disconnect
    odb::dbInst_destroy $delay_inst
    odb::dbNet_destroy $delay_net
    $buffer_input connect $source_net
    lappend trim_nets [$source_net getName]
    lappend removed $master
    set error [expr {$error + [dict get $delay_cells $master]}]
  }
  # Too early: the set of up to three delay cells whose counted delay leaves
  # the lead nearest the target, fewer cells on a tie. Taking the largest cell
  # that still fitted had left run 35's u_di1 A_CLK 0.064 ns short of the
  # target on its estimate (one 0.33 ns cell for 0.266 ns) and at 0.749 ns on
  # sign-off's extraction; two 0.14 ns cells leave it 0.014 ns short.
  if {$error > $lead_tolerance / 2} {
    set best_cells {}
    set best_left $error
    set masters [dict keys $delay_cells]
    set choices [list {}]
    foreach first $masters {
      lappend choices [list $first]
      foreach second $masters {
        lappend choices [list $first $second]
        foreach third $masters {
          lappend choices [list $first $second $third]
        }
      }
    }
    foreach cells $choices {
      set total 0.0
      foreach cell $cells {
        set total [expr {$total + [dict get $delay_cells $cell]}]
      }
      set left [expr {$error - $total}]
      if {abs($left) < abs($best_left) - 1e-6
          || (abs(abs($left) - abs($best_left)) <= 1e-6 && [llength $cells] < [llength $best_cells])} {
        set best_cells $cells
        set best_left $left
      }
    }
    # The new cells go in largest first, each taking the pin net's driver
    # onto a net of its own and driving the pin net itself.
    foreach chosen [lsort -command {apply {{a b} {
        global delay_cells
        return [expr {[dict get $delay_cells $a] < [dict get $delay_cells $b] ? 1 : -1}]
      }}} $best_cells] {
      set inner_driver [$pin_net getFirstOutput]
      set delay_inst [odb::dbInst_create $block [$db findMaster $chosen] clock_trim_${eco_round}_[incr trimmed_pins]]
      $delay_inst setLocation {*}[$pin_buffer getOrigin]
      $delay_inst setPlacementStatus PLACED
      set delay_net [odb::dbNet_create $block clock_trim_${eco_round}_${trimmed_pins}_net]
      $delay_net setSigType CLOCK
      $inner_driver disconnect
      $inner_driver connect $delay_net
      [$delay_inst findITerm A] connect $delay_net
      [$delay_inst findITerm X] connect $pin_net
      lappend added $chosen
      set error [expr {$error - [dict get $delay_cells $chosen]}]
    }
  }
  puts [format "ECO: %s/%s lead %.3f ns, %d delay cells added, %d removed, %.3f ns left off the target" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $lead [llength $added] [llength $removed] $error]
}
global_connect

# Hold at every macro input keeps the 0.05 ns margin after the last round.
# In runs 56 and 57 the third round's hold repair, which times the round's
# own estimates, let u_di0/u_macro/A_ADDR[1] stand at +0.029 ns at fast on
# the extraction that sign-off agreed with. The last round therefore reads
# hold at the macro inputs on the extraction and puts a delay cell in front
# of each input under the margin. Macro inputs keep
# 7 ns of setup or more, and the round stops on one with less than 1 ns.
# In run 64 this round found three inputs of u_bb1's write port under the
# margin and sign-off found six (worst +0.029 ns at fast), so the flow's
# extraction reads them high. The round picks every input under 0.08 ns.
# The pick follows the lead trim, since a trim cell at a macro clock pin
# makes that macro's clock later: in run 66 a cell behind u_bb3 A_CLK left
# A_DIN[3], read at over 0.08 ns before the trim, at +0.032 ns at sign-off.
set hold_pick 0.08
set hold_pins {}
if {$eco_round == 3} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set hold [get_property $pin slack_min]
      if {$hold >= $hold_pick} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < 1.0} {
        error "ECO: [get_full_name $pin] holds by $hold ns with only $setup ns of setup"
      }
      puts [format "ECO: %s hold %.4f ns, setup %.3f ns on the extraction" [get_full_name $pin] $hold $setup]
      lappend hold_pins $iterm
    }
  }
}

# Delay cells for the macro inputs under the hold margin, on the nearest row
set hold_cells 0
foreach iterm $hold_pins {
  lassign [$iterm getAvgXY] - x y
  set best ""
  foreach row $rows {
    lassign $row x0 y0 x1
    if {$x >= $x0 && $x < $x1 && ($best eq "" || abs($y0 - $y) < abs([lindex $best 1] - $y))} {
      set best [list $x $y0]
    }
  }
  incr hold_cells
  insert_pin_buffer $iterm macro_hold_delay_$hold_cells $best sg13g2_dlygate4sd1_1
}
if {$eco_round == 3} {
  puts "ECO: $hold_cells macro inputs under the hold margin given a delay cell"
  global_connect
}

# Nets that repair creates have no wire until they are routed, so setup
# keeps 0.1 ns in hand; with 0.05 ns one endpoint ended 0.010 ns short.
set setup_margin 0.1
set repair_options {}

# No round follows the last one to time what it changes on fresh wires, so
# it takes no pin swaps, adds or removes no buffer in setup repair, and
# buffers slow stages itself.
#
# Buffer moves time the changed net on its global route. In run 56 the
# incremental router held a route to 1 of the 8 loads of
# u_block_decoder/u_read/fanout8224, and setup repair stopped with RSZ-0074.
#
# A swapped pin keeps the extracted wire of the pin it took the place of
# until its net is routed again. In run 43 the last round swapped pins on
# five cells of the one path left under the margin (u_equalizer/u_tap_table/
# entry_i[2], -0.012 ns), repair counted +0.106 ns, and the routed block gave
# -0.029 ns.
#
# A stage on a path under the margin whose output slew at slow passes
# 0.8 ns gets a buffer beside its driver, which then drives the buffer alone
# while the buffer drives the old net and its wire. Repair would time such a
# buffer without the wire that it drives. On that path the one such stage was
# u_equalizer/u_tap_table/_1782_, an o21ai_1 (the only size of the cell)
# driving 80 fF of wire to a flop 400 um away: 0.98 ns of delay and a 1.21 ns
# slew, which took the flop's setup time to 0.596 ns against 0.37 ns at the
# next endpoints.
set slow_stage_slew 0.8e-9
if {$eco_round == 3} {
  lappend repair_options -skip_pin_swap -skip_buffering -skip_buffer_removal
  package require json

  # The report is read as JSON, so the warning that clk and fe_clk have no
  # common period (8.547 ns against 38.462 ns) is held out of it. Any other
  # text ahead of the report stops the round.
  suppress_message STA 1010
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count 100000 -endpoint_path_count 1 -format json -digits 6
  set text [string trim [sta::redirect_string_end]]
  unsuppress_message STA 1010
  if {$text ne "" && [string index $text 0] ne "\{"} {
    error "ECO: the setup report is not JSON: [string range $text 0 120]"
  }

  # Slews in the report are in seconds.
  set checks {}
  if {$text ne ""} {
    set checks [dict get [json::json2dict $text] checks]
  }
  set slow_stages [dict create]
  set under_margin 0
  foreach check $checks {
    incr under_margin
    foreach point [dict get $check source_path] {
      if {[dict exists $point capacitance] && [dict get $point slew] > $slow_stage_slew} {
        dict set slow_stages [dict get $point pin] [dict get $point slew]
      }
    }
  }
  set stage_buffers 0
  dict for {name slew} $slow_stages {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    incr stage_buffers
    puts [format "ECO: %s slew %.3f ns at slow on a path under the setup margin" $name [expr {$slew * 1e9}]]
    insert_pin_buffer $iterm slow_stage_buffer_$stage_buffers [[$iterm getInst] getOrigin]
  }
  puts "ECO: $under_margin endpoints under the setup margin, $stage_buffers slow stages buffered at the driver"
  global_connect
}

# The second round also keeps 10% of capacitance in hand, since one macro
# output ended 3 fF over its limit once the first round's nets were routed.
if {$eco_round == 1} {
  repair_design -slew_margin 10
} else {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning {*}$repair_options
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
# Nets that lost a delay cell of the lead trim lose their wires too.
foreach name $trim_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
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

# A reroute can break the antenna rule on another net, so repair runs after
# every detailed route and routes again until it adds no diode, up to three
# times. Its ratio margin sizes the repair of a net that the check finds
# over the limit and adds nothing to a net just under it (run 57).
proc antenna_diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

set antenna_rounds 0
while {$antenna_rounds < 3} {
  set diodes [antenna_diodes]
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  if {[antenna_diodes] == $diodes} {
    break
  }
  incr antenna_rounds
  puts "ECO: antenna round $antenna_rounds added [expr {[antenna_diodes] - $diodes}] diodes"
  check_placement -verbose
  detailed_route \
    -output_drc $flow_build/${eco_to}_drc.rpt \
    -verbose 1
}
set tightened [check_antennas]
foreach {rule limit} $antenna_limits {
  $rule setCAR $limit
}
puts "ECO: $antenna_rounds antenna repair rounds, [check_antennas] nets left over their ratio"
if {$antenna_limits ne ""} {
  puts "ECO: $tightened nets left over 95% of the cumulative ratio"
}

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
