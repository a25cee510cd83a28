# ============================================================================
# cts.tcl: clock trunks, trees, macro clock lead and repair
# ============================================================================

source flow/load.tcl
read_stage 5_place

set_dont_use $repair_dont_use

# Setup slack of each clock gate's enable with ideal clocks, before the tree.
# At the head of its branch a gate's clock comes up to 2.8 ns before its
# registers', so only a gate with room for that moves there (see Trunk sinks).
estimate_parasitics -placement
set ideal_gate_slack [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] {
  set pin [get_pins -of_objects $cell -filter "name == GATE"]
  dict set ideal_gate_slack [string map {\\ {}} [get_full_name $cell]] [get_property $pin slack_max]
}

# Clock wires are estimated as Metal5, where the router laid half of the
# branch wire in run 18. With the platform's clock figure (2.5 ohm and
# 0.145 fF a micron) a 3.9 mm branch to u_bb0 read 2.75 ns later than
# sign-off's extraction, which put the macro leads at 0.7 to 3.2 ns.
proc set_clock_wire_rc {} {
  dict for {corner scale} $::rc_scale {
    set_wire_rc -clock -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $scale}] -corner $corner
  }
}
set_clock_wire_rc

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

# ----------------------------------------------------------------------------
# Clock plan figures
# ----------------------------------------------------------------------------

# Times are in ns at the slow corner. The macro lead is the middle of the
# planned window of 0.75 to 0.9 ns.
set leaf_fanout        8
set macro_lead         0.825
set lead_tolerance     0.05
set trunk_step         400.0

set root_cell          sg13g2_buf_16
set trunk_cell         sg13g2_buf_16
set branch_cell        sg13g2_buf_4
set tree_cells         {sg13g2_buf_4 sg13g2_buf_8}

# First estimates of the delay cells at the slow corner, refined by measuring
# each insertion.
set delay_estimate [dict create \
  sg13g2_dlygate4sd3_1 0.62 \
  sg13g2_dlygate4sd2_1 0.33 \
  sg13g2_dlygate4sd1_1 0.25 \
  sg13g2_buf_2         0.14 ]

set macro_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc microns {value} {
  global micron
  return [expr {double($value) / $micron}]
}

proc dbu {value} {
  global micron
  return [expr {round($value * $micron)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre [$iterm getInst]]
  }
  return [list [microns $x] [microns $y]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [lindex [split [$inst getName] /] 0] $inst
  }
}

proc row_extent {wrappers} {
  global macros
  set extent {1e9 1e9 -1e9 -1e9}
  foreach wrapper $wrappers {
    set box [[dict get $macros $wrapper] getBBox]
    lassign $extent x0 y0 x1 y1
    set extent [list [expr {min($x0, [microns [$box xMin]])}] [expr {min($y0, [microns [$box yMin]])}] \
      [expr {max($x1, [microns [$box xMax]])}] [expr {max($y1, [microns [$box yMax]])}]]
  }
  return $extent
}

lassign [row_extent {u_di4 u_di5 u_tb u_di6 u_di7 u_di8}] middle_west middle_south middle_east middle_north
set north_row_south [lindex [row_extent {u_di0 u_di1 u_di2 u_di3}] 1]
set south_row_north [lindex [row_extent {u_bb0 u_bb1 u_bb2 u_bb3}] 3]
set core_east [microns [$core xMax]]

# The balance point lies in the east connector, halfway between R2/R3 and
# the core edge, at the height where the rows R2 and R3 meet.
set balance_point [list [expr {($middle_east + $core_east) / 2}] [expr {($middle_south + $middle_north) / 2}]]
set band_centre [dict create \
  A [expr {($middle_north + $north_row_south) / 2}] \
  B [expr {($south_row_north + $middle_south) / 2}] ]


# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc new_cell {name master_name location} {
  global db block
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lassign $location x y
  $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate4sd)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}

# A gate with a tree of its own below it. A gate whose only loads were macro
# clock pins, which are taken off before the trees are built, heads the
# macro's branch instead.
proc is_clock_gated_tree {inst} {
  if {![is_clock_gate $inst]} {
    return 0
  }
  set net [[output_of $inst] getNet]
  return [expr {$net ne "NULL" && [llength [loads_of $net]] > 0}]
}

