# ============================================================================
# bdec_clocks.tcl: clocks, uncertainty and derates of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Scan shift runs both clock ports at 25 MHz. The other modes take the
# target periods of the speed grade.
source [file join [file dirname [file normalize [info script]]] bdec_period.tcl]

if {$bdec_mode eq "shift"} {
  set core_period  40.0
  set front_period 40.0
} else {
  set core_period  [bdec_target_period clk]
  set front_period [bdec_target_period fe_clk]
}

create_clock -name clk    -period $core_period  [get_ports clk]
create_clock -name fe_clk -period $front_period [get_ports fe_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.3  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
