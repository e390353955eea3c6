r14: split clock nets drive buffers only
========================================

Run r14 starts from the placement of r13 (copied with its stage stamps)
and changes only the far-register clock step, at 7 threads from the tree
on. The guides of r13 at global route show that the router gives the
clock layers (M5 to M7) only to clock nets that drive no register: leaf
nets, the split ones included, lay mostly on M2 to M4, and the split net
in front of ``u_ingress.write_data[2]``, the pin that broke the slew limit
in r12, ran about 100 um to its far buffers. In r14, where a net has far
registers, its near registers get a buffer of their own too, so that the
net drives buffers only.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers added
     - Worst register clock pin at SS (placement parasitics)
     - Register clock pins over 50 ps at SS
   * - r13
     - 506 ``BUFx4`` for 1,066 registers
     - 57.0 ps
     - 47
   * - r14, first tree: ``BUFx4`` for every group
     - 690 for 2,272 registers
     - 87.7 ps (a near group of 10 on one ``BUFx4``)
     - 548
   * - r14: ``BUFx4`` up to 4 loads, ``BUFx8`` up to 8, ``BUFx12f`` above
     - 690 for 2,272 registers
     - 50.9 ps
     - 4

The second tree went on to global route: overflow 0, 14.52% of the
resources, 927,912 um, 657 hold buffers, setup -4.7 ps after repair. The
run was stopped there, since r13's ECO had shown that the tree stage
chose the port budgets' reference register before the clock nets were
final (``runs/r13.rst``); run r15 repeats r14 with that fixed.

Both trees leave the two prior-store SRAM clock pins 140 and 100 um from
their drivers, at 294 and 205 ps at TT on placement parasitics. On r13's
routed database the sign-off timing run (``--only timing``) read 152.8
and 112.2 ps at SS there (its ``sta.tsv``), under the SRAM view's limit of
227 ps, and its ``electrical`` check passed.
