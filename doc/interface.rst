Lauerz-TDM interface and arithmetic
===================================

Lauerz-TDM receives the data and pilot symbols of short FECFRAMEs from carrier
recovery, equalizes them, and exchanges bit LLRs with the LDPC decoder over three
passes per frame. This document gives everything that is seen at the ports and
the exact arithmetic behind every number that leaves the block. The reference
model (``model/tdm_model.py``) follows it bit for bit, and the testbench checks
the RTL against vectors made by that model.

Ports
-----

Every port is synchronous to the rising edge of ``clk`` except ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, 1.0 GHz in mission mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low
   * - ``sym_valid``
     - in
     - 1
     - Symbol beat valid
   * - ``sym_ready``
     - out
     - 1
     - Symbol beat accepted
   * - ``sym_sof``
     - in
     - 1
     - First beat of a frame or of a configuration packet
   * - ``sym_i``, ``sym_q``
     - in
     - 12 each
     - In-phase and quadrature sample, or packet field
   * - ``pri_valid``
     - in
     - 1
     - Prior beat valid
   * - ``pri_ready``
     - out
     - 1
     - Prior beat accepted
   * - ``pri_sof``
     - in
     - 1
     - First beat of a prior reply
   * - ``pri_llr``
     - in
     - 30
     - Five prior LLRs
   * - ``ext_valid``
     - out
     - 1
     - Extrinsic beat valid
   * - ``ext_ready``
     - in
     - 1
     - Extrinsic beat accepted
   * - ``ext_sof``
     - out
     - 1
     - First beat of a pass
   * - ``ext_pass``
     - out
     - 2
     - Pass number of the beat (1, 2 or 3)
   * - ``ext_llr``
     - out
     - 30
     - Five extrinsic LLRs
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, low in mission mode
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

Links
-----

The three links use the same handshake. A beat transfers at a rising edge of
``clk`` at which both valid and ready are high. The source must hold valid, the
start-of-frame flag and the data unchanged from the cycle in which it raises
valid until the beat transfers, and valid must not depend on ready. The block
keeps the same rule on the extrinsic link. Ready may change in any cycle.

Symbol link
~~~~~~~~~~~

Carrier recovery sends configuration packets and frames on the symbol link. A
beat with ``sym_sof`` high starts a new unit. It is a configuration packet when
``sym_i`` holds the reserved code 12'h800 and a frame otherwise. Every beat
without ``sym_sof`` belongs to the unit in progress, and is discarded when no
unit is in progress. ``sym_ready`` is low in the cycle after every beat with
``sym_sof`` and during the holds listed under Order of frames and passes, and
high otherwise from just after edge ``r+1``.

A frame holds only data and pilot symbols, in transmission order and still
scrambled, since carrier recovery removes the PL header and nothing else. Its
length follows from the modulation in force when its first beat arrives.

.. list-table::
   :header-rows: 1

   * - Modulation code
     - Points M
     - Bits per symbol m
     - Data symbols
     - Pilot symbols
     - Words per frame W
   * - 0
     - 8 (8PSK, 8APSK)
     - 3
     - 5,400
     - 108
     - 5,508
   * - 1
     - 16 (16APSK)
     - 4
     - 4,050
     - 72
     - 4,122
   * - 2
     - 32 (32APSK)
     - 5
     - 3,240
     - 72
     - 3,312

Word ``i`` of a frame (counting from 0, pilots included) is a pilot when
``i mod 1476`` is 1440 or more, because a block of 36 pilots follows every 16
slots of 90 data symbols. The frame ends with its W-th word.

Samples are two's complement with a weight of 2^-10 per LSB. Carrier recovery
saturates them to plus or minus 2047, so -2048 never occurs in data. If it does
arrive inside a frame, it is taken as -2047.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A packet is exactly 41 beats long. Fields that do not fill a beat leave the
remaining bits reserved; they are ignored and should be sent as zero.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``sym_i``
     - ``sym_q``
   * - 0
     - 12'h800 (with ``sym_sof`` high)
     - [1:0] modulation code, [5:2] adaptation step ``mu``
   * - 1
     - scrambler state X[11:0]
     - [5:0] scrambler state X[17:12]
   * - 2 to 5
     - starting scale of ring 0 to 3, unsigned, 2^-6 per LSB
     - reserved
   * - 6
     - rings of points 0 to 5, two bits each, point 0 in [1:0]
     - rings of points 6 to 11
   * - 7
     - rings of points 12 to 17
     - rings of points 18 to 23
   * - 8
     - rings of points 24 to 29
     - [3:0] rings of points 30 and 31
   * - 9 to 40
     - seed centroid of point 0 to 31, in-phase
     - seed centroid of point 0 to 31, quadrature

Seed centroids use the sample format, and -2048 is taken as -2047. A packet
always carries 32 seeds and 32 rings; entries at or above M are stored and not
used. A packet with modulation code 3 is discarded whole. A packet that a new
``sym_sof`` cuts short is discarded whole.

The packet applies to the next frame that is completely received after it, and
to every later frame until another packet arrives. Its scrambler state and
modulation act at ingress, so they bind from the next frame's first beat. Its
seeds, scales, ring map and step act when that frame starts its first pass.

Prior link
~~~~~~~~~~

After the last extrinsic beat of pass 1 or pass 2 of a frame has been accepted,
the block waits for a reply of 3,240 prior beats, which starts with a beat whose
``pri_sof`` is high. The reply's last beat starts the next pass. Prior beats are
otherwise accepted and discarded. In detail:

* beats that arrive while no reply is awaited are discarded, so a reply that
  comes too early, a reply to a pass that was abandoned by reset, and beats
  beyond the 3,240th are all lost;
* while a reply is awaited, beats before the first beat with ``pri_sof`` are
  discarded;
* a beat with ``pri_sof`` inside a reply restarts it, and the beats received
  before it are dropped;
* a reply that stops short leaves the block waiting, with no time-out.

The first beat of a reply can transfer at the edge after the one at which the
last extrinsic beat is accepted, at the earliest. A prior beat at that edge is
discarded.

``pri_ready`` is high whenever the block is out of reset.

Extrinsic link
~~~~~~~~~~~~~~

Each pass sends 3,240 beats. ``ext_sof`` is high on the first beat of each pass,
and ``ext_pass`` gives the pass number on every beat. A beat with ``ext_pass``
of 1 and ``ext_sof`` high always begins a new frame, so the decoder must drop
any frame and any reply that it still holds when it sees one. The block holds
beats while ``ext_ready`` is low, and back-pressure never changes a value.

LLR packing
~~~~~~~~~~~

The LLRs of a pass form one stream of 16,200 values. Data symbol ``s`` of the
frame (pilots are not counted) contributes LLRs ``m*s`` to ``m*s + m - 1``, the
first of them for the most significant bit of its label. Beat ``b`` carries
LLRs ``5b`` to ``5b + 4``, LLR ``5b + p`` in bits ``[6p+5:6p]``. Beats therefore
carry one 32APSK symbol, or a 16APSK or 8PSK symbol split across two beats
where the count requires. Priors are packed the same way.

LLRs are 6-bit two's complement with a weight of 1/2 per LSB, in natural log
units, and are positive for a bit of 0. Extrinsics are saturated to plus or
minus 31. A prior of -32 is taken as -31.

Reset
-----

``rst_n`` is synchronized in both directions by two flip-flops that have no
asynchronous clear. Let edge ``k`` be the first rising edge at which ``rst_n``
is sampled low. From just after edge ``k+1``, ``sym_ready``, ``pri_ready`` and
``ext_valid`` are low and the logic is held in reset. Let edge ``r`` be the
first rising edge at which ``rst_n`` is sampled high again. The logic leaves
reset just after edge ``r+1``, and the first transfer can take place at edge
``r+2``. The reset changes no output before edge ``k+1``. Until then the block
works as usual, so beats can still transfer at edges ``k`` and ``k+1``.

``rst_n`` must be low for at least four clock periods. That covers the
synchronizer and one clear of every register, since every register is cleared
in one cycle. A shorter pulse may be missed or taken.

Reset clears the following.

.. list-table::
   :header-rows: 1

   * - State
     - Value after reset
   * - Configuration
     - None in force; symbol beats are accepted and discarded until a packet arrives
   * - Symbol banks
     - Both empty; stored frames are lost
   * - Passes and prior reply
     - None in progress; a late reply is discarded as above
   * - Extrinsic FIFO
     - Empty
   * - Equalizer coefficients
     - Centre tap 1.0, every other coefficient 0
   * - Centroid table, seeds, ring map, scales
     - All zero
   * - Adaptation step
     - 0

The SRAMs keep their contents, which nothing reads before writing.

Order of frames and passes
--------------------------

Two banks hold received frames. Ingress fills one while the passes read the
other. A bank is released when the last word of its frame's third pass has
been read.

A frame's first pass starts once the frame is completely received, the
previous frame's third pass has sent its last extrinsic beat, and the
turn-around after it has finished. Pass 2 and pass 3 start at the last beat of
their reply. The passes of a frame and the frames themselves never overlap.

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A frame's first beat while both banks hold frames
     - The block may accept the beat, and then holds ``sym_ready`` low until a bank is released
   * - A packet's first beat while the first frame completely received after the previous packet has not started its first pass
     - The block may accept the beat, and then holds ``sym_ready`` low until that pass starts
   * - A packet that follows another with no complete frame between them
     - Replaces it; the earlier packet is never applied
   * - A packet or frame that starts inside a frame
     - The unfinished frame is discarded and its bank stays free
   * - A packet during the passes of a frame
     - No effect on frames already received
   * - Symbol beats before any packet after reset
     - Accepted and discarded
   * - Priors outside a reply, misplaced ``pri_sof``, too few or too many beats
     - As given for the prior link
   * - ``ext_ready`` low
     - Issue of words stops once the extrinsic FIFO is nearly full; no value changes

Processing
----------

Each pass reads the frame's W words in order. The equalizer forms ``y`` for each
word, the demapper computes the LLRs of each data symbol, and the estimator
gathers statistics that update the centroid table after the pass.

Notation. ``>>`` is an arithmetic shift right (floor). ``sat(a, n)`` clamps
``a`` to plus or minus ``n``. ``rnd(a, k)`` rounds ``a / 2^k`` to nearest with ties
away from zero: ``(a + 2^(k-1)) >> k`` for ``a >= 0``, ``(a + 2^(k-1) - 1) >> k``
for ``a < 0``, and ``rnd(a, 0) = a``. ``div(a, b)`` for ``b > 0`` is the
quotient rounded to nearest with ties away from zero,
``sign(a) * floor((2|a| + b) / (2b))``. ``j^R`` multiplies
by a quarter turn ``R`` times: ``(a, b) j = (-b, a)``. Every rounding is to
nearest with ties away from zero (``rnd``, ``div``). The shifts in ``p``, ``v``,
``D`` and ``d`` and the floor of the scale truncate intermediate values.

Issue schedule
~~~~~~~~~~~~~~

Words are issued in slots. A pilot takes one cycle and a data symbol
``ceil(M / EVALUATORS)`` cycles, and one flush cycle follows the last word. The
active cycles of a pass are counted from 0 at its first word, and cycles in
which issue is held do not count. Word ``n`` is issued at active cycle ``c(n)``,
and the flush at ``c(W)``. Word ``n`` is equalized at ``t(n) = c(n + 1)``, when
the next word, or the flush, enters the window.

Scrambling
~~~~~~~~~~

The block works on scrambled samples and removes the scrambling after the
equalizer. Word ``i`` of a frame was rotated by ``j^R(i)`` in the transmitter,
with the DVB-S2 physical-layer sequence

* ``x(i) = X[i]`` for ``i < 18``, ``x(i + 18) = x(i + 7) xor x(i)``,
* ``y(i) = 1`` for ``i < 18``, ``y(i + 18) = y(i + 10) xor y(i + 7) xor y(i + 5) xor y(i)``,
* ``z(i) = x(i) xor y(i)``, ``R(i) = 2 z(i + 131072) + z(i)``,

where ``X`` is the packet's scrambler state. The host computes ``X`` from the
Gold code number ``n`` as ``x(n)`` to ``x(n + 17)`` of the sequence that starts
with ``x(0) = 1``. The sequence restarts at ``i = 0`` with every frame. In
hardware, ``x(i + 131072)`` is the parity of the taps 4, 6 and 15 of the
x register, and ``y(i + 131072)`` that of taps 5, 6 and 8 to 15 of the y
register (bit ``t`` holds ``x(i + t)``); the model derives both sets.

