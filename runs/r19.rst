r19: hold margin of 35 ps from the tree on
==========================================

Run r19 is r18 with one change to the flow: the hold margin of the tree
stage's and the global route's timing repair (``HOLD_SLACK_MARGIN``) rises
from 20 to 35 ps. The run starts from r18's placement (byte for byte that
of r17) and runs from the tree on at 8 threads, on commit 9c24d8a.

Cause
-----

In r17 and r18 hold closed at FF with 3.9 ps, on ``scan_in[2]``, and the
next nineteen endpoints at FF lay between 5.4 and 8.0 ps, although the
repair at global route had left every endpoint at 20 ps or more.
``make hold-probe`` (``scripts/hold_probe.tcl``) times the twenty tightest
endpoints at FF on the final extraction and again, path by path, on the
global-route estimate of the same run. On r18, nineteen of them lost 14 to
19 ps between the two, and one lost 30 ps:

.. code-block:: text

   endpoint                                      slack    start  capture   data
   staged_q[58]/SI (from scan_in[2])   grt       20.26   342.80   392.81  82.33
                                       final      3.91   319.34   361.15  58.28
   staged_scale[34]/D                  grt       20.34   379.27   363.05   7.03
                                       final      5.38   350.58   347.37   6.30
   seed_i[251]/SI                      grt       23.19   350.02   426.05  98.10
                                       final      5.80   328.55   419.68  96.67

Two causes show. The estimate gives the tree's nets more capacitance than
the extraction finds (24.1 against 15.0 fF on the first net after the
root), so the clocks arrive 5 to 32 ps earlier once routed, by an amount
that differs from branch to branch. Register pairs on different branches
lose up to 15 ps of hold that way. On the scan input, the three hold
buffers' nets carry 5.5 to 5.8 fF in the estimate and 3.0 to 3.4 fF
extracted, and the data path is 24 ps faster. The margin is raised by
these 15 ps, in place of a per-branch correction of the estimate.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r18
     - r19
   * - clock tree
     - hold repair +3.8% area; setup -40.5 ps, hold +7.6 ps after
       legalization; 118,830 cells
     - hold repair +4.7% area (23,345 endpoints under the margin), one
       endpoint left at -49 ps; setup -60.2 ps, hold -48.9 ps after
       legalization; 123,918 cells; six scan inputs padded (two
       before)
   * - global route
     - overflow 0, 14.52%; setup -4.4 ps after repair; 649 hold buffers
     - overflow 0, 14.79%, 947,287 um; setup +5.1 ps after repair; 646
       hold buffers, every endpoint at 35 ps or more; 124,696 cells
   * - detailed route
     - 31,837 markers after the first pass, 0 at the end, 35 minutes
     - 33,104 after the first pass, 0 at the end, 46 minutes, 20.6 GB;
       750,520 um
   * - ECO
     - setup -32.7 to +6.6 ps in 4 rounds; hold +2.1 to +4.5 ps with 25
       cells slower; 152 swaps
     - setup -20.5 to +5.9 ps in 10 rounds; hold +7.2 ps at SS from the
       start, no hold round; 141 swaps

The run took 106 minutes from the tree to the GDS. The hold probe on the
final database of r19 gives 8.9 ps at FF for the tightest endpoint
(``u_seed_table.seed_q[380]``, 38.0 ps at global route), and 12.9 to
20.6 ps for the next nineteen.

Sign-off run
------------

``make views NUM_CORES=6`` wrote the views (``check-views`` and
``check-models`` passed), they were committed on the run's branch
(995a771), and ``make signoff-run NUM_CORES=8 SIGNOFF_OUT=build/signoff-r19
SIGNOFF_ARGS=--record`` (signoff 1.6d) took 36 minutes. Verdict **SIGNOFF
FAIL**: 28 checks pass, ``electrical`` fails, and frozen, antenna, levels,
faults and record have nothing to judge.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 391 s
           fail slew/func/SS: 28 pins over; worst _099139_/A2 0.4203 ns (at most 0.32), _100494_/A2 0.4192 ns (at most 0.32)
           fail slew/func/FF: 27 pins over; worst _099139_/A2 0.415 ns (at most 0.32), _100494_/A2 0.4138 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r19
   * - setup at SS, TT, FF (func)
     - +6.6, +180.9, +255.0 ps
     - +5.9, +172.9, +251.5 ps
   * - hold at SS, TT, FF
     - +8.9, +7.2, +3.9 ps
     - +7.2, +12.5, +8.9 ps
   * - worst slew
     - 304 ps
     - 420 ps on 28 pins of one net (limit 320)
   * - cell area
     - 17,452.8 um2
     - 17,977.8 um2 (+3.0%)
   * - cells in the final database, SLVT share
     - 119,419, 8.3%
     - 124,597, 8.0%
   * - wire
     - 736,060 um
     - 750,520 um
   * - power (TT, workload; estimate)
     - 88.4 mW
     - 88.7 mW

Every own check passed on the final database of r19: port skew (-25.6 to
+24.8 ps of the port flops' mean at SS), floorplan and SLVT share, the
four-state run, the scan shift through all eight chains, and the trunk's
layers and rule.

The slew failure
----------------

All 28 pins sit on one net, ``net11107``, which a ``BUFx5_ASAP7_75t_SL``
drives to 32 loads across 65 x 18 um with 34 fF of wire (155.7 ps at the
driver, 420.3 ps at the far loads, at SS on the flow's extraction). In r18
the same loads were split over two placement buffers (``_099139_/A2`` was
one of 18 loads of ``place11106``, a ``BUFx3``, at 172.7 ps). The setup
repair at global route, which in r19 removed 40 buffers (28 in r18),
merged them. The ECO saw the net but had no faster flavour of the SLVT
driver to swap in, and it went on without an error, so the miss showed only
in the sign-off run.

Hold at FF rose by 5.0 ps for 5,178 more cells (+3.0% of cell area), while
hold at SS fell by 1.7 ps and setup at SS by 0.7 ps. The worst hold at SS
in r19 is a scan path (``u_seed_table.seed_i[121]`` to
``u_ingress.staged_seed_i[121]``, QN straight to SI) whose launch lies
behind the far-register buffers; it had 35 ps at global route too.

What followed
-------------

- The ECO stage now stops when a slew over Liberty's 320 ps is left after
  its swaps (fc64116). Run on r19's routed database it stopped with the
  same 28 violations that sign-off reported. On r18's build, ``make final
  NUM_CORES=8`` with that stop ran the ECO and the final stage again, and
  ``5_route.odb``, ``6_final.odb`` and ``6_final.v`` came out equal, byte
  for byte, to r18's (SHA-1 63e26bd5e6ea, 8b6e861e2e28, 43b558c23c05), so
  r18's sign-off run stands for the flow with the stop.
- The flow and the views go back to the hold margin of 20 ps, so that the
  signed-off design stays that of r18. A higher margin needs a way to
  mend slew on the routed database (a resize with its own routing), or a
  setup repair at global route that keeps the placement buffers. Neither
  was run.
- The ECO times both corners in one session and read the worst hold at FF
  0.6 ps better than sign-off on r18 (4.55 against 3.91 ps). The hold probe
  loads one corner a session, as sign-off does, and its figures equal
  sign-off's.

.. image:: r19-final.png