# Nets of a tree from one net down through repeaters, without entering
# clock gates
proc tree_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set next [[output_of $inst] getNet]
        if {$next ne "NULL"} {
          lappend found $next
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# Register clock pins and clock gates that a tree reaches
proc tree_sinks {net} {
  set registers {}
  set gates {}
  foreach tree_net [tree_nets $net] {
    foreach iterm [loads_of $tree_net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        continue
      }
      if {[is_clock_gate $inst]} {
        lappend gates $inst
      } elseif {![[$inst getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $gates]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Clock pins of registers are timed through their sta objects. The map from
# database pins is built once, and pins of cells added later by name.
set sta_pin_of [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set sta_pin_of [sta::sta_to_db_pin $pin] $pin
}

proc sta_pin {iterm} {
  global sta_pin_of
  if {![dict exists $sta_pin_of $iterm]} {
    dict set sta_pin_of $iterm [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return [dict get $sta_pin_of $iterm]
}

# Late arrival of the rising clock edge at a pin, in ns. The slow corner is
# the latest of the two, so it needs no search by corner.
proc arrival {iterm {corner slow}} {
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  if {$corner eq "slow"} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    return [expr {[$path arrival] * 1e9}]
  }
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner]} {
      continue
    }
    if {$path_corner eq $corner} {
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc spread {iterms corner} {
  set low 1e9
  set high -1e9
  foreach iterm $iterms {
    set time [arrival $iterm $corner]
    if {$time ne ""} {
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
  }
  return [list $low $high]
}

proc mean_arrival {iterms {corner slow}} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set time [arrival $iterm $corner]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Cells added while the tree is tuned are legalized once at the end, since
# their small moves do not change the arrivals that matter here.
proc refresh {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The macro clock pins are taken off their clocks here and joined again once
# the register trees stand, at a point of the tree that gives them their lead.
set clock_nets [dict create]
foreach clock {clk fe_clk} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}

# The functional clock pins lead the wrapper's port registers, and the BIST
# clock pins lead the registers of the wrapper's BIST collar. The BIST clock
# pins hang on the BIST clock gate, which stops them outside memory BIST:
# each of their groups gets a copy of that gate at the head of its branch.
proc clock_of_pin {iterm} {
  global clock_nets
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  dict for {clock port_net} $clock_nets {
    if {$net eq $port_net} {
      return [list $clock ""]
    }
  }
  set driver [driver_of $net]
  if {$driver ne "" && [is_clock_gate [$driver getInst]]} {
    set gate [$driver getInst]
    set gate_net [[$gate findITerm CLK] getNet]
    dict for {clock port_net} $clock_nets {
      if {$gate_net eq $port_net} {
        return [list $clock $gate]
      }
    }
  }
  return ""
}

set macro_groups {}
dict for {wrapper inst} $macros {
  foreach clock {clk fe_clk} {
    foreach kind {functional bist} {
      set pins {}
      set gate ""
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni $macro_clock_pins || [string match *BIST* $name] != ($kind eq "bist")} {
          continue
        }
        set source [clock_of_pin $iterm]
        if {[lindex $source 0] eq $clock} {
          lappend pins $iterm
          set gate [lindex $source 1]
        }
      }
      if {[llength $pins]} {
        foreach iterm $pins {
          $iterm disconnect
        }
        lappend macro_groups [list $wrapper $kind $clock $pins $gate]
      }
    }
  }
}
puts "clock: [llength $macro_groups] macro clock groups taken off the tree"

proc trunk_points {start band end} {
  global band_centre trunk_step
  lassign $start x0 y0
  lassign $end x1 y1
  set y_band [dict get $band_centre $band]
  set corners [list [list $x0 $y0] [list $x0 $y_band] [list $x1 $y_band] [list $x1 $y1]]
  set points [list [list $x0 $y0]]
  set travelled 0.0
  set next $trunk_step
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [distance $from $to]
    while {$length > 0 && $next <= $travelled + $length} {
      set fraction [expr {($next - $travelled) / $length}]
      lappend points [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
      set next [expr {$next + $trunk_step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  if {[distance [lindex $points end] $end] > $trunk_step / 4} {
    lappend points $end
  } else {
    lset points end $end
  }
  return $points
}

# A chain of trunk buffers from a net along the points; returns the cells
proc build_trunk {name source points} {
  global trunk_cell
  set net $source
  set cells {}
  set index 0
  foreach point $points {
    set buffer [new_cell ${name}_$index $trunk_cell $point]
    [input_of $buffer] connect $net
    set net [new_net ${name}_${index}_net]
    [output_of $buffer] connect $net
    lappend cells $buffer
    incr index
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# Registers that a clock reaches without a gate are cut into groups by band
# and half of the die, each on a net of its own. Every such net and every
# gated clock gets its own tree, with leaves of at most eight sinks, the
# Liberty fanout limit. The gates themselves stay on the clock's pin until
# the trunks stand.
set balance_y [lindex $balance_point 1]
set middle_x  [expr {([microns [$core xMin]] + $core_east) / 2}]
set tree_roots {}
set register_nets {}
foreach clock {clk fe_clk} {
  set port_net [dict get $clock_nets $clock]
  set groups [dict create]
  foreach iterm [loads_of $port_net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set key [expr {$y > $balance_y ? "A" : "B"}][expr {$x > $middle_x ? "east" : "west"}]
    if {$clock eq "fe_clk"} {
      set key F
    }
    dict lappend groups $key [list $iterm $x $y]
  }
  dict for {key members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set location [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set buffer [new_cell clock_registers_$key $trunk_cell $location]
    set net [new_net clock_registers_${key}_net]
    [output_of $buffer] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    [input_of $buffer] connect $port_net
    lappend tree_roots $net
    lappend register_nets [list $clock $key [input_of $buffer] $net]
    puts [format "clock: %s registers %s, %d sinks at (%.0f, %.0f)" $clock $key [llength $members] {*}$location]
  }
}

# A clock gate whose registers spread over two tiles or more gets a copy
# for each tile of them, so that every copy is a sink of its own on the trunks. One
# tree across the die left the BIST collars 1.5 ns apart at the slow corner.
set gate_tile 700.0
set cloned 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set tiles [dict create]
  set xs {}
  set ys {}
  foreach iterm [loads_of [[output_of $inst] getNet]] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    dict lappend tiles [expr {int($x / $gate_tile)}],[expr {int($y / $gate_tile)}] [list $iterm $x $y]
  }
  if {[dict size $tiles] < 2 || max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) < 2 * $gate_tile} {
    continue
  }
  set copy 0
  foreach tile [lrange [dict keys $tiles] 1 end] {
    set members [dict get $tiles $tile]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set name "[$inst getName]_copy_[incr copy]"
    set gate [new_cell $name [[$inst getMaster] getName] [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL"} {
        [$gate findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set gated [new_net ${name}_net]
    [output_of $gate] connect $gated
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $gated
    }
    incr cloned
  }
}
puts "clock: $cloned clock gate copies for registers spread over the die"
global_connect

set gated_nets {}
foreach inst [$block getInsts] {
  if {[is_clock_gated_tree $inst]} {
    lappend gated_nets [[output_of $inst] getNet]
  }
}
set tree_names {}
foreach net [concat $tree_roots $gated_nets] {
  lappend tree_names [$net getName]
}

# The tree builder splits its net list at spaces, so the names go in as one
# plain string, with their escaped brackets kept.
clock_tree_synthesis -clk_nets [join $tree_names " "] \
  -root_buf sg13g2_buf_8 -buf_list $tree_cells \
  -sink_clustering_enable -sink_clustering_size $leaf_fanout -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200

# The tree builder clones a clock gate into the top module under the gate's
# hierarchical name, slash included. No module instance carries that prefix,
# so the timing session misses the clone in every SPEF (STA-1648, STA-1650).
# The slashes give way to underscores.
set renamed 0
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]] && [string first / [$inst getName]] >= 0} {
    $inst rename [string map {/ _} [$inst getName]]
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[string match clonenet_* [$net getName]] && [string first / [$net getName]] >= 0} {
    $net rename [string map {/ _} [$net getName]]
    incr renamed
  }
}
puts "clock: $renamed clone names without a hierarchy divider"

# A gated clock of a few dozen sinks gets one root buffer for all of them
# from the tree builder. Such nets are split into groups of eight by place,
# each behind a buffer of its own.
proc split_wide_nets {roots} {
  global leaf_fanout tree_cells
  set split 0
  foreach root $roots {
    foreach net [tree_nets $root] {
      set loads [loads_of $net]
      if {[llength $loads] <= $leaf_fanout} {
        continue
      }
      set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm {*}[centre [$iterm getInst]]}]]
      set groups [expr {([llength $sorted] + $leaf_fanout - 1) / $leaf_fanout}]
      for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sorted [expr {$group * [llength $sorted] / $groups}] [expr {($group + 1) * [llength $sorted] / $groups - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
          set sum_x [expr {$sum_x + [lindex $member 1]}]
          set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set name "[string map {/ _ . _ \\ {} [ _ ] _} [$net getName]]_split_$group"
        set buffer [new_cell $name [lindex $tree_cells 0] [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]]
        set group_net [new_net ${name}_net]
        foreach member $members {
          [lindex $member 0] disconnect
          [lindex $member 0] connect $group_net
        }
        [output_of $buffer] connect $group_net
        [input_of $buffer] connect $net
      }
      incr split
    }
  }
  puts "clock: $split tree nets split to at most $leaf_fanout loads"
}

# A copy of a gate made by the tree builder is a sink of the trunks too.
# One such copy in the softbit writer stayed on the clock port, 3.9 ns ahead
# of the tree, while the gates were listed only before the builder ran.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[is_clock_gated_tree $inst]} {
    lappend gated_nets [[output_of $inst] getNet]
  }
}
puts "clock: [llength $gated_nets] clock gates after the tree builder"

split_wide_nets [concat $tree_roots $gated_nets]

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# The clk root buffer stands at the balance point in the east connector.
# Two trunks start there and run west along the centre lines of band A and
# band B, the second on into the west connector. fe_clk gets one trunk from
# its pin east along band B. No trunk buffer falls on a macro.
set clk_port_net [dict get $clock_nets clk]
set root [new_cell clock_root $root_cell $balance_point]
set root_net [new_net clock_root_net]
[output_of $root] connect $root_net

set fe_port_net [dict get $clock_nets fe_clk]
set fe_box [lindex [[lindex [[$block findBTerm fe_clk] getBPins] 0] getBoxes] 0]
set fe_start [list [expr {[microns [$core xMin]] + 20.0}] [microns [expr {([$fe_box yMin] + [$fe_box yMax]) / 2}]]]
set fe_root [new_cell clock_fe_root $root_cell $fe_start]
set fe_root_net [new_net clock_fe_root_net]
[output_of $fe_root] connect $fe_root_net

set core_west [expr {[microns [$core xMin]] + 40.0}]
set bb_east   [lindex [row_extent {u_bb0 u_bb1 u_bb2 u_bb3}] 2]
set trunk_nets [dict create clk [list $root_net] fe_clk [list $fe_root_net]]
foreach {clock name source start band end} [list \
  clk    A $root_net    $balance_point A [list $core_west [dict get $band_centre A]] \
  clk    B $root_net    $balance_point B [list $core_west [expr {($middle_south + $middle_north) / 2}]] \
  fe_clk F $fe_root_net $fe_start      B [list $bb_east [dict get $band_centre B]]] {
  set cells [build_trunk clock_trunk_$name $source [trunk_points $start $band $end]]
  dict lappend trunk_nets $clock {*}[lmap cell $cells {[output_of $cell] getNet}]
  puts "clock: trunk $name, [llength $cells] buffers"
}

# ----------------------------------------------------------------------------
# Trunk sinks
# ----------------------------------------------------------------------------

# Every register group, clock gate and macro clock group is a sink of the
# trunks. A sink hangs on a trunk net through a buffer beside the trunk
# buffer, so that the trunk sees one small input, and delay cells stand at
# the sink's end.
proc sink_location {sink} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [dict get $sink pins] {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength [dict get $sink pins]]}] [expr {$sum_y / [llength [dict get $sink pins]]}]]
}

