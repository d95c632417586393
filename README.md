# Doline-JD

Doline-JD is the joint detector of a TD-SCDMA handset modem. It equalizes up to
16 codes of a downlink slot by MMSE block linear equalization, turns the
decisions into virtual pilots, estimates the channel again for four segments
of each data field, and detects once more with the segment taps. It is one flat
block, `doline_jd`, in IHP SG13G2 at 120 MHz with nine of the kit's SRAMs, in
two revisions (`base`, and `final` with soft virtual pilots) that share one
outline and one pinout.

![Routed layout of the released base revision, run r37: cells coloured by unit](runs/layout_routed.png)

**Release 1.0 is not signed off.** Release 1.0 is the commit that adds the
record of its release run, `runs/r37_release.rst` (tag `release-1.0`). Run
`r37` built both revisions in a clean clone of commit `d785b0f` with an empty
build folder under `/var/cache`, from synthesis to GDS, ran each revision's
whole sign-off run with `--record`, and then `signoff run --release` on each
configuration. The commits from `d785b0f` to release 1.0 change no input of
the flows or of the sign-off configurations, only the Makefile's `release`
target, the records in `runs/`, this README and the integration notes.

Both record runs ended with **SIGNOFF OPEN**: the base with 26 checks
passed, the final revision with 27. In both, slack passes in every mode
at every corner, and so do rtl, gatesim, drc, lvs, clocks, sdc and
exceptions; only `size`, `goals` (throughput) and `constrained` (the
shift-mode crossing bound) stay open, each on its row in `signoff/pending`.
Both release runs printed **SIGNOFF FAIL** on those three checks and on
nothing else: the release bars fail while rows stand in `signoff/pending`.
The section Closed and open names each row with its best figure and what
limits it.

## Targets and results

Every figure marked `r37` comes from the release run at commit `d785b0f`;
runs name their commits in `runs/README.rst`. Figures of earlier layouts are
kept in their records only.

| Target | Limit | Base | Final | Run |
|---|---|---|---|---|
| Bench, 21 tests in 12 runs, bit-exact against the model | all pass | 12 of 12 runs (`make bench`, `3f0ac94`); sign-off bench 17 of 17 items (`r37`) | core testbench 14 of 14, top-level bench 12 of 12 (`make final-core`, `make final-bench`, `3f0ac94`); sign-off bench 17 of 17 items (`r37`) | as given in each cell |
| Slot latency, last chip to last symbol | at most 78,000 core cycles | 66,128 (15.2% margin) | 66,506 (14.7% margin) | sign-off bench, `r37` |
| Slot processing, 16 codes | at most 63,000 core cycles | 66,128 (open) | 66,506 (open) | sign-off bench, `r37`; `r19_redesign` |
| Substitution recurrence | at most 5 core cycles | every waiting term accumulates 3 cycles after its solve and is solved again 5 cycles after it; assertion holds in every run | the same core | core testbench at `3f0ac94`, 14 of 14 runs |
| Logic cells | at most 62,000 (about 31,000 planned) | 120,931 (open) | 141,811 (open) | sign-off `size`, `r37` |
| Setup and hold, flow's extracted timing | slack at least 0 | setup +0.028 ns slow after two ECO rounds (-0.687 ns routed), hold +0.055 ns fast | setup +0.054 ns slow (-0.787 ns routed), hold +0.038 ns fast | flow reports, `r37` |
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

Closed in both revisions at the release run `r37`: every sign-off check but
three (`lock`, `design`, `structure`, `bench`, `coverage`, `mutants`, `equiv`,
`rtl`, `gatesim`, `crossings`, `placement`, `grid`, `antenna`, `electrical`,
`parasitics`, `corners`, `slack` in both modes at every corner, `power`, `ir`,
`exceptions`, `clocks`, `sdc`, `drc`, `lvs`, `macros`, `routing`, and
`frozen` in the final revision); the own checks but the base's utilization;
the idle-to-full power ratio; the final revision's hand-off views; the pinout
and grid comparisons of the two revisions.

The design is not signed off while these rows stand in `signoff/pending`, and
the release runs print SIGNOFF FAIL on them:

