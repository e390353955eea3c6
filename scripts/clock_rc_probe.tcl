# Clock arrival and slew at every pin of every clock net at one corner, on the
# global-route estimate or on the final extraction, one line per pin:
#   net D|L pin arrival slew master
# (D the net's driver, L a load; arrival and slew are the late rise values
# in ps). scripts/clock_rc_compare.py sets the two stages side by side. A
# probe for the flow's parasitic estimate of the clock nets, not a check: it
# judges nothing.
# env: PROBE_STAGE (grt or final), PROBE_CORNER (slow or fast), PROBE_REPORT,
# CHECK_SDC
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
  error "clock_rc_probe: unknown stage $stage"
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(PROBE_REPORT) w]
set nets 0
set pins 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "clock_rc_probe: no timing pin $name"
    }
    set kind [expr {[$iterm isOutputSignal] ? "D" : "L"}]
    puts $report [format "%s %s %s %.3f %.3f %s" [$net getName] $kind $name \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
      [[$inst getMaster] getName]]
    incr pins
  }
}
close $report
if {!$nets} {
  error "clock_rc_probe: no clock net"
}
puts "clock_rc_probe: $stage $corner, $nets clock nets, $pins pins in $::env(PROBE_REPORT)"
