Runs
====

Each row is a run that decided something. Slack is at SS (0.63 V, 100 C) with
5% OCV and 30 ps setup uncertainty, estimated from placement with ideal clocks
unless the stage says otherwise. Records of the runs follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - r1
     - RTL of 859dfa8 with the estimator changes of 5bda982 in progress, flow of a64685d
     - detailed placement
     - -112 (port ``scan_out[7]``); -10 register to register
     - -213
     - -4 at FF (SRAM ``we_in``)
     - not routed
     - not routed
     - 99,270 cells, 40,441 um2 at synthesis; core 549.4 x 137.4 um; 55% placed
   * - r2
     - 5bda982, flow with the SRAM patterns of the following commit
     - detailed placement
     - -39 register to register (equalizer tap sum); ports meet
     - -171
     - -3 at FF (SRAM ``addr_in``)
     - not routed
     - not routed
     - 99,671 cells at synthesis; core 554.7 x 138.5 um; 54.6% placed
   * - ci1
     - 7005b31, flow of caca6a7, placement neither timing- nor routability-driven
     - detailed placement, checks and ``signoff --early`` passed
     - not timed
     -
     -
     - not routed
     - not routed
     - 101,224 cells, 14.9% SLVT; core 554.7 x 138.5 um; 55.2% placed
   * - t1
     - r2's placement, flow of f554ba3 (clock tree trial)
     - clock tree; global route stopped in pin access (DRT-0073)
     - +0.3 after the tree (SS, placement parasitics)
     - 0
     - -75 at FF after 6,790 hold buffers; +14 after a pass with HB cells
     - not routed
     - not routed
     - +2.9% cell area in hold buffers
   * - r3
     - 3777331 RTL, flow of 92f1310 (1 um gaps between the macros of a row)
     - clock tree; global route stopped in pin access (DRT-0073)
     - -47.7 placed (equalizer cubic term); +0.27 after the tree
     - -671 placed; 0 after the tree
     - +15 after the tree (5,224 + 870 hold buffers)
     - not routed
     - not routed
     - 99,671 cells at synthesis
   * - t2
     - r3's clock-tree database read again with the M5 pin abstract
     - global route, overflow 0; detailed route see record
     - +0.05 after global-route repair
     - 0
     - see record
     - 0 (13% of the derated resources used)
     - see record
     - wire 842,554 um at global route
   * - r4
     - 7f8c081 (RTL frozen; M5 pin abstract, SRAM bit 0 unused)
     - detailed route, 34 markers after iteration 5 (33 in one clock-root hotspot); not finished
     - -42.1 placed; +0.29 after global-route repair
     - -155 placed; 0 after repair
     - +15 at FF after repair (margin 15 ps)
     - 0
     - 34 router markers after iteration 5
     - 99,671 cells at synthesis; 113,839 after global-route repair; 54.6% placed
   * - r5
     - 7f8c081 RTL, placement of r4; tree with no root rules (de6ca78); ECO and final of 4a82617
     - GDS and the whole sign-off run (``runs/r5.rst``)
     - +8.9 routed (sign-off, SS); -16.8 after the ECO (sign-off, SS)
     - -53.8 after the ECO (4 endpoints)
     - -3.2 routed; -7.8 at TT after the ECO (1 to 2 scan-path endpoints)
     - 0 (12.9% used)
     - 0 router markers; sign-off ``drc`` see record
     - 113,635 cells after global-route repair; core 554.7 x 138.5 um
   * - r6
     - 7f8c081 RTL, flow of 5684c7a (grid with M7 straps, clock balancing before routing, swap-only ECO)
     - GDS and the whole sign-off run (``runs/r6.rst``)
     - +6.9 (sign-off, SS)
     - 0
     - +6.2 at FF (sign-off)
     - 0 (13.05% used)
     - 0 router markers; sign-off ``drc`` 0 judged markers
     - 116,428 cells in the final database; core 554.7 x 138.5 um
   * - r7
     - 7f8c081 RTL, placement of r6, flow of 01d302f (port-clock moves within 20 um, trunk nets as clock nets)
     - GDS and the whole sign-off run (``runs/r7.rst``)
     - +6.5 (sign-off, SS)
     - 0
     - +5.0 at SS (sign-off)
     - 0
     - 0 router markers; sign-off ``drc`` pass
     - cell area 17,085 um2; core 554.7 x 138.5 um

   * - r8
     - 7f8c081 RTL, flow of 1a9838d on a new machine, from synthesis
     - detailed route, stopped (``runs/r8.rst``)
     - -51.9 placed; +5.9 after the tree
     - 
     - +20.0 after the tree
     - 0 (13.04% used)
     - not finished
     - 99,671 cells at synthesis; core 554.7 x 138.5 um
   * - r9
     - 7f8c081 RTL, flow of f476019 (memory words kept apart)
     - GDS and the whole sign-off run (``runs/r9.rst``)
     - +6.0 (sign-off, SS)
     - 0
     - -6.8 at SS (sign-off, 2 scan-path endpoints)
     - 0 (14.35% used)
     - 0 router markers; sign-off ``drc`` pass
     - 100,135 cells at synthesis, 118,778 placed; core 554.6 x 138.8 um

   * - r10
     - 7f8c081 RTL, placement of r9, flow of 6985064 (trunk rule to the root, ECO that sees array flops)
     - GDS and the whole sign-off run (``runs/r10.rst``)
     - +5.3 (sign-off, SS)
     - 0
     - +5.1 at FF (sign-off)
     - 0 (14.35% used)
     - 0 router markers; sign-off ``drc`` pass
     - 118,804 cells placed; core 554.6 x 138.8 um
   * - r11
     - 7f8c081 RTL, placement of r9, flow of 5279fc6 (far registers beyond 45 um get their own clock buffer)
     - detailed route, stopped for r12 (``runs/r10.rst``)
     - +4.4 after the tree
     - 
     - +20.0 after the tree
     - not read
     - not finished
     - 252 clock buffers added for 371 registers

   * - r12
     - 7f8c081 RTL, placement of r9, flow of 31e1215 and c5349d1 (far registers beyond 30 um get their own clock buffer)
     - GDS and the whole sign-off run (``runs/r12.rst``)
     - +8.6 (sign-off, SS)
     - 0
     - -16.0 at FF (sign-off, 4 scan-input endpoints)
     - 0 (14.41% used)
     - 0 router markers; sign-off ``drc`` pass
     - 119,232 cells placed; core 554.6 x 138.8 um
   * - r13
     - 7f8c081 RTL, rebuilt from synthesis, flow of 15048dc (clock gates stay in the far-register step, scan inputs padded)
     - GDS; sign-off ``--only timing`` (``runs/r13.rst``)
     - +6.3 (sign-off, SS)
     - 0
     - -13.9 at SS, -12.5 at FF (sign-off, ``scan_in[2]``: reference register moved after the SDC was read)
     - 0 (14.42% used)
     - 0 router markers
     - 119,205 cells placed; core 554.6 x 138.8 um
   * - r14
     - 7f8c081 RTL, placement of r13, flow of 7729b5e (split clock nets drive buffers only)
     - global route, stopped for r15 (``runs/r14.rst``)
     - -4.7 after repair at global route
     - 
     - +20.0 after repair at global route
     - 0 (14.52% used)
     - not routed
     - 690 clock buffers added for 2,272 registers
   * - r15
     - 7f8c081 RTL, placement of r13, flow of 662745c (SDC read on the final clock nets)
     - GDS and the whole sign-off run: **SIGNOFF PASS** (``runs/r15.rst``)
     - +2.1 (sign-off, SS)
     - 0
     - +5.1 at FF, +9.8 at SS (sign-off)
     - 0 (14.52% used)
     - 0 router markers; sign-off ``drc`` pass
     - 119,536 cells placed; core 554.6 x 138.8 um; 58.1%
   * - r17
     - 7f8c081 RTL, placement of r13, flow of ea671c5 (port flops within 15 ps on the estimate, 20 ECO setup rounds)
     - GDS, views and the whole sign-off run: **SIGNOFF PASS**; every own check passes (``runs/r17.rst``)
     - +6.6 (sign-off, SS)
     - 0
     - +3.9 at FF, +8.9 at SS (sign-off)
     - 0 (14.52% used)
     - 0 router markers; sign-off ``drc`` pass
     - 119,518 cells placed; core 554.6 x 138.8 um; 58.1%
   * - r18
     - ffefdd4, flow of r17 with calibrated timing models, from an empty build folder
     - GDS, views and the whole sign-off run: **SIGNOFF PASS**; every database equal to r17's (``runs/r18.rst``)
     - +6.6 (sign-off, SS)
     - 0
     - +3.9 at FF, +8.9 at SS (sign-off)
     - 0 (14.52% used)
     - 0 router markers; sign-off ``drc`` pass
     - 119,518 cells placed; core 554.6 x 138.8 um; 58.1%
   * - r19
     - flow of r18 with a hold margin of 35 ps (9c24d8a), from r18's placement
     - GDS, views and the whole sign-off run: **SIGNOFF FAIL** on slew, 28 pins of one net at up to 420 ps (``runs/r19.rst``)
     - +5.9 (sign-off, SS)
     - 0
     - +8.9 at FF, +7.2 at SS (sign-off)
     - 0 (14.79% used)
     - 0 router markers; sign-off ``drc`` pass
     - 124,597 cells in the final database; cell area +3.0% on r18
   * - r20
     - flow of r19 with no buffer removal in the setup repair of the tree stage and global route (aa5e3f3), from r18's placement
     - GDS, views and the whole sign-off run: **SIGNOFF PASS**; rebuilt from an empty build folder on 912dd12 with the same databases, views and own checks, and its own sign-off run also **SIGNOFF PASS** (``runs/r20.rst``)
     - +5.5 (sign-off, SS)
     - 0
     - +10.8 at FF, +13.6 at SS, +16.7 at TT (sign-off)
     - 0 (14.79% used)
     - 0 router markers; sign-off ``drc`` pass
     - 124,668 cells placed; cell area +3.0% on r18; 58.7%
   * - r21
     - flow of r20 with the tree's branch levels on BUFx12f (38d7e38, branch ``branch-size``, not merged), from r18's placement
     - GDS, views and the whole sign-off run: **SIGNOFF FAIL** on port skew, ``u_prior_store.in_sof`` 52.8 ps from the mean at SS (``runs/r21.rst``)
     - +5.5 (sign-off, SS)
     - 0
     - +11.6 at FF, +29.5 at SS, +23.5 at TT (sign-off)
     - 0 (14.76% used)
     - 0 router markers; sign-off ``drc`` pass
     - 123,224 cells placed; cell area -0.7% on r20
   * - r22
     - RTL of 3f81ac8 (rounding ties away from zero), flow of r20 from synthesis (b3c93cd)
     - GDS; own port-skew check fails at SS (``u_prior_store.in_sof`` +43.7 ps against 30); no views or sign-off (``runs/r22.rst``)
     - +6.1 (ECO's extraction)
     - 0
     - +19.4 (ECO's extraction)
     - 0 (13.50% used)
     - 0 router markers
     - 99,733 cells at synthesis; 122,470 placed
   * - r23
     - r22's placement, port-clock balancing that holds the window below a late flop that cannot move (f4d32c0)
     - GDS, views, own checks pass; sign-off stopped after 27 checks: **FAIL** on crossings (rst_n in mode shift, then listed) and port skew (21 port flops over 50 ps after the registers' mean at SS, up to 55.1) (``runs/r23.rst``)
     - +5.1 (ECO's extraction); slack check pass
     - 0
     - +19.4 (ECO's extraction); slack check pass
     - 0 (13.50% used)
     - 0 router markers
     - 122,556 cells placed
   * - r24
     - r23's routed database, ECO with a port-clock round (33e2c98)
     - GDS, views, own checks and the whole sign-off run: **SIGNOFF PASS** (``runs/r24.rst``)
     - +5.1 (sign-off, SS)
     - 0
     - +19.4 at FF, +42.7 at SS, +30.6 at TT (sign-off)
     - 0 (13.50% used, r23's routing)
     - 0 router markers; sign-off ``drc`` pass
     - 122,457 cells in the final database; cell area 17,700 um2 (-1.5% on r20)
   * - r25
     - 5e46a7d from a clean checkout, ``make signoff`` from an empty build folder
     - GDS, views, own checks and the whole sign-off run: **SIGNOFF PASS**; routed and final databases equal to r24's (``runs/r25.rst``)
     - +5.1 (sign-off, SS)
     - 0
     - +19.4 at FF, +42.7 at SS, +30.6 at TT (sign-off)
     - 0 (13.50% used)
     - 0 router markers; sign-off ``drc`` pass
     - 122,457 cells in the final database; cell area 17,700 um2

Records: ``r1-place.rst`` (first full-size placement), ``r2-place.rst``
(placement of the committed RTL), ``sizing.rst``
(EVALUATORS), ``function.rst`` (bench, coverage and mutants),
``trials-clock.rst`` (clock tree, hold repair and SRAM pin access, trials
a to g, t1, t2 and run r3), ``r4.rst`` (the frozen RTL through global
routing), ``r5.rst`` to ``r7.rst``, ``r9.rst``, ``r10.rst``, ``r12.rst`` and ``r15.rst`` (to GDS and the whole sign-off run), ``r13.rst`` (to GDS, timing sign-off only), ``r8.rst`` and ``r14.rst`` (stopped before the end), ``r16.rst`` (the r13 tree with r15's order), ``r15-views.rst`` (the hand-off views of r15), ``r17.rst`` (to GDS, views and the whole sign-off run, every own check passing), ``r17-models.rst`` (the timing models of r17 against the flat block, and their calibration), ``r18.rst`` (the clean rebuild of r17 with the whole sign-off run), ``r19.rst`` (hold margin of 35 ps, failed on slew; the flow went back to r18's), ``r20.rst`` (hold margin of 35 ps with no buffer removal, the signed-off run), ``r21.rst`` (the tree's branch levels on BUFx12f, failed on port skew, not adopted), ``r22.rst`` (the rounding repair through the flow of r20, failed the own port-skew check), ``r23.rst`` (port-clock balancing below a late flop that cannot move; sign-off failed on port skew against the registers' mean), ``r24.rst`` (r23 with the ECO's port-clock round), ``r25.rst`` (``make signoff`` from a clean checkout of 5e46a7d, the release run).
