# ============================================================================
# clock_lead.tcl: macro clock lead over the wrapper registers
# ============================================================================

# Review finding R6: each macro clock pin leads its wrapper's registers by
# 0.75 to 0.9 ns at the slow corner and never lags them.
set lead_window {0.75 0.9}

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

# One row for each macro clock pin: its database pin, clock, register count
# and the lead and earliest register at slow and at fast. The functional
# pins lead the registers of their wrapper on the same clock, and the BIST
# pins those of the wrapper's BIST collar.
proc macro_leads {} {
  sta::worst_slack_cmd max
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
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set wrapper [lindex [split [$inst getName] /] 0]
    foreach clock_pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
      set iterm [$inst findITerm $clock_pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/$clock_pin]
      set clock [get_name [get_property $pin clocks]]
      set kind [expr {[string match *BIST* $clock_pin] ? "bist" : "functional"}]
      set registers [dict get $groups "$wrapper $kind $clock"]
      set row [list $iterm $clock [llength $registers]]
      foreach corner {slow fast} {
        set pin_time [corner_arrival $pin $corner]
        set times [lmap register $registers {corner_arrival $register $corner}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend row [expr {$mean - $pin_time}] [expr {[tcl::mathfunc::min {*}$times] - $pin_time}]
      }
      lappend rows $row
    }
  }
  return $rows
}

proc report_macro_leads {rows} {
  global lead_window
  lassign $lead_window low high
  puts [format "%-22s %-7s %9s %10s %10s %10s %10s" pin clock registers lead_slow min_slow lead_fast min_fast]
  set in_window 0
  set lagging 0
  foreach row $rows {
    lassign $row iterm clock count lead_slow min_slow lead_fast min_fast
    set inst [$iterm getInst]
    puts [format "%-22s %-7s %9d %10.3f %10.3f %10.3f %10.3f" \
      [lindex [split [$inst getName] /] 0]/[[$iterm getMTerm] getName] $clock $count $lead_slow $min_slow $lead_fast $min_fast]
    if {$lead_slow >= $low && $lead_slow <= $high} {
      incr in_window
    }
    if {$lead_slow < 0 || $lead_fast < 0} {
      incr lagging
    }
  }
  puts "macro clock pins: $in_window of [llength $rows] lead by $low to $high ns at slow, $lagging lag at slow or fast"
}