Equalizer
~~~~~~~~~

The window holds the inputs ``x(n + 1)``, ``x(n)`` and ``x(n - 1)``. It is
cleared at the start of each pass, and the flush brings in zero, so words
outside the frame are zero. The cubic term of an input ``x`` is

* ``p = (x_i^2 + x_q^2) >> 10``,
* ``v = (sat((x_i p) >> 10, 8191), sat((x_q p) >> 10, 8191))``.

The regressor ``u`` is ``(x(n + 1), x(n), x(n - 1), v(n), v(n - 1))`` and the
coefficients ``w`` are five complex numbers with a weight of 2^-16 per LSB,
saturated to plus or minus 131071 in each part. With ``S = sum(w_k u_k)`` in
complex arithmetic,

* ``y(n) = (sat(rnd(S_i, 16), 2047), sat(rnd(S_q, 16), 2047))``.

The reference ``ref(n)`` is the pilot point ``(724, 724) j^R(n)`` for a pilot in
any pass, and ``g(k) j^R(n)`` for a data symbol in passes 2 and 3, where ``k`` is
the label formed by the signs of the symbol's priors (a prior of zero or more
gives a bit of 0). ``g(k)`` is the seed of point ``k`` in the packet that
configured the frame, or in the last packet before it, and not the running
centroid. Data symbols in pass 1 do not adapt.

The reference must not follow the centroid estimate. Since the centroids are
themselves estimated from ``yd``, such a loop lets the equalizer's gain and the
centroids shrink together: in the model, 32APSK at 16 dB lost a quarter of its
outer-ring radius over eight frames, and the error against the transmitted
points doubled. With the seeds as reference it stays level. The sign of each part of ``e = ref - y`` is ``+1`` for zero or more and
``-1`` otherwise. Each coefficient then changes by

* ``dw_k = (rnd(s_i u_ki + s_q u_kq, mu), rnd(s_q u_ki - s_i u_kq, mu))``,

which is ``2^-(mu+6) csgn(e) conj(u_k)`` in real terms. The rounding avoids the
steady negative drift that a plain shift gives at large steps. The update from ``y(n)``
is added, with saturation, in time for every ``y(m)`` with
``t(m) >= t(n) + 7``, and ``y(m)`` uses exactly the updates with
``t(n) + 7 <= t(m)``. Every update of a pass is in place before the next pass
starts. Coefficients carry over between passes and frames.

The demapper and the estimator receive the descrambled output
``yd(n) = y(n) j^(4 - R(n))``.

Demapper
~~~~~~~~

A data symbol is demapped against the centroid table of the pass. For each point
``k < M`` with centroid ``c(k)``, ring ``ring(k)`` and that ring's scale ``s``,

* ``D(k) = ((yd_i - c_i(k))^2 + (yd_q - c_q(k))^2) >> 8``,
* ``d(k) = min(4095, (D(k) s) >> 14)``,
* ``P(k)`` is the sum of ``8 La(l)`` over the LLRs ``l`` of the symbol whose bit
  of ``k`` is 0, where ``La`` are the priors (zero in pass 1) and LLR ``l``
  belongs to bit ``m - 1 - l`` of the label,
* the metric is ``lambda(k) = P(k) - d(k)``, with a weight of 1/16 per LSB.

The approximate max* of two values is ``max(a, b) + f(|a - b|)``, where the
correction ``f`` is given below. A value may be empty, and the max* of an empty
value and ``a`` is ``a``.

For each LLR ``l`` and each bit value ``b``, the metrics are reduced in a fixed
order, because the approximation is not associative. In sub-cycle ``c``,
evaluator ``e`` takes point ``k = e + c EVALUATORS``. Its leaf is ``lambda(k)``
when ``k < M`` and the bit of ``k`` for LLR ``l`` equals ``b``, and empty
otherwise. The leaves, padded with empty values to a power of two, are reduced
by a balanced tree that joins neighbours (leaf 0 with 1, 2 with 3, and so on,
then the results in the same way). The tree results of the sub-cycles are then
joined in order by a running max*, starting from sub-cycle 0. The result
``A(l, b)`` is never empty.

