r16: r13's tree with r15's order
================================

Run r16 takes r13's tree (clock gates stay; split leaf nets still drive
their near registers, all split groups on a ``BUFx4``) with the tree
stage's order fixed as in r15: the flow of 15048dc with the block SDC
read after the far-register step and the port-clock balancing, the change
of 662745c alone. It starts from the placement of r13 and runs from the
tree on at 6 threads, beside r15, as a second line in case r15's new
clock step failed. Its flow is not on the main line, and it was not
carried to the whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - 1,066 registers behind 506 new buffers; port budgets count from
       ``u_demapper.g_evaluator[6].g_used.u_evaluator.scale_3[3]``;
       ``scan_in[0]`` padded by one ``HB4xp67`` (27.9 to 83.1 ps); after
       the tree's legalization setup -34.6 ps and hold +7.0 ps on
       placement parasitics
   * - global route
     - overflow 0, 14.42% of the resources, 922,375 um; 713 hold buffers;
       setup -3.7 ps after repair
   * - detailed route
     - 31,395 markers after the first pass, 0 at the end, 70 minutes at 6
       threads beside r15; 731,134 um
   * - ECO
     - setup -30.0 to +5.5 ps in 8 rounds; hold -0.7 to +5.1 ps with 17
       cells slower; 128 swaps

Sign-off, timing only
---------------------

``signoff run signoff/lauerz_tdm.toml --only timing -j 8`` on r16's final
database, with the pending rows of r15: electrical, parasitics, slack,
corners, exceptions, constrained, clocks and sdc pass (SIGNOFF PARTIAL,
the other checks not run).

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - setup at SS
     - +2.1 ps
     - +5.5 ps
   * - hold at SS, TT, FF
     - +9.8, +9.2, +5.1 ps
     - +5.8, +7.0, +5.1 ps
   * - register clock-pin slew at TT
     - 39.1 ps
     - 51.0 ps (``u_estimator.point_q[7][11]``)
   * - port registers (sign-off)
     - 35.0 ps at SS
     - 30.9 ps at SS

Both trees pass once the SDC is read on the final clock nets, which
confirms the cause found in r13. r15's tree keeps 21 ps more room under
the clock-pin slew limit; r16's has 3.4 ps more setup slack. The main
line keeps r15's tree, which is signed off.
