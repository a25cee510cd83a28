# ============================================================================
# pdn.tcl: power grid with edge taps, straps and macro grids
# ============================================================================

source flow/load.tcl
read_stage 2_floorplan

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set die_width   [expr {double([$die xMax]) / $micron}]
set die_height  [expr {double([$die yMax]) / $micron}]
set core_left   [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top    [expr {double([$core yMax]) / $micron}]

# ----------------------------------------------------------------------------
# Grid figures
# ----------------------------------------------------------------------------

# TopMetal2 carries the supply in from five taps per rail: three on the north
# edge at 1/6, 1/2 and 5/6 of the width and two on the south edge at 1/3 and
# 2/3, each a VDD and VSS pair. Sizes are derived in the physical
# specification (section on the power grid).
set edge_strap_width   40.0
set edge_strap_gap     6.0
set edge_bar_width     17.5
set edge_slot_width    5.0
set tap_width          30.0
set mesh_width         20.0
set mesh_pitch         100.0
set strap_width        10.0
set rail_width         0.44
set macro_strap_width  6.0
set macro_strap_pitch  60.0

# The TopMetal1 pitch is a 24th of the die width, near the planned 150 um,
# so that every sixth of the width falls on a strap pair. The offset puts
# each pair's centre on its nominal place.
set strap_pitch        [expr {round($die_width / 24 * 100) / 100.0}]
set strap_offset       [expr {round((0.75 * $strap_pitch - $core_left) * 100) / 100.0}]

# A tap pair sits on two neighbouring TopMetal1 straps, VDD on the west one,
# so that both taps land on via columns. The pair is centred as near as the
# strap grid allows to its nominal place.
proc tap_pair {fraction} {
  global die_width core_left strap_offset strap_pitch
  set nominal [expr {$fraction * $die_width - $strap_pitch / 4}]
  set column  [expr {round(($nominal - $core_left - $strap_offset) / $strap_pitch)}]
  set vdd_x   [expr {$core_left + $strap_offset + $column * $strap_pitch}]
  return [list $vdd_x [expr {$vdd_x + $strap_pitch / 2}]]
}

set north_taps [list [tap_pair [expr {1.0 / 6}]] [tap_pair 0.5] [tap_pair [expr {5.0 / 6}]]]
set south_taps [list [tap_pair [expr {1.0 / 3}]] [tap_pair [expr {2.0 / 3}]]]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Tap notches
# ----------------------------------------------------------------------------

# On each edge the outer strap is cut where the other rail's tap passes
# through it to the die edge. VDD is the outer strap on the north edge and
# VSS on the south edge. The cuts are obstructions while the grid is built.
#
# pdngen keeps a stripe's offset plus its width inside the core, so the north
# outer strap ends half its width short of the core edge.
set north_outer_bottom [expr {$core_top - 1.5 * $edge_strap_width}]
set north_inner_top    [expr {$north_outer_bottom - $edge_strap_gap}]
set north_inner_bottom [expr {$north_inner_top - $edge_strap_width}]
set south_outer_top    [expr {$core_bottom + $edge_strap_width}]
set south_inner_bottom [expr {$south_outer_top + $edge_strap_gap}]
set south_inner_top    [expr {$south_inner_bottom + $edge_strap_width}]

proc microns_to_dbu {value} {
  global micron
  return [expr {round($value * $micron / 5.0) * 5}]
}

set notches {}
set topmetal2 [$tech findLayer TopMetal2]
foreach {taps side lower upper} [list $north_taps 1 $north_outer_bottom $die_height $south_taps 0 0.0 $south_outer_top] {
  foreach pair $taps {
    set centre [lindex $pair $side]
    set left   [expr {$centre - $tap_width / 2 - $edge_strap_gap}]
    set right  [expr {$centre + $tap_width / 2 + $edge_strap_gap}]
    lappend notches [odb::dbObstruction_create $block $topmetal2 \
      [microns_to_dbu $left] [microns_to_dbu $lower] [microns_to_dbu $right] [microns_to_dbu $upper]]
  }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# TopMetal1 straps run north-south over cells and macros alike.
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -starts_with POWER

# Edge straps, one per rail on each edge. The kit allows TopMetal2 up to
# 30 um wide without slits (rule Slt.c.TM2), so each 40 um strap is drawn as
# two 17.5 um bars with a 5 um slot between them, the spacing that the kit
# recommends beside wide lines with a long parallel run (rule TM2.bR). The
# tap pins cross both bars and join them. Stripe offsets are centre lines
# measured from the core's south edge.
if {2 * $edge_bar_width + $edge_slot_width != $edge_strap_width || $edge_bar_width > 30.0} {
  error "edge strap bars of $edge_bar_width um do not fill a $edge_strap_width um strap within 30 um each"
}
proc edge_strap {net bottom} {
  global edge_bar_width edge_slot_width core_bottom die_height
  foreach bar {0 1} {
    add_pdn_stripe -grid core -layer TopMetal2 -width $edge_bar_width -nets $net \
      -offset [expr {$bottom + $bar * ($edge_bar_width + $edge_slot_width) + $edge_bar_width / 2 - $core_bottom}] \
      -pitch $die_height -number_of_straps 1
  }
}
edge_strap VDD $north_outer_bottom
edge_strap VSS $north_inner_bottom
edge_strap VSS $core_bottom
edge_strap VDD $south_inner_bottom

# TopMetal2 mesh between the edge straps
set mesh_first [expr {$south_inner_top + $mesh_pitch / 2 - $core_bottom}]
set mesh_count [expr {int(($north_inner_bottom - $south_inner_top - $mesh_pitch / 2) / $mesh_pitch)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch \
  -offset $mesh_first -number_of_straps $mesh_count

# A few cuts per rail crossing are enough for the cells' current and keep
# most Metal2 to Metal5 tracks under the straps free for signals.
#
# A Metal1 rail reaches TopMetal1 only under a strap of its own net, so a
# cell can draw its current over up to 78 um of 0.44 um rail. Cells that
# switch in every cycle must not crowd one rail. The clock branch buffers
# are therefore spread over rows by cts.tcl, and no stacks are added
# between the straps, to keep those tracks free for routing.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Metal5 straps cross every Metal4 VDD!, VDDARRAY! and VSS! stripe of a
# macro. The first and last VDD straps lie over the short VDD! stripes next
# to the pin edge, whichever way the macro is turned.
proc short_stripe_height {master pin_name} {
  global micron
  set height [$master getHeight]
  foreach pin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$pin getGeometry] {
      set height [expr {min($height, [$box yMax])}]
    }
  }
  return [expr {double($height) / $micron}]
}

foreach master_name $sram_macros {
  set master [[ord::get_db] findMaster $master_name]
  set height [expr {double([$master getHeight]) / $micron}]
  set vdd_band [short_stripe_height $master VDD!]
  set edge_offset [expr {round(($vdd_band - $macro_strap_width) * 50) / 100.0}]
  set spans [expr {round(($height - $vdd_band) / $macro_strap_pitch)}]
  set pitch [expr {round(($height - $vdd_band) / $spans * 100) / 100.0}]
  define_pdn_grid -name $master_name -macro -cells $master_name -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid $master_name -layer Metal5 -width $macro_strap_width \
    -pitch $pitch -offset $edge_offset -starts_with POWER
  add_pdn_connect -grid $master_name -layers {Metal4 Metal5}
  add_pdn_connect -grid $master_name -layers {Metal5 TopMetal1}
}

pdngen

foreach notch $notches {
  odb::dbObstruction_destroy $notch
}

# ----------------------------------------------------------------------------
# Tap pins
# ----------------------------------------------------------------------------

# Each tap is a TopMetal2 pin from the die edge into its own edge strap.
proc add_tap {net_name x lower upper} {
  global block topmetal2 tap_width
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  set left  [microns_to_dbu [expr {$x - $tap_width / 2}]]
  set right [microns_to_dbu [expr {$x + $tap_width / 2}]]
  odb::dbSBox_create $wire $topmetal2 $left [microns_to_dbu $lower] $right [microns_to_dbu $upper] STRIPE
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    $term setSpecial
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $topmetal2 $left [microns_to_dbu $lower] $right [microns_to_dbu $upper]
  $pin setPlacementStatus FIRM
}

foreach pair $north_taps {
  add_tap VDD [lindex $pair 0] $north_outer_bottom $die_height
  add_tap VSS [lindex $pair 1] $north_inner_bottom $die_height
}
foreach pair $south_taps {
  add_tap VDD [lindex $pair 0] 0.0 $south_inner_top
  add_tap VSS [lindex $pair 1] 0.0 $south_outer_top
}

# The taps must stay the only supply pins of the block.
foreach net_name {VDD VSS} {
  set pins [llength [[$block findBTerm $net_name] getBPins]]
  if {$pins != 5} {
    error "$net_name has $pins pins, planned 5 taps"
  }
}

global_connect
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_stage pdn
write_stage 3_pdn
