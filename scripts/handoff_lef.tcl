# ==============================================================================
# handoff_lef.tcl: raw abstract and TopMetal2 shapes of the block
# ==============================================================================

# The abstract from OpenROAD has the outline, every pin with its shapes and
# whole-layer obstructions. Those cover the pins too, and TopMetal2 as a
# whole, so handoff_lef.py replaces them from the shapes written here.
set raw_lef    $::env(HANDOFF_RAW_LEF)
set shape_file $::env(HANDOFF_SHAPES)

read_db build/flow/6_final.odb
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $raw_lef

# ------------------------------------------------------------------------------
# Shapes for the obstructions
# ------------------------------------------------------------------------------

# One line a shape: kind, net or pin, layer, box in database units
set channel [open $shape_file w]
puts $channel "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $channel "die - - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $channel "pin [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# Signals end on TopMetal1, which sign-off holds, so the supply's special
# wires are the only shapes on TopMetal2. Via enclosures there lie inside
# the straps and are left out.
set topmetal2 [[[ord::get_db] getTech] findLayer TopMetal2]
set supply_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $topmetal2} {
        puts $channel "wire [$net getName] TopMetal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr supply_shapes
      }
    }
  }
}
close $channel

if {!$supply_shapes} {
  error "no supply shapes on TopMetal2"
}
puts "handoff_lef: $supply_shapes supply shapes on TopMetal2"
