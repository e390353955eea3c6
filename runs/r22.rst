r22: rounding ties away from zero and scan_en in mode shift, with the flow of r20
================================================================================

Run r22 takes the RTL of commit 3f81ac8, where the equalizer's output and
coefficient steps round to nearest with ties away from zero, through the
flow of r20 from synthesis to GDS, at 8 threads in an empty build folder,
on commit b3c93cd. The stage inputs were hashed when each stage started:
synthesis started with an earlier ``design.json`` whose bench list differs
from the committed one (not read by the flow), and the flow SDC's comment
on ``scan_en`` changed while the flow ran (comment only; synthesis had
already copied the SDC). The run was continued to GDS beside r23 as a
fallback; it was not taken to views or sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - r22
   * - synthesis
     - 99,733 cells (r20: 100,127), 5 minutes
   * - placement
     - global placement 49 minutes; at SS on placement parasitics with the
       func SDC, setup -39.1 ps (``u_equalizer.reference_i[7]``, from
       ``u_pass_control.modulation[0]``), TNS -231 ps, hold +22.4 ps
       (``make report-timing``)
   * - clock tree
     - 159 delay buffers; 1,518 far registers behind 323 buffers; port
       clocks -15.0 to +42.4 ps of their mean on the estimate after three
       rounds (the late edge could not move); setup -13.0 ps, hold +29.5 ps
       after legalization; 121,794 cells; 24 minutes for the script
   * - global route
     - overflow 0, 13.50%, 872,619 um; setup +5.0 ps and hold +35.0 ps
       after repair, clock slack +2.2 ps at the end; 122,470 cells
   * - detailed route
     - 28,698 markers after the first pass, 0 at the end, 43.5 minutes,
       20.0 GB peak; 680,774 um, 1,144,861 vias
   * - ECO
     - setup -9.5 to +6.1 ps in one round, hold +19.4 ps; 111 swaps

``make check-port-skew NUM_CORES=2`` on the final database fails at SS:

.. code-block:: text

   port registers 127 at fast: insertion min 303.3 mean 313.7 max 341.3 ps, skew 37.9 ps
   port skew pass at fast
   port registers 127 at slow: insertion min 489.0 mean 511.6 max 555.2 ps, skew 66.2 ps
     u_prior_store.in_llr[18] at 544.1 ps, +32.6 from the mean
     u_prior_store.in_llr[3] at 544.2 ps, +32.6 from the mean
     u_prior_store.in_sof at 555.2 ps, +43.7 from the mean
     u_prior_store.second_q[0][24] at 544.7 ps, +33.1 from the mean
   4 port registers lie more than 30.0 ps from the mean at slow

A probe on the tree-stage database (not committed) found the cause:
``u_prior_store.in_sof`` hangs on a far-register buffer (``clock_split``, a
BUFx4 with three loads) whose own driver, a BUFx8 of the prior-capture
gate's tree, stands 54 um away, beyond the 20 um that the balancing allows
a late flop to move; ``in_llr[3]`` and ``in_llr[18]`` sit behind another
such buffer 41 um from its driver. The balancing delayed only flops below
the mean, so the late edge stayed where it was. Run r23 changes that step.
