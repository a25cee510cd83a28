# ==============================================================================
# handoff_netlist.tcl: final netlist with and without supply pins
# ==============================================================================

set netlist    $::env(HANDOFF_NETLIST)
set pg_netlist $::env(HANDOFF_PG_NETLIST)

read_db build/flow/6_final.odb
set block [ord::get_db_block]

# Fill cells have no signal pin and stay out of both netlists, as in the
# netlist that sign-off simulates.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [lmap term [$master getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1}}]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
puts "handoff_netlist: left out [join [lsort $physical] {, }]"

write_verilog -remove_cells $physical $netlist
write_verilog -include_pwr_gnd -remove_cells $physical $pg_netlist
