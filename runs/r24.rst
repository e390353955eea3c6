r24: r23 with a port-clock round in the ECO
===========================================

Run r24 takes r23's routed database (``5_3_fillcell.odb``, in a copy of
r23's build folder) and runs the ECO stage of commit 33e2c98 and the final
stage again (``make do-eco``, ``orfs-do-finish`` and ``orfs-do-gds``, 12
minutes at 8 threads). The ECO's new first round measures the clock
arrival of every port flop and the mean arrival of all registers with the
sign-off SDC helper (``::clock_arrival::measure``), and swaps each of the
tree stage's port-clock delay cells ahead of a flop more than 40 ps after
that mean to a faster flavour. Swaps keep the cells' layout, so no wire
changes (``flow/lauerz_tdm/eco.tcl``, ``doc/flow.rst``).

.. code-block:: text

   port clock round 1: latest port flop 55.1 ps after the mean, 47 over 40 ps, 15 cells faster
   port clock round 2: latest port flop 49.4 ps after the mean, 21 over 40 ps, 0 cells faster
   setup round 1: 187 cells faster, setup 3.325007
   setup round 2: 7 cells faster, setup 5.143663
   slew round 1: 2 drivers over the limit, 2 faster, 0 ports over
   slew round 2: 2 drivers over the limit, 0 faster, 0 ports over
   eco: 211 threshold-voltage swaps
   eco: setup 5.143663 ps, hold 19.416218 ps

The first round's 55.1 ps equals what r23's sign-off run measured at SS.
After the second round no port-clock delay cell ahead of a late flop has a
faster flavour left, so the 40 ps aim is not reached, and the latest flop
stays 0.6 ps inside the sign-off command's 50 ps. The setup and slew rounds
made as many swaps as in r23, with the same slack.

Views and own checks
--------------------

``make do-views check-views check-models NUM_CORES=6`` wrote the views and
both checks passed (raw models optimistic by up to 204.7 ps at SS and 112.5
ps at FF). The LEF equals r23's; the four timing models changed and were
committed (e066817) before the sign-off run. ``make -k own-checks
NUM_CORES=4`` on the final database:

.. code-block:: text

   port registers 127 at slow: insertion min 518.1 mean 542.8 max 563.3 ps, skew 45.2 ps
   port skew pass at slow
   port registers 127 at fast: insertion min 314.7 mean 331.7 max 344.2 ps, skew 29.5 ps
   port skew pass at fast
   core 554.796 x 138.510 um, starting utilization 53.00%, now 94.49%
   SLVT 7662 of 122457 cells (6.3%)
   FOUR-STATE PASS
   SCAN SHIFT PASS
   trunk clk, rule clk_trunk: 17.4 um (M3 0.0 um, M4 0.4 um, M5 0.0 um, M6 17.0 um)
   trunk net13244, rule clk_trunk: 124.3 um (M2 0.3 um, M3 0.1 um, M4 0.1 um, M5 0.6 um, M6 123.1 um, M7 0.1 um)
   trunk net13243, rule clk_trunk: 114.9 um (M2 0.2 um, M3 0.0 um, M4 0.2 um, M5 10.2 um, M6 104.3 um)

Sign-off run
------------

``make signoff-run NUM_CORES=8 SIGNOFF_OUT=.../signoff-r24
SIGNOFF_ARGS="--record -D work=<r24's build folder>"`` (signoff 1.6d, commit
e066817) took 45 minutes, the last 26 beside CI:

.. code-block:: text

   figures: bench_frame_cycles=39446 synth_cells=99725 die_area_um2=78347 core_area_um2=76845 cell_area_um2=17700 wire_length_um=6.8092e+05 power_mw=88.111 period_ns=1 setup_slack_ns=0.005144 hold_slack_ns=0.019416 timed_endpoints=82845 exceptions=3 excepted_endpoints=4 max_delays_ns=1
   SIGNOFF PASS lauerz_tdm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst slack by mode and corner (``timing/*/*/sta.tsv``): setup +5.1, +184.6
and +248.8 ps at SS, TT and FF in mode func, +957.9, +971.1 and +979.1 ps in
mode shift; hold +42.7, +30.6 and +19.4 ps in both modes. Mode shift, with
``scan_en`` free, times 82,845 endpoints in all (r20: 66,280). DRC: 0
judged markers, 86,405 in 17 rules that stock blocks break too (168 of 840
windows). ``rtl``: 38 of 51,003 compare points rest on 20,000 random cycles,
the rest proved. Mutants: survivor 108 (``rtl/centroid_evaluator.sv:48``),
the known unobservable one. The per-corner port skew, clock-pin slew, IR
drop and coverage percentages were not read out of the run's reports.

Clock estimate probe
--------------------

``make clock-rc-probe PROBE_CORNER=fast`` and ``PROBE_CORNER=slow``, with
``WORK`` naming r24's build folder, run after the sign-off run: the
global-route database is r23's (r24 starts from it), the final one r24's,
so port flops behind the ECO's 15 swapped delay cells carry the swap in
their figure too.

.. code-block:: text

   corner  register and clock-gate clock pins      SRAM clock pins
           (16,535), estimate minus extraction
   FF      median +27.3 ps, +14.4 to +45.0 ps       +28.3 to +38.3 ps (symbol store),
                                                    +52.4 and +86.8 ps (prior store)
   SS      median +43.2 ps, +25.0 to +67.6 ps       +43.4 to +54.9 ps (symbol store),
                                                    +73.4 and +102.3 ps (prior store)

   first branch net13243, its loads: FF +11.5 to +14.1 ps, SS +16.5 to +19.2 ps
   wire delay, FF: median +0.4 ps, -5.4 to +61.2 ps over 20,280 loads
   highest extracted load slew, FF: 210.2 ps (estimate 348.2) on clknet_leaf_46_clk,
     a BUFx12f driving 3 loads, among them u_prior_store.g_macro[1] clk

As on r20, the estimate makes the whole tree late, mostly in common
through the trunk, and the far prior-store SRAM clock pins carry the
largest errors. The registers' median error equals r20's at FF (+27.3
against +27.4 ps).

.. image:: r24-final.png
