r25: make signoff from a clean checkout of 5e46a7d
====================================================

Run r25 is the release run: a fresh clone of commit 5e46a7d, with
``build/`` linked to an empty folder, and one command,
``make signoff SIGNOFF_ARGS=--record`` (eight threads, signoff 1.6d). It
took 196.7 minutes on 15 cores, the first 22 beside CI on 39d4651:

.. code-block:: text

   synthesis and floorplan       7 min
   placement                    40 min
   clock tree stage             21 min
   global route                 20 min
   detailed route and fill      35 min
   ECO and final stage          11 min
   views, check-views, check-models   13 min
   own checks                   11 min
   sign-off run                 40 min
   make signoff: exit 0

Equal to the staged run r24
---------------------------

Run r24 was built in stages (r22's placement, r23's tree stage to routing,
r24's ECO and final stage). Run r25 rebuilds every stage from committed
files, and its databases compare with those of the staged runs as follows
(md5 of the result files; the GDS by KLayout's ``LayoutDiff``):

.. code-block:: text

   1_2_yosys.v, 2_floorplan.odb, 3_place.odb, 3_place.sdc    equal to r22's
   4_cts.odb                                                 equal to r23's
   5_1_grt.odb    bytes differ from r23's; its DEF and its log, apart from run times, are equal
   5_2_route.odb, 5_route.odb, 6_final.odb, 6_final.v        equal to r24's
   6_final.spef   equal to r24's but for the *DATE line
   6_final.gds    the same layout as r24's (252 cells); the bytes differ in time stamps

The figures of r24's records therefore hold for r25, and r24's layout
picture (``r24-final.png``) is r25's too.

Views and own checks
--------------------

``make signoff`` wrote the views first: ``check-views`` passed, and
``check-models`` timed 446 port checks through the calibrated models
within 0.01 ps of the flat block at SS and FF (raw models optimistic by up
to 204.7 ps at SS and 112.5 ps at FF). The sign-off command's ``rebuilt``
found the built LEF and four timing models equal to the committed ones.
The own checks passed with r24's figures:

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

.. code-block:: text

   figures: bench_frame_cycles=39446 synth_cells=99725 die_area_um2=78347 core_area_um2=76845 cell_area_um2=17700 wire_length_um=6.8092e+05 power_mw=88.111 period_ns=1 setup_slack_ns=0.005144 hold_slack_ns=0.019416 timed_endpoints=82845 exceptions=3 excepted_endpoints=4 max_delays_ns=1
   SIGNOFF PASS lauerz_tdm: 29 passed; not applicable: frozen, antenna, levels, faults, record

``lock`` passed (the clone sits beside the locked limits). The run wrote
``runs/signoff.csv`` (``--record``) with the same content as the committed
file. Items read out of the run's ``report.json``:

.. code-block:: text

   clocks    port_skew/func/SS  49.442 ps (at most 50), u_prior_store.second_q[0][24], mean 474.4 ps
             port_skew/func/TT  37.033 ps, u_packer.ext_pass[0], mean 356.4 ps
             port_skew/func/FF  32.292 ps, u_packer.fifo_count[0], mean 290.1 ps
             port_skew/shift    89.5, 64.4 and 49.9 ps at SS, TT and FF (at most 500)
             slew/func/TT       40.157 ps (at most 60), u_ingress.rx_seed_q[21][11]; 0 of 16,262 pins over
   ir        VDD 0.987% (6.91 mV), VSS 0.957% (6.7 mV), at most 3%
   coverage  lines 99.557% (1,349 of 1,355), branches 99.235% (649 of 654)
   mutants   all 30 of 30 caught; control 19 of 20 (survivor 108, rtl/centroid_evaluator.sv:48;
             3 proved equivalent, 1 set aside)
   rtl       16,863 of 16,901 registers' next states proved, 0 differences in 64 random runs of 20,000 cycles
   drc       0 judged markers; 86,405 in 17 rules that stock blocks break too (168 of 840 windows)

Worst slack, as in r24: setup +5.1, +184.6 and +248.8 ps at SS, TT and FF
in mode func; hold +42.7, +30.6 and +19.4 ps in both modes. Power 88.1 mW
and IR drop rest on the SRAMs' typical view and stated power, so they are
estimates.