set sinks {}
foreach entry $register_nets {
  lassign $entry clock key pin net
  lappend sinks [dict create name "registers $key" clock $clock pins [list $pin] \
    registers [lindex [tree_sinks $net] 0] lead 0.0]
}
# A gate moves to the head of its branch only where its enable has room for
# the earlier clock there. One whose enable comes from a functional input
# port stays at its registers, since port budgets count from the tree's mean
# arrival: the output stream's word gate, fed by out_ready, missed setup by
# 0.41 ns after repair at the head in a trial on release 2.0's placement.
# So does one whose enable had less than 3.5 ns of setup slack with ideal
# clocks: in a trial of release 2.1 the deinterleave banks' input gates,
# with 2.6 to 3.4 ns ideal, came out at +0.14 ns after the tree. A copy of a
# gate takes its original's slack.
set test_ports {scan_en test_mode bist_en}
set head_slack 3.5
proc stays_at_registers {gate} {
  global test_ports ideal_gate_slack head_slack
  foreach start [get_fanin -to [get_pins "[$gate getName]/GATE"] -startpoints_only] {
    if {[get_property $start is_port] && [get_full_name $start] ni $test_ports} {
      return 1
    }
  }
  regsub {_copy_[0-9a-z_]+$} [string map {\\ {}} [$gate getName]] {} original
  foreach key [list [string map {\\ {}} [$gate getName]] $original] {
    if {[dict exists $ideal_gate_slack $key]} {
      return [expr {[dict get $ideal_gate_slack $key] < $head_slack}]
    }
  }
  return 1
}
set at_registers 0
foreach net $gated_nets {
  set gate [[driver_of $net] getInst]
  set clock_pin [$gate findITerm CLK]
  set clock [expr {[$clock_pin getNet] eq $fe_port_net ? "fe_clk" : "clk"}]
  set sink [dict create name [$gate getName] clock $clock pins [list $clock_pin] \
    registers [lindex [tree_sinks $net] 0] lead 0.0]
  if {[stays_at_registers $gate]} {
    incr at_registers
  } else {
    dict set sink gate $gate
  }
  lappend sinks $sink
}
puts "clock: [expr {[llength $gated_nets] - $at_registers}] clock gates at the head of their branches, $at_registers at their registers"
foreach group $macro_groups {
  lassign $group wrapper kind clock pins gate
  set sink [dict create name "$wrapper $kind" clock $clock pins $pins wrapper $wrapper kind $kind lead $macro_lead]
  # A gate that clocks these pins alone heads their branch itself. A gate
  # that also clocks registers, such as the BIST clock gate, gets a copy.
  if {$gate ne "" && ![llength [loads_of [[output_of $gate] getNet]]]} {
    dict set sink gate $gate
  } elseif {$gate ne ""} {
    set copy [new_cell "[$gate getName]_copy_$wrapper" [[$gate getMaster] getName] [sink_location $sink]]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    dict set sink gate $copy
  }
  lappend sinks $sink
}
foreach sink $sinks {
  foreach iterm [dict get $sink pins] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}
