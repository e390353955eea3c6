Lauerz-TDM physical design flow
===============================

The block is built with OpenROAD-flow-scripts (ORFS) on the ASAP7 platform.
The top-level ``Makefile`` calls the ORFS makefile with
``flow/lauerz_tdm/config.mk`` and builds into ``build/lauerz_tdm``. ORFS runs
each stage, and the block's own scripts in ``flow/lauerz_tdm`` and
``flow/lib`` are hooked into it or run in place of an ORFS step. Every stage
writes its database to ``results/asap7/lauerz_tdm/base`` under the build
folder, with logs and reports beside it.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``synth``
     - Yosys with the block's synthesis script, and the netlist read into a
       database (``1_synth.odb``)
   * - ``floorplan``
     - Outline, scan flops, pin regions, SRAM rows, taps and power grid
       (``2_floorplan.odb``)
   * - ``global-place``
     - Global placement, pin placement and scan stitching
       (``3_3_place_gp.odb``)
   * - ``place``
     - Buffering, resizing and detailed placement (``3_place.odb``)
   * - ``cts``
     - Clock tree and timing repair at SS and FF (``4_cts.odb``)
   * - ``groute``
     - Global routing with repair and antenna repair (``5_1_grt.odb``)
   * - ``route``
     - Detailed routing and filler cells (``5_route.odb``)
   * - ``eco``
     - Timing ECO on the routed database, which replaces ``5_route.odb``
   * - ``final``
     - Final report, ``6_final.odb`` and the merged GDS
   * - ``signoff``
     - ``final``, then the sign-off command, the own checks below and
       ``views``
   * - ``views``
     - Hand-off views of ``6_final.odb`` into ``build/lauerz_tdm/views``,
       then ``check-views`` and ``check-models``
   * - ``ci-place``
     - ``global-place``, then ``check-layout`` and ``check-constraints``
   * - ``check-floorplan``
     - The floorplan and scan checks on ``3_place.odb``
   * - ``report-timing``
     - Slack at each corner of ``3_place.odb`` for the SDC of ``MODE``
       (``func`` by default, ``shift`` or ``flow``), with placement parasitics

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``NUM_CORES``
     - 8
     - Threads of each tool
   * - ``WORK``
     - ``build/lauerz_tdm``
     - Build folder
   * - ``RTL_FILES``
     - the ``files`` of ``design.json``
     - Sources for synthesis
   * - ``VARIANT``
     - ``base``
     - ORFS flow variant

A stage runs again only when the content of its inputs changes. Each target
hashes its scripts, ``config.mk``, the constraints, its sources or the
previous stage's stamp, and the settings given on the command line other than
``NUM_CORES`` and ``WORK``, and compares the hash with the stamp in
``stamps/base`` under the build folder. Dates are not used, so a fresh clone
does not rebuild a stage whose inputs are the same. ``config.mk`` is an input
of every stage, so any edit to it reruns the flow from synthesis. Settings
read from the clock tree on live in ``backend.mk``, an input of those stages
only. ``make orfs-STEP WORK=...`` runs one ORFS step on a build folder, for
trials from a saved database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - ORFS steps
     - Block scripts
   * - Synthesis
     - ``1_1`` to ``1_synth``
     - ``synth.tcl`` (``SYNTH_SCRIPT``)
   * - Outline
     - none
     - ``outline.tcl``, writes ``outline.mk``
   * - Floorplan
     - ``2_1_floorplan``
     - ``scan.tcl`` (``POST_FLOORPLAN_TCL``), ``pins.tcl`` (``IO_CONSTRAINTS``)
   * - Macro placement
     - replaced
     - ``floorplan.tcl``, writes ``2_2_floorplan_macro.odb``
   * - Taps and grid
     - ``2_3``, ``2_4``
     - ``tapcell.tcl`` (``TAPCELL_TCL``), ``pdn.tcl`` (``PDN_TCL``)
   * - Placement
     - ``3_1`` to ``3_5``
     - ``place.tcl`` (``POST_GLOBAL_PLACE_TCL``)
   * - Clock tree
     - ``4_1_cts``
     - ``clock_pre.tcl`` (``PRE_CTS_TCL``), ``clock.tcl`` (``POST_CTS_TCL``)
   * - Routing
     - ``5_1_grt``, ``5_2_route``, ``5_3_fillcell``
     - none
   * - Timing ECO
     - replaced
     - ``eco.tcl``
   * - Final report and GDS
     - ``6_1_fill``, ``6_report``, GDS merge
     - ``final.tcl`` (``PRE_FINAL_REPORT_TCL``)
   * - Hand-off views
     - none
     - ``views.tcl``, one session a view; ``model_timing.tcl`` for the calibration

ORFS's macro placer sizes each SRAM upright (20.33 x 166.6 um), finds that it
does not fit the 130 um core height and stops (MPL-0006), so the block places
its SRAMs with its own script instead.

Synthesis
---------

Synthesis is flat, at the slow corner, with LVT, RVT and SLVT cells and LVT
first, so that flops and clock buffers are LVT. The stock adder map and the
ABC pass inside ``synth`` are left out (``ADDER_MAP_FILE`` empty,
``SYNTH_ARGS = -noabc``). Yosys's ``clockgate`` pass puts an
``ICGx1_ASAP7_75t_R`` in front of every group of at least four flops that
share an enable, and the ICG's test enable is connected to ``scan_en``. A
synchronous reset that takes priority over the enable leaves its flops
ungated, because Yosys keeps that enable in the data path.

Yosys maps flops to ``DFFHQx4``, which has no scan twin, unless it is in
``DONT_USE_CELLS``. The platform assigns that list with ``=``, so the
Makefile passes it on the command line.

Outline
-------

``outline.tcl`` reads the synthesized area and sizes the core so that cells
and SRAMs fill 53% of it, at a width of four times the height. The height is
rounded to whole rows (0.27 um) and the width to whole sites (0.054 um). The
die adds 1.08 um on every side for the pins. The outline is written to
``outline.mk``, which ``config.mk`` includes from the floorplan stage on.

SRAM rows
---------

``floorplan.tcl`` finds the eight ``fakeram7_2048x39`` instances by master
and sorts them into rows by the name patterns ``SRAM_BANK0_PATTERN``,
``SRAM_BANK1_PATTERN`` and ``SRAM_PRIOR_PATTERN`` (``u_bank0_ram*``,
``u_bank1_ram*`` and ``u_ram*`` under ``u_symbol_store`` and
``u_prior_store``). It places them on their side in three rows. Bank 0 sits at the north edge of the core
with pins facing south, bank 1 one 14 um channel below it with pins facing
north, and the prior SRAMs at the south-west and south-east corners with pins
facing north. Each orientation is found by trying the four rotated ones and
keeping the one whose pins face the row's side and whose ``rd_out`` end faces
the centre of the block.

Each macro is then moved east (west for the south-east one) by less than one
M5 track pitch, so that its ``rd_out`` pins lie on M5 tracks. Half of the
macro's signal pins sit 12 nm from the others' phase in the LEF, so they stay
off the track grid whatever the position. The symbol rows are
centred. Gaps between macros in a row are therefore below 0.048 um. An end of
a symbol row narrower than 14 um gets a hard placement blockage, and
``tapcell.tcl`` removes rows narrower than 14 um instead of tapping them. The
tap cells' macro halo is 2 um (``MACRO_ROWS_HALO_X`` and ``_Y``).

Pins
----

``pins.tcl`` sets the pin regions from the same row plan at the end of the
floorplan step. ORFS's pin placer assigns the slots after the first global
placement, on M4 on the west edge and M5 on the north and south edges. Each
region is one pitch longer than its pins at 0.96 um, and the pins are placed
0.96 um apart (``PLACE_PINS_ARGS``), so they fill their region and stay
centred.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Region
   * - ``sym_*``
     - North
     - Centred, 0.96 um a pin
   * - ``pri_*``, ``ext_*``
     - South
     - Centred, 0.96 um a pin
   * - ``clk``, ``rst_n``
     - West
     - Middle, 4.8 um
   * - ``scan_*``
     - West
     - Just below the clock, within the logic band

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, spacing, pitch (um)
   * - M1, M2
     - Rails on the rows
     - 0.018, pitch 0.54
   * - M5
     - Straps, north-south
     - 0.12, 0.072, 5.4
   * - M6
     - Straps, east-west
     - 0.288, 0.096, 5.4
   * - M7
     - Straps, north-south
     - 0.544, 0.544, 21.6
   * - M8
     - Straps, east-west
     - 1.6, 3.8, 10.8
   * - M9
     - Straps, north-south, block supply pins
     - 1.6, 3.8, 10.8

Each layer connects to the next one up. The M7 straps join the M6 straps to
M8 over the whole core, the SRAMs included, and 0.544 um is a width that the
kit's width table admits on M7. M8 and M9 carry no signals, so their straps
are as dense as the wide-metal spacing allows. The M6 to M7 connections use
a cut pitch of 0.078 um and the M8 to M9 ones 0.114 um, which the deck's via
spacing needs. Over each SRAM the core's M5 straps stop at a 1 um halo, and
the M6 straps reach the macro's M4 supply strips, which run north-south on
the rotated macro, through stacked vias.

Up to run r5 the grid had no M7 straps, and M8 met M5 only through via
stacks, which stop where the M5 straps stop at the SRAMs. Each SRAM then drew
its current sideways along the M6 straps, and the static drop at the sign-off
command's bump sites was 16.0% at an SRAM (run r5), against the 3% limit. The
stacks' 1.6 um tall M6 and M7 landings also broke the deck's M6.W.2 (M6 at
most 640 nm tall) and V7.M7.EN.1. An OpenROAD analysis of the r5 placement
with both grids, 0.15 toggle activity, 4 mW per SRAM and bumps 50 um apart
read 13.2% on the old grid and 2.4% on this one. That probe is an estimate,
not the sign-off figure.

SRAM abstract
-------------

The SRAMs lie turned by 90 degrees, which the 4:1 outline needs. The kit's
abstract has the signal pins as M4 squares on one edge, and the detailed
router reaches a macro pin only along the pin layer's direction, which on
a turned macro runs along the pin edge. ``flow/lib/turned_macro_lef.py``
writes a copy that gives each signal pin the same square on M5, and the
flow and sign-off read that copy (``build/lauerz_tdm/macros``). It assumes
that the memory provides a V4 cut and M5 landing on each pin.

Placement
---------

Detailed placement runs without ORFS's improvement pass (``ENABLE_DPO = 0``).
On this floorplan that pass left cells 1 nm off the site grid and
overlapping (DPL-0006, DPL-0005), which legalization alone did not.

Scan
----

``scan.tcl`` replaces every ``DFFHQNxN`` by the ``SDFHxN`` of the same Vt
and connects its ``SE`` to ``scan_en``. odb's ``swapMaster`` refuses masters
with different pins, so each flop is made again under its own name. The two
flops of ``u_reset_sync`` are kept as they are, and any other flop without a
scan twin stops the stage.

After global placement ``place.tcl`` stitches eight chains from
``scan_in[k]`` to ``scan_out[k]``. The flops are sorted south to north and cut
into eight equal shares. Each chain runs east along the lower half of its
share and back west along the upper half, so that both of its ends lie near
the scan pins on the west edge. The tie cell behind each ``scan_out`` is
removed, and the buffers that timing-driven placement added are connected to
the supplies.

Clock tree
----------

The clock enters on M6 at the middle of the west edge, on the track nearest
the middle that keeps 0.5 um clear of the M6 straps (``clock_pin.tcl``).
The tree builder runs with ``-balance_levels`` and LVT buffers, with clock
wires estimated on M5 instead of the platform's 51 ohm/um. The SRAM clock
pins stay on the clock, so the builder balances them with the clock gates
(design review S6). The nets from the clock port through single-fanout
buffers to the first branch form the trunk and get a rule with twice the
spacing on M4 to M7. ASAP7's width tables admit no double width. The
walk counts a net's inputs only; until run r10 it counted the driver too
and stopped one net short of the root. The trunk's buffers come from
``repair_design`` ahead of the tree, so ``clock.tcl`` marks their nets as
clock nets. Clock nets above the leaves route on M5 to M7
(``MIN_CLK_ROUTING_LAYER``), so that they run east-west on M6. The range is
stored in the database by the floorplan stage, which reads it through the
platform's ``fastroute.tcl``, so the setting sits in ``config.mk`` among
that stage's inputs (until run r12 it sat in ``backend.mk``, whose change
did not rerun the floorplan). In run r6, before both, the trunk's second
net ran 290 um on M2; in run r8 its global routes lay on M6. The builder
gives no other net a rule (``-apply_ndr none``). Its default rule on every
root net covered 579 nets in run r4, and the detailed router's last markers
lay where the roots of 58 gated trees meet at the middle of the band. For
the same reason the tree's buffers and dummy loads get two sites of padding
on each side in the legalization after the tree.

