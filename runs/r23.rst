r23: port-clock balancing that holds the window below a late flop that cannot move
==================================================================================

Run r23 takes the placement of r22 (the RTL of commit 3f81ac8, with rounding
to nearest and ties away from zero, and mode shift leaving ``scan_en``
free) and runs the flow of commit f4d32c0 from the clock tree on, at 8
threads. The one change to the flow is in the port-clock balancing
(``flow/lib/skew.tcl``): a late port flip-flop that cannot move up its
branch now holds the window's upper edge, and the early flip-flops are
delayed to within 15 ps below it instead of below the mean (``doc/flow.rst``).
In r22 the step had left ``u_prior_store.in_sof`` 42.4 ps after the mean on
the estimate, and the own port-skew check failed at SS (``runs/r22.rst``).

The stages ran as single stock-flow steps (``make orfs-do-cts``,
``orfs-do-5_1_grt``, the routing steps, ``do-eco``, ``orfs-do-finish`` and
``orfs-do-gds``) in a copy of r22's build folder through placement, because
r22's synthesis stamp holds the hash of an earlier ``design.json`` (its
bench list only), and ``make final`` would have redone synthesis and
placement for it. The views, own checks and sign-off run were started with
their own targets, which do not run the flow.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r22
     - r23
   * - clock tree
     - port clocks -15.0 to +42.4 ps of their mean on the estimate, 10
       delay cells; setup -13.0 ps, hold +29.5 ps after legalization;
       121,794 cells; 24 minutes for the script
     - port clocks -14.1 to +16.6 ps (592.5 to 623.2 ps, mean 606.6 ps), 48
       delay cells in three rounds; setup -31.1 ps, hold +25.8 ps after
       legalization; 121,852 cells; 28 minutes for the script
   * - global route
     - overflow 0, 13.50%, 872,619 um; setup +5.0 ps, hold +35.0 ps after
       repair; clock slack +2.2 ps at the end; 122,470 cells
     - overflow 0, 13.50%, 872,733 um; setup +5.1 ps, hold +35.0 ps after
       repair (437 hold buffers); clock slack -15.8 ps at the end; 122,556
       cells
   * - detailed route
     - 28,698 markers after the first pass, 0 at the end, 43.5 minutes;
       680,774 um, 1,144,861 vias
     - 28,294 after the first pass, 0 at the end, 37.7 minutes, 20.1 GB
       peak; 680,917 um, 1,145,527 vias
   * - ECO
     - setup -9.5 to +6.1 ps in one round, hold +19.4 ps; 111 swaps
     - setup -26.9 to +5.1 ps in two rounds, hold +19.4 ps; 196 swaps; two
       drivers over the ECO's own slew limit of 304 ps, none over Liberty's
       320 ps

The run took 117 minutes from the tree to the GDS; r22's later stages ran
beside it for its first 80 minutes.

Views and own checks
--------------------

``make do-views check-views check-models NUM_CORES=6`` (8 minutes) wrote the
views; ``check-views`` and ``check-models`` passed (the models within 0.01 ps
of the flat port slack at both corners; the raw models were optimistic by
up to 207.6 ps at SS and 113.6 ps at FF). The die is 556.956 x 140.67 um
(r20: 556.74 x 140.94). The LEF and the four timing models were committed
(3d9e2d4) before the sign-off run. The shift SDC of the views has no case
analysis, so it hands off the timing of ``scan_en``. ``make -k own-checks
NUM_CORES=4`` passed every check on the final database:

.. code-block:: text

   port registers 127 at slow: insertion min 518.1 mean 545.8 max 567.7 ps, skew 49.6 ps
   port skew pass at slow
   port registers 127 at fast: insertion min 314.7 mean 332.6 max 346.5 ps, skew 31.8 ps
   port skew pass at fast
   core 554.796 x 138.510 um, starting utilization 53.00%, now 94.49%
   SLVT 7647 of 122457 cells (6.2%)
   check_floorplan: passed
   FOUR-STATE PASS
   scan flops: 16260 in the netlist, 16260 in chains
   SCAN SHIFT PASS
   trunk clk, rule clk_trunk: 17.4 um (M3 0.0 um, M4 0.4 um, M5 0.0 um, M6 17.0 um)
   trunk net13244, rule clk_trunk: 124.3 um (M2 0.3 um, M3 0.1 um, M4 0.1 um, M5 0.6 um, M6 123.1 um, M7 0.1 um)
   trunk net13243, rule clk_trunk: 114.9 um (M2 0.2 um, M3 0.0 um, M4 0.2 um, M5 10.2 um, M6 104.3 um)

The port flops lie from -27.7 to +21.9 ps of their mean at SS after routing
(r22: up to +43.7 ps).

.. image:: r23-final.png

Sign-off run
------------

``make signoff-run NUM_CORES=8 SIGNOFF_OUT=build/signoff-r23
SIGNOFF_ARGS=--record`` (signoff 1.6d, commit 3d9e2d4) was stopped after 27
checks, once the two failures below were known and run r24 had been made
for the second. Checks that had passed: lock, rebuilt, design, bench, size,
structure, placement, coverage, equiv, grid, macros, lvs, electrical,
parasitics, slack (36 of 36), corners, exceptions, constrained, sdc, power,
ir, routing and gatesim; frozen and antenna had nothing to judge. Not run:
rtl, drc, mutants, levels, goals, faults, record.

.. code-block:: text

   FAIL  crossings    4 of 5 items passed
         fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.meta_q (clk)
   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/SS/clk: 0.055149 ns (at most 0.05), u_prior_store.in_valid$_SDFF_PN0_/CLK at 0.5296, mean 0.4744; 21 of 127 port registers over

The crossing is the reset synchroniser, which the configuration listed for
mode func only; with ``scan_en`` free, mode shift has it too. The entry now
names both modes (a6b0321), and ``signoff run --only crossings`` passed on
the same database. A second whole run with that entry was stopped after a
few minutes, because it would fail on port skew again.

The port skew is measured from the mean clock arrival of all registers
(474.4 ps at SS), while the tree stage balances the port flops about their
own mean. The delay cells that held the window below ``in_sof`` moved the
port flops' mean to about 45 ps after the registers' mean, and 21 of them
ended more than 50 ps after it. The own check, which judges the port flops
against their own mean, passed. Run r24 speeds the port-clock delay cells
by an ECO round on this routed database.