[input_of $root] connect $clk_port_net
[input_of $fe_root] connect $fe_port_net
global_connect
refresh

# Trunk nets with their driver's arrival, place and free loads
proc trunk_table {clock} {
  global trunk_nets leaf_fanout
  set rows {}
  foreach net [dict get $trunk_nets $clock] {
    set driver [driver_of $net]
    lappend rows [list $net [arrival $driver] [centre [$driver getInst]] [expr {$leaf_fanout - [llength [loads_of $net]]}]]
  }
  return $rows
}


# The nearest trunk net with a free load, and no later than a time if one
# is given. Taking the latest early net instead sent a macro's branch 3 mm
# across the die, which made it later still.
proc pick_trunk {table location {latest ""}} {
  set best ""
  foreach row $table {
    lassign $row net time place free
    if {$free <= 0 || ($latest ne "" && $time > $latest)} {
      continue
    }
    set score [expr {-[distance $place $location]}]
    if {$best eq "" || $score > [lindex $best 1]} {
      set best [list $row $score]
    }
  }
  return [lindex $best 0]
}

# ----------------------------------------------------------------------------
# Branch buffer column
# ----------------------------------------------------------------------------

# The branch buffers of one trunk point stand in a column through it, one in
# each row, alternately north and south. Each drives a branch of up to 4 mm
# in every cycle. In release 1.1 the 20 branch buffers of the clk root stood
# on eight rows 46 to 71 um from the nearest VSS via stack, and one VSS
# Metal1 rail fed nine of them at 89% of its allowed current at 104 MHz. In
# a column each Metal1 rail at the root feeds two or three.
#
# A column buffer is FIRM until the sinks are balanced, so that the logic
# around it makes room. Left PLACED, the legalizer stacked four of them on
# one rail beside the dense traceback logic north of the root.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_spans  [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set branch_spots {}

