Lauerz-TDM integration notes
============================

Lauerz-TDM is delivered as one hard macro in ASAP7 for one demodulator lane,
closed at 1.0 GHz on the single clock ``clk``. The demodulator abuts its north
long edge and the LDPC decoder its south long edge. The outline is a 4:1
rectangle computed by the flow from the synthesized area, and its size will
be given in ``runs/`` from the run that made it. The ports, the link protocols and
the reset behaviour are specified in the interface specification
(``interface.rst``), and the port budgets, loads and drivers in the plan
(``plan.rst``).

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - North, centred
     - ``sym_valid``, ``sym_ready``, ``sym_sof``, ``sym_i[11:0]``,
       ``sym_q[11:0]``
     - Carrier recovery
   * - South, centred
     - ``pri_valid``, ``pri_ready``, ``pri_sof``, ``pri_llr[29:0]``,
       ``ext_valid``, ``ext_ready``, ``ext_sof``, ``ext_pass[1:0]``,
       ``ext_llr[29:0]``
     - LDPC decoder
   * - West, middle
     - ``clk``, ``rst_n``
     - Clock and reset distribution
   * - West
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Scan controller

Decoder
-------

A 32APSK frame reaches an instance every 68,040 cycles. The block uses at
most 40,000 of them for its three passes (the specification's goal), so the
decoder has 68,040 - 40,000 = 28,040 cycles for its two round trips. A round
trip is counted from the accepted last extrinsic beat of a pass to the
accepted last prior beat of its reply. The two round trips may share the
28,040 cycles in any way, and each includes the reply itself, which takes
3,240 cycles at one beat per cycle.

The decoder's final decode of a frame, after pass 3, runs while the block
sends the next frame's first pass. The decoder must accept that pass at full
rate during its final decode, which needs a second LLR buffer in the decoder.
The block's 40,000 cycles assume that ``ext_ready`` stays high in every pass,
and any cycle in which it is held low can lengthen the frame.

Every extrinsic beat carries the pass number on ``ext_pass`` (1, 2 or 3), and
``ext_sof`` marks the first beat of a pass. A beat with ``ext_pass`` of 1 and
``ext_sof`` high always starts a new frame, and the decoder must then drop any
frame and any reply that it still holds. This keeps the two sides in step
after a reset of the block alone.

The block opens a reply window when the last extrinsic beat of pass 1 or
pass 2 has been accepted. The reply must be 3,240 prior beats, the first with
``pri_sof`` high. Outside a window the block accepts prior beats and discards
them, so the decoder must not start a reply before it has accepted the pass's
last beat, and no reply follows pass 3. The first beat of a reply can
transfer at the edge after the one at which the last extrinsic beat is
accepted, at the earliest. A prior beat at that edge is discarded. Within a
window, beats before the first ``pri_sof`` are discarded, a second
``pri_sof`` restarts the reply, and beats beyond the 3,240th are discarded. A reply that stops short leaves the
block waiting with no time-out, so the decoder must always complete it.
``pri_ready`` is high whenever the block is out of reset.

Carrier recovery
----------------

Frames arrive still scrambled. A configuration packet must precede the first
frame after every reset of the block, because no configuration is in force
until one arrives and symbol beats are discarded until then. Later packets are
needed only when the settings change. The packet's beat 1 carries the
physical-layer scrambler state X, an 18-bit value. The host computes it from
the Gold code number n as x(n) to x(n + 17), with X[0] = x(n), of the x
sequence that starts with x(0) = 1 and x(1) to x(17) = 0 (ETSI EN 302 307-1,
clause 5.5, physical-layer scrambling).

Reset
-----

``rst_n`` is asynchronous and active low, and must be low for at least four
periods of ``clk`` while the clock runs. The block synchronizes both edges,
so its neighbours see the reset only through its registered outputs. Let edge
k be the first rising edge at which ``rst_n`` is sampled low and edge r the
first at which it is sampled high again.

* The reset changes no output before edge k+1. Until then the block works as
  usual, so beats can still transfer at edges k and k+1.
* From just after edge k+1, ``sym_ready``, ``pri_ready`` and ``ext_valid`` are
  low, and no beat transfers.
* The first transfer after reset can take place at edge r+2.

A reset abandons the frames held and the pass in progress. The decoder sees
the next pass begin with ``ext_pass`` of 1 and ``ext_sof`` high, and any
reply that it sends to the abandoned pass is discarded, so the decoder needs
no reset of its own. A reset of the decoder alone is not recovered, because
the block keeps waiting for a reply, so the block must be reset whenever the
decoder is. ``rst_n`` is bounded by a 1 ns maximum delay to the
synchronizer.

Test
----

The block has full scan with eight chains, shifted at 100 MHz with
``scan_en`` high. ``scan_en`` must be low in mission mode. The two flops of
the reset synchronizer are the only flops outside the chains.

Power
-----

The block's supply pins are its VDD and VSS straps on M9. Its static IR drop
is analysed with the supply entering at bump sites on M9, 50 um apart on each
rail, and the chip must provide bumps or a grid connection at those sites. The
block holds its own drop to 3% of the supply on each rail, measured from those
sites with all eight SRAMs at 4 mW each. The chip's drop from its supply to
the sites adds to it, so the chip's budget for this supply must allow 3% for
the block on top of its own share. Signals use M1 to M7, and M8 and M9 carry
power only.

Hand-off views
--------------

``make views`` writes the views below into ``build/lauerz_tdm/views`` from the
routed database. ``check-views`` then checks them against each other, and
``check-models`` times the chip-level use of the timing models against the
flat block. The LEF and the timing models of the signed-off run are also
kept in ``views/`` of the repository, and the sign-off command checks that
they equal the ones built. The run that made them is named in ``runs/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``lauerz_tdm.gds``
     - Layout of the block, standard cells and SRAMs merged
   * - ``lauerz_tdm.lef``
     - Abstract: signal pins on M4 to M6 at the edges, VDD and VSS straps on
       M9, and an obstruction over the cell rows on every layer
   * - ``lauerz_tdm_ss.lib``, ``lauerz_tdm_ff.lib``
     - Late timing models of mode ``func`` at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C), for setup, library names ``lauerz_tdm_ss`` and
       ``lauerz_tdm_ff``
   * - ``lauerz_tdm_ss_early.lib``, ``lauerz_tdm_ff_early.lib``
     - Early timing models of the same corners, for hold, library names
       ``lauerz_tdm_ss_early`` and ``lauerz_tdm_ff_early``
   * - ``lauerz_tdm.v``
     - Netlist of the routed block, without fill and tap cells
   * - ``lauerz_tdm.spef``
     - Parasitics of the routed block
   * - ``lauerz_tdm_func.sdc``, ``lauerz_tdm_shift.sdc``
     - The block's constraints of each mode, written out in full

