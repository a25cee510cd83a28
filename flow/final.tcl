# ============================================================================
# final.tcl: final database, netlist, DEF and extracted timing
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
read_stage 6_6_eco

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches from the database.
global_connect
check_supply_pins

# No clock net changes wire after the last ECO round.
source flow/clock_wires.tcl
set clock_wires_final [clock_wire_table]
write_clock_wire_table $clock_wires_final $flow_build/6_final_clock_wires.tsv
check_clock_wires [read_clock_wire_table $flow_build/6_6_eco_clock_wires.tsv] $clock_wires_final "final stage"

write_db     $flow_build/6_final.odb
write_def    $flow_build/6_final.def
write_verilog $flow_build/6_final.v
write_verilog -include_pwr_gnd $flow_build/6_final_pg.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

read_extracted_parasitics $flow_build/6_final.spef

foreach corner {slow fast} {
  report_corner_slack $corner
}
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 3

# ----------------------------------------------------------------------------
# Macro clock lead and hold at the macro inputs (review finding R6)
# ----------------------------------------------------------------------------

source flow/clock_lead.tcl
report_macro_leads [macro_leads]

set macro_names [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
set macro_inputs [get_pins -of_objects [get_cells $macro_names] -filter "direction == input"]
foreach corner {slow fast} {
  puts "hold at the macro inputs, $corner corner"
  report_checks -path_delay min -scenes $corner -to $macro_inputs -format end -group_path_count 5 -digits 3
}
report_stage final
