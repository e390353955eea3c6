# Lauerz-TDM

Lauerz-TDM is the turbo soft demapper of one lane of a DVB-S2X wideband
terminal demodulator. It takes the scrambled data and pilot symbols of short
8PSK to 32APSK FECFRAMEs, removes the power amplifier's nonlinear ISI with a
Volterra equalizer adapted by sign-error LMS, and exchanges 6-bit LLRs with the
LDPC decoder over one initial pass and two turbo iterations, using centroids
and ring variances that it estimates from its own decisions. It is one hard
macro in ASAP7 at 1.0 GHz, with eight fakeram7_2048x39 SRAMs.

**Status: signed off. `make signoff` from a clean checkout of commit
5e46a7d, into an empty build folder, gives SIGNOFF PASS (signoff 1.6d, 29
checks) and every own check passes (run r25, `runs/r25.rst`); the commits
after 5e46a7d change documents and run records only.** Its routed and final
databases equal those of the staged run r24. Setup closes with 5.1 ps to
spare at SS and hold with 19.4 ps at FF; the latest port register is 49.4
ps after the registers' mean at SS, 0.6 ps inside the limit.
`signoff/pending` lists the project's open items.

![Final layout, run r24 (r25's is the same layout): M2 to M7 and M9, SRAMs along the north and south edges](runs/r24-final.png)

## Targets and results

RTL of commit 3f81ac8, flow of commit 5e46a7d. Layout figures come from
the release run r25 (`make signoff` from a clean checkout of 5e46a7d; its
`report.json`, `runs/signoff.csv` and `runs/r25.rst`) unless the run
column says otherwise. Slack is at SS (0.63 V, 100 C) for setup, and at SS,
TT and FF for hold, with 5% OCV and extracted parasitics. The SRAMs have a
typical view only, so every path through them and their power are
estimates. Where a row says only "pass", the check passed in that run and
its detailed figure was not read out of the run's reports.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup +5.1 ps (TT +184.6, FF +248.8); shift mode +957.9 ps | r25 |
| Hold | every corner, 8 ps uncertainty | +42.7 ps at SS, +30.6 at TT, +19.4 at FF, both modes | r25 |
| `scan_en` | timed in a sign-off mode | free in mode shift (10 ns, 500 ps budget), inside the shift figures above; held at 0 in mode func | r25 |
| Port registers | within 5% of the period of the mean arrival | latest 49.4 ps after the registers' mean at SS, 37.0 at TT, 32.3 at FF; own check against the port flops' own mean at 30 ps: -24.7 to +20.5 ps at SS, -17.0 to +12.5 at FF, pass | r25 |
| Clock-pin slew | 60 ps at TT | 40.2 ps | r25 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | pass | r25 |
| Routability | no overflow, signals to M7, no router marker | global route overflow 0 (13.50% used); detailed route 0 markers | r25 |
| Routing rules, DRC, LVS | technology LEF and kit deck clean; GDS equals the database | pass; DRC 0 judged markers (86,405 in 17 rules that stock blocks break too) | r25 |
| Power | workload activity, 4 mW per SRAM | 88.1 mW (estimate: SRAMs typical only) | r25 |
| Static IR drop | 3% per rail, 4 mW per SRAM, bumps 50 um apart on M9 | 0.99% on VDD (6.9 mV), 0.96% on VSS (estimate: SRAM power as stated) | r25 |
| Throughput | `frame_cycles` at most 40,000 | 39,446 | bench, workload run |
| Bit-exactness | every extrinsic equal to the model | 15 of 15 bench items pass; gate-level runs on the synthesized and final netlists pass (24 of 24) | r25 |
| Netlist to RTL | the command's `rtl` comparison | pass (7 of 7; 38 of 51,003 compare points by 20,000 random cycles, the rest proved) | r25 |
| Coverage | 90% of lines and branches | 99.6% of lines (1,349 of 1,355), 99.2% of branches (649 of 654) | r25 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30; 19 of 20 in control (survivor 108, `rtl/centroid_evaluator.sv:48`) | r25 |
| Outline | 4:1 rectangle, 53% starting utilization | core 554.8 x 138.5 um (4.0:1), 53% at the floorplan | r25 (`check-final-floorplan`) |
| Cells | about 50,000 (statement of work), 100,000 planned in the limits | 99,725 at synthesis (sign-off count; the flow's report 99,733), EVALUATORS 8; 122,457 in the final database | r25 (`runs/sizing.rst`) |
| Vt mix | SLVT at most 35% of cells | 6.3% of the final database (7,662 of 122,457 cells) | r25 (`check-final-floorplan`) |
| Scan | eight chains, every flop but the synchronizer's two | 8 chains of 2,032 or 2,033 flops (16,260); shift simulation passes on the final netlist | r25 (`scan-shift`) |
| Hand-off views | GDS, LEF, SS and FF timing models, netlist, SPEF, SDC | all written by `make views`, `check-views` passes (fast model 0.53 to 0.62 of the slow one's delays); late and early timing models per corner, calibrated to the flat port slack, which `check-models` reproduces within 0.01 ps (raw models optimistic by up to 204.7 ps); the shift SDC carries `scan_en`; LEF and models committed in `views/`, `rebuilt` passes | r25 (`runs/r25.rst`; the calibration in `runs/r17-models.rst`) |
| Clock trunk | M6 with twice the spacing | 3 nets, 17.4, 124.3 and 114.9 um, 91% or more of each on M6, all with the rule | r25 (`make report-trunk`) |

## Closed and open

Closed:
- Sign-off: `make signoff` from a clean checkout of 5e46a7d gives SIGNOFF
  PASS and every own check passes (run r25, `runs/r25.rst`).
- Specification, plan, design review, integration notes (`doc/`).
- Bit-exact reference model, vector generator and seven generated cases;
  model tests and tests of the trunk-layer and view checks.
- The complete RTL at full size, last changed at 3f81ac8, and a
  self-checking bench of twelve runs (the command allows no more); coverage
  and mutants in CI.
- Rounding: the specification, the model and the RTL round to nearest with
  ties away from zero wherever `rnd` is used (the equalizer's output and
  coefficient steps). Case `rounding` (bench run `stall_long`) meets ties
  of both kinds, and the model test `test_rnd_ties_away_from_zero` checks
  the model's `rnd`.
- `scan_en` at sign-off: mode shift leaves it free, so its paths to the scan
  enables, the clock gates' test enables and the SRAM enable gates are
  timed at 10 ns from the 500 ps budget of the scan ports at SS and FF, and
  the hand-off SDC of mode shift carries that timing; mode func holds it at
  0. The rst_n synchroniser crossing is listed for both modes.
- Port-clock balancing: the tree stage brings the port flops to within
  15 ps of a window whose upper edge a late flop that cannot move up its
  branch holds, and the ECO's first round swaps the port-clock delay cells
  of port flops late against the registers' mean clock arrival to a faster
  flavour.
- Constraints for both modes, and the flow from synthesis to GDS with the
  planned floorplan, pins, power grid (with M7 straps added, design review
  S10), clock gates, scan chains, clock tree with the trunk on M6,
  far-register clock buffers, port-clock balancing and a scripted
  swap-only timing ECO of up to twenty rounds.
- Hold: the flow repairs with a hold margin of 35 ps, its setup repair
  removes no buffer, and the ECO stops on a slew over Liberty's limit.
- The tree stage reads the SDC once the clock nets are final, so the port
  budgets' reference register is the one the sign-off command takes, and
  clock gates stay where the tree put them.
- Clock-pin slew: split clock nets drive buffers only and route on the
  clock layers, whose setting sits in `config.mk`.
- Own checks on the final database: port skew at SS and FF, scan shift
  through all eight chains, the four-state reset run, floorplan and SLVT
  share, trunk layers and rule.
- Hand-off views (`make views`): GDS, LEF abstract, Liberty timing models
  at SS and FF, each written in a session with only its own corner loaded,
  netlist, SPEF and the SDC of both modes, checked against each other by
  `check-views` (`doc/integration.rst`). The LEF and the models are
  committed in `views/`, and the sign-off command's `rebuilt` check
  compares them with the built ones.
- Timing models at the chip level: each model is calibrated to the flat
  port slack, with an early model per corner for hold, because the stock
  writer leaves out the block's on-chip variation and gives each output its
  late delay only (`runs/r17-models.rst`); `check-models` times every port
  through the models against the flat block within 1 ps.

Open (also in `signoff/pending` where they are items of the project's own):
- The tree stage balances the port flops about their own mean, while the
  sign-off command judges them against the mean of all registers; on r25
  the ECO's swaps leave the latest port flop 0.6 ps inside the 50 ps limit
  at SS, with no faster flavour left on its delay cells. Balancing about
  the registers' mean in the tree stage needs a run from the tree.
- The flow's parasitic estimate gets the clock tree wrong, and the hold
  margin of 35 ps covers the resulting loss rather than correcting it. On
  r24, `make clock-rc-probe` finds the register and clock-gate clock pins
  14.4 to 45.0 ps late on the estimate at FF (median 27.3), mostly in
  common through the trunk, and the far prior-store SRAM clock pin 86.8 ps
  late (`runs/r24.rst`, section Clock estimate probe). The flow has no
  routed-database resize with its own rerouting, so a slew that only a
  resize could mend stops the ECO.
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
  survives there whenever it is drawn (survivor 108 in r25's sign-off run;
  `runs/function.rst`).
- The cell count is twice the statement of work's estimate (`runs/sizing.rst`).
- The calibrated timing models match the flat block at the SDC's drivers
  and loads. Away from them they follow the slope of each output's driver,
  and no chip-level run other than `check-models` has read them.
- The design review's S5 figure (an error of 0.030 to 0.032 over eight
  32APSK frames) was measured with the update rounded half up; the
  experiment has not been repeated with ties away from zero.
- `eco/rename_port_nets.tcl` patches a database made before commit 996d3ed,
  whose ECO left two scan-output nets under the ports' names;
  `flow/lauerz_tdm/eco.tcl` renames them itself. Neither the flow nor CI
  runs it. It runs at commit 996d3ed (`PATCH_ODB=<database> openroad
  eco/rename_port_nets.tcl`); on a later database it stops with "no port
  net to rename".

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
d761e66 in 22.8 minutes at eight threads with nothing else running
(mutants 317 s), and on 39d4651 in 22.0 minutes beside the synthesis and
placement of run r25; the commit after d761e66 changes this paragraph
only. It runs 47 tests (model, trunk-layer, view,
timing-model and clock-probe comparison checks), lock (not applicable outside the project folder), design, bench,
coverage, mutants, the four-state check, the flow through placement with
its layout, constraint and floorplan checks, and `signoff --early`
(placement, sdc, constrained, exceptions). CI does not run the tree stage
or anything after it.

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files.
