# Timing ECO on the routed database by threshold-voltage swaps only. Cells of
# the three flavours share their layout, so no wire changes and the database
# needs no routing again. Writes 5_route.odb in place of the unrepaired copy.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# The SPEF goes in ahead of the SDC, whose port budgets take their
# reference from the clock arrivals at the time it is read. In run r7 the
# other order put the reference 60 ps early, and the ECO read hold on the
# scan inputs 10 ps worse than the sign-off command.
foreach corner [get_scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns

# The margins are for the difference between this extraction and the
# sign-off command's.
set setup_margin 5
set hold_margin 5
set swaps 0

# The worst slack comes from a path search. After replace_cell on this
# annotated database, sta::worst_slack_cmd read setup -1,938 ps in run r9's
# trial while the worst path had +6.4 ps, and the database read again had
# +5.3 ps.
proc worst {path_delay} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $path_delay -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  if {![llength $slacks]} {
    error "eco: no $path_delay path found"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc endpoint_hold {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return [get_property $pin slack_min]
}

proc vt_twin {inst step} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavor] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

# data-path cells of the worst paths, registers included
# The database keeps the escaped names of array flops (seed_i\[133\]), so
# instances are looked up through the timer's own handle, not by name. Until
# run r10 a lookup by name lost every such flop.
proc path_insts {path_delay slack count} {
  set block [ord::get_db_block]
  set found {}
  foreach path [find_timing_paths -path_delay $path_delay -slack_max $slack \
                  -group_path_count $count -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

proc swap_cell {inst master} {
  replace_cell [get_cells [get_full_name [sta::find_instance [$inst getName]]]] \
    [lindex [get_lib_cells */$master] 0]
  incr ::swaps
}

# port clocks: faster flavour on the tree stage's port-clock delay cells
# ahead of a port flop that arrives more than port_late (40 ps) after the mean
# clock arrival of the registers at any corner, the mean and the arrivals as
# the sign-off command's SDC helper measures them. The sign-off command
# holds every port register to 50 ps of that mean. In run r23 the tree
# stage had balanced the port flops about their own mean, which lay 45 ps
# after the registers' mean at SS, and 21 of them ended 50.0 to 55.1 ps
# after it.
source flow/lib/skew.tcl
set port_late 40.0
set port_flops {}
foreach name [skew_port_registers] {
  set inst [[ord::get_db_block] findInst $name]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend port_flops [sta::get_full_name [skew_clock_pin $name]]
  }
}
proc port_clock_delays {pin_name} {
  set found {}
  set inst [sta::sta_to_db_inst [[get_pins $pin_name] instance]]
  set iterm [skew_clock_iterm $inst]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match port_clock_delay* [[$driver getInst] getName]]} {
      return $found
    }
    lappend found [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
}
for {set round 1} {$round <= 4} {incr round} {
  lassign [::clock_arrival::measure clk] clock_name pins means
  set by_name {}
  dict for {pin corners} $pins {
    dict set by_name [sta::get_full_name $pin] $corners
  }
  set late {}
  set worst_late -1e9
  foreach pin_name $port_flops {
    if {![dict exists $by_name $pin_name]} {
      error "eco: no clock arrival at $pin_name"
    }
    set corners [dict get $by_name $pin_name]
    dict for {corner time} $corners {
      set offset [expr {[sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $means $corner]]}]
      set worst_late [expr {max($worst_late, $offset)}]
      if {$offset > $port_late} {
        dict set late $pin_name 1
      }
    }
  }
  set cells {}
  foreach pin_name [dict keys $late] {
    foreach inst [port_clock_delays $pin_name] {
      dict set cells [$inst getName] $inst
    }
  }
  set count 0
  foreach inst [dict values $cells] {
    set twin [vt_twin $inst 1]
    if {$twin ne ""} {
      swap_cell $inst $twin
      incr count
    }
  }
  puts [format "port clock round %d: latest port flop %.1f ps after the mean, %d over %.0f ps, %d cells faster" \
    $round $worst_late [dict size $late] $port_late $count]
  if {!$count} {
    break
  }
}

