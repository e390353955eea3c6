r17: port flops within 15 ps on the estimate, twenty ECO rounds
===============================================================

Run r17 is r15 with two changes (flow of ea671c5): the tree stage brings
the port flops to within 15 ps of their mean on placement parasitics, in
place of 30 ps, and the ECO may take up to twenty setup rounds, in place of
ten. In r15 the routed spread of the port flops failed ``check-port-skew``
at SS (three flops 32.6 to 38.4 ps early against its 30 ps), and the ECO
stopped at its tenth round 2.9 ps short of its own margin. The run starts
from the placement of r13 (the build of r15 copied through placement) and
runs from the tree on at 8 threads, beside CI and the hand-off views of
r15 for part of the time.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - 2,272 registers behind 690 new buffers, as in r15; port flops 650.2
       to 689.9 ps at SS, mean 665.0 ps (-14.8 to +24.9 ps), with 19 delay
       cells and 39 late flops moved one buffer up in the first round (r15:
       632.6 to 688.1 ps, 8 delay cells); port budgets count from
       ``u_demapper.g_evaluator[3].g_used.u_evaluator.metric[6]``; 138 hold
       buffers; ``scan_in[7]`` and ``scan_in[0]`` padded by one ``HB4xp67``
       each, the scan inputs then held 43.0 to 84.1 ps; setup -40.5 ps and
       hold +7.6 ps after the tree's legalization; worst register clock pin
       55.1 ps at SS on the estimate (two early port flops on one
       ``HB1xp67``)
   * - global route
     - overflow 0, 14.52% of the resources, 928,068 um; 649 hold buffers;
       setup -4.4 ps after repair
   * - detailed route
     - 31,837 markers after the first pass, 0 at the end, 35 minutes,
       20.0 GB; 736,059 um
   * - ECO
     - setup -32.7 to +6.6 ps with 125 cells faster in 4 rounds; hold
       +2.1 to +4.5 ps with 25 cells slower, after which no cell on the
       worst hold path (``scan_in[2]``, straight to an SI pin) had a slower
       twin with setup to spare; two slew drivers faster, one left over the
       flow's 304 ps and under Liberty's 320 ps; 152 swaps

The whole run from the tree took 79 minutes.

Sign-off run
------------

``make signoff-run NUM_CORES=12 SIGNOFF_OUT=build/signoff-r17
SIGNOFF_ARGS=--record`` (signoff 1.6d) on commit d85e2c3, which adds the
committed views and the ``rebuilt`` entries. Verdict **SIGNOFF PASS**: 29
checks pass, ``rebuilt`` included (the committed LEF and both timing models
equal the ones that ``make views`` had built from this database); frozen,
antenna (no antenna rules in the kit), levels and faults have nothing to
judge, and record wrote ``runs/signoff.csv`` from this run. The run took
25 minutes at 12 threads, beside the own checks.

.. list-table::
   :header-rows: 1

   * - Check
     - r15
     - r17
   * - setup at SS, TT, FF (func)
     - +2.1, +181.6, +257.8 ps
     - +6.6, +180.9, +255.0 ps
   * - hold at SS, TT, FF
     - +9.8, +9.2, +5.1 ps
     - +8.9, +7.2, +3.9 ps; worst at FF from ``scan_in[2]`` to
       ``u_equalizer.u_tap_sum.parts[1].staged_q[58]``
   * - shift mode setup
     - +951.6 ps at SS
     - +951.5 ps at SS; hold as in func
   * - port registers (sign-off, against the mean of all registers)
     - 35.0 ps at SS, 29.2 at TT, 31.1 at FF
     - 27.0 ps at SS, 27.0 at TT, 29.0 at FF (limit 50 ps)
   * - register clock-pin slew at TT
     - 39.1 ps
     - 48.3 ps on ``u_packer.ext_llr[3]`` (limit 60 ps)
   * - electrical
     - worst slew 294 ps at SS
     - worst slew 304 ps (limit 320), capacitance 14.6 fF (limit 23.0)
   * - static IR drop
     - 0.95% on VDD, 1.04% on VSS
     - 0.95% on VDD, 1.04% on VSS (limit 3%)
   * - power (TT, workload)
     - 88.4 mW
     - 88.4 mW (estimate: SRAMs typical only, 54.7 mW of it)
   * - DRC
     - 0 judged; 92,292 stock markers
     - 0 judged; 92,124 in 18 rules that stock blocks break too (168 of
       840 windows)
   * - routing, LVS, placement, grid, macros
     - 736,120 um, 119,536 cells, 58.1%
     - pass; 736,060 um of wire, 1,191,417 vias, 119,518 placed cells,
       58.1% utilisation
   * - rtl, equiv, gatesim, structure, crossings, coverage, mutants
     - pass
     - pass; mutants 100% and 95% (survivor 107,
       ``rtl/centroid_evaluator.sv:48``, as before)

The register clock-pin slew rose by 9.2 ps, to the 34-flop net of the
extrinsic output register behind a ``BUFx12f``. The 39 port flops that the
balancing moved one buffer up load such nets more, which is the likely
cause; it was not traced pin by pin. Hold at FF lost 1.2 ps on the same
scan input as in r15.

A second whole run on the same database, from commit cf24959 and
without ``--record`` (``signoff run signoff/lauerz_tdm.toml -j 6 --out
build/signoff-r17-check``, 38 minutes beside CI), gave SIGNOFF PASS with
30 checks passing: the same figures, and record passed against
``runs/signoff.csv`` (16 of 16 items).

Own checks
----------

``make check-port-skew NUM_CORES=4`` and ``make -k check-final-floorplan
four-state scan-shift report-trunk NUM_CORES=2`` on the final database:
all pass. ``check-port-skew`` now passes at both corners:

.. code-block:: text

   port registers 127 at slow: insertion min 585.3 mean 607.0 max 629.6 ps, skew 44.4 ps
   port skew pass at slow
   port registers 127 at fast: insertion min 353.8 mean 371.9 max 396.9 ps, skew 43.2 ps
   port skew pass at fast

At SS the port flops lie from -21.7 to +22.6 ps of their mean (r15: -38.4
to +25.9 ps). The three clock gates on port paths sit 90 to 130 ps early,
reported and not judged, as before.

``make views NUM_CORES=6`` wrote the hand-off views of this database and
``check-views`` passed (fast/slow delay ratio 0.53 to 0.61, 118,791 nets in
the SPEF). The LEF and both timing models are committed under ``views/``.

Later, ``views.tcl`` was given a read-back of each timing model in the
session that writes it, which fails when the model lacks a pin for one of
the block's ports. Its first form failed on ``clk`` because the timer
returns each model pin twice there (246 pins for 116 ports), and the test
was changed from exactly one pin to at least one. ``make views
NUM_CORES=8`` on commit f101282 with that change passed (a pin for each
of 116 ports at SS and FF), and the LEF and both models came out equal,
byte for byte, to the committed ones. The read-back's test was seen to
find no pin for a name that the model does not have in a separate
``sta`` session only, not in the flow.

.. image:: r17-final.png
