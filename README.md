# Doline-JD

Doline-JD is the joint detector of a TD-SCDMA handset modem. It equalizes up to
16 codes of a downlink slot by MMSE block linear equalization, turns the
decisions into virtual pilots, estimates the channel again for four segments
of each data field, and detects once more with the segment taps. It is one flat
block, `doline_jd`, in IHP SG13G2 at 120 MHz with nine of the kit's SRAMs, in
two revisions (`base`, and `final` with soft virtual pilots) that share one
outline and one pinout.

![Routed layout of the base revision, run r39: cells coloured by unit](runs/layout_routed.png)

**The design is not signed off.** Both revisions' sign-off runs print SIGNOFF
OPEN, with `goals` as the only open check, on the two throughput rows of
`signoff/pending`; no SIGNOFF PASS has been printed. The RTL carries three
mends (commits `3ac8bf2` and `4613d1a`): a disable that meets a complete
slot's event frees every bank pair, the midamble edge chips use `P_MID` =
503, and a core or front-end reset no longer loses status events on their way
to the kept counters. Run `r39` (`runs/r39_rebuffer_chains.rst`) took both
revisions at that RTL through the ECO rounds of `52fa50f`, which remove
chains of rebuffer cells, to the GDS, the views and both sign-off runs:
`SIGNOFF OPEN doline_jd (not signed off): 28 passed; open: goals` and
`SIGNOFF OPEN doline_jd-final (not signed off): 29 passed; open: goals`. The
stages before the ECO rounds were kept from `r38` by their stamps, since their
inputs are unchanged. The release runs (`make release`) print SIGNOFF FAIL on
`goals` alone, since the release bars accept no pending row. Besides the throughput goal, the utilization of both
revisions, the base's slow timing model at `fe_rst_n` and the points under
"Closed and open" stay open.

Release 1.0 (tag `release-1.0`, run `r37`, `runs/r37_release.rst`) holds the
RTL before the mends. Rows that name `r37` give that run's figures, on that
RTL and its layouts.

## Targets and results

Figures marked `r39` come from run `r39` at commit `52fa50f` (the RTL of
`4613d1a`), those marked `r37` from the release run at commit `d785b0f` on the
RTL before the mends; runs name their commits in `runs/README.rst`. Figures of
earlier layouts are kept in their records only.

