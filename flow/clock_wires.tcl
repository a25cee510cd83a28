# ============================================================================
# clock_wires.tcl: clock net wiring across an ECO round
# ============================================================================

# Clock nets are the nets of the timed clock network, from the clk and fe_clk
# ports to every register and macro clock pin, and every net that the
# database marks as a clock net.
proc clock_net_names {} {
  set names [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set names [$net getName] 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set names [$net getName] 1
    }
  }
  if {[dict size $names] == 0} {
    error "no clock net found"
  }
  return [dict keys $names]
}

# Every entry of a net's wire as stored, opcode and value. The values hold
# coordinates and the database numbers of vias and pins, which an unchanged
# wire keeps from one stage database to the next.
proc wire_tokens {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set tokens {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend tokens [$wire getOpcode $index] [$wire getData $index]
  }
  return $tokens
}

# The pins of a net with the master, place and orientation of their cells
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [join [list [$inst getName]/[[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]] :]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# One row for each clock net: name, wire token count, wire checksum and pin
# checksum. A net without wire has a count of 0.
proc clock_wire_table {} {
  set block [ord::get_db_block]
  set table [dict create]
  foreach name [clock_net_names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock net $name is not in the database"
    }
    set tokens [wire_tokens $net]
    dict set table $name [list [llength $tokens] [zlib crc32 [join $tokens]] [zlib crc32 [join [net_pins $net]]]]
  }
  return $table
}

proc write_clock_wire_table {table file} {
  set channel [open $file w]
  puts $channel "net\twire_tokens\twire_crc\tpins_crc"
  dict for {name row} $table {
    puts $channel [join [list $name {*}$row] \t]
  }
  close $channel
}

proc read_clock_wire_table {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne "net\twire_tokens\twire_crc\tpins_crc"} {
    error "$file is not a clock wire table"
  }
  set table [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 1]]} {
      error "unreadable line in $file: $line"
    }
    dict set table [lindex $fields 0] [lrange $fields 1 3]
  }
  if {[dict size $table] == 0} {
    error "$file lists no clock net"
  }
  return $table
}

# A clock net may change its wire only where the round edited it on purpose:
# a net that is new or gone, or one whose pins, cell masters or cell places
# changed, which is every net that a round reroutes. Returns the nets that
# changed otherwise, and prints the counts.
proc unexpected_clock_wires {before after label} {
  set edited 0
  set rewired 0
  set unexpected {}
  foreach name [lsort [dict keys [dict merge $before $after]]] {
    if {![dict exists $before $name] || ![dict exists $after $name]} {
      incr edited
      continue
    }
    lassign [dict get $before $name] count_before wire_before pins_before
    lassign [dict get $after $name] count_after wire_after pins_after
    if {$pins_before ne $pins_after} {
      incr edited
      if {$count_before != $count_after || $wire_before ne $wire_after} {
        incr rewired
      }
      continue
    }
    if {$count_before != $count_after || $wire_before ne $wire_after} {
      lappend unexpected $name
    }
  }
  puts "$label: [dict size $after] clock nets, $edited edited on purpose ($rewired of them with new wire), [llength $unexpected] with new wire that were not edited"
  foreach name $unexpected {
    puts "$label: clock net $name changed wire without an edit"
  }
  return $unexpected
}

proc check_clock_wires {before after label} {
  set unexpected [unexpected_clock_wires $before $after $label]
  if {[llength $unexpected]} {
    error "$label: [llength $unexpected] clock nets changed wire without an edit"
  }
}

# ----------------------------------------------------------------------------
# Held clock wires
# ----------------------------------------------------------------------------

# The detailed router rips up and reroutes any net in a window that it
# repairs, clock trunks too. A held net therefore becomes a special net for
# the routing, with its wire copied shape by shape into special wires, which
# the router keeps as fixed shapes. The wire itself is set aside and put
# back afterwards.
proc hold_nets {names} {
  set block [ord::get_db_block]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held [dict create]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $special_wire $via $x $y NONE
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        # The router takes a special wire's width from its narrow side,
        # which must be even.
        if {$x1 - $x0 >= $y1 - $y0} {
          set direction $::odb::dbSBox_HORIZONTAL
          incr y1 [expr {($y1 - $y0) % 2}]
        } else {
          set direction $::odb::dbSBox_VERTICAL
          incr x1 [expr {($x1 - $x0) % 2}]
        }
        odb::dbSBox_create $special_wire [$shape getTechLayer] $x0 $y0 $x1 $y1 NONE $direction
      }
    }
    $wire detach
    $net setSpecial
    # The router checks the guides of every net against its pins, and a
    # special net has no pins for it, so it stopped with DRT-0218 on the
    # held nets' guides.
    $net clearGuides
    dict set held $name $wire
  }
  puts "held wires of [dict size $held] nets"
  return $held
}

proc release_nets {held} {
  set block [ord::get_db_block]
  dict for {name wire} $held {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      error "held net $name was wired by the router"
    }
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    $wire attach $net
  }
}