The tree builder clusters the registers behind a clock gate loosely, and in
run r9 leaf nets reached registers up to 117 um from their buffer, with
clock-pin slews up to 84 ps at TT against the 60 ps limit. After the tree,
every register more than 30 um from the buffer of its leaf net is moved
behind a new buffer at the centre of the far registers, one buffer for
each quadrant around the driver (``split_far_clock_sinks`` in
``flow/lib/clock.tcl``). On the tree of run r12 this added 523 buffers for
1,088 registers, and the worst clock-pin slew at TT on placement
parasitics fell from 103.7 ps to 47.4 ps. A reach of 45 um left 72.5 ps.

The global router routes a clock net on the clock layers (M5 to M7) only
when it drives no register; a leaf net takes the signal layers, mostly M2
to M4 (guides of run r13 at global route). In r12 a split leaf net still
ran about 100 um from its driver to its far buffers, and a register 21 um
along it reached 61.4 ps at TT after routing, where the estimate with the
clock wires on M5 gave under 48 ps. From run r14, the near registers of a
split net get a buffer of their own as well, so that the net drives
buffers only and is routed high, and every register of the net sits one
buffer down. The buffer grows with its loads: ``BUFx4`` for up to four,
``BUFx8`` for up to eight and ``BUFx12f`` above. With ``BUFx4`` for all,
near groups of 10 to 15 registers reached 88 ps at SS. On the tree of r14
the step moves 2,272 registers behind 690 buffers, and the worst register
clock pin at SS on placement parasitics is 50.9 ps (57.0 ps in r13, 4
pins over 50 ps against 47).
Clock gates are not moved. In run r12 the step still counted a gate's clock
pin as a register and moved the gate behind a new buffer; the first flop of
scan chain 2 behind it was then clocked about 38 ps after the mean of the
port flops at FF and missed hold by 16 ps after routing. The stage ends with
the 15 worst clock pins at the loaded corners and their drivers, and ``make
clock-probe`` reads the same at TT, the corner at which the sign-off command
judges clock-pin slew.

The flip-flops on the data and scan ports'
paths are brought to within 15 ps of their mean at SS on placement
parasitics (``flow/lib/skew.tcl``), because the sign-off command holds them
to 50 ps of the mean, ``check-port-skew`` to 30 ps of their own mean, and
the tree builder leaves them spread. Routing moves them further apart: in
run r15 a window of 30 ps here (-29.8 to +25.7 ps) became -38.4 to +25.9 ps
after routing, and in r17 the window of 15 ps (-14.8 to +24.9 ps, since not
every late flop may move) became -21.7 to +22.6 ps. The walk starts from
the ``sym_``, ``pri_``, ``ext_``, ``scan_in`` and ``scan_out`` ports as
``check-port-skew`` does. In each round a delay cell goes in front of each
clock net's early flip-flops (a ``BUFx4`` for three or more, an ``HB1xp67``
for one or two), and each late flip-flop moves its clock pin one buffer up
its branch, never past a clock gate and only onto a net driven by a buffer
within 20 um. In run r6, without that reach, the reset synchronizer's flop
ended on a net driven from 127 um away, with a clock-pin slew of 175 ps at
TT. In run r7 the reach was measured to any driver, and eleven flops moved
onto the output of a clock gate 97 um away (clock-pin slew up to 152 ps at
TT). A late flip-flop that cannot move holds the window's upper edge, and
the early flip-flops are then delayed to within 15 ps below the latest
such flop rather than below the mean; a flop that one of the step's own
delay cells made late is left where it is. In run r22, where the step
delayed only flops below the mean, ``u_prior_store.in_sof`` sat behind a
far-register buffer 54 um from the next buffer up, and the port flops
ended from -15.0 to +42.4 ps of their mean on the estimate; in r23 they end
from -14.1 to +16.6 ps with 48 delay cells. The cells are made in the database,
because ``insert_buffer -load_pins`` crashed on a single clock pin. Clock
gates on those paths are neither moved nor counted in the mean, since the
flip-flops behind a gate arrive the gate's own delay (60 to 90 ps at SS)
after it. On the tree of run r5 the 127 flip-flops went from 567 to 749 ps
to 679 to 721 ps with 7 delay cells and 3 moves.