| Target | Limit | Base | Final | Run |
|---|---|---|---|---|
| Bench, 21 tests in 12 runs, bit-exact against the model | all pass | sign-off `bench` 17 of 17 items on the cases with `P_MID` = 503; `make bench` 12 of 12 runs at `4613d1a`, 66,128 cycles a slot | sign-off `bench` 17 of 17 items; `make final-bench` 12 of 12 at `3ac8bf2`, 66,506 cycles a slot; core testbench 14 of 14 at `3f0ac94` | sign-off runs, `r39`; the others as given |
| Periphery benches, with the partner reset sweeps and the slot control bench | all pass | 5 of 5 at `4613d1a` (`make periphery-bench`) | the same files | as given |
| Slot latency, last chip to last symbol | at most 78,000 core cycles | 66,128 (15.2% margin) | 66,506 (14.7% margin) | sign-off bench, `r39` |
| Slot processing, 16 codes | at most 63,000 core cycles | 66,128 (open, pending) | 66,506 (open, pending) | sign-off bench, `r39`; `r19_redesign` |
| Substitution recurrence | at most 5 core cycles | every waiting term accumulates 3 cycles after its solve and is solved again 5 cycles after it; assertion holds in every run | the same core | core testbench at `3f0ac94`, 14 of 14 runs |
| Logic cells | at most 213,000 (1.5 times the planned 142,000) | 121,060 | 142,150 | sign-off `size`, `r39` |
| Setup and hold, flow's extracted timing | slack at least 0 | setup +0.057 ns slow after two ECO rounds (-0.048 ns routed), hold +0.036 ns fast | setup +0.069 ns slow (-0.724 ns routed), hold +0.020 ns fast | flow reports, `r39` |
| Setup and hold, sign-off, every mode and corner | slack at least 0 | 39 of 39 items: setup +0.030 ns `func` slow, +0.798 ns `shift` slow; hold +0.043 ns fast | 39 of 39 items: setup +0.054 ns `func` slow, +0.715 ns `shift` slow; hold +0.008 ns fast | sign-off `slack`, `r39` |
| RTL comparison, final netlist against the RTL | pass | `rtl` 6 of 6 items (21,929 registers); gatesim 24 of 24, equiv 6 of 6 | `rtl` 6 of 6 items (24,881 registers); gatesim 24 of 24, equiv 6 of 6; frozen 8 of 8 | sign-off runs, `r39` |
| Whole sign-off run with `--record` | SIGNOFF PASS | SIGNOFF OPEN, 28 passed; `goals` open on its pending row; 2,954 s, metered peak 30.65 GiB | SIGNOFF OPEN, 29 passed; `goals` open on its pending row; 3,684 s, metered peak 37.93 GiB | `r39`, `runs/signoff.csv` |
| Release run, `signoff run --release` | SIGNOFF PASS | SIGNOFF FAIL, as printed: `SIGNOFF FAIL doline_jd (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults`; the release bars fail while rows stand in `signoff/pending`, and `goals` is the base's throughput row; `record` 22 of 22 against the committed `runs/signoff.csv`; 3,249 s, metered peak 34.61 GiB | SIGNOFF FAIL, as printed: `SIGNOFF FAIL doline_jd-final (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults`; `record` 22 of 22; 4,045 s, metered peak 37.27 GiB | `make release`, `r39` |
| Power at the workload and static IR drop | IR at most 3% per rail | 121.60 mW; IR 0.067% (0.801 mV, VSS) | 131.65 mW; IR 0.058% (0.691 mV, VDD) | sign-off `power`, `ir`, `r39` |
| Idle power / full load, standard cells with the clock tree | at most 15% | 13.27% (14.03 mW idle, 105.69 mW workload) | 11.61% (13.29 mW idle, 114.41 mW workload) | `make own-idle-power`, `make final-idle-power`, `r39` |
| Mutants, design's bench alone | at least 85% over all modules, 70% in control | 26 of 30 (86.7%), control 17 of 20 (85%) | 26 of 30 (86.7%), control 15 of 20 (75%) | sign-off `mutants`, `r39` |
| Clock trees, on the sign-off parasitics | reported | `core_clk` 2.868 / 3.162 / 3.557 ns slow (min / mean / max, skew 0.689 ns), 1.276 / 1.398 / 1.607 ns fast (skew 0.331 ns); `fe_clk` skew 0.415 ns slow, `bus_clk` 0.206 ns | `core_clk` 2.934 / 3.219 / 3.620 ns slow (skew 0.686 ns), 1.286 / 1.414 / 1.655 ns fast (skew 0.369 ns); `fe_clk` skew 0.407 ns slow, `bus_clk` 0.140 ns | `make clock-report`, `r39` |
| Clock slew, sign-off | within the limits | 22 of 22 items (122.65 ps worst) | 22 of 22 items (148.93 ps worst, limit 150 ps) | sign-off `clocks`, `r39` |
| Own checks | pass | scan shift through all 8 chains (21,483 flops), four-state, clock slew, TopMetal2 pass; utilization 47.50% fails (pending `own_utilization`) | scan shift through all 8 chains (24,317 flops), four-state, clock slew, TopMetal2 pass; utilization 55.03% fails against 54% within 1 point (pending `own_utilization`) | `make own-layout-checks`, `make final-own-checks`, `r39` |
| `scan_en` in shift | setup and hold met | shift setup +0.798 ns slow, hold +0.043 ns fast | shift setup +0.715 ns slow, hold +0.008 ns fast | sign-off `slack`, `r39` |
| Hand-off views | abstract and models within 0.050 ns of the layout | abstract and fast model pass (0.014 ns); slow model fails at `fe_rst_n` by 0.062 ns (open) | pass (largest difference 0.028 ns slow, 0.008 ns fast) | `make check-views`, `r39` |
| One outline and one pinout | equal | 208 pins in the pin order, 210 LEF pins with 290 shapes, outline 3,082.3 x 2,054.9 um, every pin equal; grid comparison 60,296 shapes equal | (same comparison) | `make pinout-compare`, `make own-grid-compare`, `r39` |
| Utilization, plan's definition | 54% final, about 50% base | 47.50% (open) | 55.03% (open) | own utilization check, `r39` |
| Outline from the final netlist at 54%, 3:2 | final 54%, base near 50% | die 3,082.3 x 2,054.9 um (6.334 mm2, 3:2), the locked outline goal | same outline | `r20_freeze_placement` |
| Final revision, extra logic | about 8% | - | 14.4% of scan-replaced cell area (open) | `r22_soft_slicer_timing` |
| `make signoff` from a clean clone | within 6 hours | `make release` at `d785b0f` ran every step of `make signoff` from an empty build folder and ended after 4.87 h (record `r37`). At `r39`, `make signoff` on the build folder of `r38`, with the stages before the ECO rounds kept by their stamps, ended after 4.45 h | | `r37`, `r39` |
| CI (`.ci/run`, empty HOME, clean checkout) | passes, aim 20 minutes | `.ci/run` with an empty HOME and 6 threads in a clean clone of `99a6dd1`, with no specification folder beside it (so `lock` reads as not applicable): both parts passed (`design` 14 of 14, `bench` 17 of 17, `coverage` 3 of 3, `mutants` 2 of 2; the flow through global placement with `constrained` 19 of 19, `exceptions` 3 of 3 and `sdc` 22 of 22 in its early run) in 13.3 min; the commits after it change documents only, which `make test` does not read. CI of `4557d6b` passed in 15.7 min, and the landing of `52fa50f` in 718 s | | CI clone of `99a6dd1` |

