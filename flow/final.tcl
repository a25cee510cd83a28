# ============================================================================
# final.tcl: final database, netlist, DEF and extracted timing
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
read_stage 6_5_eco

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches from the database.
global_connect
check_supply_pins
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

# Latest rising clock arrival at a pin in one corner, in ns
proc corner_arrival {pin corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clock arrival at [get_full_name $pin] in the $corner corner"
  }
  return $latest
}

# The functional clock pins of a macro lead the registers of its wrapper on
# the same clock, and the BIST clock pins those of its BIST collar.
set groups [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set kind [expr {[string match */u_collar* $name] ? "bist" : "functional"}]
  foreach clock [get_property $pin clocks] {
    dict lappend groups "[lindex [split $name /] 0] $kind [get_name $clock]" $pin
  }
}
set leads {}
puts [format "%-8s %-7s %-11s %6s %10s %10s %10s %10s" macro clock pin registers lead_slow min_slow lead_fast min_fast]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [lindex [split [$inst getName] /] 0]
  foreach clock_pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    if {[$inst findITerm $clock_pin] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/$clock_pin]
    set clock [get_name [get_property $pin clocks]]
    set kind [expr {[string match *BIST* $clock_pin] ? "bist" : "functional"}]
    set registers [dict get $groups "$wrapper $kind $clock"]
    set line [format "%-8s %-7s %-11s %6d" $wrapper $clock $clock_pin [llength $registers]]
    foreach corner {slow fast} {
      set pin_time [corner_arrival $pin $corner]
      set times [lmap register $registers {corner_arrival $register $corner}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set lead [expr {$mean - $pin_time}]
      append line [format " %10.3f %10.3f" $lead [expr {[tcl::mathfunc::min {*}$times] - $pin_time}]]
      lappend leads $corner $lead
    }
    puts $line
  }
}
set in_window 0
set lagging 0
foreach {corner lead} $leads {
  if {$corner eq "slow" && $lead >= 0.75 && $lead <= 0.9} {
    incr in_window
  }
  if {$lead < 0} {
    incr lagging
  }
}
puts "macro clock pins: $in_window of [expr {[llength $leads] / 4}] lead by 0.75 to 0.9 ns at slow, $lagging leads below zero"

set macro_names [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
set macro_inputs [get_pins -of_objects [get_cells $macro_names] -filter "direction == input"]
foreach corner {slow fast} {
  puts "hold at the macro inputs, $corner corner"
  report_checks -path_delay min -scenes $corner -to $macro_inputs -format end -group_path_count 5 -digits 3
}
report_stage final
