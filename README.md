# Lauerz-TDM

Lauerz-TDM is the turbo soft demapper of one lane of a DVB-S2X wideband
terminal demodulator. It takes the scrambled data and pilot symbols of short
8PSK to 32APSK FECFRAMEs, removes the power amplifier's nonlinear ISI with a
Volterra equalizer adapted by sign-error LMS, and exchanges 6-bit LLRs with the
LDPC decoder over one initial pass and two turbo iterations, using centroids
and ring variances that it estimates from its own decisions. It is one hard
macro in ASAP7 at 1.0 GHz, with eight fakeram7_2048x39 SRAMs.

**Status: signed off (SIGNOFF PASS) on run r15.** The RTL passes its
bench bit-exact against the reference model and is frozen (commit
7f8c081). Run r15 takes the full-size design to GDS with the flow of
662745c, and the whole sign-off run (signoff 1.6d) passes on it: 28
checks pass; frozen, antenna, rebuilt, levels and faults have nothing
to judge, and record was not applicable because that run wrote
`runs/signoff.csv` (`--record`). A second whole run on the same database
from commit bea3cef, without `--record`, passed 29 checks, record
included (SIGNOFF PASS, 37 minutes at 14 threads). Of the project's own checks on that database, four pass and
`check-port-skew` fails at SS by its own 30 ps bound (below). Setup
closes with 2.1 ps to spare at SS. `runs/r15.rst` gives the figures and
`signoff/pending` the project's open items.

![Final layout, run r15: M2 to M7 and M9, SRAMs along the north and south edges](runs/r15-final.png)

## Targets and results

RTL of commit 7f8c081 (frozen). Layout figures come from the sign-off run
of r15 (`runs/signoff.csv`, written by that run) unless the run column
says otherwise. Slack is at SS (0.63 V, 100 C) for setup, and at SS, TT
and FF for hold, with 5% OCV and extracted parasitics. The SRAMs have a
typical view only, so every path through them and their power are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup +2.1 ps (TT +181.6, FF +257.8); shift mode +951.6 ps | r15 (`runs/r15.rst`) |
| Hold | every corner, 8 ps uncertainty | +9.8 ps at SS, +9.2 at TT, +5.1 at FF, both modes | r15 |
| Port registers | within 5% of the period of the mean arrival | 127 flops within 35.0 ps at SS, 29.2 at TT, 31.1 at FF (sign-off); own check against the port flops' own mean at 30 ps: fails at SS (38.4 ps), passes at FF | r15 |
| Clock-pin slew | 60 ps at TT | 39.1 ps, 0 of 16,256 pins over | r15 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | pass (worst slew 294 ps at SS against 320) | r15 |
| Routability | no overflow, signals to M7, no router marker | global route overflow 0 (14.52% used); detailed route 0 markers | r15 |
| Routing rules, DRC, LVS | technology LEF and kit deck clean; GDS equals the database | pass; DRC 0 judged markers (92,292 in stock rules) | r15 |
| Power | workload activity, 4 mW per SRAM | 88.4 mW (estimate: SRAMs typical only) | r15 |
| Static IR drop | 3% per rail, 4 mW per SRAM, bumps 50 um apart on M9 | 0.95% on VDD, 1.04% on VSS (estimate: SRAM power as stated) | r15 |
| Throughput | `frame_cycles` at most 40,000 | 39,446 | bench, workload run |
| Bit-exactness | every extrinsic equal to the model | 15 of 15 bench items pass; gate-level runs on the synthesized and final netlists pass | r15 |
| Netlist to RTL | the command's `rtl` comparison | pass (7 of 7; 38 of 50,985 points by 20,000 random cycles) | r15 |
| Coverage | 90% of lines and branches | 99.6% lines, 99.4% branches | r15 |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 95% | r15 |
| Outline | 4:1 rectangle, 53% starting utilization | core 554.6 x 138.8 um (4.0:1), 53% at the floorplan, 58.1% final | r15 |
| Cells | about 50,000 (statement of work), 100,000 planned in the limits | 100,127 at synthesis, EVALUATORS 8; 119,536 placed | r15 (`runs/sizing.rst`) |
| Vt mix | SLVT at most 35% of cells | 8.3% of the final database (9,911 of 119,437 cells) | r15 (`check-final-floorplan`) |
| Scan | eight chains, every flop but the synchronizer's two | 8 chains of 2,031 or 2,032 flops; shift simulation passes on the final netlist | r15 |
| Hand-off views | GDS, LEF, SS and FF timing models, netlist, SPEF, SDC | all written by `make views`, `check-views` passes; fast model 0.53 to 0.61 of the slow one's delays | r15 (`runs/r15-views.rst`) |
| Clock trunk | M6 with twice the spacing | 3 nets, 25.6, 123.2 and 115.5 um, 94% or more of each on M6, all with the rule | r15 (`make report-trunk`) |

