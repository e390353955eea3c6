r20: hold margin of 35 ps with no buffer removal in the setup repair
====================================================================

Run r20 is r19 with one more change to the flow: the setup repair of the
tree stage and of global route no longer removes buffers
(``SKIP_BUFFER_REMOVAL = 1`` in ``backend.mk``), so that it cannot merge the
loads of two placement buffers onto one driver, as it did in r19
(``runs/r19.rst``). The hold margin stays at r19's 35 ps. The run starts
from r18's placement (byte for byte that of r17, and that of the empty-build
rebuild r18) and runs from the tree on at 8 threads, on commit aa5e3f3.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r19
     - r20
   * - clock tree
     - setup repair removed 2 buffers and inserted 14; hold repair +4.7%
       area (23,345 endpoints under the margin), one endpoint left at
       -49 ps; setup -60.2 ps, hold -48.9 ps after legalization; 123,918
       cells; 25 minutes for the repair script
     - setup repair removed none and inserted 20; hold repair +4.7% area
       (23,345 endpoints under the margin), one endpoint left at -49.4 ps;
       setup -63.5 ps, hold -48.9 ps after legalization; 123,926 cells; six
       scan inputs padded; 17 minutes for the repair script
   * - global route
     - overflow 0, 14.79%; setup +5.1 ps after repair, which removed 40
       buffers; 646 hold buffers; 124,696 cells
     - overflow 0, 14.79%, 947,373 um; setup +5.0 ps after repair, which
       removed none, inserted 9 and resized 356; 674 hold buffers, every
       endpoint at 35 ps or more; 124,668 cells
   * - detailed route
     - 33,104 markers after the first pass, 0 at the end, 46 minutes
     - 32,602 after the first pass, 0 at the end, 41 minutes, 20.7 GB;
       750,442 um
   * - ECO
     - setup -20.5 to +5.9 ps in 10 rounds; no hold round; 141 swaps
     - setup -26.1 to +5.5 ps in 7 rounds; hold +4.3 to +10.8 ps with 3
       cells slower; no slew over the limit; 148 swaps

The run took 88 minutes from the tree to the GDS. On the global-route
database, at SS with the sign-off SDC and the flow's estimate, the worst
slew was 255.9 ps (``u_ingress.rx_seed_i[27][6]``, SE pin) and no pin was
over a limit; setup was +2.4 ps and hold +35.5 ps there (a probe at two
threads, not committed).

Views and own checks
--------------------

``make views NUM_CORES=6`` (13.5 minutes) wrote the views; ``check-views``
and ``check-models`` passed. The LEF equals r18's; the four timing models
changed and were committed (3a20d8a) before the sign-off run, whose
``rebuilt`` check compares them. ``make -k own-checks NUM_CORES=4`` passed
every check on the final database:

.. code-block:: text

   port registers 127 at slow: insertion min 592.1 mean 612.3 max 636.4 ps, skew 44.3 ps
   port skew pass at slow
   port registers 127 at fast: insertion min 357.9 mean 375.2 max 398.8 ps, skew 40.9 ps
   port skew pass at fast
   core 554.580 x 138.780 um, starting utilization 53.00%, now 94.51%
   SLVT 9943 of 124569 cells (8.0%)
   check_floorplan: passed
   FOUR-STATE PASS
   SCAN SHIFT PASS
   trunk clk, rule clk_trunk: 25.6 um (M2 0.4 um, M3 0.0 um, M4 0.0 um, M5 0.1 um, M6 25.0 um)
   trunk net12258, rule clk_trunk: 123.2 um (M3 0.0 um, M4 0.6 um, M5 0.0 um, M6 122.6 um)
   trunk net12257, rule clk_trunk: 115.3 um (M2 0.0 um, M3 0.1 um, M4 0.4 um, M5 6.5 um, M6 108.3 um)

The floorplan check's "now" counts the filler cells of the final database.
The three clock gates on port paths lie 92 to 128 ps before the port flops'
mean at SS and 54 to 69 ps at FF (``signoff/pending``, port_gates).

Sign-off run
------------

``make signoff-run NUM_CORES=8 SIGNOFF_OUT=build/signoff-r20
SIGNOFF_ARGS=--record`` (signoff 1.6d) took 43 minutes:

