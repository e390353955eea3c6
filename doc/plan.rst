Lauerz-TDM plan
===============

Lauerz-TDM is the turbo soft demapper of one lane of a DVB-S2X wideband
terminal demodulator. It takes the data and pilot symbols of short FECFRAMEs
(8PSK to 32APSK, with pilots) from carrier recovery, removes the power
amplifier's nonlinear ISI with a Volterra equalizer, and exchanges bit LLRs
with the LDPC decoder over one initial pass and two turbo iterations. Ten
instances share the demodulator's 500 MBaud carrier frame by frame. The block
is one hard macro in ASAP7, closed at 1.0 GHz, and ``lauerz_tdm`` is both its
top module and its sign-off level.

What is seen at the ports, and the arithmetic behind every value that leaves
the block, is specified in the interface specification (``interface.rst``).
The reference model (``model/tdm_model.py``) follows it bit for bit. Cell
counts, areas and delays marked as estimates hold until synthesis and
placement give figures, which will be recorded in ``runs/``.

Frames and throughput
---------------------

Carrier recovery removes the PL header and passes the data and pilot symbols
of each frame, still scrambled. A short FECFRAME carries 16,200 coded bits, and
a block of 36 pilots follows every 16 slots of 90 data symbols (ETSI EN 302
307-1, clause 5.5). An instance receives one PL frame in ten, so its frame
interval is ten PL frames at 500 MBaud, which is 20 cycles of ``clk`` per PL
symbol.

A pass issues every stored word once. A pilot takes one cycle, a data symbol
takes ceil(M / EVALUATORS) cycles for M constellation points, and one flush
cycle ends the pass. With EVALUATORS at 8:

.. list-table::
   :header-rows: 1

   * - Modulation
     - Data symbols
     - Pilots
     - Stored words
     - Cycles per data symbol
     - Issue cycles per pass
     - PL frame (symbols)
     - Frame interval (cycles)
   * - 8PSK, 8APSK
     - 5,400
     - 108
     - 5,508
     - 1
     - 5,509
     - 5,598
     - 111,960
   * - 16APSK
     - 4,050
     - 72
     - 4,122
     - 2
     - 8,173
     - 4,212
     - 84,240
   * - 32APSK
     - 3,240
     - 72
     - 3,312
     - 4
     - 13,033
     - 3,402
     - 68,040

32APSK binds. The budget of one 32APSK frame is::

   three passes             3 x 13,033             = 39,099 cycles
   pipeline latency         3 x about 40           =    120 cycles (estimate)
   turn-around after pass 3 at most                =    400 cycles
   block, per frame                                = about 39,620 cycles
   block's share (goal)                            = 40,000 cycles
   decoder's share          68,040 - 40,000        = 28,040 cycles

The specification's goal for the block is 40,000 cycles, measured as
``frame_cycles`` by the workload run of the testbench and defined in the
interface specification. The estimate leaves about 380 cycles (1%) of margin.
The decoder has the remaining 28,040 cycles for its two round trips, each
counted from the last extrinsic beat of a pass to the last prior beat of the
reply. The decoder's final decode overlaps the next frame's first pass and
costs nothing only if the decoder keeps accepting extrinsic beats at full rate
while it runs, which the integration notes require. The block and the decoder
together must finish a frame within 68,040 cycles, or the instance falls behind
for good.

The extrinsic link carries at most 0.6 beats per cycle (8PSK, three LLRs per
cycle), so it does not limit issue while ``ext_ready`` is high.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
     - Cells (estimate)
   * - Ingress
     - ``ingress``
     - Symbol link, skid buffer, configuration packet decoder, scrambling
       code generator, pilot marking, writes to the filling bank
     - 3,000
   * - Symbol store
     - ``symbol_store``, ``sram_2048x39``
     - Six SRAM wrappers in two banks of three, registers at the macro pins
     - 2,000
   * - Prior store
     - ``prior_store``, ``sram_2048x39``
     - Prior link, two SRAM wrappers, unpacking of beats into the LLRs of each
       symbol
     - 2,000
   * - Equalizer
     - ``equalizer``
     - Three complex linear taps, two cubic memory terms, sign-error LMS,
       derotation
     - 10,000
   * - Demapper
     - ``demapper``, ``centroid_evaluator``, ``maxstar``
     - EVALUATORS centroid evaluators, max* reduction per bit, extrinsic
       subtraction, rounding and saturation
     - 26,000
   * - Centroid estimator
     - ``centroid_estimator``, ``divider``
     - Sums and counts per point, distance sums and counts per ring, divider
     - 5,000
   * - Extrinsic packer
     - ``extrinsic_packer``
     - LLRs into beats of five, output FIFO, extrinsic link
     - 2,000
   * - Pass controller
     - ``pass_control``
     - Bank swap, pass sequencing, issue credits, reply window, centroid
       broadcast
     - 1,000

