# ============================================================================
# path_report.tcl: worst paths and clock arrival of one mode and corner
# ============================================================================

set mode     $::env(PATHS_MODE)
set corner   $::env(PATHS_CORNER)
set source   $::env(PATHS_SOURCE)
set data     $::env(PATHS_DATA)
set database [expr {[info exists ::env(PATHS_DATABASE)] ? $::env(PATHS_DATABASE) : "build/flow/6_final.odb"}]
set signoff  [expr {[info exists ::env(PATHS_SIGNOFF)] ? $::env(PATHS_SIGNOFF) : "build/signoff/bdec"}]
set flow     [file dirname $database]

# ----------------------------------------------------------------------------
# Files of the session
# ----------------------------------------------------------------------------

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_macros  {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

# The SRAM views have no -40 C fast corner, so fast uses the -55 C one, as
# sign-off does. Typical is read by the clock sessions only.
set corner_views {
  slow    {stdcell slow_1p08V_125C sram slow_1p08V_125C signoff slow_1p08V_125C}
  typical {stdcell typ_1p20V_25C   sram typ_1p20V_25C   signoff typ_1p20V_25C}
  fast    {stdcell fast_1p32V_m40C sram fast_1p32V_m55C signoff fast_1p32V_m40C}
}
if {![dict exists $corner_views $corner] || ($corner eq "typical" && $source ne "clock")} {
  error "PATHS_CORNER is $corner, which the $source sessions do not time"
}
set views [dict get $corner_views $corner]

set libraries [list $platform_lib/sg13g2_stdcell_[dict get $views stdcell].lib]
foreach macro $sram_macros {
  lappend libraries $sram_lib/${macro}_[dict get $views sram].lib
}

if {$source eq "signoff"} {
  set spef $signoff/parasitics/[dict get $views signoff].spef
} elseif {$source eq "flow"} {
  set spef $flow/6_final_$corner.spef
} elseif {$source eq "clock" && $corner eq "typical"} {
  set spef $flow/6_final.spef
} elseif {$source eq "clock"} {
  set spef $flow/6_final_$corner.spef
} else {
  error "PATHS_SOURCE is $source, not signoff, flow or clock"
}
set sdc constraints/bdec_$mode.sdc

foreach file [concat $libraries $database $spef $sdc] {
  if {![file readable $file]} {
    error "missing file $file"
  }
}

# Derates of the mode, for the share of OCV in each path
set derate {}
foreach line [split [exec cat constraints/bdec_clocks.tcl] "\n"] {
  if {![string match set_timing_derate* $line]} {
    continue
  }
  if {![regexp {^set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell|net)_delay\s*$} $line -> side factor kind]} {
    error "unparsed derate line: $line"
  }
  dict set derate $side $kind $factor
}
foreach side {early late} {
  if {![dict exists $derate $side cell] || ![dict exists $derate $side net] ||
      [dict get $derate $side cell] != [dict get $derate $side net]} {
    error "the derates are not one factor for cells and nets on each side"
  }
}

# The final stage scales the capacitance unit of its extraction by the
# flow's rc_scale for slow and fast. Typical reads the unscaled extraction.
if {$source eq "clock"} {
  set load_text [exec cat flow/load.tcl]
  if {![regexp -line {^set rc_scale\s+\{([^\}]*)\}\s*$} $load_text -> rc_scale] ||
      [catch {dict get [dict merge {typical 1.0} $rc_scale] $corner} expected_scale]} {
    error "no rc_scale for $corner in flow/load.tcl"
  }
  set spef_scale ""
  set spef_channel [open $spef]
  while {[gets $spef_channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> spef_scale]} {
      break
    }
  }
  close $spef_channel
  if {$spef_scale eq "" || abs($spef_scale - $expected_scale) > 1e-9} {
    error "$spef has a capacitance unit of '$spef_scale PF', not the $expected_scale PF of $corner"
  }
}

set channel [open $data w]
proc emit {args} {
  puts $::channel [join $args "\t"]
  flush $::channel
}
proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}
emit session $mode $corner $source
if {$source eq "clock"} {
  emit database [file normalize $database]
  emit extraction [file normalize $spef] $spef_scale
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $database

# Sign-off extracts from its own export of the database, which writes the
# clock tree's escaped names (clknet_0_u_di3\/input_clk) plain. Its SPEF is
# read on the same names, changed here in memory only.
if {$source eq "signoff"} {
  set renamed 0
  foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  puts "renamed $renamed escaped names"
}

# Parasitics before and after the constraints, as sign-off reads them,
# because the mean clock arrival of the port budgets needs wire delays.
proc read_parasitics {pass} {
  global spef source
  set divider ""
  set channel [open $spef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  if {$divider eq ""} {
    error "$spef has no DIVIDER line"
  }
  sta::set_path_divider $divider
  sta::redirect_string_begin
  read_spef $spef
  set text [sta::redirect_string_end]
  sta::set_path_divider /

  set counts {STA-1648 0 STA-1650 0}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\[WARNING (STA-16(?:48|50))\] .* not found\.$} $line -> number]} {
      error "unparsed line from read_spef: $line"
    }
    dict incr counts $number
  }
  emit spef $pass {*}$counts
  set warnings [expr {[dict get $counts STA-1648] + [dict get $counts STA-1650]}]
  if {$source eq "signoff" && $warnings} {
    error "$warnings nets or instances of $spef are not found in the design"
  }
}

read_parasitics before

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER [dict get $views signoff] SIGNOFF_ROLE $corner SIGNOFF_MODE $mode] {
  set ::env($name) $value
}
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

read_parasitics after

# Rising arrivals of each clock at a pin, early and late
proc arrivals {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      set time [$path arrival]
      if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
        dict set found $clock $time
      }
    }
  }
  $paths finish
  return $found
}

# Clock gates are no sinks of the tree
proc is_clock_gate {master} {
  string match sg13g2_*lgcp_* [$master getName]
}

# ----------------------------------------------------------------------------
# Clock arrival by class
# ----------------------------------------------------------------------------

# The earliest arrival is the early-derated one and the latest the
# late-derated one. A pin's mean is midway between the two, as for the port
# budgets. Every pin's late arrival must exceed its early one by the ratio of
# the derates, so that a session without them stops here.
if {$source eq "clock"} {
  # The second read of the parasitics leaves no arrivals behind.
  sta::find_timing_cmd 1
  set ratio [expr {[dict get $derate late cell] / [dict get $derate early cell]}]
  # The timer counts only the functional clock pins of an SRAM as register
  # clock pins, so the macro class takes every clock pin of its Liberty view,
  # BIST clocks included.
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![is_clock_gate $master] && ![$master isBlock]} {
      lappend sinks $pin register
    }
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  foreach pin [get_pins -of_objects [get_cells $macros]] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} {
      lappend sinks $pin macro
    }
  }

  # Unloaded nets, such as the tree's dummy loads, carry no parasitics, but
  # every net that reaches a sink must. A partly annotated driver is listed
  # with its bare loads indented below it.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unannotated {}
  set reported 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
      incr reported $count
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      # The report escapes bus brackets, get_full_name does not.
      dict set unannotated [string map {\\[ [ \\] ]} $driver] 1
    } elseif {[regexp {^  \S+$} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      error "unparsed line from report_parasitic_annotation: $line"
    }
  }
  if {$reported != [dict size $unannotated]} {
    error "report_parasitic_annotation counts $reported drivers and lists [dict size $unannotated]"
  }
  set sink_nets {}
  foreach {pin class} $sinks {
    set net [get_nets -of_objects $pin]
    dict set sink_nets [get_full_name $net] $net
  }
  set bare 0
  foreach net [dict values $sink_nets] {
    set drivers [concat [get_pins -of_objects $net -filter "direction == output"] [get_ports -of_objects $net -filter "direction == input"]]
    foreach driver $drivers {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        incr bare
      }
    }
  }
  emit annotation [dict size $unannotated] [dict size $sink_nets] $bare

  set classes {}
  set unclocked {register 0 macro 0}
  foreach {pin class} $sinks {
    set late [arrivals $pin max]
    set early [arrivals $pin min]
    set clocked 0
    dict for {clock time} $late {
      if {![dict exists $early $clock]} {
        continue
      }
      set first [dict get $early $clock]
      if {$time < $first * $ratio - 1e-13} {
        error "[get_full_name $pin]: $clock arrives at [ns $first] ns early and [ns $time] ns late, under the derates' ratio $ratio"
      }
      dict lappend classes "$clock $class" [list $first [expr {($first + $time) / 2}] $time]
      set clocked 1
    }
    if {!$clocked} {
      dict incr unclocked $class
    }
  }
  dict for {key rows} $classes {
    lassign $key clock class
    set earliest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
    set mean [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]] / [llength $rows]}]
    set latest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
    emit arrival $clock $class [llength $rows] [ns $earliest] [ns $mean] [ns $latest]
  }
  dict for {class count} $unclocked {
    emit unclocked $class $count
  }
  emit end
  close $channel
  exit
}

