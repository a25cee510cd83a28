# ============================================================================
# clock_wire_table.tcl: clock net wiring of one stage database
# ============================================================================

source flow/load.tcl
source flow/clock_wires.tcl
read_db $::env(CLOCK_DATABASE)
read_constraints
write_clock_wire_table [clock_wire_table] $::env(CLOCK_TABLE)
