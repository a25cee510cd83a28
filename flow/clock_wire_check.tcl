# ============================================================================
# clock_wire_check.tcl: clock nets rewired without an edit
# ============================================================================

# Usage: tclsh flow/clock_wire_check.tcl BEFORE.tsv AFTER.tsv
source [file join [file dirname [info script]] clock_wires.tcl]

if {[llength $argv] != 2} {
  puts stderr "usage: clock_wire_check.tcl BEFORE.tsv AFTER.tsv"
  exit 2
}
lassign $argv before_file after_file
if {[catch {
  check_clock_wires [read_clock_wire_table $before_file] [read_clock_wire_table $after_file] \
    "[file rootname [file tail $before_file]] to [file rootname [file tail $after_file]]"
} message]} {
  puts stderr "FAIL: $message"
  exit 1
}
puts "PASS"