.. code-block:: text

   figures: bench_frame_cycles=39446 synth_cells=1.0013e+05 die_area_um2=78467 core_area_um2=76965 cell_area_um2=17976 wire_length_um=7.5044e+05 power_mw=88.723 period_ns=1 setup_slack_ns=0.005464 hold_slack_ns=0.01078 timed_endpoints=66280 exceptions=4 excepted_endpoints=4 max_delays_ns=1
   SIGNOFF PASS lauerz_tdm: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r20
   * - setup at SS, TT, FF (func)
     - +6.6, +180.9, +255.0 ps
     - +5.5, +176.6, +251.9 ps
   * - setup at SS (shift)
     - +951.5 ps
     - +951.5 ps (``rst_n``)
   * - hold at SS, TT, FF (both modes)
     - +8.9, +7.2, +3.9 ps
     - +13.6, +16.7, +10.8 ps
   * - worst hold path at FF
     - ``scan_in[2]`` to ``staged_q[58]/SI``
     - ``point_count[21][12]`` to ``seed_table.seed_q[380]/SI``
   * - port skew (sign-off) at SS, TT, FF
     - 27.0, 27.0, 29.0 ps
     - 31.8, 28.0, 29.6 ps (at most 50)
   * - clock-pin slew at TT
     - 48.3 ps
     - 46.3 ps
   * - worst slew, worst capacitance
     - 304 ps
     - 303.1 ps at SS (``_176617_/ENA``); 14.3 fF at FF (at most 23.04)
   * - IR drop, VDD and VSS (estimate)
     - 0.95%, 1.04%
     - 0.96%, 1.07%
   * - power (TT, workload; estimate)
     - 88.4 mW
     - 88.7 mW
   * - cell area, utilisation
     - 17,452.8 um2, 58.1%
     - 17,976.4 um2 (+3.0%), 58.7%
   * - placed cells, SLVT share
     - 119,518, 8.3%
     - 124,668, 8.0%
   * - wire, vias
     - 736,060 um, 1,191,417
     - 750,443 um, 1,222,611
   * - DRC
     - 0 judged; 92,124 stock markers
     - 0 judged; 93,344 stock markers in 18 rules (168 of 840 windows)
   * - mutants
     - 100%, 95% (survivor 107)
     - 100%, 95% (survivor 107, ``rtl/centroid_evaluator.sv:48``, as before)

Every other check passed as on r18: lock, rebuilt, design, bench, size,
structure, placement, coverage (99.6% of lines, 99.4% of branches),
crossings, equiv, electrical, grid, parasitics, corners, lvs, macros,
power, exceptions, constrained, clocks, sdc, ir, routing, gatesim, drc and
rtl (0 differences in 64 random runs of 20,000 cycles).

Hold probe
----------

``make hold-probe NUM_CORES=4`` on the final database, FF alone in its
session, gives the sign-off figure for the tightest endpoint (10.78 ps).
The twenty tightest endpoints at FF lost 16.4 to 30.6 ps between the
global-route estimate and the final extraction (14 to 30 ps in r18):

.. code-block:: text

   endpoint                                             grt    final   loss
   u_seed_table.seed_q[380]/SI                          37.73  10.78   26.9
   u_pass_control.read_address[8]/D                     37.82  13.63   24.2
   u_symbol_store.g_macro[3].u_ram.u_macro/wd_in[8]     45.51  14.92   30.6
   u_estimator.point_q[8][2]/D                          38.23  15.49   22.7
   u_estimator.point_q[21][4]/D                         35.10  15.71   19.4

The final figures include the ECO's 148 swaps, most of them to faster
cells for setup, so the loss is not the estimate's error alone; the probe
does not separate the two.

Clock estimate probe
--------------------

``make clock-rc-probe NUM_CORES=4`` (``scripts/clock_rc_probe.tcl`` and
``scripts/clock_rc_compare.py``, added after the run) times every pin of the
3,303 clock nets on the global-route database with the flow's estimate and
on the final database with its SPEF, each corner in a session of its own,
and sets them side by side. On r20's databases:

.. code-block:: text

   corner  register and SRAM clock pins:        loads of the first branch
           arrival, estimate minus extraction   (net12257), the same
   FF      median +27.4 ps, +1.1 to +48.6 ps    +12.4 to +14.5 ps
           (range 47.5 ps)
   SS      median +43.0 ps, +8.1 to +70.7 ps    +17.9 to +19.9 ps
           (range 62.7 ps)

   FF, wire delay (driver output to load), estimate minus extraction:
   median +0.3 ps, -13.7 to +18.5 ps over 20,582 loads
   error  estimate  extracted  slew est/ext  fanout  net  load
   -13.7     40.5       54.3  127.1/165.9      12  clknet_3_7_0_clk_regs  clkbuf_leaf_29_clk_regs/A
   -13.6     40.1       53.7  126.1/164.6      12  clknet_3_7_0_clk_regs  clkbuf_leaf_26_clk_regs/A
    -9.4     32.7       42.1  108.6/135.0      12  clknet_3_7_0_clk_regs  clkbuf_leaf_22_clk_regs/A
    -7.7     16.0       23.7   54.4/ 75.8       4  clknet_1_1_0__092895_  clock_split_592/A

   FF, clock nets with the highest extracted load slew (first five of ten):
    slew  estimate  fanout  driver  net
   169.1     197.0       2  BUFx12f_ASAP7_75t_L  clknet_leaf_69_clk
   165.9     127.1      12  BUFx8_ASAP7_75t_L  clknet_3_7_0_clk_regs
   148.3     171.9      13  BUFx8_ASAP7_75t_L  clknet_3_1_0_clk_regs
   125.5     126.0      13  BUFx8_ASAP7_75t_L  clknet_2_1_0__092946_
   123.2     129.5      14  BUFx8_ASAP7_75t_L  clknet_3_5_0_clk_regs

