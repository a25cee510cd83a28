# ============================================================================
# antenna.tcl: diodes at the SRAM inputs of the released layout
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
read_db $::env(ECO_START)
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# ----------------------------------------------------------------------------
# Macro inputs to protect
# ----------------------------------------------------------------------------

# The estimate leaves out vias and the macro's own layers above its pin, so
# every input at half the deck's ratio of 200 or more gets a diode.
set ratio_limit [expr {[info exists ::env(ECO_RATIO_LIMIT)] ? $::env(ECO_RATIO_LIMIT) : 100.0}]

set exposed {}
set channel [open $::env(ECO_NETS)]
gets $channel header
if {$header ne "ratio\tinstance\tpin\tnet\tlayer\tgate_um2\tjoined"} {
  error "unexpected header in $::env(ECO_NETS): $header"
}
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 0]]} {
    error "unparsed line in $::env(ECO_NETS): $line"
  }
  lassign $fields ratio inst_name pin_name net_name layer
  if {$ratio >= $ratio_limit} {
    lappend exposed [list $inst_name $pin_name $net_name $ratio $layer]
  }
}
close $channel
puts "ECO: [llength $exposed] macro inputs at a strict ratio of $ratio_limit or more"

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $states
}
set before [cell_states]

remove_fillers
global_route -start_incremental

# Each diode starts on its pin and is legalized to the nearest free site
# outside the macro's halo, with every other cell locked.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes {}
set diode_pins [dict create]
set touched [dict create]
foreach item $exposed {
  lassign $item inst_name pin_name net_name ratio layer
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net   [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL" || [$iterm getNet] ne $net} {
    error "ECO: $inst_name/$pin_name is not on net $net_name"
  }
  set box [$iterm getBBox]
  set diode [odb::dbInst_create $block $diode_master eco_antenna_[llength $diodes]]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend diodes $diode
  dict set diode_pins [$diode getName] $iterm
  dict set touched $net_name $net
  puts [format "ECO: %s on %s/%s (%s), strict ratio %.1f at %s" [$diode getName] $inst_name $pin_name $net_name $ratio $layer]
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

set micron [$block getDbUnitsPerMicron]
foreach diode $diodes {
  set target [[dict get $diode_pins [$diode getName]] getBBox]
  set origin [$diode getOrigin]
  puts [format "ECO: %s at (%.2f, %.2f), %.1f um from its pin" [$diode getName] \
    [expr {double([lindex $origin 0]) / $micron}] [expr {double([lindex $origin 1]) / $micron}] \
    [expr {(abs([lindex $origin 0] - [$target xMin]) + abs([lindex $origin 1] - [$target yMin])) / double($micron)}]]
}

# ----------------------------------------------------------------------------
# Incremental route of the touched nets
# ----------------------------------------------------------------------------

set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [llength $diodes] diodes added, [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental -congestion_report_file $flow_build/6_6_eco_congestion.rpt

detailed_route \
  -output_drc $flow_build/6_6_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# A reroute can break the rule on a net again, so repair and route again
# while the router's check finds any.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  check_placement -verbose
  detailed_route \
    -output_drc $flow_build/6_6_eco_drc.rpt \
    -verbose 1
}
puts "ECO: $antenna_rounds antenna repair rounds, [check_antennas] nets left over their ratio"

# ----------------------------------------------------------------------------
# Fill and the count of moved cells
# ----------------------------------------------------------------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins

set after [cell_states]
set moved 0
set resized 0
set added 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[lrange [dict get $before $name] 1 end] ne [lrange $state 1 end]} {
    incr moved
    puts "ECO: $name moved from [lrange [dict get $before $name] 1 end] to [lrange $state 1 end]"
  }
}
set removed [llength [lmap name [dict keys $before] {expr {[dict exists $after $name] ? [continue] : $name}}]]
puts "ECO: $added cells added, $removed removed, $resized resized, $moved moved"

report_stage eco
write_stage 6_6_eco
