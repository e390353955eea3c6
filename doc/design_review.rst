Lauerz-TDM design review
========================

The plan was reviewed against the statement of work by working concrete cases
through it. Rows R1 to R8 are the faults that the first review found, rows S1
to S4 those that a second review of the revised plan found, and the last rows
are points that the first review left open to the design. Every fix is carried by the plan, the
interface specification or the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The block's former goal of 42,000 cycles plus the decoder's share of
       28.9 us came to 70.9 us against the 68.04 us 32APSK frame interval.
       The turn-around after pass 3 also overlapped the next frame's first
       pass, whose decisions entered sums that the divider was still reading
       and whose evaluators were reloaded mid-pass.
     - high
     - Goal of 40,000 cycles, and 28,040 cycles for the decoder in the
       integration notes. No word is issued during a turn-around, and the
       turn-around after pass 3 takes at most 400 cycles.
     - Bench run ``workload`` (two 32APSK frames back to back, figure
       ``frame_cycles`` against 40,000). Assertion in the pass controller
       that no word is issued during a turn-around.
   * - R2
     - With adaptation latency counted in clock cycles, a 10-cycle hold of
       issue in pass 2 of an 8PSK frame let two earlier updates land before
       the next output, so back-pressure changed the LLRs.
     - high
     - A hold of issue freezes fetch, equalizer and adaptation together, and
       the latency counts in active cycles.
     - Bench runs ``stall_random`` (``ext_ready`` low in about 30% of cycles)
       and ``stall_long`` (held low for 500 cycles), checked against the same
       vectors as ``psk8``.
   * - R3
     - Coefficients, the symbol window, ring scales and centroids had no reset
       value, so gate simulation started from random data and four-state
       simulation from X. A frame could also arrive with no configuration in
       force.
     - high
     - Centre tap of one after reset, and a reset value for every register
       that a pass reads before writing. The packet carries a starting scale
       per ring, and symbols before the first packet after reset are
       discarded.
     - Gate-level simulation from random and all-ones starts by the sign-off
       command. Four-state Icarus simulation with no unknown control output.
       Bench run ``config_change`` (8PSK to 32APSK).
   * - R4
     - The last word of a pass had no next symbol for the window, so its
       output waited for the next pass, which waited for priors, which waited
       for that output.
     - high
     - A flush cycle shifts in a zero at the end of every pass, and the window
       is cleared at the start of each pass.
     - Bench run ``psk8``, whose decoder stand-in replies only after the
       3,240th extrinsic beat, under the bench's watchdog.
   * - R5
     - ``rst_n`` falling between edges left a ready flop with a synchronous
       reset high until the next edge, and the beat accepted there was lost
       inside reset.
     - high
     - ``sym_ready``, ``pri_ready`` and ``ext_valid`` are gated by the reset
       synchronizer, now from its second flop (S3), and the edges at which
       the ports stop and resume are specified.
     - Bench run ``reset_mid`` (``rst_n`` asserted mid-frame at random
       phases, a monitor that fails on any transfer in reset, an access in
       the first cycle after reset).
   * - R6
     - The max* reduction order was open, and the approximation is not
       associative. With the specification's correction, metrics of 0, 0, 0
       and 4 sixteenths reduce to 23 by a balanced tree and to 24 by a chain,
       so the LLRs depended on EVALUATORS.
     - medium
     - Order fixed as a balanced tree over the evaluators, then a running
       max* over the sub-cycles. The model takes EVALUATORS as a parameter.
     - Model tests in ``tests/test_model.py`` at EVALUATORS of 8 and 11.
       Every bench run at the chosen value against vectors made at that
       value.
   * - R7
     - A ring whose distance sum is zero (a noiseless frame, or a single
       decision exactly on its centroid) divided by zero in its scale.
     - medium
     - The scale saturates at 4,095, which floors the variance, and takes
       4,095 when the distance sum is zero. Scaled metrics saturate.
     - Bench run ``noiseless``. Model tests in ``tests/test_model.py`` with
       one decision on a ring's centroid.
   * - R8
     - The clock trunk was planned on M7, which is vertical in ASAP7, but it
       runs east from the west edge.
     - medium
     - Trunk on M6 with a double-width and double-spacing rule, risers on M5
       or M7.
     - Global route with the clock rule and a read of the trunk's layers
       from the database. Run r4 routed globally with the rule on both trunk
       nets, and the clock enters on M6; register insertion at SS is 285 to
       674 ps from placement parasitics. ``make report-trunk`` reads the
       routed layers, but detailed routing of r4 did not finish, so they
       have not been read (the check fails, as it should, on the unrouted
       tree of trial t1).
   * - S1
     - DVB-S2X turns every data and pilot symbol by a pseudo-random multiple
       of 90 degrees before the amplifier. Seen after descrambling, the ISI
       from the previous symbol turns by a different quarter turn every
       symbol, and no fixed tap can cancel it.
     - high
     - Ingress generates the scrambling code R of every word from the
       packet's scrambler state and stores its two bits with the word. The
       LMS reference is turned by j^R, and y is turned back before the
       demapper and the estimator.
     - Every bench run (cases made with scrambling and a channel with memory
       applied to the scrambled symbols). The model's check of the
       equalizer's gain.
   * - S2
     - A reset of this block alone left the decoder expecting a later pass
       while the block began again at pass 1, and the link hung.
     - high
     - ``ext_pass`` gives the pass number on every extrinsic beat, and a
       pass-1 start makes the decoder drop the old frame and any reply. The
       block accepts and discards prior beats outside a reply window, which
       opens when the pass's last extrinsic beat has been accepted.
     - Bench run ``decoder_reset``.
   * - S3
     - An asynchronous assertion of ``rst_n`` reached the neighbours through
       ready and valid outside the clock's timing.
     - high
     - The synchronizer's two flops, without asynchronous clear, synchronize
       assertion as well as release. The second flop drives the internal
       reset and the output gating. ``rst_n`` must be low for at least four
       clock periods.
     - Bench runs ``reset_mid`` and ``reset_min``.
   * - S4
     - The frame budget had no room for the decoder's final decode if the
       decoder held ``ext_ready`` low during it, because the next frame's
       first pass would then stall.
     - high
     - The integration notes require the decoder to accept the next frame's
       first pass at full rate during its final decode, which takes a second
       LLR buffer in the decoder.
     - The decoder stand-in of bench run ``workload`` does so. The decoder
       itself is outside this block.
   * - S5
     - The LMS reference of a data symbol was its running centroid, which is
       estimated from the equalizer's own output. Gain and centroids then
       shrink together: in the model, 32APSK at 16 dB lost a quarter of the
       outer ring's radius over eight frames, and the error against the
       transmitted points rose from 0.039 to 0.107. A plain shift of the
       update also biased every coefficient downward at large steps.
     - medium
     - The reference is the configured seed of the label, held from the
       packet that configured the frame. The update is rounded to nearest,
       with ties away from zero, instead of shifted. With both, and the
       update rounded half up, the same eight frames stayed at an error of
       0.030 to 0.032; the experiment was not repeated with ties away from
       zero.
     - Model experiment over eight 32APSK frames (run by hand, not in the
       test suite); every bench run checks the reference bit-exactly.
   * - S6
     - The plan hangs the SRAM clock pins on the register tree. Hung on the
       nearest leaf after the tree was built (trial t1), the two prior
       SRAMs sat 120 um from any ungated leaf and every SRAM was clocked up
       to 350 ps after the registers that drive it, which left -277 ps of
       hold at the SRAM inputs.
     - medium
     - The SRAMs stay on the clock for the tree builder, which balances
       them with the clock gates. Trial c put them at 481 to 558 ps, inside
       the registers' spread (481 to 648 ps), with -18 ps of hold at worst
       before repair.
     - Clock tree trials c and t1 (``runs/trials-clock.rst``), the sign-off check
       ``clocks`` and hold at FF in the sign-off run.
   * - S7
     - The SRAM abstract of the kit has its signal pins as 24 nm M4 squares
       on one edge, inside an M4 obstruction over the whole macro. The
       detailed router reaches a macro pin only by a wire that leaves the
       macro in the pin layer's direction. Turned, as the 4:1 outline
       needs, every pin edge runs along M4, and global routing stopped in
       pin access (DRT-0073) on all eight SRAMs (trial t1 and run r3). Windows
       in the M4 obstruction around the pins changed nothing (trial t2).
     - high
     - The flow and sign-off read a copy of the abstract that adds the same
       square on M5 to each signal pin (``flow/lib/turned_macro_lef.py``).
       This assumes that the memory provides the V4 cut and M5 landing on
       its pins, which the kit's macro, having no layout, cannot confirm.
       Even so, ``rd_out[0]``, at the macro's corner beside a supply strip,
       had no access point (run r3 with the copy), so words are stored from
       bit 1 up and bit 0 is left unconnected.
       The macros of a bank row also stand 1 um apart with the gaps
       blocked, a change made while abutment was still suspected. It costs
       2 um a row and was kept.
     - Pin access of trial t2 and routing of run r4; an open item in
       ``signoff/pending`` until a memory view confirms the M5 landing.
   * - S8
     - ASAP7's width tables admit no double width: M6 takes 32 nm or
       160 nm and nothing between.
     - low
     - The trunk rule doubles the spacing and keeps the default width.
     - ``make report-trunk`` on the routed database.
   * - S9
     - The registers on the port paths, scan ports included, arrive over
       more than 100 ps at SS after the tree, while the port budgets count
       from their mean (sign-off's bar is 5% of the period). The tree
       builder balances the flops behind a clock gate only coarsely, and
       the last flop of each scan chain sits wherever stitching put it.
     - medium
     - After the tree, before timing repair, the early port flops get
       delay cells in front of their clock pins and the late ones move one
       buffer up their branch, until all lie within 30 ps of the flops'
       mean at SS on placement parasitics. The clock gates on those paths
       (input capture of symbols and priors, extrinsic output) stay early by
       the gate's own delay and are not counted. In run r5 this was done by
       the routed ECO, whose reroute then broke the layout.
     - ``clocks`` of the sign-off command and ``make check-port-skew``.
   * - S10
     - The SRAMs' supply reaches them only sideways along the M6 straps,
       because the plan's grid has no M7 and M8 meets M5 only through via
       stacks, which stop where the M5 straps stop at the SRAMs. The static
       drop was 16.0% at an SRAM in run r5, against 3%, and the stacks'
       landings broke two of the deck's rules (M6.W.2, V7.M7.EN.1).
     - high
     - M7 straps over the whole core join M6 to M8, and M8 and M9 are twice
       as dense (``doc/flow.rst``, power grid).
     - ``ir`` and ``drc`` of the sign-off command, ``make check-floorplan``.
   * - Open
     - Framing of priors by ``pri_sof`` with too few or too many beats.
     - not a fault
     - Settled in the interface specification (prior link).
     - Bench run ``prior_framing``.
   * - Open
     - csgn(0) and the decision for an LLR of zero.
     - not a fault
     - Settled in the interface specification. csgn(0) is +1, and a zero
       LLR decides 0.
     - Bit-exact comparison with the model in every bench run.
   * - Open
     - Accumulator widths over a 5,508-word 8PSK frame.
     - not a fault
     - Counts 13 bits, point sums about 25 bits, ring distance sums about 31
       bits, from the bounds in the plan.
     - To be confirmed from the RTL.
   * - Open
     - Pin access to the rotated macros.
     - high
     - Found to fail with the kit's abstract. See S7.
     - Trials t1 and t2, runs r3 and r4.
   * - Open
     - A gap beside a macro row narrower than 14 um.
     - not a fault
     - A placement blockage in every such gap, placed by the floorplan script.
     - Floorplan script.

Status of the covering runs on commit 7f8c081: all twelve bench runs pass
bit-exact against the model, the model tests pass, and the turn-around
assertion held in every bench run. The bench also passes on the synthesized
netlist from three random starts and from all ones (48 of 48, the sign-off
command's gatesim on 3777331); the final netlist does not exist yet. The
four-state Icarus run passes. The clock-rule global route of R8 and the
pin-access trials ran (run r4, trials t1 and t2); detailed routing of r4
did not finish. Results are recorded in ``runs/``.