proc row_span {y left right} {
  global row_spans
  if {![dict exists $row_spans $y]} {
    return ""
  }
  foreach span [dict get $row_spans $y] {
    lassign $span span_left span_right
    if {$left >= $span_left && $right <= $span_right} {
      return $span
    }
  }
  return ""
}

proc place_in_column {inst place} {
  global row_height site_width core branch_spots
  lassign $place x y
  set x [dbu $x]
  set width [[$inst getMaster] getWidth]
  set core_south [$core yMin]
  set row [expr {round(([dbu $y] - $core_south) / double($row_height))}]
  for {set step 1} {$step < 200} {incr step} {
    foreach spot_row [list [expr {$row + $step}] [expr {$row - $step}]] {
      set spot_y [expr {$core_south + $spot_row * $row_height}]
      set taken 0
      foreach spot $branch_spots {
        lassign $spot spot_x taken_y
        if {$taken_y == $spot_y && abs($spot_x - $x) < [dbu 10.0]} {
          set taken 1
          break
        }
      }
      if {$taken} {
        continue
      }
      set left [expr {$x - $width / 2}]
      set span [row_span $spot_y $left [expr {$left + $width}]]
      if {$span eq ""} {
        continue
      }
      lassign $span span_left span_right orient
      set left [expr {$span_left + (($left - $span_left) / $site_width) * $site_width}]
      lappend branch_spots [list $x $spot_y]
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation $left $spot_y
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no row for [$inst getName] near $place"
}

set branch_count 0
# A second buffer at the sink drives its pins, so that the clock edge at a
# macro or gate stays sharp however long the branch is.
#
# A clock gate stands at the head of its branch, in the column beside the
# trunk buffer, and the branch buffer follows it. The branch wire, the delay
# cells, the pin buffer and the gate's own tree then stop with the gate. In
# release 2.0 the gates stood at their registers, and the branches above
# them drew 2.9 mW of the sustained workload's 31.2 mW in every cycle.
proc hang {sink row} {
  global branch_cell branch_count
  lassign $row net time place
  incr branch_count
  set buffer [new_cell clock_branch_$branch_count $branch_cell $place]
  place_in_column $buffer $place
  set branch_net [new_net clock_branch_${branch_count}_net]
  set pin_buffer [new_cell clock_branch_${branch_count}_end $branch_cell [dict get $sink location]]
  if {[dict exists $sink gate]} {
    set gate [dict get $sink gate]
    place_in_column $gate $place
    set gated_pin [output_of $gate]
    set pin_net [$gated_pin getNet]
    if {$pin_net ne "NULL"} {
      $gated_pin disconnect
    }
    # A macro group's pins get a net of their own below the pin buffer, and
    # the gate's old net, which only they loaded, goes.
    if {[dict exists $sink wrapper]} {
      if {$pin_net ne "NULL" && ![llength [$pin_net getITerms]] && ![llength [$pin_net getBTerms]]} {
        odb::dbNet_destroy $pin_net
      }
      set pin_net [new_net clock_branch_${branch_count}_end_net]
      foreach iterm [dict get $sink pins] {
        $iterm connect $pin_net
      }
    }
    set head_net [new_net clock_branch_${branch_count}_head_net]
    $gated_pin connect $head_net
    [input_of $buffer] connect $head_net
    [$gate findITerm CLK] connect $net
    dict set sink head [$gate findITerm CLK]
  } else {
    set pin_net [new_net clock_branch_${branch_count}_end_net]
    [input_of $buffer] connect $net
    foreach iterm [dict get $sink pins] {
      $iterm connect $pin_net
    }
    dict set sink head [input_of $buffer]
  }
  [output_of $buffer] connect $branch_net
  [input_of $pin_buffer] connect $branch_net
  [output_of $pin_buffer] connect $pin_net
  dict set sink buffer $buffer
  dict set sink pin_buffer $pin_buffer
  dict set sink source $net
  dict set sink delays {}
  return $sink
}

proc take {table net} {
  lmap row $table {expr {[lindex $row 0] eq $net ? [lreplace $row 3 3 [expr {[lindex $row 3] - 1}]] : $row}}
}

# Macro groups hang first, since they need the earliest trunk nets.
set sinks [concat [lmap sink $sinks {expr {[dict exists $sink wrapper] ? $sink : [continue]}}] \
                  [lmap sink $sinks {expr {[dict exists $sink wrapper] ? [continue] : $sink}}]]
set tables [dict create clk [trunk_table clk] fe_clk [trunk_table fe_clk]]
set sinks [lmap sink $sinks {
  dict set sink location [sink_location $sink]
  set row [pick_trunk [dict get $tables [dict get $sink clock]] [dict get $sink location]]
  dict set tables [dict get $sink clock] [take [dict get $tables [dict get $sink clock]] [lindex $row 0]]
  hang $sink $row
}]
detailed_placement
refresh

# ----------------------------------------------------------------------------
# Sink balance
# ----------------------------------------------------------------------------

# Every register group and gated tree is brought to one target arrival per
# clock, the latest that any of them reaches on its nearest trunk net. Each
# macro clock group is brought to that target less the planned lead. Delay
# cells go in front of the sink's pins where it is early, and a sink that is
# late moves to an earlier trunk net.
proc sink_arrival {sink} {
  if {[dict exists $sink registers]} {
    return [mean_arrival [dict get $sink registers]]
  }
  set latest 0.0
  foreach iterm [dict get $sink pins] {
    set latest [expr {max($latest, [arrival $iterm])}]
  }
  return $latest
}

proc insert_delay {sink cell} {
  global branch_count
  incr branch_count
  set delay [new_cell clock_delay_$branch_count $cell [dict get $sink location]]
  set net [new_net clock_delay_${branch_count}_net]
  set input [input_of [dict get $sink pin_buffer]]
  set source_net [$input getNet]
  $input disconnect
  $input connect $net
  [input_of $delay] connect $source_net
  [output_of $delay] connect $net
  dict lappend sink delays $delay
  return $sink
}

proc remove_delay {sink} {
  set delay [lindex [dict get $sink delays] end]
  set source_net [[input_of $delay] getNet]
  set net [[output_of $delay] getNet]
  set loads [loads_of $net]
  foreach iterm $loads {
    $iterm disconnect
  }
  [input_of $delay] disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  foreach iterm $loads {
    $iterm connect $source_net
  }
  dict set sink delays [lrange [dict get $sink delays] 0 end-1]
  return $sink
}

proc choose_delay {error} {
  global delay_estimate lead_tolerance
  set chosen ""
  set best 0.0
  dict for {cell estimate} $delay_estimate {
    if {$estimate <= $error + $lead_tolerance / 2 && $estimate > $best} {
      set chosen $cell
      set best $estimate
    }
  }
  return $chosen
}

# An overshoot swaps the last delay cell for the next smaller one, so that a
# sink never swings back and forth between two chains.
proc swap_last_delay {sink error} {
  global delay_estimate lead_tolerance
  set last [[[lindex [dict get $sink delays] end] getMaster] getName]
  set remaining [expr {[dict get $delay_estimate $last] + $error}]
  set sink [remove_delay $sink]
  if {$remaining > $lead_tolerance} {
    set cell [choose_delay $remaining]
    if {$cell ne ""} {
      set sink [insert_delay $sink $cell]
    }
  }
  return $sink
}

# Register clock pins of a clock, through every clock gate
proc clock_registers {clock} {
  global clock_nets
  set found {}
  set roots [list [dict get $clock_nets $clock]]
  while {[llength $roots]} {
    set roots [lassign $roots net]
    lassign [tree_sinks $net] registers gates
    lappend found {*}$registers
    foreach gate $gates {
      lappend roots [[output_of $gate] getNet]
    }
  }
  return $found
}

proc in_wrapper {name wrapper kind} {
  return [expr {[string match $wrapper/* $name] && [string match $wrapper/*u_collar* $name] == ($kind eq "bist")}]
}

# A macro group leads the registers of its own wrapper, whose mean may stand
# off the clock's target where a gated tree spreads over the die.
foreach clock {clk fe_clk} {
  set registers_of_clock [clock_registers $clock]
  set sinks [lmap sink $sinks {
    if {[dict get $sink clock] eq $clock && [dict exists $sink wrapper]} {
      set wrapper [dict get $sink wrapper]
      set kind [dict get $sink kind]
      dict set sink wrapper_registers [lmap iterm $registers_of_clock {
        expr {[in_wrapper [[$iterm getInst] getName] $wrapper $kind] ? $iterm : [continue]}
      }]
    }
    set sink
  }]
}

proc sink_error {sink target} {
  if {[dict exists $sink wrapper_registers]} {
    set target [mean_arrival [dict get $sink wrapper_registers]]
  }
  return [expr {$target - [dict get $sink lead] - [sink_arrival $sink]}]
}

# A macro group that cannot be made earlier than its trunk net allows sets
# a later target for its clock, so that its lead comes from delaying the
# registers instead (u_bb3 on fe_clk lagged by 0.19 ns at fast otherwise).
set arrivals [lmap sink $sinks {sink_arrival $sink}]
set targets [dict create clk 0.0 fe_clk 0.0]
foreach sink $sinks time $arrivals {
  set clock [dict get $sink clock]
  if {[dict exists $sink wrapper]} {
    set time [expr {$time + [dict get $sink lead]}]
  }
  dict set targets $clock [expr {max([dict get $targets $clock], $time + $lead_tolerance)}]
}
puts "clock: targets [dict map {clock time} $targets {format %.3f $time}]"

# A macro group that stays late on its nearest early trunk net raises its
# clock's target by what it lacks, and the sinks are balanced again.
for {set pass 0} {$pass < 3} {incr pass} {
  set errors [lmap sink $sinks {sink_error $sink [dict get $targets [dict get $sink clock]]}]
  for {set round 0} {$round < 10} {incr round} {
    set tables [dict create clk [trunk_table clk] fe_clk [trunk_table fe_clk]]
    set open 0
    set worst 0.0
    set learned [dict create]
    set adjusted {}
    foreach sink $sinks error $errors {
      set clock [dict get $sink clock]
      set worst [expr {max($worst, abs($error))}]
      if {[dict exists $sink last_cell]} {
        dict lappend learned [dict get $sink last_cell] [expr {[dict get $sink last_error] - $error}]
        dict unset sink last_cell
      }
      if {$error > $lead_tolerance} {
        set remaining $error
        set added {}
        while {$remaining > $lead_tolerance} {
          set cell [choose_delay $remaining]
          if {$cell eq ""} {
            break
          }
          set sink [insert_delay $sink $cell]
          lappend added $cell
          set remaining [expr {$remaining - [dict get $delay_estimate $cell]}]
        }
        if {[llength $added] == 1} {
          dict set sink last_cell [lindex $added 0]
          dict set sink last_error $error
        }
        if {[llength $added]} {
          incr open
        }
      } elseif {$error < -$lead_tolerance} {
        if {[llength [dict get $sink delays]]} {
          set sink [swap_last_delay $sink $error]
          incr open
        } else {
          set source_time [arrival [driver_of [dict get $sink source]]]
          set row [pick_trunk [dict get $tables $clock] [dict get $sink location] [expr {$source_time + $error}]]
          if {$row ne "" && [lindex $row 0] ne [dict get $sink source]} {
            dict set tables $clock [take [dict get $tables $clock] [lindex $row 0]]
            set input [dict get $sink head]
            $input disconnect
            $input connect [lindex $row 0]
            place_in_column [dict get $sink buffer] [lindex $row 2]
            if {[dict exists $sink gate]} {
              place_in_column [dict get $sink gate] [lindex $row 2]
            }
            dict set sink source [lindex $row 0]
            incr open
          }
        }
      }
      lappend adjusted $sink
    }
    set sinks $adjusted
    dict for {cell values} $learned {
      set values [lmap value $values {expr {$value > 0.02 ? $value : [continue]}}]
      if {[llength $values]} {
        dict set delay_estimate $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }
    }
    puts [format "clock: balance round %d, worst error %.3f ns, %d of %d sinks changed" $round $worst $open [llength $sinks]]
    if {!$open} {
      break
    }
    detailed_placement
    refresh
    set errors [lmap sink $sinks {sink_error $sink [dict get $targets [dict get $sink clock]]}]
  }

  set raised 0
  foreach clock {clk fe_clk} {
    set lacking 0.0
    foreach sink $sinks error $errors {
      if {[dict get $sink clock] eq $clock && [dict exists $sink wrapper] &&
          ![llength [dict get $sink delays]] && $error < -$lead_tolerance} {
        set lacking [expr {max($lacking, -$error)}]
      }
    }
    if {$lacking > 0} {
      dict set targets $clock [expr {[dict get $targets $clock] + $lacking}]
      puts [format "clock: %s target raised by %.3f ns to %.3f ns" $clock $lacking [dict get $targets $clock]]
      set raised 1
    }
  }
  if {!$raised} {
    break
  }
}

# Column buffers are legalized like any other cell from here on.
foreach sink $sinks {
  [dict get $sink buffer] setPlacementStatus PLACED
  if {[dict exists $sink gate]} {
    [dict get $sink gate] setPlacementStatus PLACED
  }
}

global_connect

# Sinks left off their target, and trees whose registers spread widely
foreach sink $sinks error $errors {
  set line [format "%-44s %-6s error %6.3f ns, %d delay cells" [dict get $sink name] [dict get $sink clock] $error [llength [dict get $sink delays]]]
  if {[dict exists $sink registers] && [llength [dict get $sink registers]]} {
    lassign [spread [dict get $sink registers] slow] low high
    append line [format ", registers %.3f to %.3f ns" $low $high]
    if {abs($error) > $lead_tolerance || $high - $low > 0.3} {
      puts "clock: sink $line"
    }
  } elseif {abs($error) > $lead_tolerance} {
    puts "clock: sink $line"
  }
}

set macro_branches {}
foreach sink $sinks {
  if {[dict exists $sink wrapper]} {
    dict set sink registers [dict get $sink wrapper_registers]
    lappend macro_branches $sink
  }
}

# ----------------------------------------------------------------------------
# Tree reports
# ----------------------------------------------------------------------------

proc report_tree {name} {
  global macro_branches clock_nets flow_build
  sta::worst_slack_cmd max
  set report [open $flow_build/$name w]
  puts $report [format "%-20s %-7s %6s %10s %10s %10s %10s %10s" macro clock count lead_slow min_slow max_slow lead_fast min_fast]
  foreach branch $macro_branches {
    set registers [dict get $branch registers]
    set line [format "%-20s %-7s %6d" [dict get $branch name] [dict get $branch clock] [llength $registers]]
    foreach corner {slow fast} {
      set pin_time [arrival [lindex [dict get $branch pins] 0] $corner]
      if {$pin_time eq "" || ![llength $registers]} {
        append line [format " %10s %10s" - -]
        if {$corner eq "slow"} {
          append line [format " %10s" -]
        }
        continue
      }
      set mean [mean_arrival $registers $corner]
      lassign [spread $registers $corner] low high
      append line [format " %10.3f %10.3f" [expr {$mean - $pin_time}] [expr {$low - $pin_time}]]
      if {$corner eq "slow"} {
        append line [format " %10.3f" [expr {$high - $pin_time}]]
      }
    }
    puts $report $line
  }
  puts $report ""
  foreach clock {clk fe_clk} {
    set root [[lindex [loads_of [dict get $clock_nets $clock]] 0] getInst]
    puts $report [format "%-7s root %s at (%.0f, %.0f) um" $clock [$root getName] {*}[centre $root]]
    set registers [clock_registers $clock]
    foreach corner {slow fast} {
      lassign [spread $registers $corner] low high
      puts $report [format "%-7s %-5s registers %5d  mean %.3f  earliest %.3f  latest %.3f  spread %.3f ns" \
        $clock $corner [llength $registers] [mean_arrival $registers $corner] $low $high [expr {$high - $low}]]
    }
  }
  close $report
  puts [exec cat $flow_build/$name]
}

report_tree 6_1_cts_clock_before_repair.txt

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_constraints
set_clock_wire_rc
estimate_parasitics -placement


report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_design -max_wire_length 800 -slew_margin 10 -match_cell_footprint
repair_timing -setup -match_cell_footprint -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
detailed_placement
refresh

# Repair and legalization moved the macro leads by up to 0.16 ns in run 18,
# so the macro groups are trimmed once more with delay cells, and the hold
# repair runs again on what the trim changed.
for {set round 0} {$round < 3} {incr round} {
  set trimmed 0
  set sinks [lmap sink $sinks {
    if {[dict exists $sink wrapper]} {
      set error [sink_error $sink 0.0]
      if {$error > $lead_tolerance} {
        set cell [choose_delay $error]
        if {$cell ne ""} {
          set sink [insert_delay $sink $cell]
          incr trimmed
        }
      } elseif {$error < -$lead_tolerance && [llength [dict get $sink delays]]} {
        set sink [swap_last_delay $sink $error]
        incr trimmed
      }
    }
    set sink
  }]
  puts "clock: trim round $round, $trimmed macro groups changed"
  if {!$trimmed} {
    break
  }
  detailed_placement
  refresh
}
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
check_constrained
check_supply_pins
write_stage 6_1_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_tree 6_1_cts_clock.txt

set macro_inputs [get_pins -of_objects [get_cells [lmap inst [dict values $macros] {$inst getName}]] -filter "direction == input"]
foreach corner {slow fast} {
  puts "hold at the macro inputs, $corner corner"
  report_checks -path_delay min -scenes $corner -to $macro_inputs -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -to $macro_inputs -digits 3
}
report_clock_skew -digits 3
foreach corner {slow fast} {
  report_corner_slack $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_stage cts
