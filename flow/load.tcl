# ============================================================================
# load.tcl: libraries, corners and stage databases of the flow
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros  {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
set flow_build   [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one.
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

# Clock gates and the sighold cell are instantiated by hand only. The
# smallest buffer is kept out of repair, which strung it along the reset tree
# at up to 1 ns a stage, so that core reset recovery failed by 0.58 ns.
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc read_netlist {netlist} {
  global platform_dir sram_dir sram_macros
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
  }
  read_verilog $netlist
  link_design bdec
}

# The flow times the functional constraints with every test input free, so
# that shift paths, the test-mode reset bypass and the BIST logic behind its
# clock gate are repaired in the same pass. Sign-off times each mode with its
# own case analysis.
# A constraint that matches nothing stops the flow.
proc read_constraints {{sdc constraints/bdec_func.sdc}} {
  global platform_dir
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {STA-0(349|36[0-9]|47[0-9])} $messages]} {
    error "constraints name objects that the design does not have"
  }
  unset_case_analysis [get_ports {scan_en test_mode bist_en}]

  # test_mode is constant in every sign-off mode. It is left free only so
  # that paths through the reset bypass are timed; its own paths are not.
  set_false_path -from [get_ports test_mode]

  # scan_en changes only at the 25 MHz shift clock, and sign-off times it in
  # the shift mode. Here it would be held to one core period at the clock
  # gates, whose clock pins lead their registers by the depth of their own
  # trees. Setup therefore gets four core periods from the launch, about one
  # shift cycle on either clock, while hold stays at the launch edge.
  set_multicycle_path -setup -start 4 -from [get_ports scan_en]
  set_multicycle_path -hold  -start 3 -from [get_ports scan_en]

  # bist_en is held at 0 in func, at 1 in bist and changes only between
  # runs of the tester, so sign-off never times a path from it at the core
  # clock. The BIST clock gates stand at the head of their branches, where
  # their clock arrives about 2.8 ns before the registers', and a one-period
  # bound from the port's budget there would only add buffers. It gets the
  # same four periods as scan_en.
  set_multicycle_path -setup -start 4 -from [get_ports bist_en]
  set_multicycle_path -hold  -start 3 -from [get_ports bist_en]

  # Liberty limits a pin's slew by its own table, and repair looks at the
  # driver's, so a weak gate with a high limit of its own can drive loads
  # past theirs (5.3 ns against 2.5 ns on one equalizer net in the first
  # sign-off). A flow-only bound under the lowest load limit closes that.
  set_max_transition 2.0 [current_design]
  set_corner_rc
}

# ----------------------------------------------------------------------------
# Wire and via parasitics
# ----------------------------------------------------------------------------

# Sign-off extracts with the kit's nominal rules and scales capacitance to
# the kit's maximum (1.12) at the slow corner and its minimum (0.88) at the
# fast one, with each cut at the technology LEF's resistance (20 ohms a via).
# The platform's estimates of wires are scaled the same way for each corner,
# and its via figure (2 ohms) is replaced by the LEF's, so that placement and
# repair see what sign-off will see.
set rc_scale {slow 1.12 fast 0.88}

# Ohms of each cut layer in the technology LEF
proc lef_cut_resistances {} {
  global platform_dir
  set channel [open $platform_dir/lef/sg13g2_tech.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set cuts [dict create]
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  if {![dict exists $cuts Via1]} {
    error "no cut resistance read from the technology LEF"
  }
  return $cuts
}

proc set_corner_rc {} {
  global platform_dir rc_scale
  set channel [open $platform_dir/setRC.tcl]
  set lines [split [read $channel] "\n"]
  close $channel
  set cuts [lef_cut_resistances]
  dict for {corner scale} $rc_scale {
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
        continue
      }
      set command [lindex $line 0]
      set options [lrange $line 1 end]
      set via [lsearch -exact $options -via]
      if {$via >= 0} {
        set layer [lindex $options [expr {$via + 1}]]
        if {![dict exists $cuts $layer]} {
          error "setRC.tcl names the cut $layer, which the technology LEF lacks"
        }
        # kilohms, the unit of the Liberty files
        set_layer_rc -via $layer -resistance [expr {[dict get $cuts $layer] / 1000.0}] -corner $corner
        continue
      }
      set cap [lsearch -exact $options -capacitance]
      if {$cap >= 0} {
        lset options [expr {$cap + 1}] [expr {[lindex $options [expr {$cap + 1}]] * $scale}]
      }
      $command {*}$options -corner $corner
    }
  }
}