# setup: faster flavour on the failing paths
# In run r15 the tenth round still gained 0.8 ps and stopped 2.9 ps short
# of the margin.
for {set round 1} {$round <= 20 && [worst max] < $setup_margin} {incr round} {
  set count 0
  foreach inst [path_insts max $setup_margin 500] {
    set twin [vt_twin $inst 1]
    if {$twin ne ""} {
      swap_cell $inst $twin
      incr count
    }
  }
  puts "setup round $round: $count cells faster, setup [worst max]"
  if {!$count} {
    break
  }
}

# hold: slower flavour on the failing paths, where setup keeps its margin
set setup_floor 40
for {set round 1} {$round <= 10 && [worst min] < $hold_margin} {incr round} {
  set count 0
  foreach inst [path_insts min $hold_margin 200] {
    set twin [vt_twin $inst -1]
    set output [lindex [get_pins -quiet -of_objects [get_cells [get_full_name [sta::find_instance [$inst getName]]]] \
      -filter "direction == output"] 0]
    if {$twin eq "" || $output eq "" || [get_property $output slack_max] < $setup_floor} {
      continue
    }
    swap_cell $inst $twin
    incr count
  }
  puts "hold round $round: $count cells slower, hold [worst min], setup [worst max]"
  if {!$count} {
    break
  }
}

# hold, second pass: cells under the setup floor are tried one at a time and
# kept slower only where the worst setup slack keeps its margin. In run r9 a
# scan path from a flop's QN straight to the next SI pin stayed 6.8 ps short
# at SS, because the launching flop had less than 40 ps of setup slack. The
# paths are read into names first, since a swap frees the path objects.
for {set round 1} {$round <= 4 && [worst min] < $hold_margin} {incr round} {
  set block [ord::get_db_block]
  set failing {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                  -group_path_count 100 -endpoint_path_count 1] {
    set names {}
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if {$inst ne "NULL"} {
        lappend names [$inst getName]
      }
    }
    lappend failing [get_full_name [get_property $path endpoint]] $names
  }

  set count 0
  set tried 0
  foreach {endpoint names} $failing {
    foreach name [lsort -unique $names] {
      if {[endpoint_hold $endpoint] >= $hold_margin} {
        break
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set twin [vt_twin $inst -1]
      if {$twin eq ""} {
        continue
      }
      set master [[$inst getMaster] getName]
      set before [endpoint_hold $endpoint]
      incr tried
      swap_cell $inst $twin
      if {[worst max] < $setup_margin || [endpoint_hold $endpoint] <= $before} {
        swap_cell $inst $master
        incr ::swaps -2
        continue
      }
      incr count
    }
  }
  puts "hold trial round $round: $count of $tried cells kept slower, hold [worst min], setup [worst max]"
  if {!$count} {
    break
  }
}

# slew: faster flavour on the drivers of nets over a limit 5% under
# Liberty's 320 ps. In run r7, 7 pins were 1.5 ps over at FF.
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
set_max_transition 304 [current_design]
for {set round 1} {$round <= 3} {incr round} {
  # The report is caught as a string; an error in it stops the script, so
  # that a failed report does not read as no violations.
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -violators} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    error "eco: slew report failed: $message"
  }
  set drivers {}
  set ports 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s.*VIOLATED} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      if {[get_ports -quiet $pin_name] eq ""} {
        error "eco: slew report names no pin or port: $line"
      }
      incr ports
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
    }
  }
  set count 0
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set twin [vt_twin $inst 1]
    if {$twin ne ""} {
      swap_cell $inst $twin
      incr count
    }
  }
  puts "slew round $round: [dict size $drivers] drivers over the limit, $count faster, $ports ports over"
  if {!$count} {
    break
  }
}
puts "eco: $swaps threshold-voltage swaps"

# A net that no swap brings under Liberty's limit stops the stage. In run
# r19 a 32-load net stayed at 420 ps behind an SLVT buffer, and only the
# sign-off command's electrical check found it.
set_max_transition 320 [current_design]
sta::redirect_string_begin
set failed [catch {report_check_types -max_slew -violators} message]
set report [sta::redirect_string_end]
if {$failed} {
  error "eco: slew report failed: $message"
}
set over [regexp -all -line {VIOLATED} $report]
if {$over} {
  puts $report
  error "eco: $over slew violations over Liberty's 320 ps"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: setup [worst max] ps, hold [worst min] ps"
report_checks -path_delay min -format full_clock_expanded
