source flow/lib/clock.tcl

# trunk rule
# Twice the spacing on the trunk's layers. ASAP7's width tables admit no
# double width (M6: 32 nm, then 160 nm), so the rule keeps the default width.
create_ndr -name clk_trunk \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
  -width   {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
# The trunk's buffers come from repair_design ahead of the tree, so their
# nets are signal nets, and the global router gave them no clock layers: in
# run r6 the second trunk net ran 290 um on M2 and 124 um on M4.
foreach net [clock_trunk_nets clk] {
  $net setSigType CLOCK
  assign_ndr -ndr clk_trunk -net [$net getName]
}
report_clock_trunk clk

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# far registers of the leaf nets
# At 45 um, the placement estimate of run r11 still gave 72 ps at TT on a
# leaf net of 12 registers spread around its buffer.
# The buffer grows with its loads: in run r14's first tree, near groups of
# 10 to 15 registers on a BUFx4 had clock-pin slews up to 88 ps at SS.
split_far_clock_sinks [expr {30 * [[ord::get_db_tech] getDbUnitsPerMicron]}] \
  {4 BUFx4_ASAP7_75t_L 8 BUFx8_ASAP7_75t_L 0 BUFx12f_ASAP7_75t_L}
global_connect
estimate_parasitics -placement

# port registers near the mean arrival
# In run r5 the last flop of one scan chain, clocked 86 ps before the mean,
# broke the 50 ps bound after routing. In run r15 a window of 30 ps here
# (-29.8 to +25.7 ps on the estimate) became -38.4 to +25.9 ps after
# routing, over the 30 ps of the port-skew check. The window of 15 ps
# leaves 15 ps for the routed clock wires.
source flow/lib/skew.tcl
set ::skew_buffer_count 0
set ::skew_advance_reach [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
skew_delay_to_mean [skew_port_registers] 15 BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L 6 \
  {estimate_parasitics -placement}

# The flow's SDC was written out before the tree, with the port delays
# counted from the ideal clock. The block's own SDC is read again so that
# they count from the register nearest the mean arrival, and only now that
# the clock nets are final: the reference register is chosen when the SDC
# is read and then kept until the ECO. In runs r12 and r13 it was read
# before the far-register step, which then moved the chosen register
# behind a new buffer; after routing it was clocked 65 ps after the
# register that the sign-off command took, so the flow saw every input's
# hold that much better than sign-off did, and scan_in[2] missed by 14 ps
# (runs/r13.rst).
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "port budgets count from [get_full_name [lindex [at_mean_arrival clk] end]]"

# The platform's *xp* pattern also bars the HB delay cells. With buffers
# alone, hold repair in trial t1 stopped at -75 ps after 6,790 of them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# scan inputs
# Each scan input reaches the SI pin of its chain's first flop directly,
# through no logic that would absorb a later shift of the reference
# register, and the ECO's swaps cannot add delay there. These paths have
# hundreds of ps of setup to spare in both modes, so they keep twice the
# flow's hold margin.
set ::port_hold_count 0
pad_port_hold {scan_in[*]} [expr {2 * $::env(HOLD_SLACK_MARGIN)}] HB4xp67_ASAP7_75t_R 3 \
  {estimate_parasitics -placement}
# Room for the router around the tree's buffers: in run r4, 156 of them
# stood within 25 x 16 um at the middle of the band, where the detailed
# router's last markers were. Two sites each side, for this legalisation
# only.
set clock_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getSourceType] == "TIMING" && \
      [regexp {^(clkbuf|clkload)} [$inst getName]]} {
    lappend clock_buffers [$inst getName]
  }
}
puts "clock tree buffers padded: [llength $clock_buffers]"
set_placement_padding -instances [get_cells $clock_buffers] -left 2 -right 2
detailed_placement
set_placement_padding -instances [get_cells $clock_buffers] -left 0 -right 0
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_pin_slew 15