# ----------------------------------------------------------------------------
# Worst slack, overall and by check
# ----------------------------------------------------------------------------

foreach side {max min} {
  emit worst $side [ns [sta::worst_slack_cmd $side]]
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set role [string map {" " _} [$end check_role]]
    if {![dict exists $worst $role] || [$end slack] < [lindex [dict get $worst $role] 0]} {
      dict set worst $role [list [$end slack] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
  }
  dict for {role row} $worst {
    lassign $row slack start finish
    emit role $side $role [ns $slack] $start $finish
  }
}

if {$source eq "flow"} {
  emit end
  close $channel
  exit
}

# ----------------------------------------------------------------------------
# Parts of the five worst paths
# ----------------------------------------------------------------------------

proc last_arrival {points} {
  dict get [lindex $points end] arrival
}

# Wire delay is the step into a load pin, and the points that carry a
# capacitance are the cells' outputs. The JSON report gives four digits, so
# the totals come from the path end and the wire steps alone from the points.
proc path_parts {side pin slack period arrival capture required margin} {
  global derate

  # The warning that clk and fe_clk have no common period is held out of
  # the JSON text.
  suppress_message STA 1010
  sta::redirect_string_begin
  report_checks -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1 -format json -digits 6
  set text [string trim [sta::redirect_string_end]]
  unsuppress_message STA 1010
  if {[string index $text 0] ne "\{"} {
    error "the report of $pin is not JSON: [string range $text 0 120]"
  }
  set found ""
  foreach check [dict get [json::json2dict $text] checks] {
    if {abs([dict get $check slack] - $slack) < 5e-13} {
      set found $check
    }
  }
  if {$found eq ""} {
    error "no reported path to [get_full_name $pin] with slack [ns $slack]"
  }
  set data_points [dict get $found source_path]
  if {[dict exists $found source_clock_path]} {
    set launch [last_arrival [dict get $found source_clock_path]]
    set start_kind register
    set depth -1
  } else {
    set launch [dict get [lindex $data_points 0] arrival]
    set data_points [lrange $data_points 1 end]
    set start_kind port
    set depth 0
  }
  set previous $launch
  set wire 0.0
  foreach point $data_points {
    set step [expr {[dict get $point arrival] - $previous}]
    set previous [dict get $point arrival]
    if {[dict exists $point capacitance]} {
      incr depth
    } else {
      set wire [expr {$wire + $step}]
    }
  }
  set cell [expr {$arrival - $launch - $wire}]
  if {abs($capture - [last_arrival [dict get $found target_clock_path]]) > 1e-11} {
    error "the reported capture clock of [get_full_name $pin] is not the path's"
  }
  set crpr [dict get $found crpr]

  # The capture edge is the whole number of periods nearest the required
  # time less the capture clock's arrival, since every other term is far
  # below half a period.
  set edge [expr {round(($required - $capture) / $period) * $period}]

  # The uncertainty is what is left of the required time. The OCV share is
  # the slack that the derates take, before the pessimism removal gives back
  # the common part of the two clock paths.
  if {$side eq "max"} {
    set uncertainty [expr {$edge + $capture + $crpr - $margin - $required}]
    set data_factor [dict get $derate late cell]
    set capture_factor [dict get $derate early cell]
  } else {
    set uncertainty [expr {$required - $edge - $capture - $crpr - $margin}]
    set data_factor [dict get $derate early cell]
    set capture_factor [dict get $derate late cell]
  }
  set data [expr {$cell + $wire}]
  set launch_share [expr {$start_kind eq "register" ? $launch - $launch / $data_factor : 0.0}]
  set ocv [expr {($data - $data / $data_factor) + $launch_share - ($capture - $capture / $capture_factor)}]
  if {$side eq "min"} {
    set ocv [expr {-$ocv}]
  }
  return [list $depth $cell $wire $launch $capture $crpr $uncertainty $margin $ocv $start_kind]
}

# Path ends die with the next search, so each is read before reporting.
proc report_worst {side count} {
  set rows {}
  foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [$end slack] [$end pin] [get_full_name [get_property $end startpoint]] \
      [string map {" " _} [$end check_role]] [[$end target_clk] period] \
      [$end data_arrival_time] [$end target_clk_delay] [$end data_required_time] [$end margin]]
  }
  set rank 0
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row slack pin start role period arrival capture required margin
    incr rank
    lassign [path_parts $side $pin $slack $period $arrival $capture $required $margin] depth cell wire launch capture crpr uncertainty margin ocv start_kind
    emit path $side $rank [ns $slack] $start [get_full_name $pin] $role $start_kind $depth [ns $cell] [ns $wire] \
      [ns $launch] [ns $capture] [ns [expr {$capture - $launch}]] [ns $crpr] [ns $uncertainty] [ns $margin] [ns $ocv]
  }
}

