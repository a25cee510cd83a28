# ==============================================================================
# handoff_common.tcl: shared steps of the hand-off sessions
# ==============================================================================

# Sign-off writes its SPEF with | as the divider, because a few cloned clock
# nets carry a / in their names. The divider is set from the file for the
# read and put back afterwards.
proc read_signoff_spef {spef {corner ""}} {
  if {![file exists $spef]} {
    error "missing parasitics $spef"
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider eq ""} {
    error "$spef has no divider line"
  }
  sta::set_path_divider $divider
  sta::redirect_string_begin
  set failed [catch {
    if {$corner eq ""} {
      read_spef $spef
    } else {
      read_spef -corner $corner $spef
    }
  } result]
  set messages [sta::redirect_string_end]
  sta::set_path_divider /
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  if {[regexp {STA-\d+} $messages]} {
    error "read_spef $spef: [lindex [split [string trim $messages] \n] 0]"
  }
  puts "read $spef[expr {$corner eq "" ? "" : " at corner $corner"}]"
}

# Every warning while the constraints are read is an error here.
proc read_sdc_checked {sdc} {
  if {![file exists $sdc]} {
    error "missing constraints $sdc"
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  if {[regexp {STA-\d+} $messages]} {
    error "read_sdc $sdc: [lindex [split [string trim $messages] \n] 0]"
  }
  puts "read $sdc"
}

# A header comment ahead of a written file
proc prepend_comment {source target marker lines} {
  set channel [open $source]
  set body [read $channel]
  close $channel
  set channel [open $target w]
  foreach line $lines {
    puts $channel [string trimright "$marker $line"]
  }
  puts $channel ""
  puts -nonewline $channel $body
  close $channel
}

# The clock tree builder escapes the slashes in the names that it makes under
# a kept module (clknet_0_u_di3\/input_clk). The netlist writes them plain,
# and so does sign-off's SPEF, so the session renames them to match.
proc plain_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  puts "plain_names: $renamed names without escaped slashes"
}