The estimate makes the whole tree late, and much of that is common to
every pin: at FF the trunk from the clock port to the first branch is 12 to
15 ps slower on the estimate than extracted, and each further net differs
by a median of 0.3 ps, so pins behind more levels gather more.
Against that common error, one net of the register tree runs the other
way: ``clknet_3_7_0_clk_regs``, a BUFx8 at (286.5, 80.7) um driving eleven
BUFx12f leaf buffers and a dummy load, eight of them 28 to 35 um north, is
9 to 14 ps slower extracted than estimated, with 166 ps of slew at its far
loads at FF against 127 ps estimated (181 ps at SS; Liberty's limit is 320
ps). Seven other BUFx8 nets of the register tree and of one gated tree
reach 104 to 148 ps of slew at FF, where the estimate gives about as much
or more, and the two prior-store SRAM clock nets 103 and 169 ps. The
SRAM clock pins are the latest on the estimate (up to 48.6 ps at FF). So the
skew that the estimate gets wrong spans 47.5 ps at FF, and the hold repair
at global route works from it.

For the tightest hold endpoint at FF, ``u_seed_table.seed_q[380]/SI``
launched from ``u_estimator.point_count[21][12]``, the probe's reports put
the capture clock pin 18.1 ps late on the estimate and the launch clock pin
25.7 ps,
so 7.6 ps of its 26.9 ps loss (section Hold probe) is clock skew; the rest
lies in the data path's estimate and in the ECO's swaps, which this probe
does not time. A remedy, not tried, is to size the register tree's BUFx8
branch buffers by level after the tree is built (or to have the tree
builder cap their loads), and to find why the trunk is estimated slow (its
rule's wider spacing is one candidate, not checked); either needs a run
from the tree stage.

Outcome
-------

r20 passes sign-off with hold at FF at 10.8 ps instead of 3.9 ps, and setup
at SS at 5.5 ps instead of 6.6 ps, for 3.0% more cell area. The smallest
margin of either kind rises from 3.9 to 5.5 ps. The flow of r20 and its
views become the project's, and r20 replaces r18 as the signed-off run.
Rebuild from an empty build folder
----------------------------------

After the merge, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a
fresh clone of commit 912dd12 whose ``build/`` pointed to an empty folder.
For its first 31 minutes CI ran beside it at eight threads. Every result
equals r20's except the global-route database (SHA-1 of each file, first 12
digits):

.. list-table::
   :header-rows: 1

   * - Result
     - r20
     - rebuild
   * - ``1_synth.odb``, ``2_floorplan.odb``
     - 7a4331411165, 0d7f2ec3ebd0
     - equal
   * - ``3_place.odb``
     - 52958bad871c
     - equal
   * - ``4_cts.odb``
     - 66e3b91ebafe
     - equal
   * - ``5_1_grt.odb``
     - 609b0dc3a46d
     - 2db35f8ec51a (36 bytes shorter)
   * - ``5_2_route.odb`` (router)
     - a3885e79ca9e
     - equal
   * - ``5_route.odb`` (after the ECO)
     - 6a55b52b06cd
     - equal
   * - ``6_final.odb``, ``6_final.v``
     - 953ff8af903d, 1aca710cd617
     - equal

The two global-route databases first differ in one count of an internal
list (4,080 against 4,081 entries), after which the rest of the file is
shifted. Their DEF and route guides, written by ``write_def`` and
``write_guides``, are equal byte for byte, and the stage logs differ only
in run times; the cause was not found. The router then gave the same
database from both. The SPEF differs only in its ``*DATE`` line, and the
GDS, at equal size, only in the date records of the library and of its 263
structures (compared record by record). ``make views`` wrote a LEF and four
timing models equal to those committed in ``views/``; ``check-views`` and
``check-models`` passed. The rebuild was stopped after its own checks,
before its sign-off run, for time. Later that run was made on
the rebuild's folder (``make signoff-run NUM_CORES=8`` in the same clone,
signoff 1.6d, 34 minutes with nothing else running): **SIGNOFF PASS**, 29
checks passed, not applicable lock (the clone has no locked limits beside
it to compare), frozen, antenna, levels and faults. Its ``record`` check
found its main figures within 2% of the committed ``runs/signoff.csv`` (16
of 16), and its ``figures:`` line is r20's, character for character (section
Sign-off run above).
So ``make signoff`` on 912dd12 from an empty folder reaches the same
verdict on the same databases, in two sittings.

.. image:: r20-final.png
