# ==============================================================================
# handoff_check_lef.tcl: abstract LEF against the final database
# ==============================================================================

set lef_file $::env(HANDOFF_LEF)

read_db build/flow/6_final.odb
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

if {![file exists $lef_file]} {
  error "missing $lef_file"
}
read_lef $lef_file
set master [[ord::get_db] findMaster bdec]
if {$master eq "NULL"} {
  error "$lef_file has no macro bdec"
}

# ------------------------------------------------------------------------------
# Outline and pins
# ------------------------------------------------------------------------------

set faults {}
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "SIZE [$master getWidth] x [$master getHeight] against the die [$die dx] x [$die dy]"
}
puts [format "outline %.2f x %.2f um, class %s" [expr {double([$master getWidth]) / $micron}] \
  [expr {double([$master getHeight]) / $micron}] [$master getType]]

proc boxes_of {boxes} {
  lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

set checked 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set pin [$master findMTerm $name]
  if {$pin eq "NULL"} {
    lappend faults "pin $name is missing"
    continue
  }
  set expected_use [expr {[$term getSigType] in {POWER GROUND} ? [$term getSigType] : "SIGNAL"}]
  if {[$pin getSigType] ne $expected_use} {
    lappend faults "pin $name has USE [$pin getSigType], expected $expected_use"
  }
  set expected {}
  foreach bpin [$term getBPins] {
    lappend expected {*}[boxes_of [$bpin getBoxes]]
  }
  set found {}
  foreach mpin [$pin getMPins] {
    lappend found {*}[boxes_of [$mpin getGeometry]]
  }
  if {[lsort $expected] ne [lsort $found]} {
    lappend faults "pin $name has shapes {$found}, the database {$expected}"
  }
  incr checked
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  lappend faults "[llength [$master getMTerms]] pins against [llength [$block getBTerms]] ports"
}
foreach supply {VDD VSS} {
  set pin [$master findMTerm $supply]
  if {$pin ne "NULL"} {
    puts "supply pin $supply: USE [$pin getSigType], [llength [$pin getMPins]] shapes on [lsort -unique [lmap mpin [$pin getMPins] {[[lindex [$mpin getGeometry] 0] getTechLayer] getName}]]"
  }
}
puts "pins: $checked of [llength [$block getBTerms]] ports match the database in use, layer and shape"

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

set obstructed [dict create]
foreach box [$master getObstructions] {
  dict incr obstructed [[$box getTechLayer] getName]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {![dict exists $obstructed $layer]} {
    lappend faults "no obstruction on $layer"
  } else {
    puts [format "obstruction %-10s %4d rectangles" $layer [dict get $obstructed $layer]]
  }
}

if {[llength $faults]} {
  error "abstract LEF faults: [join $faults {; }]"
}
puts "abstract LEF: pass"
