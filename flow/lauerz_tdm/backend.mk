# Settings read from the clock tree on (stage inputs of cts, groute, droute
# and final only). Times in ps.

# clock tree
# The stock CTS step's timing repair is replaced by one that reads the SDC
# again first, since the port budgets follow the tree (clock.tcl).
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl
export BLOCK_SDC              = $(SDC_FILE)
# The SRAMs stay on the clock for the tree builder, which balances them
# with the clock gates. -balance_levels evens the depth below the gates.
# -apply_ndr none: by default the builder gives each tree's root net its
# double-spacing rule. In run r4 that put a rule on 579 nets, and the roots
# of 58 gated trees met near the middle of the band, where 33 of the last
# 34 router markers sat (runs/r4.rst). Only the trunk keeps a rule
# (clock.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -apply_ndr none \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# timing repair, at SS and FF (CORNERS)
# The margins cover the difference between the flow's parasitics and the
# sign-off extraction. At 15 ps, run r5 missed hold by 3.2 ps on scan
# inputs. At 20 ps, the tightest endpoints at FF in run r17 lost 15 ps from
# global route to sign-off, mostly as skew between tree branches with
# different numbers of buffers, since the estimate gives clock nets up to
# 1.6 times their extracted capacitance. The SRAMs' own 50 ps of hold is in
# their Liberty view.
export HOLD_SLACK_MARGIN  = 35
export SETUP_SLACK_MARGIN = 5
export TNS_END_PERCENT    = 100
# No buffer removal in the setup repair of the tree stage and of global
# route. In run r19 the repair at global route removed 40 buffers, and two
# placement buffers' 32 loads came to hang on one BUFx5 at 420 ps of slew,
# which the swap-only ECO cannot mend and the repair_design ahead of it no
# longer sees (runs/r19.rst).
export SKIP_BUFFER_REMOVAL = 1

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export SKIP_REPORT_METRICS          = 1

# reports
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl
