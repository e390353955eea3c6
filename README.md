# Lauerz-TDM

Lauerz-TDM is the turbo soft demapper of one lane of a DVB-S2X wideband
terminal demodulator. It takes the scrambled data and pilot symbols of short
8PSK to 32APSK FECFRAMEs, removes the power amplifier's nonlinear ISI with a
Volterra equalizer adapted by sign-error LMS, and exchanges 6-bit LLRs with the
LDPC decoder over one initial pass and two turbo iterations, using centroids
and ring variances that it estimates from its own decisions. It is one hard
macro in ASAP7 at 1.0 GHz, with eight fakeram7_2048x39 SRAMs.

**Status: signed off (SIGNOFF PASS) on run r20, and every own check
passes.** The RTL passes its bench bit-exact against the reference model
and is frozen (commit 7f8c081). Run r20 takes the placement of r18 through
the flow of commit aa5e3f3 (hold margin 35 ps, no buffer removal in the
setup repair) to GDS and writes the hand-off views. The whole sign-off run
(signoff 1.6d, on commit 3a20d8a) passes 29 checks, among them `rebuilt`,
which finds the committed LEF and the four timing models in `views/` equal
to the ones built; frozen, antenna, levels and faults have nothing to
judge, and record was not applicable because the run wrote
`runs/signoff.csv` (`--record`). The project's own checks, `check-views`
and `check-models` pass on the same database. Setup closes with 5.5 ps to
spare at SS and hold with 10.8 ps at FF (r18: 6.6 and 3.9 ps).
`runs/r20.rst` gives the figures and `signoff/pending` the project's open
items. `make signoff` from an empty build folder on commit 912dd12 gave
r20's placed, routed and final databases, netlist, LEF and timing models
byte for byte, and its own checks passed; its sign-off run, made in a
second sitting on that rebuild's folder, gave SIGNOFF PASS with r20's
figures (`runs/r20.rst`, section Rebuild from an empty build folder). A
later trial, run r21 (the clock tree's branch levels on BUFx12f), failed
sign-off on one port register's clock arrival and was not adopted
(`runs/r21.rst`).

![Final layout, run r20: M2 to M7 and M9, SRAMs along the north and south edges](runs/r20-final.png)

## Targets and results

RTL of commit 7f8c081 (frozen). Layout figures come from the sign-off run
of r20 (`runs/signoff.csv`, written by that run, and `runs/r20.rst`) unless
the run column says otherwise. Slack is at SS (0.63 V, 100 C) for setup, and at SS, TT
and FF for hold, with 5% OCV and extracted parasitics. The SRAMs have a
typical view only, so every path through them and their power are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup +5.5 ps (TT +176.6, FF +251.9); shift mode +951.5 ps | r20 (`runs/r20.rst`) |
| Hold | every corner, 8 ps uncertainty | +13.6 ps at SS, +16.7 at TT, +10.8 at FF, both modes | r20 |
| Port registers | within 5% of the period of the mean arrival | 127 flops within 31.8 ps at SS, 28.0 at TT, 29.6 at FF (sign-off); own check against the port flops' own mean at 30 ps: -20.2 to +24.1 ps at SS, -17.3 to +23.6 at FF, pass | r20 |
| Clock-pin slew | 60 ps at TT | 46.3 ps, 0 of 16,256 pins over | r20 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | pass (worst slew 303 ps at SS against 320) | r20 |
| Routability | no overflow, signals to M7, no router marker | global route overflow 0 (14.79% used); detailed route 0 markers | r20 |
| Routing rules, DRC, LVS | technology LEF and kit deck clean; GDS equals the database | pass; DRC 0 judged markers (93,344 in 18 rules that stock blocks break too) | r20 |
| Power | workload activity, 4 mW per SRAM | 88.7 mW (estimate: SRAMs typical only) | r20 |
| Static IR drop | 3% per rail, 4 mW per SRAM, bumps 50 um apart on M9 | 0.96% on VDD, 1.07% on VSS (estimate: SRAM power as stated) | r20 |
| Throughput | `frame_cycles` at most 40,000 | 39,446 | bench, workload run |
| Bit-exactness | every extrinsic equal to the model | 15 of 15 bench items pass; gate-level runs on the synthesized and final netlists pass | r20 |
| Netlist to RTL | the command's `rtl` comparison | pass (7 of 7; 38 of 16,895 register next states by 64 random runs of 20,000 cycles, the rest proved) | r20 |
| Coverage | 90% of lines and branches | 99.6% lines, 99.4% branches | r20 |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 95% | r20 |
| Outline | 4:1 rectangle, 53% starting utilization | core 554.6 x 138.8 um (4.0:1), 53% at the floorplan, 58.7% final | r20 |
| Cells | about 50,000 (statement of work), 100,000 planned in the limits | 100,127 at synthesis, EVALUATORS 8; 124,668 placed | r20 (`runs/sizing.rst`) |
| Vt mix | SLVT at most 35% of cells | 8.0% of the final database (9,943 of 124,569 cells) | r20 (`check-final-floorplan`) |
| Scan | eight chains, every flop but the synchronizer's two | 8 chains of 2,031 or 2,032 flops; shift simulation passes on the final netlist | r20 |
| Hand-off views | GDS, LEF, SS and FF timing models, netlist, SPEF, SDC | all written by `make views`, `check-views` passes (fast model 0.54 to 0.61 of the slow one's delays); late and early timing models per corner, calibrated to the flat port slack, which `check-models` reproduces through them at the chip level within 0.01 ps (the stock models were optimistic by up to 290 ps); LEF and models committed in `views/`, `rebuilt` passes | r20 (`runs/r20.rst`; the calibration in `runs/r17-models.rst`); probe of both corners in one session in r15 (`runs/r15-views.rst`) |
| Clock trunk | M6 with twice the spacing | 3 nets, 25.6, 123.2 and 115.3 um, 94% or more of each on M6, all with the rule | r20 (`make report-trunk`) |

## Closed and open

Closed:
- Specification, plan, design review, integration notes (`doc/`).
- Bit-exact reference model, vector generator and six generated cases; model
  tests and tests of the trunk-layer and view checks.
- The complete RTL at full size, frozen at 7f8c081, and a self-checking
  bench of twelve runs; coverage and mutants in CI.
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
  by 0.8 ps only, and sign-off failed on port skew (next item;
  `runs/r21.rst`). A slew that only a
  resize could mend on the routed database stops the ECO; the flow has no
  routed-database resize with its own rerouting.
- The port-clock balancing moves a late flop only onto a buffer within
  20 um. When no late flop may move, as in run r8, it cannot reach its
  window; in r17 and r20 the late side stayed at +24.9 ps on the estimate,
  and in r21, with a faster tree, at +52.8 ps, which left
  `u_prior_store.in_sof` 52.8 ps after the mean at SS in sign-off (50 ps
  allowed).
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
  in the runs of r15, r17, r18 and r20).
- The cell count is twice the statement of work's estimate (`runs/sizing.rst`).
- The calibrated timing models match the flat block at the SDC's drivers
  and loads. Away from them they follow the slope of each output's driver,
  and no chip-level run other than `check-models` has read them.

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
76b1cb6 (the clock estimate probe's four tests added) in 23.0 minutes at
eight threads, with the tree stage of a flow run beside it at eight more
threads on 15 cores (mutants 285 s). On 912dd12 it took 31.1 minutes
beside the empty-folder rebuild of r20, and with nothing else running it
passed on 5469f69 in 19.1 minutes (mutants 243 s). Earlier it took 21.6 minutes on 45313f3,
25.5 minutes on 7cd67dd and 18.3 minutes on cf24959. It runs 44 tests (model, trunk-layer, view,
timing-model and clock-probe comparison checks), lock (not applicable outside the project folder), design, bench,
coverage, mutants, the four-state check, the flow through placement with
its layout, constraint and floorplan checks, and `signoff --early`
(placement, sdc, constrained, exceptions). CI does not run the tree stage
or anything after it.

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files.
