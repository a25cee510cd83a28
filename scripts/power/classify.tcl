# ============================================================================
# classify.tcl: place of every instance in the clock network of a database
# ============================================================================
# Walks clk and fe_clk from their ports through repeaters and clock gates and
# writes one line per instance reached: name, kind (gate, tree, register,
# macro_clock), clock, the nearest clock gate above it (empty if none), and
# its depth. power_breakdown.py joins this with a power instance table.
#   CLASSIFY_DATABASE  database (.odb)
#   CLASSIFY_OUT       table written here

read_db $::env(CLASSIFY_DATABASE)
set block [ord::get_db_block]
set out [open $::env(CLASSIFY_OUT) w]
array set seen {}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

set queue {}
foreach port {clk fe_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on clock port $port"
  }
  lappend queue [list [$bterm getNet] $port "" 0]
}
set count 0
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net clock gate depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists seen($name)]} continue
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_slgcp* $master]} {
      if {$pin ne "CLK"} continue
      set seen($name) 1
      puts $out "$name\tgate\t$clock\t$gate\t$depth"
      set next [output_net $inst]
      if {$next ne ""} {
        lappend queue [list $next $clock $name [expr {$depth + 1}]]
      }
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set seen($name) 1
      puts $out "$name\ttree\t$clock\t$gate\t$depth"
      set next [output_net $inst]
      if {$next ne ""} {
        lappend queue [list $next $clock $gate [expr {$depth + 1}]]
      }
    } elseif {[string match RM_* $master]} {
      puts $out "$name/$pin\tmacro_clock\t$clock\t$gate\t$depth"
    } elseif {$pin eq "CLK"} {
      set seen($name) 1
      puts $out "$name\tregister\t$clock\t$gate\t$depth"
    }
    incr count
  }
}
close $out
if {$count == 0} {
  error "no clock sink reached"
}
puts "classify: $count clock pins reached"