# Sign-off's extraction: the kit's nominal rules with the LEF's cut
# resistances. Extraction drops the router's patches from the database, so
# it runs only on a database that has been written already.
proc write_extracted_spef {spef} {
  set tech [[ord::get_db] getTech]
  dict for {name ohms} [lef_cut_resistances] {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} {
      $layer setResistance $ohms
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
}

# The extracted SPEF with capacitance scaled for each corner in its unit
proc read_corner_spefs {spef} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  dict for {corner scale} $::rc_scale {
    set scaled [file rootname $spef]_$corner.spef
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text]} {
      error "the extracted SPEF has no capacitance unit of 1 PF"
    }
    set channel [open $scaled w]
    puts -nonewline $channel $corner_text
    close $channel
    read_spef -corner $corner $scaled
  }
}

proc read_extracted_parasitics {spef} {
  write_extracted_spef $spef
  read_corner_spefs $spef
}

proc read_stage {name} {
  global flow_build
  read_db $flow_build/$name.odb
  read_constraints
}

proc write_stage {name} {
  global flow_build
  write_db $flow_build/$name.odb
}

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

# Every timing endpoint has a constraint once the chains are stitched.
proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops]} {
    error "the design has unconstrained endpoints, unclocked registers or loops"
  }
}

# Every macro lies inside the core, on the manufacturing grid and clear of
# every other macro, and is fixed in place.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "[$inst getName] is off the manufacturing grid"
    }
    if {![$inst isFixed]} {
      lappend faults "[$inst getName] is not fixed"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < [$inst getName]} {
        continue
      }
      set that [$other getBBox]
      if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

# Every supply pin of every instance is on a supply net.
proc check_supply_pins {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are unconnected, for example [lrange $loose 0 4]"
  }
}

# ----------------------------------------------------------------------------
# Netlist repair
# ----------------------------------------------------------------------------

# repair_design left one equalizer net of 31 loads on a sg13g2_nor4_1, with
# 5.3 ns of slew against 2.5 ns at sign-off, because the timer traced no
# path through it. Any data net that still has more loads than the fanout
# limit is split by place, each group behind a buffer at its centroid.
proc split_wide_signal_nets {limit buffer} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set micron [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} {
          set clocked 1
        }
      }
    }
    if {$driver eq "" || $clocked || [llength $loads] <= $limit} {
      continue
    }
    set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[$iterm getAvgXY]}]]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sorted [expr {$group * [llength $sorted] / $groups}] [expr {($group + 1) * [llength $sorted] / $groups - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 2]}]
        set sum_y [expr {$sum_y + [lindex $member 3]}]
      }
      set name "split_[$net getId]_$group"
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}]
      $inst setPlacementStatus PLACED
      set group_net [odb::dbNet_create $block ${name}_net]
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      [$inst findITerm X] connect $group_net
      [$inst findITerm A] connect $net
    }
    puts "split [$net getName]: [llength $loads] loads behind $groups buffers"
    incr split
  }
  puts "split_wide_signal_nets: $split nets over $limit loads"
  global_connect
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Cells are counted under the top-level instance that holds them. Cells that
# repair added at the top carry no unit name and are counted apart.
proc unit_of {name} {
  if {[regexp {^([^/.]+)[/.]} $name -> unit]} {
    return $unit
  }
  return "(top, repair)"
}

# Cells, logic cells (without buffers and ties) and cell area by unit
proc write_unit_cells {channel} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cells [dict create]
  set logic [dict create]
  set area  [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set unit [unit_of [$inst getName]]
    dict incr cells $unit
    dict incr logic $unit [expr {![regexp {^sg13g2_(buf|tiehi|tielo)} [$master getName]]}]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + $cell_area}]
  }
  puts $channel [format "%-24s %8s %8s %12s" unit cells logic area_um2]
  set totals {0 0 0.0}
  foreach unit [lsort [dict keys $cells]] {
    puts $channel [format "%-24s %8d %8d %12.0f" $unit [dict get $cells $unit] [dict get $logic $unit] [dict get $area $unit]]
    set totals [list [expr {[lindex $totals 0] + [dict get $cells $unit]}] \
      [expr {[lindex $totals 1] + [dict get $logic $unit]}] [expr {[lindex $totals 2] + [dict get $area $unit]}]]
  }
  puts $channel [format "%-24s %8d %8d %12.0f" total {*}$totals]
}

# Worst setup and hold slack and their totals at one corner
proc report_corner_slack {corner} {
  foreach path_delay {max min} {
    set worst 1e9
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [$path_end slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
    if {$worst == 1e9} {
      puts [format "%s %s: no violation" $corner $check]
    } else {
      puts [format "%s %s: worst %.3f ns, total %.3f ns" $corner $check [expr {$worst * 1e9}] [expr {$total * 1e9}]]
    }
  }
}

proc report_stage {name} {
  global flow_build
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set micron [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  puts [format "%s: %d cells, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
    $name $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  report_worst_slack -max -digits 3
  report_tns -digits 3
}
