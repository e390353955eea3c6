# Lauerz-TDM

Lauerz-TDM is the turbo soft demapper of one lane of a DVB-S2X wideband
terminal demodulator. It takes the scrambled data and pilot symbols of short
8PSK to 32APSK FECFRAMEs, removes the power amplifier's nonlinear ISI with a
Volterra equalizer adapted by sign-error LMS, and exchanges 6-bit LLRs with the
LDPC decoder over one initial pass and two turbo iterations, using centroids
and ring variances that it estimates from its own decisions. It is one hard
macro in ASAP7 at 1.0 GHz, with eight fakeram7_2048x39 SRAMs.

**Status: signed off (SIGNOFF PASS) on run r24, and every own check passes.** The RTL of commit 3f81ac8 rounds to
nearest with ties away from zero, as the statement of work requires, and
passes its bench bit-exact against the reference model; mode shift now
times `scan_en`. Run r24 is that RTL laid out in three sittings: run r22
took it from synthesis through placement with the flow of r20, run r23 ran
the tree stage on with a port-clock balancing that holds its window below a
late flop that cannot move, and run r24 ran the ECO stage again on r23's
routed database with a new first round that swaps the port-clock delay
cells of port flops late against the registers' mean clock arrival
(commit 33e2c98), then the final stage. The whole sign-off run (signoff 1.6d, on commit e066817, with
`-D work=` naming r24's build folder) passes 29 checks, among them
`rebuilt` (the committed LEF and four timing models equal the built ones)
and `clocks`; frozen, antenna, levels and faults have nothing to judge, and
record was not applicable because the run wrote `runs/signoff.csv`
(`--record`). The own checks, `check-views` and `check-models` pass on the
same database. Setup closes with
5.1 ps to spare at SS and hold with 19.4 ps at FF (r20: 5.5 and 10.8 ps);
the latest port register is 49.4 ps after the registers' mean at SS, 0.6 ps
inside the limit. `runs/r22.rst`, `runs/r23.rst` and `runs/r24.rst` give
the figures and `signoff/pending` the project's open items. No empty-folder
rebuild of r24's commit has been run. Run r20 (half-up rounding, `scan_en`
untimed at sign-off) was the signed-off layout before.

![Final layout, run r24: M2 to M7 and M9, SRAMs along the north and south edges](runs/r24-final.png)

## Targets and results

