# Port slack of the routed block, timed flat or through its timing model at
# one corner a session. check_models.py compares the two reports.
# env: MODEL_SIDE (flat or model), MODEL_CORNER (slow or fast), MODEL_SDC,
# MODEL_VIEWS, MODEL_REPORT, and on the model side MODEL_LATE with an optional
# MODEL_EARLY
set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set views $::env(MODEL_VIEWS)
set design lauerz_tdm

set libs [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libs {
  read_liberty $lib
}

# the model side: a chip that holds the block and wires each port straight out
if {$side eq "flat"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $views/$design.spef
} elseif {$side eq "model"} {
  # the late view times setup and the early view hold; a raw view does both
  if {[info exists ::env(MODEL_EARLY)]} {
    read_liberty -max $::env(MODEL_LATE)
    read_liberty -min $::env(MODEL_EARLY)
  } else {
    read_liberty $::env(MODEL_LATE)
  }

  set netlist [open $views/$design.v]
  set text [read $netlist]
  close $netlist
  set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text]
  set names {}
  set lines {}
  set connections {}
  foreach {all direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  if {![llength $names]} {
    error "no port declarations in $views/$design.v"
  }
  set chip $::env(OBJECTS_DIR)/${design}_chip.v
  set wrapper [open $chip w]
  puts $wrapper "module ${design}_chip ([join $names {, }]);"
  puts $wrapper [join $lines \n]
  puts $wrapper "  $design u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_lef $::env(TECH_LEF)
  read_lef $views/$design.lef
  read_verilog $chip
  link_design ${design}_chip
} else {
  error "unknown side $side"
}

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# the model's arcs carry the block's own variation
if {$side eq "model"} {
  set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
  set_timing_derate -late 1.0 -cell_delay [get_cells u_block]
}

# The flat port budgets start at a reference register near the mean clock
# arrival, late for setup and early for hold. Through the model they start at
# the clock port.
set late 0.0
set early 0.0
set reference [get_ports clk]
if {$side eq "flat"} {
  set reference [lindex [at_mean_arrival clk] end]
  set late [get_property $reference arrival_max_rise]
  set early [get_property $reference arrival_min_rise]
}

# worst slack of the paths that start (inputs) or end (outputs) at the port
# with a rise or a fall
proc port_slack {port direction delay edge} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1]
  }
  if {![llength $paths]} {
    return none
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

set report [open $::env(MODEL_REPORT) w]
puts $report "side $side corner $corner"
puts $report "reference [get_full_name $reference] late [format %.2f $late] early [format %.2f $early]"
foreach port [concat [all_inputs] [all_outputs]] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set direction [get_property $port direction]
  set line "port [get_full_name $port] $direction"
  foreach check {setup hold} delay {max min} {
    foreach edge {rise fall} {
      append line " ${check}_$edge [port_slack $port $direction $delay $edge]"
    }
  }
  puts $report $line
}
puts $report "end"
close $report
puts "port slack of the $side side at the $corner corner in $::env(MODEL_REPORT)"