Only then is the block's SDC read again, so that the port budgets count
from the mean clock arrival. ``at_mean_arrival`` picks the register
nearest the mean when the SDC is read, and the stages up to the ECO keep
that register as the reference, so the SDC is read once the clock nets
are final. In runs r12 and r13 it was read before the far-register step,
which moved the chosen register behind a new buffer: after routing that
register was clocked 65 ps after the one that the ECO and the sign-off
command choose, the flow saw every input's hold that much better than
sign-off, and ``scan_in[2]`` missed hold by 14 ps (``runs/r13.rst``). In
r15 the ECO found hold at -0.9 ps before its swaps and sign-off +5.1 ps at
FF.

Timing is then repaired at SS and FF with a hold margin of 35 ps and a setup
margin of 5 ps. The HB delay cells, which the platform's ``*xp*`` pattern
bars, are freed for hold repair, and a second hold pass runs when the first
leaves a miss. Repair aims 20% under the slew and capacitance limits
(``SLEW_MARGIN``, ``CAP_MARGIN``) at every stage, because routed nets came
out slower than estimated. The tightest endpoints at FF lose 14 to 30 ps of
hold from the global-route estimate to the extraction (``make hold-probe``,
``runs/r19.rst``), mostly as skew between tree branches; in run r20, 16 to
31 ps, after the ECO's swaps. ``make clock-rc-probe`` times every clock pin
both ways: on r20 the estimate puts the register and SRAM clock pins 1.1
to 48.6 ps late at FF, most of it common through the trunk, but one BUFx8
branch of the register tree with twelve loads is 9 to 14 ps slower
extracted than estimated (``runs/r20.rst``, section Clock estimate probe). With a margin of 20 ps, hold at FF closed with
3.9 ps in r17 and r18. Run r19 raised the margin to 35 ps: hold at FF rose
to 8.9 ps for 3% more cell area, but the setup repair at global route
removed 40 buffers and merged two placement buffers' loads onto one net
that broke the slew limit after routing. The setup repair of the tree stage
and of global route therefore removes no buffer (``SKIP_BUFFER_REMOVAL``),
and with that, run r20 closes hold at FF with 10.8 ps and setup at SS with
5.5 ps (``runs/r20.rst``).

Each scan input drives the SI pin of its chain's first flop directly,
through no logic that would absorb a shift of the reference register, and
the ECO, which only swaps cells, cannot add delay there. After repair,
each scan input whose paths hold less than twice the flow's margin (70 ps)
at SS or FF gets an ``HB4xp67`` between its port and its loads, up to three
rounds (``pad_port_hold`` in ``flow/lib/skew.tcl``); in r15 one input,
``scan_in[0]``, got one (29.4 to 84.1 ps). These paths have hundreds of
picoseconds of setup to spare in both modes.

The flow SDC leaves ``scan_en`` free, so that hold is repaired on the shift
paths, and gives its paths ten periods for setup. ``scan_en`` changes only
while shifting at 100 MHz. Sign-off mode shift leaves it free as well and
times the same paths at 10 ns, from the 500 ps input budget of the scan
ports; mode func holds it at 0.

Scan outputs
------------

``buffer_ports`` passes over the scan outputs, which the RTL ties low, so
stitching puts a ``BUFx4`` between each ``scan_out`` port and the last flop
of its chain. Without it the flop drives the port and its own logic on one
net, which the sign-off command's ``electrical`` check fails.

Timing ECO
----------