package require json
if {$corner eq "slow" && $mode in {func bist}} {
  report_worst max 5
}
if {$corner eq "fast"} {
  report_worst min 5
}

# ----------------------------------------------------------------------------
# Hold at the macro inputs
# ----------------------------------------------------------------------------

if {$corner eq "fast"} {
  set macro_inputs {}
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  set macro_inputs [get_pins -of_objects [get_cells $macros] -filter "direction == input"]
  set timed 0
  foreach end [find_timing_paths -path_delay min -to $macro_inputs -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$end pin]
    emit macro_pin [get_full_name [$pin instance]] [get_property $pin lib_pin_name] [ns [$end slack]] \
      [get_full_name [get_property $end startpoint]]
    incr timed
  }
  emit macro_inputs [llength $macros] [llength $macro_inputs] $timed
}

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------

# A register's arrival is taken midway between its early and late arrival,
# as for the port budgets.
if {$mode eq "func"} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[is_clock_gate $master]} {
      continue
    }
    set kind [expr {[$master isBlock] ? "macro" : "register"}]
    set late [arrivals $pin max]
    set early [arrivals $pin min]
    dict for {clock time} $late {
      if {[dict exists $early $clock]} {
        dict lappend sinks "$clock $kind" [expr {($time + [dict get $early $clock]) / 2}]
      }
    }
  }
  dict for {key times} $sinks {
    lassign $key clock kind
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    emit insertion $clock $kind [llength $times] [ns [tcl::mathfunc::min {*}$times]] [ns $mean] [ns [tcl::mathfunc::max {*}$times]]
  }
}

emit end
close $channel
