# clock arrival at the registers on the data ports' paths
#
# Port budgets count from the mean arrival at these registers, so each must
# lie near that mean. The tree builder balances them only coarsely: the
# registers behind a clock gate arrive late and the gates themselves early.

proc skew_clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# registers reached from a port through combinational cells
proc skew_port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(sym_|pri_|ext_|scan_in|scan_out)} $name]} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[skew_clock_iterm $inst] ne ""} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc skew_clock_pin {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set mterm [[skew_clock_iterm $inst] getMTerm]
  return [get_pins "[get_full_name [sta::find_instance $inst_name]]/[$mterm getName]"]
}

proc skew_arrivals {registers} {
  set arrivals {}
  foreach name $registers {
    set arrival [get_property [skew_clock_pin $name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at $name"
    }
    dict set arrivals $name $arrival
  }
  return $arrivals
}

proc skew_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# insert_buffer -load_pins crashed on a single clock pin, so the delay
# cells are made in the database
proc skew_insert_buffer {net iterms master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set index [incr ::skew_buffer_count]
  set inst [odb::dbInst_create $block $master port_clock_delay_$index]
  set load_net [odb::dbNet_create $block port_clock_delay_net_$index]
  $load_net setSigType CLOCK

  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $iterms]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING

  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $load_net
}

# Delay the early flip-flops, and move the late ones up their branch, until
# none lies more than WINDOW ps from the mean of the port flip-flops. Clock gates on port paths are not delayed and
# not counted: the registers behind a gate arrive its own delay after it,
# 60 to 90 ps at SS.
proc skew_delay_to_mean {registers window buffer_cell delay_cell rounds parasitics} {
  set block [ord::get_db_block]
  set flops {}
  foreach name $registers {
    if {![string match ICG* [[[$block findInst $name] getMaster] getName]]} {
      lappend flops $name
    }
  }

  for {set round 1} {$round <= $rounds} {incr round} {
    {*}$parasitics
    set arrivals [skew_arrivals $flops]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    # late flops move one buffer up their branch, behind the same gate
    set advanced {}
    set stuck {}
    foreach name $flops {
      set arrival [dict get $arrivals $name]
      if {$arrival <= $mean + $window} {
        continue
      }
      set iterm [skew_clock_iterm [$block findInst $name]]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      # a flop behind one of this step's own delay cells overshot, and is
      # not moved back
      set buffer [$driver getInst]
      if {[string match port_clock_delay* [$buffer getName]]} {
        continue
      }
      lappend stuck $arrival
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      # The net above must be driven by a buffer near the flop. In run r6
      # one flop moved onto a net whose driver stood 127 um away, and in
      # r7 flops moved onto the output of a clock gate (an x1 cell) 97 um
      # away; their clock pins' slew reached 150 to 175 ps at TT, against 60.
      set upstream [[$buffer findITerm A] getNet]
      set source [$upstream getFirstOutput]
      if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$block findInst $name] getLocation] flop_x flop_y
      lassign [[$source getInst] getLocation] source_x source_y
      if {abs($flop_x - $source_x) + abs($flop_y - $source_y) > $::skew_advance_reach} {
        continue
      }
      $iterm disconnect
      $iterm connect $upstream
      lappend advanced $name
      set stuck [lrange $stuck 0 end-1]
    }

    # A late flop that cannot move holds the upper edge of the window, so
    # the early side is delayed to within WINDOW below it instead. In run
    # r22 u_prior_store.in_sof sat behind a far-register buffer 54 um from
    # the next buffer up, and stayed 42 ps after the mean on the estimate.
    set low [expr {$mean - $window}]
    if {[llength $stuck]} {
      set low [expr {max($low, [tcl::mathfunc::max {*}$stuck] - $window)}]
    }
    set groups {}
    foreach name $flops {
      if {[dict get $arrivals $name] < $low && $name ni $advanced} {
        set iterm [skew_clock_iterm [$block findInst $name]]
        dict lappend groups [[$iterm getNet] getName] $iterm
      }
    }

    if {![dict size $groups] && ![llength $advanced]} {
      break
    }
    dict for {net iterms} $groups {
      set cell [expr {[llength $iterms] > 2 ? $buffer_cell : $delay_cell}]
      skew_insert_buffer [$block findNet $net] $iterms $cell
    }
    puts [format "port clocks round %d: mean %.1f ps, %d nets delayed below %.1f ps, %d flops advanced, %d late held" \
      $round $mean [dict size $groups] $low [llength $advanced] [llength $stuck]]
  }

  {*}$parasitics
  set values [dict values [skew_arrivals $flops]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "port clocks: %d flip-flops from %.1f to %.1f ps, mean %.1f ps, %d delay cells" \
    [llength $flops] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
    [expr {[info exists ::skew_buffer_count] ? $::skew_buffer_count : 0}]]
}

# hold margin on the paths from the given input ports
#
# Where the worst hold slack of a port's paths, over the loaded corners, is
# below MARGIN ps, a delay cell goes between the port's net and all of its
# loads, near them. ROUNDS bounds the cells a port gets. Returns the number
# of cells inserted. The cells are placed at the loads' centre and need a
# legalisation afterwards.
proc pad_port_hold {ports margin delay_cell rounds parasitics} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_cell]
  if {$master eq "NULL"} {
    error "pad_port_hold: no cell $delay_cell"
  }
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    {*}$parasitics
    set padded 0
    foreach port [get_ports $ports] {
      set name [get_full_name $port]
      set slack [get_property $port slack_min]
      if {![string is double -strict $slack]} {
        error "pad_port_hold: no hold slack at $name"
      }
      if {$slack >= $margin} {
        continue
      }
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {![llength $loads]} {
        error "pad_port_hold: $name drives no cell"
      }
      set x 0
      set y 0
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set index [incr ::port_hold_count]
      set inst [odb::dbInst_create $block $master port_hold_delay_$index]
      set load_net [odb::dbNet_create $block port_hold_net_$index]
      $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
      $inst setPlacementStatus PLACED
      $inst setSourceType TIMING
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $load_net
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $load_net
      puts [format "port hold round %d: %s at %.1f ps, delay cell %s" $round $name $slack [$inst getName]]
      incr padded
    }
    incr inserted $padded
    if {!$padded} {
      break
    }
  }
  {*}$parasitics
  foreach port [get_ports $ports] {
    set slack [get_property $port slack_min]
    puts [format "port hold: %s %.1f ps" [get_full_name $port] $slack]
  }
  return $inserted
}