- Size (`doline_jd:size`, `doline_jd-final:size`): best 120,931 logic cells
  in the base (runs `r33`, `r36`, `r37`) and 141,811 in the final revision
  (`r37`), buffers and ties aside, against the ceiling of 62,000. What limits
  it: each of the five lanes keeps about 12,800 cells (its pivot multiply, a
  32-word register file in flops, the complex products), the response builder
  about 32,000 and the pivot unit 9,000 (run `r19`); the cuts that remain
  change several units and the schedule. Three attempts missed it (first
  synthesis, two area rounds, the redesign of runs `r18` to `r20`), and the
  RTL stays frozen.
- Throughput (`doline_jd:goals:bench_slot_cycles`,
  `doline_jd-final:goals:bench_slot_cycles`): best 66,128 cycles a 16-code
  slot in the base and 66,506 in the final revision (`r37`) against 63,000.
  What limits it: in each pass-2 factor step the factor job's reads and the
  result writer's writes share one single-port factor macro and fill 1,712
  of 1,864 cycles (run `r19`). Three attempts missed it, as for size.
- Shift-mode crossing bound (`doline_jd:constrained:crossings/shift`,
  `doline_jd-final:constrained:crossings/shift`, and
  `early/doline_jd:constrained:crossings/shift` for the early run): the
  specification caps a crossing bound at 8.333 ns in every mode while it gives
  every shift input a 16 ns tester budget, so the cross-clock combinations
  through `scan_en` are false paths and `constrained` finds no bound on them.
  The limit misstates the shift mode; `scan_en` meets shift setup and hold in
  both revisions (table above).
- Base utilization (`own_utilization`, the project's own check): 47.40% of
  the outline that the final revision fills to 54.91%, against about 50%,
  because the final revision's extra logic is 14.4% of scan-replaced cell
  area, not the plan's 8%.

Open outside `signoff/pending`:

- Hand-off views of the base: the slow timing model's `fe_rst_n` recovery arc
  reads 0.926 ns against 0.989 ns on the layout, 0.062 ns apart against the
  check's 0.050 ns tolerance (`make check-views`, runs `r36` and `r37`). The
  port drives 133 fF of wire to its first buffer: with the check's
  `sg13g2_buf_4` driver the routed net takes about 24 ps longer than the
  lumped capacitance of the model, and its 0.224 ns transition slows the first
  buffer by 36 ps, which a single-value arc cannot carry. A buffer at the pin
  would remove both; the flow places none. The integration notes give an
  allowance of 0.07 ns.
- Codes of unequal amplitude, and the midamble edge terms with fewer than 16
  codes, need a gain per code and a midamble amplitude in the descriptor
  (chapter Detection algorithm, section Signal scale); `make
  model-tap-scale-unequal` fails.
- Weaknesses: the final revision's hold slack at sign-off is +0.020 ns at the
  fast corner. Its sign-off runs metered 37.74 GiB (`r37`) and 42.44 GiB
  (`r36`) of the machine's 47.2 GiB, so two sign-off runs never run side by
  side; in `r37` the machine's used memory reached 44.9 GB with one sign-off
  run starting beside another's last check, the final idle power and CI.

## RTL freeze

The RTL is frozen at commit `ca406e5`: the files of `rtl/` and `design.json`
that runs `r33`, `r35`, `r36` and `r37` synthesized and laid out. It differs from the earlier freeze
at `3407c95` by a register after the burst bank select (the sign-off slack of
run `r26` at the burst read select), one scale-select register a lane instead
of a bit and its complement, and the factor job's `issue` declared before
its use (strict elaboration); the burst wrappers' read request register moved
into the core's request register, so the schedule and every cycle figure are
unchanged. A later change to the RTL needs a reason from a report, a review or
a failing test, written in its commit and in the run record. The outline is
fixed from the final revision at 3,082.3 x 2,054.9 um (final 54.3%, base
47.6%), in `flow/settings.tcl`.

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
| `make core-bench`, `make response-bench` | The core testbench against the model's intermediate results; the response builder's unit bench |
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
