# ============================================================================
# floorplan.tcl: outline, macro rows, pins and scan flops
# ============================================================================

source flow/load.tcl
read_netlist $flow_build/1_synth.v
read_constraints

# ----------------------------------------------------------------------------
# Plan figures
# ----------------------------------------------------------------------------

# The outline is frozen at RTL freeze. Its derivation from the placed cell
# area, the tree's growth, 56% utilization and a 1.6:1 aspect ratio stands in
# the physical design document, and the floorplan check holds these figures.
set die_width      3765.60
set die_height     2362.50
set core_width     3756.00
set core_height    2347.38
set margin_x       4.80
set margin_y       7.56

set site_width     0.48
set row_height     3.78
set track_y        0.42
set halo           40.0
set channel        40.0
set pin_pitch      5.04

# ----------------------------------------------------------------------------
# Synthesis buffers and ties
# ----------------------------------------------------------------------------

# Every flop has a reset pin, so those without a reset hold it with a tie.
# One tie per load keeps the ties next to their flops.
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tiehi] 0] library]]
repair_tie_fanout $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout $tie_library/sg13g2_tiehi/L_HI

# Buffers that ABC inserted are removed here and placement repairs afresh.
remove_buffers

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------

set db     [ord::get_db]
set micron [[$db getTech] getDbUnitsPerMicron]

puts [format "outline: core %.2f x %.2f um (%d sites by %d rows), die %.2f x %.2f um" \
  $core_width $core_height [expr {round($core_width / $site_width)}] [expr {round($core_height / $row_height)}] \
  $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# Tracks follow the cells' own grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# Signals and clocks route on Metal2 to TopMetal1. TopMetal2 is supply only.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

set single_port   [$db findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
set two_port      [$db findMaster RM_IHPSG13_2P_1024x32_c2_bm_bist]
set single_height [expr {double([$single_port getHeight]) / $micron}]
set two_height    [expr {double([$two_port getHeight]) / $micron}]

# The kit's macros have every signal pin on their south edge in R0, so MX
# turns the pin edge north. R2 and R3 stand back to back, and the space left
# is shared by band A (between R1 and R2) and band B (between R3 and R4).
# Lower edges lie on the horizontal track grid, so R1 ends up to one track
# short of the north core edge. The n-wells of R2 and R3 reach their facing
# edges, and the deck wants 1.8 um of p-well between n-wells of different
# nets (NW.b1), so R2 stands at least 2 um clear of R3.
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set band_height [expr {($core_height - $two_height - 3 * $single_height) / 2}]
set r4_y 0.0
set r3_y [snap [expr {$two_height + $band_height}] $track_y]
set well_gap 2.0
set r2_y [snap_up [expr {$r3_y + $single_height + $well_gap}] $track_y]
set r1_y [snap_down [expr {$core_height - $single_height}] $track_y]

# Row  Wrappers, west to east               Orientation  Start          Lower edge
set macro_rows [list \
  R1 {u_di0 u_di1 u_di2 u_di3}              R0           centre         $r1_y \
  R2 {u_di4 u_di5 u_tb}                     MX           centre         $r2_y \
  R3 {u_di6 u_di7 u_di8}                    R0           centre         $r3_y \
  R4 {u_bb0 u_bb1 u_bb2 u_bb3}              MX           west           $r4_y ]

proc macro_of {wrapper} {
  return [sta::sta_to_db_inst [get_cells $wrapper/u_macro]]
}

foreach {row wrappers orientation start lower_edge} $macro_rows {
  set widths {}
  foreach wrapper $wrappers {
    lappend widths [expr {double([[[macro_of $wrapper] getMaster] getWidth]) / $micron}]
  }
  set row_width [expr {[tcl::mathop::+ {*}$widths] + ([llength $wrappers] - 1) * $channel}]
  set x [expr {$start eq "west" ? 0.0 : [snap [expr {($core_width - $row_width) / 2}] $site_width]}]
  foreach wrapper $wrappers width $widths {
    place_macro -macro_name [[macro_of $wrapper] getName] -orientation $orientation \
      -location [list [expr {$margin_x + $x}] [expr {$margin_y + $lower_edge}]]
    set x [snap [expr {$x + $width + $channel}] $site_width]
  }
}

check_macros

# The halo keeps standard cells 40 um clear of every macro.
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Signal pins sit on Metal3 tracks of the east and west edges. The sample
# stream faces band B on the west, clk and rst_n face the east connector
# between R2/R3 and the core edge, and the other east pins face band A.
proc place_pin_column {names edge centre} {
  global die_width margin_y pin_pitch
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  set y [expr {$margin_y + $centre - ([llength $names] - 1) * $pin_pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -pin_size {0.8 0.2} \
      -location [list $x [snap $y 0.42]] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set band_b_centre    [expr {$two_height + $band_height / 2}]
set band_a_centre    [expr {$r2_y + $single_height + $band_height / 2}]
set connector_centre [expr {$r3_y + $single_height}]

place_pin_column [concat fe_clk fe_rst_n fe_valid [bus fe_data 32]] west $band_b_centre
place_pin_column {clk rst_n} east $connector_centre
place_pin_column [concat \
  out_valid out_ready out_last [bus out_data 32] \
  test_mode scan_en [bus scan_in 8] [bus scan_out 8] \
  bist_en bist_start bist_done [bus bist_fail 14]] east $band_a_centre

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every flop becomes a scan flop except the first stage of each synchronizer
# (stage1 in sync_2ff and reset_sync). This runs before the power grid,
# because scan_replace fails on IHP once the grid exists.
set first_stages [get_cells -hierarchical *stage1*]
set_dont_touch $first_stages
scan_replace
unset_dont_touch $first_stages

report_stage floorplan
write_stage 2_floorplan
