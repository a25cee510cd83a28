# ==============================================================================
# handoff_check_netlist.tcl: netlist, SPEF and SDC read back on the block
# ==============================================================================

set mode     $::env(HANDOFF_MODE)
set handoff  $::env(HANDOFF_DIR)
set work     $::env(HANDOFF_WORK)

source scripts/handoff_common.tcl

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros  {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}

# The functional mode reads the parasitics of every corner and is timed. The
# test modes only read their constraints back, since sign-off times them.
set corners [expr {$mode eq "func" ? {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} : {slow_1p08V_125C}}]

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner.lib
  foreach macro $sram_macros {
    read_liberty -corner $corner $sram_dir/lib/${macro}_[dict get $sram_corners $corner].lib
  }
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $sram_dir/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

foreach file [list $handoff/netlist/bdec.v $handoff/netlist/bdec_pg.v $handoff/sdc/bdec_$mode.sdc] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
read_verilog $handoff/netlist/bdec.v
link_design bdec

# The linked netlist escapes the / of its flat names, and the SPEF names them
# plain, as sign-off's own export does.
plain_names
set instances [llength [get_cells *]]
puts "netlist: $instances instances, [llength [get_ports *]] ports"

# The netlist with supply pins holds the same instances.
proc count_instances {file} {
  set channel [open $file]
  set count 0
  while {[gets $channel line] >= 0} {
    incr count [regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $line]
  }
  close $channel
  return $count
}
set plain [count_instances $handoff/netlist/bdec.v]
set powered [count_instances $handoff/netlist/bdec_pg.v]
if {$plain != $instances || $powered != $instances} {
  error "instances: $instances linked, $plain in bdec.v, $powered in bdec_pg.v"
}
puts "netlist with supply pins: $powered instances"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
  foreach corner $corners {
    read_signoff_spef $handoff/spef/bdec_$corner.spef $corner
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)\nFound} $annotation -> count listed]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }

  # Drivers on no net or on a net without loads (unread inputs, the tree's
  # dummy loads) have nothing to annotate.
  set block [ord::get_db_block]
  set unannotated {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      set inst [$block findInst [file dirname $name]]
      if {$inst eq "NULL"} {
        error "unannotated driver $name is neither a port nor an instance pin"
      }
      set term [$inst findITerm [file tail $name]]
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unannotated $name
    }
  }
  puts "parasitics: $count drivers without parasitics, [llength $unannotated] of them on a net with loads"
  if {[llength $unannotated]} {
    error "[llength $unannotated] drivers without parasitics, for example [lrange $unannotated 0 4]"
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc_checked $handoff/sdc/bdec_$mode.sdc

# Written back, the constraints must come out as they went in, so that no
# exception, case or budget was lost on the way.
write_sdc -no_timestamp -digits 4 $work/bdec_${mode}_again.sdc
proc sdc_commands {file} {
  set channel [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
  close $channel
  return $lines
}
set written [sdc_commands $handoff/sdc/bdec_$mode.sdc]
set again   [sdc_commands $work/bdec_${mode}_again.sdc]
if {$written ne $again} {
  error "bdec_$mode.sdc does not read back as written (see $work/bdec_${mode}_again.sdc)"
}
set counts {}
foreach command {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path set_input_delay set_output_delay create_clock} {
  lappend counts "$command [llength [lsearch -all -regexp $written "^$command\\s"]]"
}
puts "sdc $mode: reads back unchanged, [join $counts {, }]"

if {$mode eq "func"} {
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format end -digits 3
    report_checks -path_delay min -scenes $corner -format end -digits 3
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -scenes slow_1p08V_125C -digits 3
}
puts "netlist and constraints $mode: pass"
