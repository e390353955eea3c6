r13: clock gates left in place, scan inputs padded
=================================================

Run r13 rebuilds the design from synthesis at 8 threads with the flow of
15048dc: the clock-layer range moved into ``config.mk`` (f6e0603), the
far-register clock step leaves clock gates where the tree put them, scan
inputs keep 40 ps of hold by delay cells where they have less, and the
tree stage ends with a report of the worst clock pins. Synthesis gives
100,135 cells as in r9, and placement took 30 minutes with synthesis.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - 1,066 registers behind 506 new buffers; port flops 632.6 to 688.1
       ps at SS, mean 660.9 ps, 8 delay cells; scan inputs held 55.4 to
       83.9 ps, so none was padded; after the tree's legalization, on
       placement parasitics, setup -34.6 ps and hold +7.0 ps; worst
       register clock pin 57.0 ps at SS (47 over 50 ps) and 47.4 ps at TT
       (``make clock-probe``); the two prior-store SRAM clock pins 294.4
       and 204.9 ps at TT, 140 and 100 um from their drivers
   * - global route
     - overflow 0, 14.42% of the resources, 922,297 um; 696 hold buffers;
       setup -2.5 ps and hold +20.0 ps after repair
   * - detailed route
     - 31,412 markers after the first pass, 0 at the end, 35 minutes,
       20.2 GB; 730,777 um
   * - ECO
     - setup -23.5 to +6.3 ps and hold -17.3 to -14.0 ps with 148 swaps;
       no slew driver over the limit

The ECO's worst hold path runs from ``scan_in[2]`` through one hold buffer
to the SI pin of ``u_equalizer.u_tap_sum.parts[1].staged_q[58]``, the
first flop of chain 2, as in r12. This time no clock gate had moved, and
the tree stage read +71.8 ps of hold on the same input. The cause is the
reference of the port budgets. ``at_mean_arrival`` picks the register
nearest the mean clock arrival when the SDC is read, and the flow keeps it
until the ECO reads the SDC again. The tree stage read the SDC before the
far-register step, which then moved the chosen register,
``u_ingress.rx_seed_q[26][11]``, behind a new buffer. On the routed
database that register is clocked at 662.3 ps at SS (late edge), against
596.8 ps for ``u_ingress.rx_seed_i[15][4]``, which the ECO and the
sign-off command choose. Every input budget in the flow therefore counted
from a clock about 65 ps late, and hold on the inputs looked that much
better than it is. The same order stood in r12; in r10, without the step,
no register moved after the SDC was read. The fix (run r15) reads the SDC
once the clock nets are final.

The tree of r13 is r12's but for the clock gates, and its leaf nets still
run on the signal layers to the far buffers (see r14).
