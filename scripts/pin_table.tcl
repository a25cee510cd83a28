# ============================================================================
# pin_table.tcl: pin and tap tables from the final database
# ============================================================================

set database build/flow/6_final.odb
if {[info exists ::env(PIN_TABLE_DATABASE)]} {
  set database $::env(PIN_TABLE_DATABASE)
}
if {![file exists $database]} {
  error "pin table: database $database not found"
}
read_db $database

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

proc microns {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# Microns as the documents print them (1,234.56)
proc microns_text {value} {
  set text [format %.2f $value]
  while {[regsub {^(-?[0-9]+)([0-9]{3})} $text {\1,\2} text]} {}
  return $text
}

# ----------------------------------------------------------------------------
# Pin boxes
# ----------------------------------------------------------------------------

# A pin counts for the edge that its box touches. A box that touches no
# edge, or two, stops the script, since the table would be wrong.
proc pin_edge {box} {
  global die
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[llength $edges] != 1} {
    set corner "([microns [$box xMin]], [microns [$box yMin]])"
    error "pin table: the box at $corner touches [llength $edges] die edges"
  }
  return [lindex $edges 0]
}

proc pin_box {term} {
  set pins [$term getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "pin table: [$term getName] has [llength $pins] pins, one box each expected"
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}

set directions {INPUT in OUTPUT out INOUT inout}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# One row for each port, and one for each bus with the range of its pins.
set ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set bit  ""
  regexp {^(.*)\[([0-9]+)\]$} [$term getName] -> name bit
  set box    [pin_box $term]
  set edge   [pin_edge $box]
  set layer  [[$box getTechLayer] getName]
  set x      [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set size   "[microns_text [microns [$box getDX]]] x [microns_text [microns [$box getDY]]]"
  set entry  [list $bit $x $y]
  if {[dict exists $ports $name]} {
    lassign [dict get $ports $name] old_direction old_edge old_layer old_size
    if {$old_edge ne $edge || $old_layer ne $layer || $old_size ne $size} {
      error "pin table: the pins of bus $name differ in edge, layer or size"
    }
    dict lappend ports $name $entry
  } else {
    dict set ports $name [list [dict get $directions [$term getIoType]] $edge $layer $size $entry]
  }
}

set rows {}
dict for {name fields} $ports {
  set bits [lassign $fields direction edge layer size]
  set bits [lsort -real -index 2 $bits]
  lassign [lindex $bits 0] low_bit low_x low_y
  lassign [lindex $bits end] high_bit - high_y
  if {[llength $bits] == 1} {
    set label $name
    set place "x [microns_text $low_x], y [microns_text $low_y]"
  } else {
    set indices [lsort -integer [lmap bit $bits { lindex $bit 0 }]]
    set label   [format "%s\[%d:%d\]" $name [lindex $indices end] [lindex $indices 0]]
    set span    "y [microns_text $low_y] to [microns_text $high_y]"
    set place   "x [microns_text $low_x], $span (\[$low_bit\] to \[$high_bit\])"
  }
  lappend rows [list $edge $low_y "``$label``" $direction $edge $layer $size $place]
}
set rows [lsort -real -index 1 $rows]
set rows [concat [lsearch -all -inline -index 0 $rows west] [lsearch -all -inline -index 0 $rows east] \
  [lsearch -all -inline -not -regexp -index 0 $rows {^(west|east)$}]]

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

set taps {}
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "pin table: the database has no $name pin"
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set edge [pin_edge $box]
      set x    [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set span "x [microns_text [microns [$box xMin]]] to [microns_text [microns [$box xMax]]],\
        y [microns_text [microns [$box yMin]]] to [microns_text [microns [$box yMax]]]"
      lappend taps [list $x "``$name``" [dict get $directions [$term getIoType]] $edge \
        [[$box getTechLayer] getName] [microns_text $x] $span]
    }
  }
}
set taps [lsort -real -index 0 $taps]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# reStructuredText simple tables, each column as wide as its widest entry
proc table_line {widths fields} {
  return [string trimright [join [lmap width $widths field $fields { format %-*s $width $field }] " "]]
}

proc print_table {header rows} {
  set widths [lmap title $header { string length $title }]
  foreach row $rows {
    set widths [lmap width $widths field $row { expr {max($width, [string length $field])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  puts $rule
  puts [table_line $widths $header]
  puts $rule
  foreach row $rows {
    puts [table_line $widths $row]
  }
  puts $rule
}

puts "Signal pins of $database"
puts ""
print_table {Pin Dir Edge Layer Size {Centre, um}} [lmap row $rows { lrange $row 2 end }]
puts ""
puts "Supply taps of $database"
puts ""
print_table {Pin Dir Edge Layer {Centre x} {Box, um}} [lmap tap $taps { lrange $tap 1 end }]
