# Clock-pin slew at TT, the corner at which the sign-off command judges it,
# on a database with a tree: placement estimate with the tree's clock wires
# on M5 (as the flow sets them), or an extraction once routed. Prints the
# worst pins with their drivers. A probe for choosing the tree's settings,
# not a check: it judges nothing.
# env: CHECK_ODB, CHECK_SDC
source flow/lib/timing.tcl
source flow/lib/clock.tcl

# The typical views sit beside the slow ones under the same names.
foreach lib $::env(SLOW_LIB_FILES) {
  set typical [string map {_SS_ _TT_} $lib]
  if {![file exists $typical]} {
    error "clock_slew_probe: no typical view $typical"
  }
  read_liberty $typical
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  annotate_extraction [file join [file dirname $::env(CHECK_ODB)] clock_slew_probe.spef]
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
puts "clock_slew_probe: [expr {$routed ? {extracted} : {placement estimate}}], typical corner"
report_clock_pin_slew 25