The estimates add up to about 51,000 cells. SRAMs and the reset synchronizer
(``reset_sync``) sit behind wrapper modules. Clock gates are inserted by
synthesis.

Pass pipeline
-------------

Ingress writes one word per symbol into the filling bank. A word holds the
scrambled sample, a pilot flag and the two bits of the scrambling code R of
its position in the frame. R is generated at ingress from the scrambler state
of the configuration packet in force, with the sequence given in the interface
specification. The equalizer works on scrambled samples because DVB-S2X turns
every data and pilot symbol by a pseudo-random multiple of 90 degrees before
the amplifier. Seen after descrambling, the ISI from the previous symbol turns
by a different quarter turn every symbol, and no fixed tap could cancel it.

The pass controller issues one stored word per slot. Issue is credit based
against the extrinsic FIFO, which has room for every beat that can be in
flight, so the demapper and the estimator never stall. When ``ext_ready`` is
held low long enough to use up the credits, issue is held and one enable
freezes fetch, equalizer and adaptation together. Adaptation latency therefore
counts in active cycles, and back-pressure cannot change any value.

1. Fetch. The bank is read and its data is captured in a register at the
   macro's pins. A second register carries it across the bank-1 row to the
   logic band.
2. Equalize. A window of three scrambled samples (next, current, previous)
   feeds the linear taps, and the cubic terms x|x|^2 of the current and the
   previous sample feed the memory taps. The window is cleared at the start of
   each pass, and the flush cycle shifts in a zero, so the last word of a pass
   is equalized without waiting for the next pass.
3. Adapt. The reference is the pilot point for a pilot and, in passes 2 and 3,
   the configured seed of the label given by the signs of the symbol's
   priors. The seed, not the running centroid, is used because the centroids
   are estimated from the equalizer's own output, and the two would shrink
   together. It is turned by j^R of the word, so that the error is formed in the
   scrambled domain in which the channel acts. Data symbols in pass 1 do not
   adapt. Each coefficient moves by the power-of-two step times csgn(e) times
   the conjugate input. An update is in place for every output equalized at
   least 7 active cycles later.
4. Derotate. The output y is turned by j^(4 - R) and goes on as yd to the
   demapper and the estimator.
5. Demap. yd and the symbol's priors are registered once in each third of the
   logic band on their way to the evaluators. In sub-cycle c, evaluator e takes
   point e + c EVALUATORS. Per bit, max* reduces the metrics of the points
   labelled 0 and 1, first by a balanced tree over the evaluators and then by
   a running max* over the sub-cycles. The max* correction is a non-uniform
   piecewise-linear fit with power-of-two coefficients, after Kuo and Juang,
   "Area-efficient and ROM-free decimal-to-decimal antilogarithmic
   converters", section 3. The approximation is not associative, so the
   reduction order is part of the specification and the model takes
   EVALUATORS as a parameter.
6. Estimate. The decision of a data symbol is the label given by the signs of
   its posterior LLRs. yd is added to that point's sums and count, and the
   squared distance that its evaluator already computed is added to its
   ring's sum and count. Both are read-modify-write loops of one cycle,
   because in 8PSK a symbol arrives every cycle and consecutive symbols can
   hit the same point. Pilots adapt the equalizer only.
7. Pack. The extrinsic LLRs are packed into beats of five, with ``ext_sof`` on
   the first beat of the pass and ``ext_pass`` on every beat.
8. Turn around. After a pass the divider forms each centroid and each ring's
   scale, and the pass controller broadcasts the table to the evaluators'
   local registers. No word is issued while the turn-around is busy.