## Closed and open

Closed at the mended RTL: the three faults, each with a test that fails on
the RTL before the mend and passes after it (`runs/r38_mends.rst`); the
locked testbench on the synced cases in both revisions; both revisions'
layouts in the frozen outline, pins, macro placement and grid, with every
sign-off check but `goals` passed in both (`r39`): slack in every mode and
corner, size, crossings, constraints, clocks, DRC, LVS, IR drop, power, RTL
and netlist comparison, frozen pins and mutants. Closed as well at `r39`: the
own scan, four-state, clock slew and TopMetal2 checks, the idle-to-full power
ratio, the final revision's hand-off views, and the pinout and grid
comparisons. No ECO script or metal patch was made for the mends: both
revisions were laid out again, so none stays in the tree for them.

The smallest descriptor `NOISE` that the 12-bit arithmetic serves, 164 times
the tap energy, is in the specification (chapter Detection algorithm, section
Signal scale), from the reference model's run `r40`
(`runs/r40_noise_floor.rst`), and the quality figures of section Quality
follow it. No RTL, bench or layout was run for it.

Open:

- Throughput (`doline_jd:goals:bench_slot_cycles`,
  `doline_jd-final:goals:bench_slot_cycles`): 66,128 cycles a 16-code slot
  in the base and 66,506 in the final revision against 63,000. In each
  pass-2 factor step the factor job's reads and the result writer's writes
  share one single-port factor macro and fill 1,712 of 1,864 cycles (run
  `r19`). Three attempts missed it, and the RTL schedule is unchanged. These
  two rows keep both sign-off runs at SIGNOFF OPEN.
- Utilization (`own_utilization`): the base reads 47.50% against about 50%,
  because the final revision's extra logic is 14.4% of scan-replaced cell
  area, not 8%; the final revision reads 55.03% against 54% within 1 point,
  since the status-path mend added cells to a layout whose outline is frozen
  (54.91% at `r37`).
- Hand-off views of the base: the slow timing model's `fe_rst_n` recovery
  arc lies 0.062 ns from the layout against the check's 0.050 ns (also at
  `r36` and `r37`: 133 fF of wire between the pin and its first buffer).
- The ECO round's clock leaf split looks registers up by their database
  names and misses those whose names hold escaped brackets (`STA-0363`
  warnings in `r39`); they stay on the leaf's driver.
- Status path near a partner reset: a slot done or an unassigned slot in the
  core cycle of the assertion or the one before, a tap error two core cycles
  before it, and a drop one `fe_clk` cycle before it may be lost (chapter
  Interface, section Clocks and resets). The ingest's event delay stage still
  samples front-end logic that a partner reset clears (design review case
  30); no reset adds a count.
- Codes of unequal amplitude, and the midamble edge terms with fewer than 16
  codes, need a gain per code and a midamble amplitude in the descriptor;
  `make model-tap-scale-unequal` fails.
- A descriptor `NOISE` below 164 times the tap energy (82 at the nominal
  0.5) lets some slots saturate values in the substitution, at 30 dB chip SNR
  and above when `NOISE` follows the noise variance (run `r40`). The block
  neither clamps nor flags it, so software must hold `NOISE` at that value or
  above. Values between half of it and it were not run.
- Icarus 13 crashes at the start of `periphery_top_tb`; that bench runs on
  Verilator only.
- Release runs (`make release`, `r39`): SIGNOFF FAIL on `goals` alone in
  both revisions, since the release bars fail on the pending throughput rows.
- Not run at the mended RTL: a `make signoff` from an empty build folder.

## RTL freeze

The RTL was frozen at commit `ca406e5` for runs `r33` to `r37`. It was
changed at `3ac8bf2` for three faults (bank pair lost on a disable,
`P_MID` = 512, status counts lost across a partner reset) and at `4613d1a` for
a reset-domain crossing that the status mend had made, which a review of it
found, and it is the RTL of runs `r38` and `r39`. The schedule and every cycle
figure are unchanged. The outline is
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
| `make detail-route`, `make eco`, `make gds`, `make views` | Fill and detailed route; two ECO rounds in place on extracted parasitics, each removing chains of `rebuffer*` cells and then repairing, and routing only the nets that it touched; the GDS; the hand-off views (`doc/integration.rst`) |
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
