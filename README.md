# Doline-JD

Doline-JD is the joint detector of a TD-SCDMA handset modem. It equalizes up to
16 codes of a downlink slot by MMSE block linear equalization, turns the
decisions into virtual pilots, estimates the channel again for four segments
of each data field, and detects once more with the segment taps. It is one flat
block, `doline_jd`, in IHP SG13G2 at 120 MHz with nine of the kit's SRAMs, in
two revisions (`base`, and `final` with soft virtual pilots) that share one
outline and one pinout.

![Routed layout of the released base revision, run r37: cells coloured by unit](runs/layout_routed.png)

**The design is not signed off.** The RTL now carries three mends (commits
`3ac8bf2` and `4613d1a`): a disable that meets a complete slot's event frees
every bank pair, the midamble edge chips use `P_MID` = 503, and a core or
front-end reset no longer loses status events on their way to the kept
counters. Run `r38` (`runs/r38_mends.rst`) rebuilt both revisions from a
clean clone of these commits. The final revision reached its views, and
its sign-off run printed `SIGNOFF FAIL doline_jd-final (not signed off): 28
passed; failed: slack; open: goals`, with -0.231 ns of setup slack in `func`
at the slow corner (hold +0.029 ns fast, `shift` setup +0.716 ns). The
base revision reached its first ECO round (+0.027 ns), and its second round
crashed inside OpenROAD, so it has no GDS at the mended RTL and no sign-off
run. The locked testbench passes 12 of 12 runs on both revisions' RTL, and
CI passes at `4613d1a`.

Release 1.0 (tag `release-1.0`, run `r37`, `runs/r37_release.rst`) holds the
RTL before the mends. Unless a row names `r38`, the figures below are that
run's, on that RTL and its layouts. The specification's planned size is now
142,000 cells (ceiling 1.5 times that), and it no longer caps the crossing
bound, so `size` and the shift-mode `constrained` item are closed by the
limits and by the shift constraints of `3ac8bf2`.

## Targets and results

Every figure marked `r37` comes from the release run at commit `d785b0f`;
runs name their commits in `runs/README.rst`. Figures of earlier layouts are
kept in their records only.

