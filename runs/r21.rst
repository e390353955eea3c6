r21: branch levels of the clock tree on BUFx12f (not adopted)
=============================================================

Run r21 took r20's placement through the flow of commit 38d7e38 (branch
``branch-size``, not merged), whose only change is ``-tree_buf
BUFx12f_ASAP7_75t_L`` in the tree builder's arguments
(``flow/lauerz_tdm/backend.mk``), to GDS, views (commit b0ca4e4 on the same
branch) and the whole sign-off run, at eight threads. The change answers
the clock estimate probe of r20 (``runs/r20.rst``, section Clock estimate
probe): the builder had given the branch levels above the leaves BUFx8, and
eight of those nets, each driving 8 to 19 buffers, reached 104 to 166 ps of
slew at FF after routing. The run took 88 minutes from the tree to the GDS.
The sign-off run fails on one port register's clock arrival, so r20 stays
the signed-off run and main keeps r20's flow and views.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r20
     - r21
   * - clock tree
     - 2,131 tree buffers and 186 delay buffers; port clocks 650.2 to
       689.9 ps on the estimate at SS, mean 665.0 ps, 19 delay cells; setup
       -63.5 ps, hold -48.9 ps after the repair and legalization
     - 2,131 tree buffers and 156 delay buffers; port clocks 567.2 to
       634.9 ps, mean 582.1 ps, 12 delay cells, so the late side stayed
       52.8 ps after the mean; setup -41.7 ps, hold +24.9 ps; 122,486 cells
   * - global route
     - overflow 0, 14.79%; setup +5.0 ps after repair; 674 hold buffers;
       124,668 cells
     - overflow 0, 14.76%, 944,349 um; setup -48.4 ps before and +5.0 ps
       after repair; 667 hold buffers; 123,224 cells; the stage's closing
       report gives -0.8 ps
   * - detailed route
     - 32,602 markers after the first pass, 0 at the end; 750,442 um
     - 31,977 after the first pass, 0 at the end; 748,415 um, 1,215,422
       vias
   * - ECO
     - setup -26.1 to +5.5 ps in 7 rounds; hold +10.8 ps; 148 swaps
     - setup -28.6 to +5.5 ps in 9 rounds; hold +11.6 ps, no hold round;
       one slew driver mended; 158 swaps

Sign-off run
------------

``make signoff-run NUM_CORES=8 SIGNOFF_OUT=build/signoff-r21`` on the
branch, signoff 1.6d: **SIGNOFF FAIL**, 29 checks passed, failed: clocks;
not applicable: frozen, antenna, levels, faults. The run did not write
``runs/signoff.csv``.

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 896 s
           fail port_skew/func/SS/clk: 0.052785 ns (at most 0.05),
           u_prior_store.in_sof$_DFFE_PP_/CLK at 0.5339, mean 0.4811;
           1 of 127 port registers over
   figures: bench_frame_cycles=39446 synth_cells=1.0013e+05 die_area_um2=78467
   core_area_um2=76965 cell_area_um2=17854 wire_length_um=7.4842e+05
   power_mw=88.654 period_ns=1 setup_slack_ns=0.005517 hold_slack_ns=0.011645
   timed_endpoints=66280 exceptions=4 excepted_endpoints=4 max_delays_ns=1

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r20
     - r21
   * - setup, func, SS / TT / FF
     - +5.5 / +176.6 / +251.9 ps
     - +5.5 / +179.3 / +253.7 ps
   * - hold, SS / TT / FF (both modes)
     - +13.6 / +16.7 / +10.8 ps
     - +29.5 / +23.5 / +11.6 ps
   * - port skew at SS
     - 31.8 ps
     - 52.8 ps, over the 50 ps limit
   * - cell area, wire, power
     - 17,976 um2, 750,443 um, 88.7 mW
     - 17,854 um2 (-0.7%), 748,415 um, 88.7 mW (estimates)

The own checks agree: ``check-port-skew`` fails at SS with
``u_prior_store.in_sof`` 46.6 ps after the mean of the 127 port flops (30 ps
allowed) and passes at FF; ``check-final-floorplan``, the four-state run,
the scan shift through all eight chains and the trunk report pass.
``check-views`` and ``check-models`` pass on the views.

Probes
------

``make hold-probe`` and ``make clock-rc-probe`` (FF) on r21's databases:

.. code-block:: text

   hold, twenty tightest endpoints at FF: loss from the global-route
   estimate to the extraction 14.8 to 30.2 ps (r20 16.4 to 30.6)
   u_pass_control.fifo_count[0]/SI     grt 37.87  final 11.64  loss 26.2

   clock pins, arrival, estimate minus extraction:
   median +27.0, +7.8 to +51.4 ps; range 43.6 ps (r20 47.5 ps)
   wire delay: -6.5 to +23.5 ps (r20 -13.7 to +18.5 ps)
   highest extracted load slew: 145.5 ps on clknet_3_1_0_clk_regs
   (BUFx12f, 13 loads); clknet_3_7_0_clk_regs 137.4 ps (r20 165.9 ps)

Outcome
-------

BUFx12f on the branch levels lowers the worst branch slew at FF from 166 to
146 ps and the worst wire-delay underestimate from 13.7 to 6.5 ps, needs
30 fewer delay buffers and 1,444 fewer cells, and gives 16 ps more hold at
SS and 7 ps more at TT. It does not shrink the hold loss of the tightest
endpoints at FF (14.8 to 30.2 ps against 16.4 to 30.6), so the clock tree's
estimate error is not the main part of that loss, and hold at FF gains
0.8 ps only. With the faster tree, the port-clock balancing ended with its
latest flop 52.8 ps after the mean on the estimate, in three rounds that
delayed 12 nets and advanced 9 flops; the step advances a late flop only
onto a buffer within 20 um (an open item since r8). After routing,
``u_prior_store.in_sof``, which sits alone behind its own far-sink buffer,
is 52.8 ps after the sign-off command's mean. The tree stage's log does not
name the flop that was latest on the estimate, and that it was the same
flop was not checked. The change is not adopted. Taking it up needs a
port-clock step that reaches that flop (a reach beyond 20 um, or a faster
driver for a lone far-sink buffer), then a run from the tree stage.

.. image:: r21-final.png