The abstract's obstruction ends with the last cell row, 1.08 um inside the
east edge. That strip holds no metal of the block.

Timing models
~~~~~~~~~~~~~

The models time every port against ``clk``. ``clk`` carries the block's
clock insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``,
which the chip's clock tree must balance against its own registers. The late
and the early model of a corner have the same setup and hold arcs and differ
in the clock-to-output delays only. A chip-level timing run reads both, the
late one for setup and the early one for hold (in OpenSTA,
``read_liberty -max lauerz_tdm_ss.lib`` and
``read_liberty -min lauerz_tdm_ss_early.lib``). A run that reads the late
model alone is optimistic for hold at the outputs.

The models already hold the block's 5% on-chip variation and the SRAMs' 10%
derate, so the chip's derate must be 1.0 on the ``lauerz_tdm`` instance::

    set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
    set_timing_derate -late 1.0 -cell_delay [get_cells u_block]

The stock model writer (``write_timing_model`` of OpenSTA) cannot give this
alone. It sets the SDC's derates aside while it writes, and it gives each
output one clock-to-output delay, the late one. Its raw models of run r17
were optimistic at the chip level by up to 48 ps for setup and 290 ps for
hold at SS, and by up to 26 ps and 154 ps at FF, the largest on
``sym_ready`` (``runs/r17-models.rst``). ``make views`` therefore calibrates
each raw model. For every port and data edge it times the flat block with
extraction and the block's SDC, and the raw model in a chip that holds the
block and wires each port straight out, with the same SDC at the chip's
ports. The difference is added to the port's setup or hold arc, and to the
clock-to-output delay of the late model (setup difference) or the early
model (hold difference). The clock-tree arcs of ``clk`` are not calibrated
and give the insertion delay without the block's variation.

The block's port budgets start at the clock of a register near the mean
clock arrival at the port registers, late for setup and early for hold.
Through a model they start at the ``clk`` pin. A chip-level run that
checks the block's own budgets therefore adds that register's clock arrival
to each input delay and takes it from each output delay (``-max`` with the
late arrival, ``-min`` with the early one). The arrivals below are those of
run r24, whose views are the committed ones, timed from the clock port with
the SDC's driving cell (``build/lauerz_tdm/reports/models/flat_*.txt``,
written by ``make check-models``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference register
     - Late arrival
     - Early arrival
   * - SS
     - ``u_demapper.g_evaluator[5].g_used.u_evaluator.entry_q[0][5]``
     - 511.5 ps
     - 437.3 ps
   * - FF
     - ``u_symbol_store.address_q[0][9]``
     - 310.4 ps
     - 269.7 ps

The calibration holds at the budgets' driver and loads of the block's SDC. Away from them the clock-to-output delays follow the slope of
each output's own driver, and the input arcs do not change with the slew.

The models are written without a driving cell on the inputs, so that the
chip's real drivers are timed at the chip level. Each model is written in a
session with only its own corner loaded. With both corners loaded, the fast
model takes the slow corner's clock-to-output delays, which would hide hold
misses at the chip level.

ASAP7 has one set of extraction rules, so the one SPEF serves both corners.
``rst_n`` has a setup arc and no hold arc, because the synchronizer takes it
at any phase. ``scan_en`` has no arc in the models, because mode ``func``
holds it low, and its timing in mode ``shift`` is given by the SDC of that
mode.

The SRAMs have a typical timing view only, derated by 10%, so timing through
them rests on an estimate. Every port connects to a register, so no SRAM path
reaches a port of the Liberty models.