The ECO changes no wire. ``eco_extract.tcl`` extracts the routed database
with fillers and writes only a SPEF, because ``extract_parasitics`` drops
the router's patch wires from the database in memory. ``eco.tcl`` reads the
database again with that SPEF at each corner, and only then the block's
SDC, whose port budgets take their reference from the clock arrivals at the
time it is read (in run r7 the other order put the reference 60 ps early,
and the ECO read hold on the scan inputs 10 ps worse than the sign-off
command). Its first round is for the port registers: the sign-off command
holds each of them to 50 ps of the mean clock arrival of all registers,
while the tree stage balances them about their own mean. With the sign-off
SDC helper's own measure (``::clock_arrival::measure``, the mean of the
registers' early and late arrivals at each corner), every port-clock delay
cell of the tree stage ahead of a port flop more than 40 ps after the
registers' mean gets the next faster flavour, in up to four rounds. In run
r23 the port flops' own mean lay about 45 ps after the registers' mean at
SS and 21 flops ended more than 50 ps (up to 55.1 ps) after it; in r24 the round took 15
cells faster and the latest flop to 49.4 ps. Then it swaps the
threshold-voltage flavour of cells on the failing
paths, whose layouts are alike: to the next faster one (RVT, LVT, SLVT) on
setup paths until setup has 5 ps (at most twenty rounds; in run r15 the
limit of ten stopped it 2.9 ps short while it still gained), and to the
next slower one on hold paths
until hold has 5 ps, where the cell's output keeps 40 ps of setup slack.
Last, with a transition limit of 304 ps (5% under Liberty's 320 ps), it
gives the driver of each net over that limit the next faster flavour, in up
to three rounds; in run r7, seven pins were 1.5 ps over at FF. A failed
slew report, or a line in it that names no pin or port, stops the ECO, and
so does any pin still over Liberty's 320 ps after these rounds. In run r19
a 32-load net behind an SLVT buffer stayed at 420 ps, which no swap can
mend, and the ECO went on without an error until that check was added. It
then writes ``5_route.odb``.

Cells on hold paths whose output has less than 40 ps of setup slack get a
second pass: each is made slower alone and kept only if the endpoint gains
and the worst setup slack keeps its margin. In run r9 a scan path from a
flop's QN straight to the next SI pin stayed 6.8 ps short at SS for want of
it. The paths are read into names before any swap, because a swap frees
the timer's path objects (an assertion stopped the first ECO of run r10).
Instances are found through the timer's handle and not by name, since the
database keeps the escaped names of array flops (``seed_i\[133\]``), and
until run r10 no such flop was ever swapped. The worst slack comes from a
path search: after swaps on the annotated database, the timer's cached
worst slack read -2,011 ps in run r10, where the database read again had
+5.3 ps.

In run r5 the ECO added cells, which needed the whole block routed again
from the guides. That reroute moved setup by 25 ps, the port-clock cells
moved the mean, and the database was written after the extraction and lost
its patch wires. The port-clock balancing and the scan output buffers have
since moved ahead of routing.

Checks
------

``check-layout`` (``scripts/check_layout.tcl``) fails on a macro that is not
placed, not fixed, not on its side, off the manufacturing grid, outside the
core or overlapping another, on a supply pin of any instance that is not on a
supply net, on a supply net without a block pin, and on a supply net that
fails ``check_power_grid``. That runs with ``-floorplanning``, which leaves
out cells that are not fixed, because global placement is not legal. Their
supply pins are judged by net instead.

``check-constraints`` (``scripts/check_constraints.tcl``) reads each mode's
SDC on the placed database and fails on any warning from the SDC reader (so a
name that matches nothing fails), and on any line from ``check_setup``
(unconstrained endpoints, unclocked registers, missing delays, loops).
OpenSTA passes no clock through an ICG whose test enable is held at 1, so in
shift mode those gates are held at 0 in the check's session only, and the
registers behind them are judged. ``report-timing`` does the same, so that its
shift-mode slack covers those registers.

``check-floorplan`` (``scripts/check_floorplan.tcl``) holds the placed design
to the plan. It fails when the starting utilization is more than 0.5 points
from 53%, when the core is more than 1% from 4:1, when SLVT exceeds 35% of
the cells, when a row is out of order or an SRAM faces the wrong way, when a
gap beside an SRAM is narrower than 14 um and not blocked, when a cell lies
in an SRAM's keep-out, when a pin is on the wrong edge, above M7 or off
centre by more than 5 um, when a supply pin is not on M9, a grid layer is
missing or a supply wire longer than 2 um lies on M3 or M4, and when the scan chains do not run from each ``scan_in`` to its
``scan_out``, leave out a scan flop, differ in length by more than one, or end
on the synchronizer.

``check-port-skew`` (``scripts/check_port_skew.tcl``) loads one corner a
session, reads the func SDC with propagated clocks, extracts a routed
database (or estimates a placed one) and walks the netlist from every
``sym_``, ``pri_``, ``ext_``, ``scan_in`` and ``scan_out`` port through
combinational cells to the registers. It prints their clock insertion delay
and fails when one lies more than 30 ps from the mean, or when a port reaches
no register. Clock gates met on the walk are printed with their offset but
not judged, because the flops behind a gate arrive the gate's own delay after
it. On the tree of run r4 it finds 127 port registers, as the sign-off
command's ``clocks`` check does, and fails with 32 of them outside 30 ps at
SS (134.6 ps from first to last).

``report-trunk`` (``scripts/report_trunk.tcl`` and
``scripts/trunk_layers.py``) lists the trunk nets with their rule and
measures their routed wire by layer from a DEF of the database. It fails
when a trunk net has no wire or no rule, or when less than 90% of its
east-west wire is on M6.

``four-state`` and ``scan-shift`` are the Icarus runs described in
``tb/README.rst``. ``make signoff`` runs all of these and the sign-off
command on the final database.

Hand-off views
--------------

``make views`` copies the GDS, the netlist and the SPEF of the final report,
and runs ``views.tcl`` once for each other view: the LEF abstract
(``write_abstract_lef -bloat_occupied_layers``), the SDC of each mode
(``write_sdc`` after the mode's SDC is read with the extracted parasitics,
so that the port budgets name the reference register that the sign-off
command takes) and the timing model at each corner (``write_timing_model``).
Each timing model is written in a session with only its own corner's
Liberty loaded. With both loaded, the fast model of r15 came out at 0.63 V
with the slow corner's clock-to-output (``runs/r15-views.rst``). The models
are written with ``set_driving_cell`` turned into a no-op while the SDC is
read, because ``write_timing_model`` counts the driving cell into every arc
from an input, and the chip times its own drivers. Each model is read back in
the session that writes it, and the session fails when the model has no
pin for one of the block's ports. The LEF and the Liberty files get a line
that says that they are generated.

``write_timing_model`` moves the SDC's derates aside while it writes, and it
gives each output its late clock-to-output delay only. Each raw model is
therefore calibrated (``view-models``). ``scripts/model_timing.tcl`` reports
the setup and hold slack of every port and data edge twice at the model's
corner, once flat with the SPEF and the block's SDC, and once through the raw
model in a chip netlist that wires each port straight out, with the same SDC
and a derate of 1.0 on the block. ``scripts/model_slack.py calibrate`` takes
the difference, corrected for the budgets' reference register, and adds it
to the port's setup or hold arc and to the clock-to-output tables, the setup
difference in the late model and the hold difference in the early one
(``doc/integration.rst``). Each table of an output is shifted by the same
amount at every load.

``check-models`` times the block afresh at SS and FF, flat and through the
late and early models read with ``read_liberty -max`` and ``-min``, and
``scripts/model_slack.py check`` fails when any port's slack through the
models differs from its flat slack by more than 1 ps, when a path exists on
one side only, or when a report line cannot be parsed. It fails on the raw
models of r17, by up to 290 ps (``runs/r17-models.rst``), and on the cases of
``tests/test_checks.py``.

``check-views`` (``scripts/check_views.py``) reads the netlist's ports and
fails when the LEF lacks a pin for one, when a pin does not reach the edge,
when VDD or VSS is not on M9 or a layer from M1 to M7 has no obstruction,
when a timing model lacks a port, a clock-to-output arc on an output, or a
setup or hold arc on an input (except ``scan_en``, held low in mode
``func``, and the hold of ``rst_n``), when the fast model is not at a higher
voltage than the slow one or any of its clock-to-output and clock-tree
delays is more than 0.9 of the slow model's, when the SPEF names another
design, when an SDC lacks its mode's clock or sources another file, or
when the GDS has another top cell or metal beyond the LEF's pins and
obstructions. It also fails when an early model's arcs differ from its late
model's, or when an early clock-to-output delay lies above the late one.
``tests/test_checks.py`` shows it failing on a fast model with the slow
delays, a missing hold arc, a missing pin and an early delay above the late
one.
