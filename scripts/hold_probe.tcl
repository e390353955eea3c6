# Hold of the tightest endpoints at one corner, on the global-route estimate
# or on the final extraction, with the arrival at each path's startpoint (a
# register's output, or an input's budget) and the capture clock's arrival. The final side writes its endpoints to PROBE_LIST and the
# global-route side reads them, so that both report the same paths. A probe
# for setting the flow's hold margin, not a check: it judges nothing.
# env: PROBE_STAGE (grt or final), PROBE_CORNER (slow or fast), PROBE_LIST,
# PROBE_COUNT, PROBE_REPORT, CHECK_SDC
set stage $::env(PROBE_STAGE)
set corner $::env(PROBE_CORNER)

set libs [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libs {
  read_liberty $lib
}

if {$stage eq "grt"} {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} elseif {$stage eq "final"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  error "hold_probe: unknown stage $stage"
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {$stage eq "final"} {
  set endpoints {}
  foreach worst [find_timing_paths -path_delay min -group_path_count $::env(PROBE_COUNT) -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $worst endpoint]]
  }
  set list [open $::env(PROBE_LIST) w]
  puts $list [join $endpoints \n]
  close $list
} else {
  set list [open $::env(PROBE_LIST)]
  set endpoints [split [string trim [read $list]] \n]
  close $list
}
if {![llength $endpoints]} {
  error "hold_probe: no endpoints"
}

# the capture clock is late for hold
set report [open $::env(PROBE_REPORT) w]
puts $report "endpoint slack start capture data"
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "hold_probe: no pin $name"
  }
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $paths]} {
    error "hold_probe: no hold path to $name"
  }
  set path [lindex $paths 0]

  # A pin's arrival property frees the path, so the path is read first.
  set slack [get_property $path slack]
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set clock_pin [get_property $path endpoint_clock_pin]
  if {![llength $clock_pin]} {
    error "hold_probe: no capture clock pin at $name"
  }
  set capture [get_property $clock_pin arrival_max_rise]
  puts $report [format "%s %.2f %.2f %.2f %.2f" $name $slack $start $capture \
    [expr {$arrival - $start}]]
}
close $report
puts "hold_probe: $stage $corner, [llength $endpoints] endpoints in $::env(PROBE_REPORT)"
