# ============================================================================
# bdec_exceptions.tcl: clock-domain crossings and asynchronous resets
# ============================================================================

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# The clocks are asynchronous and meet only at the first stage of a two-flop
# synchronizer (the burst buffers have no arc between their ports). Each such
# path is bounded to one core period of the speed grade, rounded down to
# 0.1 ns, and has no hold check.
set crossing_bound [expr {floor([bdec_target_period clk] * 10.0) / 10.0}]
set first_stages [get_pins -hierarchical *stage1*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and are released through a reset
# synchronizer, so their port paths are bounded and have no removal check.
set reset_ports [get_ports {rst_n fe_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
