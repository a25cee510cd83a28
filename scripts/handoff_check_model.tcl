# ==============================================================================
# handoff_check_model.tcl: LEF and Liberty under a one-instance top
# ==============================================================================

set corner   $::env(HANDOFF_CORNER)
set lef_file $::env(HANDOFF_LEF)
set lib_file $::env(HANDOFF_LIB)
set work     $::env(HANDOFF_WORK)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach file [list $lef_file $lib_file] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $lef_file
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $lib_file

# ------------------------------------------------------------------------------
# One-instance top
# ------------------------------------------------------------------------------

# The top's ports follow the abstract's signal pins, buses as buses.
set widths [dict create]
set directions [dict create]
foreach term [[[ord::get_db] findMaster bdec] getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set index -1
  regexp {^(\w+)\[(\d+)\]$} $name -> name index
  dict set widths $name [expr {max([expr {[dict exists $widths $name] ? [dict get $widths $name] : -1}], $index)}]
  dict set directions $name [string tolower [$term getIoType]]
}
set names [lsort [dict keys $widths]]
set channel [open $work/bdec_top_$corner.v w]
puts $channel "module bdec_top ([join $names {, }]);"
foreach name $names {
  set width [dict get $widths $name]
  puts $channel "  [dict get $directions $name] [expr {$width >= 0 ? "\[$width:0\] " : ""}]$name;"
}
puts $channel "  bdec u_bdec ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
puts "one-instance top: [llength $names] ports of bdec, written to $work/bdec_top_$corner.v"

read_verilog $work/bdec_top_$corner.v
link_design bdec_top

# ------------------------------------------------------------------------------
# Timing through the block's arcs
# ------------------------------------------------------------------------------

source constraints/bdec_period.tcl
create_clock -name clk    -period [bdec_target_period clk] [get_ports clk]
create_clock -name fe_clk -period [bdec_target_period fe_clk] [get_ports fe_clk]
set_input_delay  15.0 -clock fe_clk [get_ports {fe_valid fe_data[*]}]
set_input_delay  4.3  -clock clk    [get_ports out_ready]
set_output_delay 4.8  -clock clk    [get_ports {out_valid out_last out_data[*]}]

foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $side path through the model at $corner"
  }
  puts "$corner $side: [llength $paths] endpoints timed through u_bdec"
  report_checks -path_delay $side -format full_clock -digits 3
}
puts "model $corner: pass"