After passes 1 and 2 the turn-around hides under the prior reply, which takes
at least 3,240 cycles. After pass 3 it delays the next frame's first pass, so
it must finish in 400 cycles. It takes 68 divisions (64 centroid parts and 4
scales) with quotients of about 13 bits. One radix-2 divider would need about
68 x 14 = 950 cycles, so at least three divisions run side by side, or the
radix is raised.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Content
     - Word (used of 39 bits)
     - Capacity
   * - ``fakeram7_2048x39``
     - 6
     - Symbols and pilots, two banks of three (ping-pong)
     - I and Q (12 bits each), pilot flag, R (2 bits), 27 bits
     - 6,144 words per bank for at most 5,508
   * - ``fakeram7_2048x39``
     - 2
     - Priors of one frame
     - One beat of five 6-bit LLRs, 30 bits
     - 4,096 words for 3,240

Words are stored from bit 1 of the macro up, and bit 0 is left unused. Its
read pin lies at the corner of the turned macro, next to a supply strip, and
the router finds no access point on it (design review S7).

Ingress fills one bank while the passes read the other, and a frame that
arrives while both banks are occupied is held off by ``sym_ready``. Read data
is captured only in the cycle after a read, because the kit's model drives X
after an idle cycle. Chip enables are held low while ``scan_en`` is high. The
macros have a typical timing view only, so every figure on an SRAM path is an
estimate. The centroid table is kept in flops.

Main registers
--------------

Reset values are given in the interface specification. The accumulator widths
follow from the longest frame (5,508 words of 8PSK) and are to be confirmed
from the RTL.

.. list-table::
   :header-rows: 1

   * - Register
     - Size
     - Derivation or use
   * - Equalizer coefficients
     - 5 complex, 18 bits per part
     - 2^-16 per LSB, saturated at plus or minus 131,071
   * - Centroid table
     - 32 points, 12 bits per part
     - Broadcast to the evaluators' local registers at each turn-around
   * - Ring map and scales
     - 32 x 2 bits, 4 x 12 bits
     - Scale saturates at 4,095
   * - Received configuration
     - One packet, about 900 bits
     - Held until its frame starts its first pass
   * - Scrambler state
     - Two 18-bit registers (x and y)
     - Stepped once per word at ingress
   * - Point sums
     - 32 x 2 x 25 bits
     - 5,508 x 2,047 = 11.3 million, below 2^24, plus sign
   * - Point counts
     - 32 x 13 bits
     - 5,508 is below 2^13
   * - Ring distance sums
     - 4 x 31 bits
     - D(k) is at most 130,944, and 5,508 x 130,944 = 721 million is below
       2^30, so 30 bits hold the bound and 31 leave one spare
   * - Ring counts
     - 4 x 13 bits
     - As point counts

Clock, reset and test
---------------------

There is one clock, ``clk``. In mode ``func`` it runs at 1.0 GHz, the
demodulator's clock of two samples per symbol, and in mode ``shift`` at
100 MHz. Setup is checked at SS (0.63 V, 100 C) with 5% OCV and 30 ps of
uncertainty, and hold at SS and FF with 8 ps.

``rst_n`` is synchronized for assertion as well as release by two flops
without asynchronous clear (``reset_sync``). The second flop drives the
synchronous reset of the flops that need one and the gating of ``sym_ready``,
``pri_ready`` and ``ext_valid``. Outputs therefore change only after a clock
edge, and no port accepts a transfer while the logic behind it is in reset.
``rst_n`` must be low for at least four clock periods, which covers two edges
through the synchronizer, one edge that clears every register, and one period
for the phase of ``rst_n`` against ``clk``. The clock must run while ``rst_n``
is low. The edges at which the ports stop and resume are given in the
interface specification.

Test uses full scan with eight chains (``scan_in[7:0]``, ``scan_out[7:0]``),
stitched after placement. Synthesis inserts ASAP7 ICG cells on every register
bank that shares an enable (the estimator's sums per point, the evaluators'
centroid registers, the equalizer coefficients and the pipeline stages by
their valid bits), with the test enable of each connected to ``scan_en``. The
two synchronizer flops are the only non-scan flops. A scan shift simulation
through every chain and a short four-state simulation (Icarus), in which no
control output is unknown after reset, are the project's own checks.

Ports and budgets
-----------------

The signals are listed in the interface specification. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and have a minimum input delay of 0 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Output load
   * - Symbols
     - ``sym_valid``, ``sym_ready``, ``sym_sof``, ``sym_i``, ``sym_q``
     - North, centred
     - 5 fF
   * - Priors
     - ``pri_valid``, ``pri_ready``, ``pri_sof``, ``pri_llr``
     - South, centred
     - 10 fF
   * - Extrinsics
     - ``ext_valid``, ``ext_ready``, ``ext_sof``, ``ext_pass``, ``ext_llr``
     - South, centred
     - 10 fF
   * - Clock and reset
     - ``clk``, ``rst_n``
     - West, middle
     -
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - West
     - 5 fF

A register-to-register stage at SS has about 820 ps for logic and wire::

   period                                    1000 ps
   less setup uncertainty                      30 ps      970 ps
   less scan flop setup at SS (about)          30 ps      940 ps
   divided by 1.05 for the late derate                    895 ps
   less scan flop clock-to-Q at SS (about)     75 ps      820 ps

The flop figures are library values of the LVT scan flop at a moderate load.
A port path has what the outside leaves of the period, and the same
deductions.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Inside
     - Left for wire and buffers, derated
   * - Symbol inputs to the first register
     - 400 ps
     - 600 ps
     - about 515 ps
   * - Symbol outputs (``sym_ready``) from a register
     - 400 ps
     - 600 ps
     - about 470 ps
   * - Prior inputs to the first register
     - 450 ps
     - 550 ps
     - about 465 ps
   * - Extrinsic and prior outputs from a register
     - 450 ps
     - 550 ps
     - about 420 ps
   * - Scan ports in ``func``
     - 500 ps
     - 500 ps
     - about 420 ps in, 375 ps out
   * - Scan ports in ``shift``
     - 500 ps
     - 9,500 ps
     - not critical
   * - ``rst_n`` to the synchronizer
     - asynchronous
     - 1 ns maximum delay
     - not critical

Floorplan
---------

The outline is a rectangle with a 4:1 aspect ratio, fixed by the two
neighbours, at 53% starting utilization. The estimate is::

   macros            8 x 20.33 x 166.6 um              = 27,096 um2
   cells             50,000 x 0.14 to 0.18 um2        = 7,000 to 9,000 um2
   core at 53%       (27,096 + 7,000 to 9,000) / 0.53 = 64,300 to 68,100 um2
   height at 4:1     sqrt(area / 4)                    = 127 to 130 um
   width                                               = 507 to 522 um

The flow computes the outline from the synthesized area, so these figures are
estimates, and the final ones will be given from the run that made them. A
166.6 um macro does not fit upright in a 130 um height, so every macro lies
rotated with its pin edge horizontal, three to a row (499.8 um).

.. list-table::
   :header-rows: 1

   * - Band, north to south
     - Height
     - Content
   * - Bank 0
     - 20.33 um
     - Three symbol SRAMs, pins facing south
   * - Memory channel
     - about 14 um
     - Wrappers and pin registers of all six symbol SRAMs, ingress, hold-fix
       delay cells
   * - Bank 1
     - 20.33 um
     - Three symbol SRAMs, pins facing north
   * - Logic band
     - 52 to 55 um (the remainder)
     - Equalizer near the centre, evaluators in three thirds along the long
       axis, estimator sums in one cluster at the centre, packer and pass
       controller
   * - Prior row
     - 20.33 um
     - Prior SRAMs at the south-west and south-east corners with pins facing
       north, prior store and decoder links between them

The macro rows take 3 x 20.33 = 61 um, and the logic band gets what the
channel and the macro rows leave. The channel holds about 6,000 cells (about
1,000 um2, estimate) and its height is set by the pin routing of six macros
rather than by cell area. The hold-fix delay cells are sized at about five per
used SRAM input, which is about 1,200 cells for the six symbol SRAMs
(estimate).

Each macro is mirrored so that its read-data end (``rd_out``, the first
67.5 um of the pin edge) faces the middle of the block. Rows of standard
cells narrower than 14 um get no well taps, so every gap beside a macro is
either closed or at least 14 um wide. The symbol rows are centred and leave
(507 - 499.8) / 2 = 3.7 um to (522 - 499.8) / 2 = 11.1 um at each end, which
is below 14 um over the whole estimate, so both ends get a placement blockage.
The prior SRAMs sit flush with the west and east edges and leave 174 to 189 um
between them. Pin access to the rotated macros is proven on a routed trial of
one macro row before the floorplan is settled.

