# ============================================================================
# estimate.tcl: power estimate of a stage database on a bench run's activity
# ============================================================================
# Judges clock gating and tree changes before routing, at the typical corner.
# It is an estimate for the flow's own decisions and not the sign-off figure.
#   POWER_DATABASE  stage database (.odb)
#   POWER_SPEF      optional extracted parasitics; without it wires are
#                   estimated from placement
#   POWER_GATES     open share of each clock gate (gate_activity.sh)
#   POWER_ACTIVITY  optional pin activity of an earlier netlist run (pin,
#                   transitions per ns, duty), taken for pins of the same name;
#                   with POWER_LISTED=registers only for register pins and
#                   ports, since logic cells of another synthesis share names
#                   by chance only
#   POWER_OUT       instance table written here
# Every register and tree cell behind a gate gets the gate's share of the
# clock's edges. Other pins take POWER_ACTIVITY where a pin of that name is
# listed. A register output not listed toggles at 0.1 of its clocked edges,
# and other logic takes the activity propagated from registers and inputs.

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DATABASE)
read_sdc constraints/bdec_func.sdc
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set core_period [get_property [get_clocks clk] period]
set front_period [get_property [get_clocks fe_clk] period]

# Open share of each gate, by its RTL instance path
set shares [dict create]
set table [open $::env(POWER_GATES)]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string match "gate\t*" $line]} continue
  lassign [split $line \t] gate clock_edges gated_edges share
  dict set shares $gate $share
}
close $table
if {[dict size $shares] == 0} {
  error "no gate shares in $::env(POWER_GATES)"
}

set listed [dict create]
if {[info exists ::env(POWER_ACTIVITY)] && $::env(POWER_ACTIVITY) ne ""} {
  set table [open $::env(POWER_ACTIVITY)]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] pin density duty
    dict set listed $pin [list $density $duty]
  }
  close $table
  set taken 0
  set registers_only [expr {[info exists ::env(POWER_LISTED)] && $::env(POWER_LISTED) eq "registers"}]
  foreach inst [sta::network_leaf_instances] {
    if {$registers_only && ![string match sg13g2_*df* [get_property $inst ref_name]]} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      set key [string map {/ . \\ {}} [get_full_name $pin]]
      if {[dict exists $listed $key]} {
        lassign [dict get $listed $key] density duty
        set_power_activity -pins $pin -density $density -duty $duty
        incr taken
      }
    }
  }
  foreach port [get_ports *] {
    set key [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $listed $key]} {
      lassign [dict get $listed $key] density duty
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  puts "estimate: $taken pins at the listed activity"
}

proc rtl_gate {name} {
  regsub {[./]u_cell(_copy_[0-9a-z_]+)?$} $name {} name
  return [string map {/ . \\ {}} $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Walk each clock from its port. Shares multiply through nested gates.
set walked 0
set registers {}
set queue {}
foreach port {clk fe_clk} period [list $core_period $front_period] {
  lappend queue [list [[$block findBTerm $port] getNet] 1.0 $period]
}
array set seen {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net share period
  set density [expr {2.0 * $share / $period}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set sta [sta_pin $iterm]
    if {$sta ne ""} {
      set_power_activity -pins $sta -density $density -duty [expr {$share / 2.0}]
    }
    if {[info exists seen($name)]} continue
    if {[string match sg13g2_slgcp* $master]} {
      if {$pin ne "CLK"} continue
      set seen($name) 1
      set gate [rtl_gate $name]
      if {![dict exists $shares $gate]} {
        error "no open share for clock gate $gate ($name)"
      }
      set inner [expr {$share * [dict get $shares $gate]}]
      set out [output_net $inst]
      set sta [get_pins -quiet "$name/GCLK"]
      set_power_activity -pins $sta -density [expr {2.0 * $inner / $period}] -duty [expr {$inner / 2.0}]
      lappend queue [list $out $inner $period]
      incr walked
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set seen($name) 1
      set out [output_net $inst]
      foreach oterm [$inst getITerms] {
        if {[$oterm isOutputSignal]} {
          set sta [sta_pin $oterm]
          if {$sta ne ""} {
            set_power_activity -pins $sta -density $density -duty [expr {$share / 2.0}]
          }
        }
      }
      if {$out ne ""} {
        lappend queue [list $out $share $period]
      }
    } elseif {$pin eq "CLK"} {
      set seen($name) 1
      lappend registers [list $inst $share $period]
    }
  }
}
puts "estimate: $walked clock gates, [llength $registers] registers"

# Register outputs that the activity list does not name
set guessed 0
foreach entry $registers {
  lassign $entry inst share period
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set sta [sta_pin $iterm]
    if {$sta eq ""} continue
    set key [string map {/ . \\ {}} [get_full_name $sta]]
    if {![dict exists $listed $key]} {
      set_power_activity -pins $sta -density [expr {0.1 * $share / $period}] -duty 0.5
      incr guessed
    }
  }
}
puts "estimate: [llength $registers] registers, $guessed outputs at a guessed rate"
set_power_activity -input -activity 0.1 -duty 0.5

report_power
set out [open $::env(POWER_OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $out
