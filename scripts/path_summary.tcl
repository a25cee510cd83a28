# ============================================================================
# path_summary.tcl: path, hold, slack and clock tables from the sessions
# ============================================================================

package require json

# The scope is all, with sign-off's report, or clock, for the clock
# sessions alone.
set scope [lindex $argv 0]
if {$scope eq "all"} {
  lassign $argv scope out report_file
  set runs [lrange $argv 3 end]
} elseif {$scope eq "clock"} {
  lassign $argv scope out
  set runs [lrange $argv 2 end]
} else {
  error "usage: path_summary.tcl all OUT REPORT RUNS... or path_summary.tcl clock OUT RUNS..."
}
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set uncertainty  {max 0.3 min 0.05}
set tolerance    0.005
set modes        {func shift bist}
set clocks       {clk fe_clk}
set classes      {register macro}

# Sessions that the scope expects, each exactly once
set clock_runs {}
set slack_runs {}
foreach mode $modes {
  foreach corner {slow typical fast} {
    lappend clock_runs ${mode}_${corner}_clock
  }
  foreach corner {slow fast} {
    foreach source {signoff flow} {
      lappend slack_runs ${mode}_${corner}_$source
    }
  }
}
set expected [expr {$scope eq "all" ? [concat $slack_runs $clock_runs] : $clock_runs}]
if {[lsort $runs] ne [lsort $expected]} {
  set missing [lmap run $expected {expr {$run in $runs ? [continue] : $run}}]
  set unexpected [lmap run $runs {expr {$run in $expected ? [continue] : $run}}]
  error "the sessions given are not those of scope $scope: missing {$missing}, unexpected {$unexpected}"
}

# ----------------------------------------------------------------------------
# Session data
# ----------------------------------------------------------------------------

# Fields of each kind of line, after the kind itself
set fields {
  session 3  spef 5  worst 2  role 5  path 17  macro_pin 4  macro_inputs 3  insertion 6  end 0
  database 1  extraction 2  annotation 3  arrival 6  unclocked 2
}

