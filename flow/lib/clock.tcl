source flow/lib/floorplan.tcl

# The trunk: the nets from the clock port through single-fanout buffers to
# the first net that branches.
proc clock_trunk_nets {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets {}
  while {1} {
    lappend nets $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $nets
}

proc report_clock_trunk {port} {
  foreach net [clock_trunk_nets $port] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    set driver [$net getFirstOutput]
    set from [expr {$driver eq "NULL" ? $port : [[$driver getInst] getName]}]
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      lassign [$inst getLocation] x y
      puts [format "trunk %s: %s to %s (%s) at (%.1f, %.1f)" [$net getName] $from \
        [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
    } else {
      puts [format "trunk %s: %s to %d loads" [$net getName] $from [llength $loads]]
    }
  }
}

# Registers far from the buffer of their leaf net get a buffer of their own
# near them, one for each quadrant around the driver. The tree builder
# clusters the registers behind a clock gate loosely, and in run r9 leaf nets
# reached registers up to 117 um from their buffer, with clock-pin slews up
# to 84 ps at TT against 60.
proc split_far_clock_sinks {reach buffer_cells} {
  set block [ord::get_db_block]
  set index 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set groups {}
    set near {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # Clock gates stay where the tree put them. In run r12 a gate moved
      # behind a new buffer, and the first flop of a scan chain behind it
      # missed hold by 16 ps at FF after routing.
      # Buffers and the tree's dummy loads (BUF, INV) stay too.
      set master_name [[$inst getMaster] getName]
      if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock] || \
          [string match BUF* $master_name] || [string match INV* $master_name] || \
          [string match ICG* $master_name]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        dict lappend groups "[expr {$x > $driver_x}][expr {$y > $driver_y}]" $iterm
      } else {
        lappend near $iterm
      }
    }
    # Where a net is split, its near registers get a buffer of their own
    # too, so that the net drives buffers only. The global router gives
    # such a net the clock layers (M5 to M7) and a net to registers the
    # signal layers: in run r12 a leaf net ran about 100 um to its far
    # buffers, and a register 21 um from its driver on the way had a clock
    # slew of 61.4 ps at TT, where the estimate on M5 gave under 48 ps.
    # All registers of a split net then also sit one buffer down.
    if {[dict size $groups] && [llength $near]} {
      dict set groups near $near
    }
    dict for {quadrant iterms} $groups {
      incr index
      # BUFFER_CELLS is a list of {most_loads cell}, smallest first; the
      # last cell takes any number.
      foreach {most cell} $buffer_cells {
        if {[llength $iterms] <= $most} {
          break
        }
      }
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} {
        error "split_far_clock_sinks: no cell $cell"
      }
      set buffer [odb::dbInst_create $block $master clock_split_$index]
      set load_net [odb::dbNet_create $block clock_split_net_$index]
      $load_net setSigType CLOCK
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $load_net
        incr moved
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $load_net
    }
  }
  puts "far clock sinks: $moved registers behind $index new buffers"
}

# the registers' clock pins with the largest slew at the loaded corners,
# with the cell that drives each, and the count over 50 and 60 ps
proc report_clock_pin_slew {count} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "report_clock_pin_slew: no slew at [get_full_name $pin]"
    }
    lappend slews [list $slew $pin]
  }
  if {![llength $slews]} {
    error "report_clock_pin_slew: no register clock pins"
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over50 0
  set over60 0
  foreach item $slews {
    set slew [lindex $item 0]
    if {$slew > 50} { incr over50 }
    if {$slew > 60} { incr over60 }
  }
  puts [format "clock-pin slew: %d pins, worst %.1f ps, %d over 50 ps, %d over 60 ps" \
    [llength $slews] [lindex $slews 0 0] $over50 $over60]
  foreach item [lrange $slews 0 [expr {$count - 1}]] {
    lassign $item slew pin
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach other [get_pins -of_objects $net -filter "direction == output"] {
      set driver "[get_full_name [get_cells -of_objects $other]] ([get_property [get_cells -of_objects $other] ref_name])"
    }
    puts [format "  %6.1f ps  %s  net %s  driver %s  fanout %d" $slew [get_full_name $pin] \
      [get_full_name $net] $driver [expr {[llength [get_pins -of_objects $net]] - 1}]]
  }
}