## Closed and open

Closed:
- Specification, plan, design review, integration notes (`doc/`).
- Bit-exact reference model, vector generator and six generated cases; model
  tests and tests of the trunk-layer check.
- The complete RTL at full size, frozen at 7f8c081, and a self-checking
  bench of twelve runs; coverage and mutants in CI.
- Constraints for both modes, and the flow from synthesis to GDS with the
  planned floorplan, pins, power grid (with M7 straps added, design review
  S10), clock gates, scan chains, clock tree with the trunk on M6,
  far-register clock buffers, port-clock balancing and a scripted
  swap-only timing ECO.
- The whole sign-off run passes on r15 (SIGNOFF PASS).
- Hold at the scan inputs, open since r12: the tree stage now reads the
  SDC once the clock nets are final, so the port budgets' reference
  register is the one the sign-off command takes (`runs/r13.rst`), and
  clock gates stay where the tree put them.
- Clock-pin slew, open since r9: split clock nets drive buffers only and
  route on the clock layers (`runs/r14.rst`); 39.1 ps at TT in r15.
- The clock-layer setting sits in `config.mk`, an input of the floorplan
  stage that stores it.
- Own checks on the final database of r15: scan shift through all eight
  chains, the four-state reset run, floorplan and SLVT share, trunk layers
  and rule.
- Hand-off views of r15 (`make views`): GDS, LEF abstract, Liberty timing
  models at SS and FF, each written in a session with only its own corner
  loaded, netlist, SPEF and the SDC of both modes, checked against each
  other by `check-views` (`runs/r15-views.rst`, `doc/integration.rst`).

Open (also in `signoff/pending` where they are items of the project's own):
- `check-port-skew` fails on r15 at SS: three port flops lie 32.6 to
  38.4 ps before the port flops' own mean, against the check's 30 ps. The
  specification's 5% of the period (50 ps) holds, and the sign-off
  command's port-register check passes at 35.0 ps against the mean of all
  registers. The tree stage placed them within 30 ps on placement
  parasitics; a tighter window there needs the tree stage again.
- Setup at SS closes with 2.1 ps; the ECO stopped at its limit of ten
  rounds while still gaining about 1 ps a round.
- The port-clock balancing moves a late flop only onto a buffer within
  20 um. When no late flop may move, as in run r8, it cannot reach its
  window.
- The kit's SRAM abstract has no access point on a turned macro. The layout
  uses an abstract with an M5 square added on each pin (design review S7),
  and SRAM bit 0 is left unused; a memory view must confirm the M5 landing.
- The two prior-store SRAM clock pins lie 100 to 140 um from their clock
  drivers (153 and 112 ps of slew at SS on r13's routed database, against
  the view's 227 ps); the electrical check passes.
- The mutant of the evaluator's entry reset (`rtl/centroid_evaluator.sv`,
  line 48) cannot be seen at the ports. The four-state check catches it,
  but the command's mutant run does not run that check, so the mutant
  survives there whenever it is drawn (`runs/function.rst`; survivor 107
  in r15's run).
- The cell count is twice the statement of work's estimate (`runs/sizing.rst`).

## Running it

Required tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout, and Python 3
with pytest and numpy.

    make ci                 # the test command: model tests, bench, mutants, coverage, flow through placement
    make place              # synthesis, floorplan and placement into build/lauerz_tdm
    make final              # on through clock tree, routing, ECO and GDS
    make signoff            # final, then the sign-off command, the own checks and the views
    make views              # hand-off views into build/lauerz_tdm/views, then check-views
    make clock-probe        # clock-pin slew at TT on the tree stage's database (a probe; judges nothing)
    python3 model/gen_vectors.py        # regenerate tests/cases from the model
    signoff run signoff/lauerz_tdm.toml --only lock,design,bench --out build/signoff-bench

`make ci` (`.ci/run` with an empty HOME) passed on a fresh clone of commit
c668739 (run r15's records) in 25.2 minutes at six threads, while a
timing sign-off run of r16 used eight more; on 15048dc, beside placement
only, it took 20.4 minutes. It then ran 30 tests (model and trunk-layer
check; the view check's tests came later), lock (not applicable outside the project folder), design, bench,
coverage, mutants, the four-state check, the flow through placement with
its layout, constraint and floorplan checks, and `signoff --early`
(placement, sdc, constrained, exceptions). CI does not run the tree stage
or anything after it.

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files.