* The posterior is ``L(l) = A(l, 0) - A(l, 1)``.
* The extrinsic is ``E(l) = L(l) - 8 La(l)``, and leaves as
  ``sat(div(E(l), 8), 31)``.
* The decision bit is 1 when ``L(l) < 0`` and 0 otherwise.

Max* correction
~~~~~~~~~~~~~~~

``f(d) = ln(1 + exp(-d))`` is approximated by a non-uniform piecewise-linear
function with power-of-two slopes and intercepts, in the manner of Kuo and
Juang, "Area-efficient and ROM-free decimal-to-decimal antilogarithmic
converters", section 3. The regions are narrow where the curve bends most. With
``d`` and ``f`` in LSBs of 1/16,

* ``f(d) = max(0, (B - A d + 128) >> 8)``.

.. list-table::
   :header-rows: 1

   * - Region of ``d``
     - ``A``
     - ``B``
   * - 0 to 7
     - 128 (2^7)
     - 2816 (2^11 + 2^9 + 2^8)
   * - 8 to 15
     - 80 (2^6 + 2^4)
     - 2560 (2^11 + 2^9)
   * - 16 to 31
     - 48 (2^5 + 2^4)
     - 1984 (2^11 - 2^6)
   * - 32 to 47
     - 17 (2^4 + 2^0)
     - 1024 (2^10)
   * - 48 to 79
     - 17 (2^4 + 2^0)
     - 1072 (2^10 + 2^5 + 2^4)
   * - 80 and above
     - 0
     - 0

The region bounds are fixed, and for each region the search in
``model/maxstar_fit.py`` tries every slope ``A`` that is a sum or difference of
at most two powers of two and every intercept ``B`` that is a multiple of 16,
and keeps the pair with the least error, then the fewest set bits. Against the exact curve
the error is at most 0.0312 (0.498 LSB) over every input, the rounding of the
output to 1/16 included. The corrections that can occur are 0 to 11.

Centroid estimator
~~~~~~~~~~~~~~~~~~

For each data symbol, with ``k`` the label of its decision bits, the estimator
adds ``yd`` to the sums of point ``k`` and one to its count, and adds ``D(k)``
to the distance sum of ``ring(k)`` and one to that ring's count. Pilots are not
counted. Sums and counts start from zero at each pass.

After each pass, the turn-around forms

* ``c(k) = (sat(div(sum_i(k), count(k)), 2047), sat(div(sum_q(k), count(k)), 2047))``
  for each point with a count of one or more,
* ``s(r) = min(4095, floor(count(r) 2^18 / dsum(r)))`` for each ring with a count
  of one or more, and 4095 when its distance sum is zero.

A point or ring that received no decision keeps its value. The scale is
``1 / (2 sigma^2)`` with a weight of 2^-6 per LSB, so its limit of 4095 floors the
variance, and a ring whose distance sum is zero cannot divide by zero. The
result is the table of the next pass, and after pass 3 the table of the next
frame. When the next frame brings a packet, its seeds, scales and ring map
replace the table at the start of its first pass instead.

The turn-around after pass 3 takes at most 400 cycles. No word is issued while a
turn-around is in progress. At the ports, with ``ext_ready`` high and
EVALUATORS of 8, the first extrinsic beat of pass 2 or 3 comes ``L`` cycles
after the pass's start condition (Throughput), with ``L`` of 36, 39 and 41 for
8PSK, 16APSK and 32APSK. That of a first pass comes at most ``L + 239``
cycles after it, and at most ``L + 271`` when the frame brings a packet; a
first pass that starts at the previous frame's last extrinsic beat takes
exactly these. The first frame after reset, which brings a packet, takes
``L + 33``.

Throughput
----------

The figure ``frame_cycles`` of the workload run is the largest, over the frames
of the run, of the sum over three passes of the cycles from each pass's start
condition to its last extrinsic beat. Pass 1 starts at the later of the frame's
last symbol accepted and the previous frame's last extrinsic beat, and a turbo
pass at its reply's last beat. The specification's goal is at most 40,000 cycles
for 32APSK with EVALUATORS of 8.
