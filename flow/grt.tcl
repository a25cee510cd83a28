# ============================================================================
# grt.tcl: global route, antenna repair, SRAM diodes and fill
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
read_stage 6_1_cts

set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------

# Crowding Metal2 slows detailed routing most on this kit, so the global
# router leaves a large share of Metal2 and Metal3 free for pin access.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Layer      Adjustment
foreach {layer adjustment} {
  Metal2     0.65
  Metal3     0.50
  Metal4     0.15
  Metal5     0.15
  TopMetal1  0.15
} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $flow_build/6_2_grt_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# Repair runs on the parasitics of the whole route, without the incremental
# router. In run 39 its reroutes of repaired nets broke at the first setup
# move (GRT-0232), and with congestion allowed an edge's usage wrapped round
# (GRT-0229, usage 65535 against 3100), while the whole route had ended with
# no overflow. The whole design is routed again after repair, with
# congestion iterations, and must end with no overflow.
repair_design -slew_margin 10 -match_cell_footprint
repair_timing -setup -match_cell_footprint -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
detailed_placement

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $flow_build/6_2_grt_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes go in with a 30% margin on the ratio, and each repair reroutes the
# nets that it touched.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Plain fillers only: the decap cells of this kit break a Metal1 spacing rule
# next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_corner_slack $corner
}
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Diodes at the SRAM inputs
# ----------------------------------------------------------------------------

# The router's check leaves out the macro's own ratio of each SRAM input, so
# these diodes are chosen from the guides before detailed routing. An input
# gets a diode at an estimate of 90, well below the strict deck's 200, and
# the layer where the guides first reach a driver still counts, because the
# detailed router often joins the driver one layer higher than its guides.
# The step comes after the reports, because the parasitics estimate stopped
# on an inconsistent state (EST-0104) after the diodes in the same session.
# The fill makes way for the diodes and returns after.
source flow/macro_antennas.tcl
set antenna_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach macro $sram_macros {
  lappend antenna_lefs $sram_dir/lef/$macro.lef
}
remove_fillers
protect_macro_inputs $antenna_lefs 90 1 200 $flow_build/6_2_grt_macro_inputs.tsv
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

check_supply_pins
report_stage grt
write_stage 6_2_grt
