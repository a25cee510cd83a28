# ============================================================================
# place.tcl: global and detailed placement with timing repair
# ============================================================================

source flow/load.tcl
read_stage 4_scan

set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The bands hold cells at about a third of their area, so a target density
# of 0.55 keeps each unit compact while leaving room for repair buffers.
# Timing-driven placement stays off with scan flops on IHP, and setup is
# repaired after placement instead.
set place_density 0.55
global_placement -density $place_density -routability_driven

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Nets of the BIST broadcast and the test inputs cross the whole die, so
# repeaters go in at least every 800 um.
estimate_parasitics -placement
repair_design -max_wire_length 800 -slew_margin 10 -match_cell_footprint

# One tie per load, now next to its placed load
repair_tie_fanout [get_name [get_property [lindex [get_lib_cells sg13g2_tiehi] 0] library]]/sg13g2_tiehi/L_HI
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Setup is repaired before the clock tree with ideal clocks. Hold waits for
# the tree, where the macro clock lead is built.
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -repair_tns 100

# Timing repair resizes drivers, so slew and load are checked once more.
repair_design -max_wire_length 800 -slew_margin 10 -match_cell_footprint
split_wide_signal_nets 8 sg13g2_buf_4
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Cells and worst setup endpoints by unit
set report [open $flow_build/5_place_units.txt w]
write_unit_cells $report

set worst [dict create]
set failing [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack -slack_max 0.5] {
  set unit [unit_of [get_full_name [[$path_end path] pin]]]
  set slack [expr {[$path_end slack] * 1e9}]
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  if {$slack < 0} {
    dict incr failing $unit
  }
}
puts $report ""
puts $report [format "%-28s %14s %10s" unit worst_slack_ns failing]
foreach unit [lsort [dict keys $worst]] {
  puts $report [format "%-28s %14.3f %10d" $unit [dict get $worst $unit] \
    [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]]
}
close $report

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Buffers from repair get their supply pins here.
global_connect

check_constrained
check_macros
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
report_stage place
write_stage 5_place
write_verilog $flow_build/5_place.v