| Target | Limit | Base | Final | Run |
|---|---|---|---|---|
| Bench, 21 tests in 12 runs, bit-exact against the model | all pass | 12 of 12 runs on the cases with `P_MID` = 503 at `4613d1a` (`make bench`, 66,128 cycles a slot); earlier cases: sign-off bench 17 of 17 items (`r37`) | top-level bench 12 of 12 at `3ac8bf2` (`make final-bench`, 66,506 cycles a slot); core testbench 14 of 14 at `3f0ac94` | as given in each cell |
| Periphery benches, with the partner reset sweeps and the slot control bench | all pass | 5 of 5 at `4613d1a` (`make periphery-bench`) | the same files | as given |
| Slot latency, last chip to last symbol | at most 78,000 core cycles | 66,128 (15.2% margin) | 66,506 (14.7% margin) | sign-off bench, `r37` |
| Slot processing, 16 codes | at most 63,000 core cycles | 66,128 (open) | 66,506 (open) | sign-off bench, `r37`; `r19_redesign` |
| Substitution recurrence | at most 5 core cycles | every waiting term accumulates 3 cycles after its solve and is solved again 5 cycles after it; assertion holds in every run | the same core | core testbench at `3f0ac94`, 14 of 14 runs |
| Logic cells | at most 213,000 (1.5 times the planned 142,000) | 120,931 | 141,811 | sign-off `size`, `r37` |
| Setup and hold, flow's extracted timing | slack at least 0 | setup +0.028 ns slow after two ECO rounds (-0.687 ns routed), hold +0.055 ns fast | setup +0.054 ns slow (-0.787 ns routed), hold +0.038 ns fast | flow reports, `r37` |
| Setup and hold, flow's extracted timing, mended RTL | slack at least 0 | first ECO round +0.027 ns slow setup, -0.021 ns fast hold; second round crashed (open) | -0.214 ns slow setup (open), +0.039 ns fast hold | flow reports, `r38` |
| Setup and hold, sign-off, every mode and corner | slack at least 0 | 39 of 39 items: setup +0.007 ns `func` slow, +0.668 ns `shift` slow; hold +0.057 ns fast | 39 of 39 items: setup +0.059 ns `func` slow, +0.527 ns `shift` slow; hold +0.020 ns fast | sign-off `slack`, `r37` |
| RTL comparison, final netlist against the RTL | pass | 6 of 6 items; gatesim 24 of 24, equiv 6 of 6 | 6 of 6 items; gatesim 24 of 24, equiv 6 of 6; frozen 8 of 8 | sign-off runs, `r37` |
| Whole sign-off run with `--record` | SIGNOFF PASS | SIGNOFF OPEN, 26 passed; size, constrained, goals open on pending rows; 2,731 s, metered peak 30.48 GiB | SIGNOFF OPEN, 27 passed; size, constrained, goals open on pending rows; 4,213 s beside the base's release run and the final idle power, metered peak 37.74 GiB | `r37`, `runs/signoff.csv` |
| Release run, `signoff run --release` | SIGNOFF PASS | SIGNOFF FAIL, as printed: `SIGNOFF FAIL doline_jd (not signed off): 27 passed; failed: size, constrained, goals; not applicable: frozen, rebuilt, levels, faults`; the release bars fail while rows stand in `signoff/pending`, and the three failed checks are the base's rows; `record` 22 of 22; 3,386 s, metered peak 34.92 GiB | SIGNOFF FAIL, as printed: `SIGNOFF FAIL doline_jd-final (not signed off): 28 passed; failed: size, constrained, goals; not applicable: rebuilt, levels, faults`; the three failed checks are the final revision's rows; `record` 22 of 22; 4,500 s, metered peak 37.33 GiB | `r37` |
| Power at the workload and static IR drop | IR at most 3% per rail | 119.60 mW (clock 42.49 mW); IR 0.075% (0.905 mV) | 131.97 mW (clock 49.03 mW); IR 0.047% (0.566 mV) | sign-off `power`, `ir`, `r37` |
| Idle power / full load, standard cells with the clock tree | at most 15% | 13.26% (13.74 mW idle, 103.60 mW workload) | 12.37% (14.18 mW idle, 114.64 mW workload) | `make own-idle-power`, `make final-idle-power`, `r37` |
| Mutants, design's bench alone | at least 85% over all modules, 70% in control | 26 of 30 (86.7%), control 17 of 20 (85%) | 26 of 30 (86.7%), control 15 of 20 (75%) | sign-off `mutants`, `r37` |
| Clock trees, on the sign-off parasitics | reported | `core_clk` 2.819 / 3.161 / 3.543 ns slow (min / mean / max, skew 0.725 ns), 1.235 / 1.373 / 1.549 ns fast (skew 0.314 ns); `fe_clk` skew 0.548 ns slow, `bus_clk` 0.141 ns | `core_clk` 2.979 / 3.254 / 3.869 ns slow (skew 0.890 ns), 1.295 / 1.424 / 1.746 ns fast (skew 0.451 ns); `fe_clk` skew 0.456 ns slow, `bus_clk` 0.101 ns | `make clock-report`, `r37` |
| Clock slew, sign-off | within the limits | 22 of 22 items (112.4 ps worst) | 22 of 22 items (140.9 ps worst) | sign-off `clocks`, `r37` |
| Own checks | pass | scan shift through all 8 chains (21,463 flops), four-state, clock slew, TopMetal2 pass; utilization 47.40% (pending `own_utilization`) | all five pass: scan shift through all 8 chains (24,299 flops), four-state, utilization 54.91% (target 54% within 1 point), clock slew, TopMetal2 | `make own-layout-checks`, `make final-own-checks`, `r37` |
| `scan_en` in shift | setup and hold met | shift setup +0.668 ns slow, hold +0.057 ns fast | shift setup +0.527 ns slow, hold +0.020 ns fast | sign-off `slack`, `r37` |
| Hand-off views | abstract and models within 0.050 ns of the layout | abstract and fast model pass; slow model fails at `fe_rst_n` by 0.062 ns (open) | pass (largest difference 0.028 ns slow, 0.007 ns fast) | `make check-views`, `r37` |
| One outline and one pinout | equal | 208 pins in the pin order, 210 LEF pins with 290 shapes, outline 3,082.3 x 2,054.9 um, every pin equal; grid comparison 60,296 shapes equal | (same comparison) | `make pinout-compare`, `make own-grid-compare`, `r37` |
| Utilization, plan's definition | 54% final, about 50% base | 47.40% (open) | 54.91% | own utilization check, `r37` |
| Outline from the final netlist at 54%, 3:2 | final 54%, base near 50% | die 3,082.3 x 2,054.9 um (6.334 mm2, 3:2), the locked outline goal | same outline | `r20_freeze_placement` |
| Final revision, extra logic | about 8% | - | 14.4% of scan-replaced cell area (open) | `r22_soft_slicer_timing` |
| `make signoff` from a clean clone | within 6 hours | `make release` at `d785b0f` ran every step of `make signoff` and ended after 4.87 h, with its two sign-off steps refused (record `r37`); the record runs, started by hand, ended 3.19 h (base) and 5.10 h (final revision, after the base's release run) after the start; flows 2 h 14 min (base, 8 threads) and 3 h 14 min (final, 6 threads) | | `r37` |
| CI (`.ci/run`, empty HOME, clean checkout) | passes, aim 20 minutes | passes in 18.4 minutes (1,101 s) with 6 threads beside the final revision's record and release runs; the clone had no specification folder beside it, so its sign-off part read `lock` as not applicable | | CI clone of `26efcc5`, whose files that `make test` reads equal release 1.0's |

## Closed and open

Closed at the mended RTL: the three faults, each with a test that fails on
the RTL before the mend and passes after it (`runs/r38_mends.rst`); the
locked testbench on the synced cases in both revisions; CI at `4613d1a`.
Closed by the specification's new limits and the shift constraints of
`3ac8bf2`: `size` (120,931 and 141,811 logic cells at `r37`, within 213,000)
and the shift-mode crossing bound (the early run of the CI placement passes
`constrained` 19 of 19). Closed at `r37` on the RTL before the mends: every
other sign-off check of both revisions but `goals`, the own checks but the
base's utilization, the idle-to-full power ratio, the final revision's
hand-off views, and the pinout and grid comparisons.

Open:

- Sign-off of both revisions at the mended RTL. The final revision's
  sign-off run of `r38` fails `slack` alone: -0.231 ns of setup at the slow
  corner (-0.214 ns in the flow's final report, against +0.054 ns in `r37`),
  which needs an ECO round of its own. The base has no layout past its first
  ECO round: the second round crashed inside OpenROAD (signal 11 in
  `estimate_parasitic_net`), and it was not tried again in this session.
- Throughput (`doline_jd:goals:bench_slot_cycles`,
  `doline_jd-final:goals:bench_slot_cycles`): 66,128 cycles a 16-code slot
  in the base and 66,506 in the final revision against 63,000. In each
  pass-2 factor step the factor job's reads and the result writer's writes
  share one single-port factor macro and fill 1,712 of 1,864 cycles (run
  `r19`). Three attempts missed it, and the RTL schedule is unchanged.
- Base utilization (`own_utilization`): 47.40% of the outline that the final
  revision fills to 54.91% (`r37`), against about 50%, because the final
  revision's extra logic is 14.4% of scan-replaced cell area, not 8%.
- Hand-off views of the base at `r37`: the slow timing model's `fe_rst_n`
  recovery arc lies 0.062 ns from the layout against the check's 0.050 ns.
- Status path near a partner reset: a slot done or an unassigned slot in the
  core cycle of the assertion or the one before, a tap error two core cycles
  before it, and a drop one `fe_clk` cycle before it may be lost (chapter
  Interface, section Clocks and resets). The ingest's event delay stage still
  samples front-end logic that a partner reset clears (design review case
  30); no reset adds a count.
- Codes of unequal amplitude, and the midamble edge terms with fewer than 16
  codes, need a gain per code and a midamble amplitude in the descriptor;
  `make model-tap-scale-unequal` fails.
- Not run at the mended RTL: both revisions' own checks, idle power, view
  checks, pinout and grid comparisons and clock reports.

## RTL freeze

The RTL was frozen at commit `ca406e5` for runs `r33` to `r37`. It was
changed at `3ac8bf2` for three faults (bank pair lost on a disable,
`P_MID` = 512, status counts lost across a partner reset) and at `4613d1a` for
a reset-domain crossing that the status mend had made, which a review of it
found. The schedule and every cycle figure are unchanged. The outline is
fixed from the final revision at 3,082.3 x 2,054.9 um, in
`flow/settings.tcl`.

## Required tools

- `signoff`, the project's sign-off command, installed on the machine. Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator, Icarus Verilog, KLayout, `jq`, Python 3 with NumPy, and the IHP
  SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run signoff/doline_jd.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement (without its timing-driven rounds, `GLOBAL_PLACE_TIMING=0`) and scan stitching, whose checks and `signoff run --early` then run side by side; logs in `build/ci` |
| `make test-flow-checks` | The flow's floorplan and constraint checks on their broken inputs in `tests/cases/flow`, which each must fail |
| `make bench` | Every bench run on the RTL with Verilator |
| `make core-bench`, `make response-bench`, `make periphery-bench` | The core testbench against the model's intermediate results; the response builder's unit bench; the periphery benches (crossings, registers, slot control, the top level with a core model) |
| `make module-table` | Synthesis with the hierarchy kept and the logic cells, flops and area of each unit |
| `make final-core`, `make final-bench`, `make final-global-place` | The final revision's core and top-level benches, and its placement in the base's power-grid database |
| `make cases`, `make cases-check` | Regenerate or check the test cases from the reference model |
| `make place` | Synthesis, floorplan, scan replacement, power grid, placement, stitching, repair |
| `make cts`, `make global-route` | Clock trees, then global route with antenna repair |
| `make detail-route`, `make eco`, `make gds`, `make views` | Fill and detailed route; two ECO rounds in place on extracted parasitics, each routing only the nets that it touched; the GDS; the hand-off views (`doc/integration.rst`) |
| `make check-views`, `make pinout-compare`, `make test-view-checks` | The abstract and the timing models against the layout; the two revisions' pin order and abstract pins; both shown failing on broken views |
| `make own-checks`, `make own-layout-checks` | The project's own checks (scan shift, four-state, utilization, clock slew, TopMetal2, idle power); the same without the idle power |
| `make clock-report` | Skew and insertion delay of every clock in each mode and corner, one session each (give `OWN_SPEF_DIR` with `slow.spef` and `fast.spef`: without it the report extracts the routed wires itself and reads about 0.9 ns low) |
| `make lane-paths` | The worst setup paths grouped by unit and each lane's placement clusters |
| `make own-grid-compare` | The final revision's Metal5 and TopMetal1 grid with its vias against the base's power-grid database |
| `make signoff` | Both revisions to the GDS and the views side by side (the final revision starts from the base's power-grid database), then both sign-off runs with `--record`, the own checks and the idle power of each revision, the view checks, the pinout and the grid comparisons, each started once what it needs has passed and its memory fits beside the running steps; a failed step stops only the steps that need it, and a summary ends the run; logs in `build/schedule` |
| `make release` | After `make signoff`, each revision's sign-off run under the release bars (`signoff run --release`), one after the other, metered into `build/resources.tsv`; it fails while rows stand in `signoff/pending`. `signoff` refuses `--release` with `--record`, so the record runs of `make signoff` come first |
| `make signoff-plan` | The memory and time figures of every step of `make signoff` with their source, and the timeline that they give |
| `make resource-table` | The wall time and peak memory of the latest runs of every stage, step and sign-off run, as `runs/resources.rst` |
| `make test-meter`, `make test-schedule` | The resource meter and the scheduler on small commands and broken inputs, which must fail; the steps of `make signoff` read with `make -n` |

The steps of `make signoff`, their thread counts and their memory figures are
in `scripts/schedule/signoff_steps.toml`. Until a step has been measured, its
figures are estimates from the run records. `scripts/meter.py` writes the wall
time and peak memory of every flow stage to `build/flow/logs/resources.tsv`
(`build/eco/layout/logs/resources.tsv` for the final revision), of each sign-off
run to `build/resources.tsv` and of each step to `build/steps.tsv`, and the
next `make signoff` schedules from the largest peak found there. Two sign-off
runs run side by side only when their figures fit in the machine's memory
less 3 GiB.

`build/` holds every generated file and is never committed. Make it a link to
a folder with room, for example under `/var/cache`.

## Documents

The specification is in `doc/`: the design (`specification.rst`), the
interface (`interface.rst`), the detection algorithm (`algorithm.rst`), the
cycle schedule (`schedule.rst`), the design review (`design_review.rst`), the
verification plan (`verification.rst`) and the integration notes
(`integration.rst`). Run records are in `runs/`.