The symbol pins cross the bank-0 row on M5 or M7 to their registers in the
channel. The decoder links sit between the prior SRAMs, and ``clk`` and
``rst_n`` enter at the middle of the west edge, which lies in the logic band.

The clock runs east from the west edge on M6, the horizontal layer, with a
double-width and double-spacing rule, to a root buffer at the centre of the
logic band. Risers use M5 or M7. The SRAM clock pins hang on the register
tree. The SRAMs' 50 ps hold requirement is met by the delay cells in the
channel.

Power
-----

VDD and VSS use M1 and M2 rails along the cell rows, M5 and M6 straps, and M8
and M9 straps, joined by via stacks through M7. Signals route on M1 to M7. The
block's supply pins are its M9 straps. For static IR drop the supply enters at
bump sites on M9, 50 um apart on each rail. Each SRAM is taken at 4 mW, all
eight at once, because any of them can be the active one, which is 32 mW for
the SRAMs alone. The logic's share comes from the activity of the workload
run. The limit is 3% of the supply on each rail.

The macros block M1 to M4. Their supply pins are M4 strips that run north to
south once the macro is rotated, so the M6 straps cross them and reach them
through M5.

Timing plan
-----------

The SRAMs take a 10% derate on their typical view. Cells are LVT without
restriction, and SLVT is used for at most 35% of the cells, to meet the
outdoor unit's leakage budget. Known tight paths are listed below, and none
carries a multicycle exception. ``rst_n`` is asynchronous, so it is bounded by
a 1 ns maximum delay instead of an input delay.

.. list-table::
   :header-rows: 1

   * - Path
     - Plan
   * - Centroid sum read-modify-write
     - 32-way read, one add and the write-back in one cycle. The sums sit in
       one cluster at the centre, and the point select is decoded once.
   * - Ring distance sum
     - Four-way read, one add and the write-back in one cycle
   * - max* across sub-cycles
     - Running max* per bit in one cycle, about 760 ps (estimate)
   * - Equalizer adaptation
     - The error, csgn and the coefficient update are pipelined within the
       fixed latency of 7 active cycles
   * - Centroid fan-out
     - Broadcast at the turn-around into evaluator-local registers, with one
       pipeline register per third of the band for yd and the priors
   * - SRAM read
     - 218 ps access plus 10% is 240 ps (estimate) into the register at the
       pins. The bank mux follows in the next stage.
   * - Symbol input
     - Pin, buffer and the first register in the channel, within 600 ps
   * - Decoder links
     - Inputs go straight to a register, and outputs leave from registers,
       within 550 ps
   * - ``scan_en``
     - A buffer tree from the west edge to every scan flop and clock gate,
       timed in mode shift at that mode's 10 ns period; mode func holds it
       at 0

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must
come within 5% of the period before the RTL is frozen.

Number of evaluators
--------------------

EVALUATORS sets the cycles per data symbol. Only 8, 11 and 12 are useful
settings.

.. list-table::
   :header-rows: 1

   * - EVALUATORS
     - Cycles per 32APSK symbol
     - Issue cycles, three passes
     - Demapper cells (estimate)
   * - 7
     - 5
     - 48,819, above the goal
     - not considered
   * - 8
     - 4
     - 39,099
     - 26,000
   * - 9 or 10
     - 4
     - 39,099, no gain
     - not considered
   * - 11
     - 3
     - 29,379
     - 35,000
   * - 12
     - 3
     - 29,379
     - 38,000

The cell estimates take about 3,000 cells per evaluator with its share of the
reduction. 11 and 12 cut the three passes by 9,720 cycles, which becomes
margin on the 40,000-cycle goal. 12 puts four evaluators in each third of the
band, and 11 is the smaller of the two. The first synthesis is made at 8, and
11 or 12 is chosen only if its cell count leaves room for the larger demapper
within about 50,000 cells. The bench vectors are then made again at the chosen
value. The choice and the counts behind it will be recorded in ``runs/``.
