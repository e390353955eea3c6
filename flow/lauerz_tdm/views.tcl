# Hand-off views of the routed block, one corner a session. With both
# corners loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, which would hide hold misses at the chip level.
# env: VIEW (liberty, sdc or lef), VIEW_CORNER (slow or fast), VIEW_SDC,
# VIEW_FILE
set view $::env(VIEW)
set corner $::env(VIEW_CORNER)

set libs [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  exit
}

# same extraction as the final report's
read_spef $::env(RESULTS_DIR)/6_final.spef

# The timing view leaves out the SDC's driving cell. write_timing_model
# counts it into every arc from an input, the clock port's too, and the
# chip's own drivers are timed at the chip level.
if {$view eq "liberty"} {
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

switch $view {
  liberty {
    set suffix [dict get [dict create slow ss fast ff] $corner]
    write_timing_model -library_name lauerz_tdm_$suffix -cell_name lauerz_tdm $::env(VIEW_FILE)

    # read back by the timer, with a pin for every port
    read_liberty $::env(VIEW_FILE)
    set ports [get_ports *]
    foreach port $ports {
      set name [get_full_name $port]
      if {![llength [get_lib_pins -quiet lauerz_tdm_$suffix/lauerz_tdm/$name]]} {
        error "timing model lauerz_tdm_$suffix has no pin $name"
      }
    }
    puts "timing model lauerz_tdm_$suffix read back: a pin for each of [llength $ports] ports"
  }
  sdc {
    write_sdc -no_timestamp $::env(VIEW_FILE)
  }
  default {
    error "unknown view $view"
  }
}