RTL of commit 3f81ac8. Layout figures come from the sign-off run of r24
(`runs/signoff.csv`, written by that run, its reports, and `runs/r24.rst`)
unless the run column says otherwise. Slack is at SS (0.63 V, 100 C) for
setup, and at SS, TT and FF for hold, with 5% OCV and extracted parasitics.
The SRAMs have a typical view only, so every path through them and their
power are estimates. Where a row says only "pass", the check passed in that
run and its detailed figure was not read out of the run's reports.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup +5.1 ps (TT +184.6, FF +248.8); shift mode +957.9 ps | r24 |
| Hold | every corner, 8 ps uncertainty | +42.7 ps at SS, +30.6 at TT, +19.4 at FF, both modes | r24 |
| `scan_en` | timed in a sign-off mode | free in mode shift (10 ns, 500 ps budget), inside the shift figures above; held at 0 in mode func | r24 |
| Port registers | within 5% of the period of the mean arrival | pass; latest 49.4 ps after the registers' mean at SS by the ECO's measure (r23: 55.1, failed); own check against the port flops' own mean at 30 ps: -24.7 to +20.5 ps at SS, -17.0 to +12.5 at FF, pass | r24 (`runs/r24.rst`) |
| Clock-pin slew | 60 ps at TT | pass | r24 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | pass | r24 |
| Routability | no overflow, signals to M7, no router marker | global route overflow 0 (13.50% used); detailed route 0 markers | r23 (routing), r24 (`routing` pass) |
| Routing rules, DRC, LVS | technology LEF and kit deck clean; GDS equals the database | pass; DRC 0 judged markers (86,405 in 17 rules that stock blocks break too) | r24 |
| Power | workload activity, 4 mW per SRAM | 88.1 mW (estimate: SRAMs typical only) | r24 |
| Static IR drop | 3% per rail, 4 mW per SRAM, bumps 50 um apart on M9 | pass (estimate: SRAM power as stated) | r24 |
| Throughput | `frame_cycles` at most 40,000 | 39,446 | bench, workload run |
| Bit-exactness | every extrinsic equal to the model | 15 of 15 bench items pass; gate-level runs on the synthesized and final netlists pass (24 of 24) | r24 |
| Netlist to RTL | the command's `rtl` comparison | pass (7 of 7; 38 of 51,003 compare points by 20,000 random cycles, the rest proved) | r24 |
| Coverage | 90% of lines and branches | pass | r24 |
| Mutants | 85% of 30, 70% of 20 in control | pass (survivor 108, `rtl/centroid_evaluator.sv:48`) | r24 |
| Outline | 4:1 rectangle, 53% starting utilization | core 554.8 x 138.5 um (4.0:1), 53% at the floorplan | r24 (`check-final-floorplan`) |
| Cells | about 50,000 (statement of work), 100,000 planned in the limits | 99,725 at synthesis (sign-off count; the flow's report 99,733), EVALUATORS 8; 122,457 in the final database | r24 (`runs/sizing.rst`) |
| Vt mix | SLVT at most 35% of cells | 6.3% of the final database (7,662 of 122,457 cells) | r24 (`check-final-floorplan`) |
| Scan | eight chains, every flop but the synchronizer's two | 8 chains of 2,032 or 2,033 flops (16,260); shift simulation passes on the final netlist | r24 (`scan-shift`) |
| Hand-off views | GDS, LEF, SS and FF timing models, netlist, SPEF, SDC | all written by `make views`, `check-views` passes (fast model 0.53 to 0.62 of the slow one's delays); late and early timing models per corner, calibrated to the flat port slack, which `check-models` reproduces within 0.01 ps (raw models optimistic by up to 204.7 ps); the shift SDC carries `scan_en`; LEF and models committed in `views/`, `rebuilt` passes | r24 (`runs/r24.rst`; the calibration in `runs/r17-models.rst`) |
| Clock trunk | M6 with twice the spacing | 3 nets, 17.4, 124.3 and 114.9 um, 91% or more of each on M6, all with the rule | r24 (`make report-trunk`) |

## Closed and open

Closed:
- Specification, plan, design review, integration notes (`doc/`).
- Bit-exact reference model, vector generator and seven generated cases;
  model tests and tests of the trunk-layer and view checks.
- The complete RTL at full size, last changed at 3f81ac8, and a
  self-checking bench of twelve runs (the command allows no more); coverage
  and mutants in CI.
- Rounding: the specification, the model and the RTL round to nearest with
  ties away from zero wherever `rnd` is used (the equalizer's output and
  coefficient steps), as the statement of work requires; they rounded half
  up before 3f81ac8. Case `rounding` (bench run `stall_long`) meets both
  kinds of tie: on the former RTL it fails at beat 0 of frame 0 pass 2 (the
  output's ties) and, with only the former step rounding, at beat 865 of
  frame 1 pass 1. The model test `test_rnd_ties_away_from_zero` fails on
  the former model.
- `scan_en` at sign-off: mode shift leaves it free, so its paths to the scan
  enables, the clock gates' test enables and the SRAM enable gates are
  timed at 10 ns from the 500 ps budget of the scan ports at SS and FF, and
  the hand-off SDC of mode shift carries that timing; mode func holds it at
  0. The rst_n synchroniser crossing is listed for both modes.
- Port-clock balancing: a late port flop that cannot move up its branch now
  holds the window's upper edge, and the early ones are delayed to within
  15 ps below it. In r22 `u_prior_store.in_sof` stayed 42.4 ps after the
  port flops' mean on the estimate and the own port-skew check failed at SS
  (+43.7 ps against 30); in r23 the flops end from -14.1 to +16.6 ps on the
  estimate and from -27.7 to +21.9 ps after routing (`runs/r22.rst`,
  `runs/r23.rst`). This closes the open item of r8, r17, r20 and r21 (late
  side +24.9 ps in r20, +52.8 ps in r21).
- Port registers against the registers' mean: the ECO's first round swaps
  the tree stage's port-clock delay cells of late port flops to a faster
  flavour; on r24 it took the latest from 55.1 ps (r23's sign-off failure)
  to 49.4 ps after the registers' mean at SS (`runs/r24.rst`).
- Constraints for both modes, and the flow from synthesis to GDS with the
  planned floorplan, pins, power grid (with M7 straps added, design review
  S10), clock gates, scan chains, clock tree with the trunk on M6,
  far-register clock buffers, port-clock balancing and a scripted
  swap-only timing ECO.
- The whole sign-off run passes on r20 (SIGNOFF PASS), and again on the
  rebuild of r20 from an empty build folder, as it did on r15,
  r17 and r18, which rebuilt r17's databases byte for byte from an empty
  build folder (`runs/r18.rst`).
- Hold margin at FF: with a hold margin of 20 ps in the flow, r17 and r18
  closed hold at FF with 3.9 ps, because the tightest endpoints lose 14 to
  30 ps from the global-route estimate to the extraction (`make
  hold-probe`). Run r19's margin of 35 ps broke the slew limit on one net
  that the setup repair had merged (`runs/r19.rst`). The flow now keeps
  the margin of 35 ps, lets the setup repair remove no buffer, and the ECO
  stops on a slew over Liberty's limit. Run r20 closes hold with 10.8 ps
  at FF, 13.6 at SS and 16.7 at TT, for 3.0% more cell area and 1.1 ps
  less setup slack at SS than r18 (`runs/r20.rst`).
- Hold at the scan inputs, open since r12: the tree stage now reads the
  SDC once the clock nets are final, so the port budgets' reference
  register is the one the sign-off command takes (`runs/r13.rst`), and
  clock gates stay where the tree put them.
- Clock-pin slew, open since r9: split clock nets drive buffers only and
  route on the clock layers (`runs/r14.rst`); 46.3 ps at TT in r20.
- The clock-layer setting sits in `config.mk`, an input of the floorplan
  stage that stores it.
- Own port-skew check, failed on r15 at SS: the tree stage now brings the
  port flops to within 15 ps of their mean on the estimate, and on r20 they
  lie from -20.2 to +24.1 ps of it at SS after routing (`runs/r20.rst`).
- Setup margin: the ECO may take twenty rounds, and r20 closes setup with
  5.5 ps at SS in seven of them (r17 6.6 ps in four, r15 2.1 ps).
- Own checks on the final database of r20: port skew at SS and FF, scan
  shift through all eight chains, the four-state reset run, floorplan and
  SLVT share, trunk layers and rule.
- Hand-off views (`make views`): GDS, LEF abstract, Liberty timing models
  at SS and FF, each written in a session with only its own corner loaded,
  netlist, SPEF and the SDC of both modes, checked against each other by
  `check-views` (`runs/r15-views.rst`, `runs/r17.rst`, `runs/r20.rst`,
  `doc/integration.rst`). The LEF and the models of r20 are committed in
  `views/`, and the sign-off command's `rebuilt` check compares them with
  the built ones.
- Timing models at the chip level: the stock writer leaves out the block's
  on-chip variation and gives each output its late delay only, so its
  models of r17 were optimistic by up to 48 ps for setup and 290 ps for hold
  (`runs/r17-models.rst`). Each model is now calibrated to the flat port
  slack, with an early model per corner for hold, and `check-models` times
  every port through the models within 1 ps of the flat block (0.01 ps on
  r17, r18 and r20).

Open (also in `signoff/pending` where they are items of the project's own):
- The tree stage balances the port flops about their own mean, while the
  sign-off command judges them against the mean of all registers; on r24
  the ECO's swaps leave the latest port flop 0.6 ps inside the 50 ps limit
  at SS, with no faster flavour left on its delay cells. Balancing about
  the registers' mean in the tree stage needs a run from the tree.
- r24 was made in three sittings (r22's placement, r23's tree to routing,
  r24's ECO and final stage); `make signoff` from an empty build folder on
  the final commit has not been run.
- The flow's parasitic estimate still gets the clock tree wrong, and the
  hold margin of 35 ps covers the resulting loss (16 to 31 ps on r20's
  tightest twenty endpoints at FF, after the ECO's swaps) rather than
  correcting it. On r20, `make clock-rc-probe` finds every register and
  SRAM clock pin 1.1 to 48.6 ps late on the estimate at FF (8.1 to 70.7 at
  SS), mostly in common through the trunk, while one BUFx8 branch of the
  register tree with twelve loads is 9 to 14 ps slower extracted than
  estimated and reaches 166 ps of slew at FF (181 at SS) (`runs/r20.rst`,
  section Clock estimate probe). Run r21 gave the tree's branch levels
  BUFx12f (branch `branch-size`, not merged): the worst branch slew fell to
  146 ps at FF and hold rose by 16 ps at SS and 7 at TT, but the tightest
  FF endpoints lost as much hold as before (15 to 30 ps), hold at FF rose
  by 0.8 ps only, and sign-off failed on port skew (`runs/r21.rst`). The
  probe was not run on r23. A slew that only a
  resize could mend on the routed database stops the ECO; the flow has no
  routed-database resize with its own rerouting.
- The kit's SRAM abstract has no access point on a turned macro. The layout
  uses an abstract with an M5 square added on each pin (design review S7),
  and SRAM bit 0 is left unused; a memory view must confirm the M5 landing.
  The kit has no layout of the memory, so the GDS holds it as an empty
  cell.
- The two prior-store SRAM clock pins lie 100 to 140 um from their clock
  drivers (153 and 112 ps of slew at SS on r13's routed database, against
  the view's 227 ps); the electrical check passes.
- The mutant of the evaluator's entry reset (`rtl/centroid_evaluator.sv`,
  line 48) cannot be seen at the ports. The four-state check catches it,
  but the command's mutant run does not run that check, so the mutant
  survives there whenever it is drawn (`runs/function.rst`; survivor 107
  in the runs of r15, r17, r18 and r20, survivor 108 in r23's).
- The cell count is twice the statement of work's estimate (`runs/sizing.rst`).
- The calibrated timing models match the flat block at the SDC's drivers
  and loads. Away from them they follow the slope of each output's driver,
  and no chip-level run other than `check-models` has read them.
- The design review's S5 figure (an error of 0.030 to 0.032 over eight
  32APSK frames) was measured with the update rounded half up; the
  experiment was not repeated with ties away from zero.
- `eco/rename_port_nets.tcl` patches a database made before commit 996d3ed
  (run r5's final database), whose ECO left two scan-output nets under the
  ports' names; `flow/lauerz_tdm/eco.tcl` renames them itself since then.
  Neither the flow nor CI runs it. It runs at commit 996d3ed
  (`PATCH_ODB=<database> openroad eco/rename_port_nets.tcl`); on a later
  database it stops with "no port net to rename".

## Running it

Required tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout, and Python 3
with pytest and numpy.

    make ci                 # the test command: model tests, bench, mutants, coverage, flow through placement
    make place              # synthesis, floorplan and placement into build/lauerz_tdm
    make final              # on through clock tree, routing, ECO and GDS
    make signoff            # final, then the sign-off command, the own checks and the views
    make views              # hand-off views into build/lauerz_tdm/views, then check-views and check-models
    make check-models       # the timing models at the chip level against the flat block, at SS and FF
    make clock-probe        # clock-pin slew at TT on the tree stage's database (a probe; judges nothing)
    make hold-probe         # the tightest hold endpoints at FF, global-route estimate against extraction (a probe)
    make clock-rc-probe     # every clock pin at FF (PROBE_CORNER=slow: SS), global-route estimate against extraction (a probe)
    python3 model/gen_vectors.py        # regenerate tests/cases from the model
    signoff run signoff/lauerz_tdm.toml --only lock,design,bench --out build/signoff-bench

`make ci` (`.ci/run` with an empty HOME) passed on a fresh clone of commit
e066817 in 26.4 minutes at eight threads, beside r24's sign-off run at
eight more threads (mutants 354 s; 47 tests), and on b3c93cd in 27.8
minutes beside r22's placement; the commits after e066817 change only docs,
records and one comment. It passed on
76b1cb6 (the clock estimate probe's four tests added) in 23.0 minutes at
eight threads, with the tree stage of a flow run beside it at eight more
threads on 15 cores (mutants 285 s). On 912dd12 it took 31.1 minutes
beside the empty-folder rebuild of r20, and with nothing else running it
passed on 5469f69 in 19.1 minutes (mutants 243 s). Earlier it took 21.6 minutes on 45313f3,
25.5 minutes on 7cd67dd and 18.3 minutes on cf24959. It runs 47 tests (model, trunk-layer, view,
timing-model and clock-probe comparison checks), lock (not applicable outside the project folder), design, bench,
coverage, mutants, the four-state check, the flow through placement with
its layout, constraint and floorplan checks, and `signoff --early`
(placement, sdc, constrained, exceptions). CI does not run the tree stage
or anything after it.

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files.