set sessions {}
foreach run $runs {
  set file $out/sessions/$run.tsv
  if {![file readable $file]} {
    error "missing file $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set number 0
  set ended 0
  set record [dict create spef {} worst {} role {} path {} macro_pin {} macro_inputs {} insertion {} \
    database {} extraction {} annotation {} arrival {} unclocked {}]
  foreach line $lines {
    incr number
    set words [split $line "\t"]
    set kind [lindex $words 0]
    if {![dict exists $fields $kind] || [llength $words] != [dict get $fields $kind] + 1 || $ended} {
      error "$file:$number: unparsed line: $line"
    }
    if {$kind eq "end"} {
      set ended 1
    } elseif {$kind eq "session"} {
      if {[join [lrange $words 1 end] _] ne $run} {
        error "$file:$number: the session is not $run"
      }
    } else {
      dict lappend record $kind [lrange $words 1 end]
    }
  }
  if {!$ended} {
    error "$file: no end line"
  }
  dict set sessions $run $record
}

proc session {mode corner source} {
  dict get $::sessions ${mode}_${corner}_$source
}

proc worst {mode corner source side} {
  foreach row [dict get [session $mode $corner $source] worst] {
    if {[lindex $row 0] eq $side} {
      return [lindex $row 1]
    }
  }
  error "${mode}_${corner}_$source has no worst $side slack"
}

# STA-1648 and STA-1650 counts of both reads of a session's SPEF
proc warnings {run} {
  set counts {}
  foreach row [dict get $::sessions $run spef] {
    lassign $row pass first_id first second_id second
    lappend counts "$pass [expr {$first + $second}]"
  }
  return $counts
}

set faults {}

proc finish {} {
  global faults runs
  foreach fault $faults {
    puts "path report: $fault"
  }
  if {[llength $faults]} {
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Session times
# ----------------------------------------------------------------------------

set times {}
foreach run $runs {
  set file $out/sessions/$run.time
  if {![file readable $file]} {
    error "missing file $file"
  }
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {![regexp "^[string map {_ \\_} $run] (\[\\d.\]+) s\$" $text -> seconds]} {
    error "$file: unparsed time: $text"
  }
  dict set times $run $seconds
}
set channel [open $out/session_times.txt w]
puts $channel [format "%-22s %9s" session seconds]
foreach run $runs {
  puts $channel [format "%-22s %9.1f" $run [dict get $times $run]]
}
close $channel
set longest [lindex [lsort -real -stride 2 -index 1 -decreasing $times] 0]
puts [format "path report: %d sessions, %.0f s in all, longest %s at %.0f s" [llength $runs] \
  [tcl::mathop::+ {*}[dict values $times]] $longest [dict get $times $longest]]

# ----------------------------------------------------------------------------
# Clock arrival by mode, clock, corner and class
# ----------------------------------------------------------------------------

# Rows of one kind in a clock session, each expected exactly once
proc clock_row {run kind key} {
  global faults
  set found [lsearch -all -inline -exact -index 0 [dict get $::sessions $run $kind] $key]
  if {[llength $found] != 1} {
    lappend faults "$run: [llength $found] $kind lines for $key, not 1"
    return ""
  }
  return [lindex $found 0]
}

set extraction_files {slow 6_final_slow.spef typical 6_final.spef fast 6_final_fast.spef}
set databases {}
set table {}
set unclocked_table {}
foreach mode $modes {
  foreach corner {slow typical fast} {
    set run ${mode}_${corner}_clock
    set record [dict get $sessions $run]
    foreach kind {database extraction annotation} {
      if {[llength [dict get $record $kind]] != 1} {
        lappend faults "$run: [llength [dict get $record $kind]] $kind lines, not 1"
      }
    }
    lappend databases [lindex [dict get $record database] 0 0]
    lassign [lindex [dict get $record extraction] 0] spef scale
    if {[file tail $spef] ne [dict get $extraction_files $corner]} {
      lappend faults "$run: read $spef, not [dict get $extraction_files $corner]"
    }
    lassign [lindex [dict get $record annotation] 0] - sink_nets bare
    if {![string is integer -strict $sink_nets] || $sink_nets < 1 || $bare ne "0"} {
      lappend faults "$run: $bare of $sink_nets nets into clock pins without parasitics"
    }
    set passes [lsort [lmap row [dict get $record spef] {lindex $row 0}]]
    if {$passes ne {after before}} {
      lappend faults "$run: SPEF reads {$passes}, not before and after"
    }
    foreach note [warnings $run] {
      if {[lindex $note 1] != 0} {
        lappend faults "$run: [lindex $note 1] SPEF names not found in the design ([lindex $note 0] the constraints)"
      }
    }
    foreach row [dict get $record arrival] {
      if {[lindex $row 0] ni $clocks || [lindex $row 1] ni $classes} {
        lappend faults "$run: arrival of an unexpected clock or class: $row"
      }
    }
    foreach row [dict get $record unclocked] {
      if {[lindex $row 0] ni $classes} {
        lappend faults "$run: unexpected class of unclocked pins: $row"
      }
    }
    foreach clock $clocks {
      foreach class $classes {
        set found [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 [dict get $record arrival] $clock] $class]
        # In shift, test_mode holds every macro enable low, so the gates of
        # the fe_clk macro ports stay shut and no fe_clk edge reaches a macro.
        set expected [expr {$mode eq "shift" && $clock eq "fe_clk" && $class eq "macro" ? 0 : 1}]
        if {[llength $found] != $expected} {
          lappend faults "$run: [llength $found] arrival lines of $clock at $class clock pins, not $expected"
          continue
        }
        if {!$expected} {
          continue
        }
        set row [lindex $found 0]
        lassign $row - - pins earliest mean latest
        if {![string is integer -strict $pins] || $pins < 1 ||
            ![string is double -strict $earliest] || ![string is double -strict $mean] || ![string is double -strict $latest] ||
            $earliest > $mean || $mean > $latest} {
          lappend faults "$run: unparsed or unordered arrival: $row"
          continue
        }
        dict set table $mode $clock $corner $class [list $pins $earliest $mean $latest]
      }
    }
    foreach class $classes {
      set row [clock_row $run unclocked $class]
      if {$row ne "" && ![string is integer -strict [lindex $row 1]]} {
        lappend faults "$run: unparsed unclocked count: $row"
      }
      dict set unclocked_table $mode $corner $class [lindex $row 1]
    }
  }
}
set databases [lsort -unique $databases]
if {[llength $databases] != 1} {
  lappend faults "the clock sessions read [llength $databases] databases: $databases"
}

# A class holds the same pins at every corner of a mode.
dict for {mode by_clock} $table {
  dict for {clock by_corner} $by_clock {
    foreach class $classes {
      set counts [lsort -unique [lmap corner [dict keys $by_corner] {
        expr {[dict exists $by_corner $corner $class] ? [lindex [dict get $by_corner $corner $class] 0] : [continue]}
      }]]
      if {[llength $counts] > 1} {
        lappend faults "$mode $clock $class: pin counts differ between corners ($counts)"
      }
    }
  }
}

set lines {}
lappend lines "Clock arrival (ns) at the register and macro clock pins, from the final stage's"
lappend lines "extraction of [lindex $databases 0]"
lappend lines "(6_final_slow.spef, 6_final.spef at typical, 6_final_fast.spef). Earliest is the"
lappend lines "smallest early-derated arrival and latest the largest late-derated one, with the"
lappend lines "derates of the constraints. Mean is the average over the pins of each pin's"
lappend lines "midpoint between the two. Clock gates are left out."
lappend lines ""
lappend lines [format "%-6s %-7s %-8s %-9s %6s %9s %9s %9s" mode clock corner class pins earliest mean latest]
foreach mode $modes {
  foreach clock $clocks {
    foreach corner {slow typical fast} {
      foreach class $classes {
        if {![dict exists $table $mode $clock $corner $class]} {
          lappend lines [format "%-6s %-7s %-8s %-9s %6s %9s %9s %9s" $mode $clock $corner $class - - - -]
          continue
        }
        lappend lines [format "%-6s %-7s %-8s %-9s %6d %9.4f %9.4f %9.4f" $mode $clock $corner $class \
          {*}[dict get $table $mode $clock $corner $class]]
      }
    }
  }
}
lappend lines ""
lappend lines "Register and macro clock pins that no rising edge of either clock reaches,"
lappend lines "by mode and corner."
lappend lines ""
lappend lines [format "%-6s %-8s %9s %9s" mode corner registers macros]
foreach mode $modes {
  foreach corner {slow typical fast} {
    lappend lines [format "%-6s %-8s %9s %9s" $mode $corner \
      [dict get $unclocked_table $mode $corner register] [dict get $unclocked_table $mode $corner macro]]
  }
}
set channel [open $out/clock_arrival.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

if {$scope eq "clock"} {
  finish
  puts "path report: [llength $runs] clock sessions, every mode, clock, corner and class present"
  exit 0
}

# ----------------------------------------------------------------------------
# Sign-off's own figures
# ----------------------------------------------------------------------------

if {![file readable $report_file]} {
  error "missing file $report_file"
}
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
set figures [dict get $report figures]
set items {}
foreach item [dict get $report checks slack items] {
  # Sign-off's items on the pending list (pending/ROLE/MODE/CORNER) judge the
  # list, not a slack, and are printed apart. Run 44's report held two.
  if {[string match pending/* [dict get $item name]]} {
    puts "pending list item [dict get $item name]: [dict get $item text]"
    continue
  }
  if {![regexp {^([a-z_]+)/(\w+)/(\w+)$} [dict get $item name] -> role mode corner]} {
    error "unparsed sign-off item [dict get $item name]"
  }
  if {$role eq "pulse_width"} {
    continue
  }
  # A failed item adds the count of missing endpoints after a semicolon.
  if {![regexp {^(-?[\d.]+) ns \(at least 0\), (\S+) to (\S+?)(; \d+ of \d+ endpoints miss, by [\d.]+ ns in all)?$} \
          [dict get $item text] -> slack start finish]} {
    error "unparsed sign-off item text: [dict get $item text]"
  }
  dict set items $role/$mode/$corner [list $slack $start $finish]
}

# ----------------------------------------------------------------------------
# Worst slack against sign-off
# ----------------------------------------------------------------------------

set channel [open $out/slack.txt w]
set spef_notes {}
foreach run $slack_runs {
  lassign [split $run _] mode corner source
  lappend spef_notes [format "%-20s %s" $run [join [warnings $run] ", "]]
  if {$source eq "signoff" && [string map {"before " "" "after " ""} [join [warnings $run]]] ne "0 0"} {
    lappend faults "$run: SPEF names not found in the design"
  }
}
puts $channel "Worst slack (ns) by mode and corner, final database, with the final stage's own"
puts $channel "extraction (flow) and sign-off's extraction (signoff), against sign-off's report."
puts $channel "SPEF names not found (STA-1648 and STA-1650) in each read of each session:"
foreach note $spef_notes {
  puts $channel "  $note"
}
puts $channel ""
puts $channel [format "%-6s %-5s %-6s %9s %9s %9s %9s %9s" mode corner check flow signoff difference report agreement]
foreach mode {func shift bist} {
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set flow    [worst $mode $corner flow $side]
      set signoff [worst $mode $corner signoff $side]
      set key ${check}_slack_${mode}_[dict get $corner_names $corner]_ns
      if {![dict exists $figures $key]} {
        error "sign-off's report has no figure $key"
      }
      set figure [dict get $figures $key]
      set apart [expr {$signoff - $figure}]
      if {abs($apart) > $tolerance} {
        lappend faults "$mode $corner $check: [format %.4f $signoff] ns here, [format %.4f $figure] ns in sign-off's report"
      }
      puts $channel [format "%-6s %-5s %-6s %9.4f %9.4f %+9.4f %9.4f %+9.4f" \
        $mode $corner $check $flow $signoff [expr {$flow - $signoff}] $figure $apart]
    }
  }
}

puts $channel ""
puts $channel "The same by check, on sign-off's extraction, against each item of sign-off's report."
puts $channel ""
puts $channel [format "%-6s %-5s %-13s %9s %9s %9s  %s" mode corner check signoff report agreement endpoint]
foreach mode {func shift bist} {
  foreach corner {slow fast} {
    foreach row [dict get [session $mode $corner signoff] role] {
      lassign $row side role slack start finish
      set key $role/$mode/[dict get $corner_names $corner]
      if {[dict exists $items $key]} {
        set figure [lindex [dict get $items $key] 0]
        if {abs($slack - $figure) > $tolerance} {
          lappend faults "$key: $slack ns here, $figure ns in sign-off's report"
        }
        set apart [format %+9.4f [expr {$slack - $figure}]]
        set figure [format %9.4f $figure]
      } else {
        set figure [format %9s -]
        set apart [format %9s -]
      }
      puts $channel [format "%-6s %-5s %-13s %9.4f %s %s  %s" $mode $corner $role $slack $figure $apart $finish]
    }
  }
}
close $channel

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

proc write_paths {file title side cases} {
  global uncertainty faults
  set channel [open $file w]
  puts $channel $title
  puts $channel "Levels count the cells after the launch. Skew is the capture clock's arrival less"
  puts $channel "the launch clock's, CRPR the pessimism removed, check the library's setup or hold"
  puts $channel "time and OCV the slack that the 5% derates take. Times in ns."
  foreach {mode corner} $cases {
    puts $channel ""
    puts $channel "$mode at $corner"
    puts $channel [format "%2s %8s %6s %7s %7s %7s %7s %7s %7s %7s %7s  %s" \
      # slack levels cell wire launch capture skew crpr uncert check ocv "start -> end"]
    set rows [dict get [session $mode $corner signoff] path]
    if {![llength $rows]} {
      lappend faults "$mode $corner: no paths"
    }
    foreach row $rows {
      lassign $row row_side rank slack start finish role start_kind depth cell wire launch capture skew crpr unc check ocv
      if {$row_side ne $side} {
        continue
      }
      if {abs($unc - [dict get $uncertainty $side]) > 0.002} {
        lappend faults "$mode $corner path $rank: the parts leave $unc ns of uncertainty"
      }
      puts $channel [format "%2d %8.4f %6d %7.4f %7.4f %7.4f %7.4f %7.4f %7.4f %7.4f %7.4f %7.4f  %s -> %s (%s)" \
        $rank $slack $depth $cell $wire $launch $capture $skew $crpr $unc $check $ocv $start $finish $role]
    }
  }
  close $channel
}

write_paths $out/worst_setup.txt "Five worst setup paths at the slow corner, sign-off's extraction." max {func slow bist slow}
write_paths $out/worst_hold.txt  "Five worst hold paths at the fast corner, sign-off's extraction." min {func fast shift fast bist fast}

# ----------------------------------------------------------------------------
# Hold at the macro inputs
# ----------------------------------------------------------------------------

set channel [open $out/macro_hold.txt w]
puts $channel "Hold slack (ns) at the macro input pins at the fast corner, sign-off's extraction."
puts $channel "Pins held constant by a mode's case analysis have no path and are not listed."
foreach mode {func shift bist} {
  set record [session $mode fast signoff]
  lassign [lindex [dict get $record macro_inputs] 0] macros inputs timed
  set pins [lsort -real -index 2 [dict get $record macro_pin]]
  # Test mode holds every macro input in scan shift.
  if {![llength $pins] && $mode ne "shift"} {
    lappend faults "$mode: no timed macro input"
  }
  puts $channel ""
  puts $channel "$mode: $timed of $inputs input pins of $macros macros timed"
  puts $channel ""
  puts $channel "Worst 20 pins"
  puts $channel [format "  %-8s %-18s %8s  %s" macro pin slack start]
  foreach row [lrange $pins 0 19] {
    lassign $row macro pin slack start
    puts $channel [format "  %-8s %-18s %8.4f  %s" [lindex [split $macro /] 0] $pin $slack $start]
  }

  set by_macro {}
  set by_group {}
  foreach row $pins {
    lassign $row macro pin slack start
    set group [regsub {\[\d+\]$} $pin ""]
    if {![dict exists $by_macro $macro]} {
      dict set by_macro $macro $row
    }
    if {![dict exists $by_group $group]} {
      dict set by_group $group [list $row 0]
    }
    dict set by_group $group [list [lindex [dict get $by_group $group] 0] [expr {[lindex [dict get $by_group $group] 1] + 1}]]
  }
  puts $channel ""
  puts $channel "Minimum per macro"
  puts $channel [format "  %-8s %-18s %8s" macro pin slack]
  foreach macro [lsort [dict keys $by_macro]] {
    lassign [dict get $by_macro $macro] name pin slack
    puts $channel [format "  %-8s %-18s %8.4f" [lindex [split $macro /] 0] $pin $slack]
  }
  puts $channel ""
  puts $channel "Worst per pin group over all macros"
  puts $channel [format "  %-14s %5s %8s  %s" group pins slack at]
  foreach group [lsort [dict keys $by_group]] {
    lassign [dict get $by_group $group] row count
    lassign $row macro pin slack
    puts $channel [format "  %-14s %5d %8.4f  %s" $group $count $slack [lindex [split $macro /] 0]/$pin]
  }
}
close $channel

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------

set channel [open $out/clock_insertion.txt w]
puts $channel "Clock arrival (ns) at the register and macro clock pins in the functional mode,"
puts $channel "sign-off's extraction, midway between the early and late arrival. Clock gates"
puts $channel "are left out."
puts $channel ""
puts $channel [format "%-7s %-5s %-9s %6s %8s %8s %8s" clock corner sinks pins min mean max]
foreach corner {slow fast} {
  set rows [lsort [dict get [session func $corner signoff] insertion]]
  if {[llength $rows] != 4} {
    lappend faults "func $corner: [llength $rows] clock and sink groups, not 4"
  }
  foreach row $rows {
    lassign $row clock kind count minimum mean maximum
    puts $channel [format "%-7s %-5s %-9s %6d %8.4f %8.4f %8.4f" $clock $corner $kind $count $minimum $mean $maximum]
  }
}
close $channel

finish
puts "path report: [llength $runs] sessions, sign-off's extraction agrees with sign-off within $tolerance ns"
