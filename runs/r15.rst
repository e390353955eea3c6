r15: port budgets read on the final clock nets
==============================================

Run r15 is r14 with the tree stage's order fixed (flow of 662745c): the
block's SDC, and with it the port budgets' reference register, is read
after the far-register step and the port-clock balancing. It starts from
the placement of r13 and runs from the tree on at 8 threads, beside run
r16 (6 threads) for most of the time.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - 2,272 registers behind 690 new buffers; port flops 632.6 to 688.1
       ps at SS, mean 662.4 ps, 8 delay cells; port budgets count from
       ``u_demapper.g_evaluator[3].g_used.u_evaluator.metric[6]``; 138
       hold buffers; ``scan_in[0]`` padded by one ``HB4xp67`` (29.4 to
       84.1 ps), the other scan inputs held 43.0 to 65.8 ps; after the
       tree's legalization, on placement parasitics, setup -40.5 ps and
       hold +7.6 ps; worst register clock pin 50.9 ps at SS and 35.9 ps at
       TT (``make clock-probe``; 47.4 ps in r13)
   * - global route
     - overflow 0, 14.52% of the resources, 928,134 um; 681 hold buffers;
       setup -3.9 ps and hold +20.0 ps after repair
   * - detailed route
     - 32,333 markers after the first pass, 0 at the end, 52 minutes
       (shared with r16), 20.5 GB; 736,120 um
   * - ECO
     - setup -35.0 to +2.1 ps with 145 cells faster in 10 rounds (the
       limit), still gaining about 1 ps a round; hold -0.9 to +5.1 ps
       with 46 cells slower; one slew driver faster; 191 swaps

Sign-off run
------------

``make signoff-run NUM_CORES=8 SIGNOFF_OUT=build/signoff-r15
SIGNOFF_ARGS=--record`` (signoff 1.6d), with the pending rows for slack
and clocks removed beforehand. Verdict **SIGNOFF PASS**: 28 checks pass;
frozen, antenna (no antenna rules in the kit), rebuilt, levels and faults
have nothing to judge, and record wrote ``runs/signoff.csv`` from this
run. The run took 51 minutes, beside r16's routing and the own checks.

.. list-table::
   :header-rows: 1

   * - Check
     - r13 (``--only timing``)
     - r15
   * - setup at SS, TT, FF (func)
     - +6.3 ps at SS
     - +2.1, +181.6, +257.8 ps; worst at SS from
       ``u_pass_control.modulation[0]`` to ``u_equalizer.reference_i[11]``
   * - hold at SS, TT, FF
     - FAIL: -13.9, -11.9, -12.5 ps (``scan_in[2]``)
     - +9.8, +9.2, +5.1 ps
   * - shift mode setup, hold
     - hold as in func
     - +951.6 ps at SS; hold as in func
   * - port registers (sign-off, against the mean of all registers)
     - pass
     - 35.0 ps at SS, 29.2 at TT, 31.1 at FF (limit 50 ps)
   * - register clock-pin slew at TT
     - pass
     - 39.1 ps on ``u_demapper.extrinsic[4][0]`` (limit 60 ps)
   * - electrical
     - pass
     - worst slew 294 ps at SS (limit 320), capacitance 14.3 fF
   * - static IR drop
     - not run
     - 0.95% on VDD, 1.04% on VSS (limit 3%)
   * - power (TT, workload)
     - not run
     - 88.4 mW (estimate: SRAMs typical only, 54.7 mW of it)
   * - DRC
     - not run
     - 0 judged markers; 92,292 in 18 rules that stock blocks break too
       (168 of 840 windows)
   * - routing, LVS, placement, grid, macros
     - not run
     - pass; 736,120 um of wire, 1,190,528 vias, 119,536 placed cells,
       58.1% utilisation
   * - rtl, equiv, gatesim, structure, crossings
     - not run
     - pass (``rtl``: 38 of 50,985 compare points rest on 20,000 random
       cycles)
   * - mutants
     - not run
     - pass, 100% and 95% (survivor 107, ``rtl/centroid_evaluator.sv:48``)

A second whole run on the same database, from commit bea3cef and
without ``--record`` (``signoff run signoff/lauerz_tdm.toml -j 14 --out
build/signoff-r15-check``, 37 minutes, nothing else running), gave
SIGNOFF PASS with 29 checks passing: the same figures, and record passed
against ``runs/signoff.csv`` (16 of 16 items).

Own checks on the final database (``make -k own-checks NUM_CORES=1``):
``check-final-floorplan``, ``four-state``, ``scan-shift`` (all eight
chains, 16,254 flops) and ``report-trunk`` (the three trunk nets 94% or
more on M6 with the trunk rule) pass. ``check-port-skew`` **fails** at SS
and passes at FF. It holds each port flop within 30 ps of the port flops'
own mean, and at SS three flops lie early by 38.4 ps
(``u_equalizer.sum_info[6]``), 38.0 ps (``u_equalizer.power_info[2]``)
and 32.6 ps (``u_symbol_store.wdata_q[3][25]``); their spread is 64.3 ps
(565.7 to 630.1 ps). At FF the spread is 53.9 ps and every flop is within
30 ps. The sign-off command's own port-register check, against the mean
of all registers and with the specification's 5% of the period, passes
at 35.0 ps. The tree stage had put every port flop within 30 ps of their
mean on placement parasitics (632.6 to 688.1 ps); routing moved the early
ones further. Not mended in this session: it needs the tree stage again.

.. image:: r15-final.png
