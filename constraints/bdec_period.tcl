# ============================================================================
# bdec_period.tcl: target clock periods of the speed grade
# ============================================================================

# The speed grade is set in one place, the target periods of the design
# description in the folder above this one.
set ::bdec_design_description \
  [file join [file dirname [file dirname [file normalize [info script]]]] design.json]

proc bdec_target_period {port} {
  set channel [open $::bdec_design_description r]
  set text [read $channel]
  close $channel
  set pattern "\"port\":\\s*\"$port\",\\s*\"period_ns\":\\s*\[0-9.\]+,\\s*\"target_ns\":\\s*(\[0-9.\]+)\\s*\}"
  if {![regexp $pattern $text -> period]} {
    error "no target period of $port in $::bdec_design_description"
  }
  return $period
}
