# Doline-JD

Doline-JD is the joint detector of a TD-SCDMA handset modem. It equalizes up to
16 codes of a downlink slot by MMSE block linear equalization, turns the
decisions into virtual pilots, estimates the channel again for four segments
of each data field, and detects once more with the segment taps. It is one flat
block, `doline_jd`, in IHP SG13G2 at 120 MHz with nine of the kit's SRAMs, in
two revisions (`base`, and `final` with soft virtual pilots) that share one
outline and one pinout.

![Routed layout of the base revision, run r35: cells coloured by unit](runs/layout_routed.png)

**The design is not signed off.** Both revisions were rebuilt from one commit
in run `r35` (synthesis at `bc7a141`, ECO stages at `8230b24`). The whole
sign-off run of the base (commit `f6b09a4`) ended in 55 minutes with
SIGNOFF OPEN: 26 checks pass, slack among them (setup and hold in both modes
at every corner), and only size, the throughput goal and the shift-mode
crossing bound stay open on their pending rows. The final revision's whole run
(commit `11d1b44`) never ended: the session ended during its last check, and
the build folder went with it, so it has no verdict. Run `r36` rebuilds both
revisions with `make signoff` from a clean clone of commit `19836ee` in an
empty build folder (started 10:59 UTC on 2026-12-27), with the ECO rounds'
clock split changed for the final revision's setup miss (below); until it
ends, the figures below are those of `r35`.

What is open, and why:

- Size: 120,931 logic cells in the base's synthesis and 141,810 cells in the
  final revision's (sign-off count, buffers and ties aside, run `r35`)
  against the ceiling of 62,000. Each lane keeps about 12,800 cells (its pivot
  multiply, a 32-word register file in flops, the complex products), the
  response builder about 32,000 and the pivot unit 9,000 (run `r19`). Three
  attempts missed it.
- Throughput: 66,128 cycles a slot in the base and 66,506 in the final
  revision against the 63,000 goal (bench `workload` at `3f0ac94`). In each
  pass-2 factor step the factor job's reads and the result writer's writes
  share one single-port factor macro. Three attempts missed it.
- Base utilization: 47.40% of the outline that the final revision fills to
  54.91%, because the final revision's extra logic is 14.4% of scan-replaced
  cell area, not 8% (own utilization check, `r35`).
- Shift-mode crossing bound on `scan_en`: the specification caps a crossing
  bound at 8.333 ns in every mode while it gives every shift input a 16 ns
  tester budget, so the cross-clock combinations through `scan_en` are false
  paths and the `constrained` check flags them in both revisions. The limit
  misstates the shift mode, and the item stands as pending (run `r32`).
- Setup on the final revision: -0.042 ns printed at one endpoint in `r35`, the
  burst bank's read path `u_burst1.u_macro/B_DOUT[6]` to `u_burst1.read_data[6]`
  (pending row), by a run of slack, electrical and clocks that was stopped
  before it ended. The second ECO round split eight slow `sram_clock` feeds
  with its slow-leaf rule, and the new buffer on `u_burst1`'s feed added
  0.304 ns to the bank's clock, which the read path loses (-0.021 ns after the
  first round, -0.052 ns after the second, in the flow). From commit
  `19836ee` a split keeps every SRAM clock pin on the driver and moves only
  registers to the new branches; run `r36` builds both revisions with it.
- Final revision's whole sign-off run: none has ended (see above); its idle
  power and clock report were not run. Its own checks, view checks, the pinout
  comparison and the grid comparison pass on the layout of `r35`.
- Hand-off views of the base: the slow timing model's `fe_rst_n` setup arc
  reads 0.926 ns against 0.989 ns on the layout, 0.062 ns apart against the
  check's 0.050 ns tolerance (`make check-views`, `r35`); the cause was not
  looked into. The fast model and the abstract pass.
- Idle-to-full power ratio: not measured on the layouts of `r35` in this
  session (its model takes about 90 minutes).
- `make signoff` from a clean clone: run `r36`, not ended at the time of
  writing. Its plan from the `r35` figures ends the final revision's sign-off
  run 6.0 hours after the start and its idle power 7.5 hours after it; the
  final revision's flow (about 4 hours 30 minutes at 6 threads) and its
  sign-off run hold the critical path. Release 1.0 was not made.
- Codes of unequal amplitude, and the midamble edge terms with fewer than 16
  codes, need a gain per code and a midamble amplitude in the descriptor
  (chapter Detection algorithm, section Signal scale); `make
  model-tap-scale-unequal` fails.

## Targets and results

Each figure names its run; runs name their commits in `runs/README.rst`.
Figures of earlier layouts are kept in their records only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, 21 tests in 12 runs, bit-exact against the model | all pass | 12 of 12 runs; sign-off bench check 17 of 17 items | `make bench` at `3f0ac94`; CI clone of `9be24f4` |
| Slot latency, last chip to last symbol | at most 78,000 core cycles | 66,128 (15.2% margin) | bench `workload` at `3f0ac94` |
| Slot processing, 16 codes | at most 63,000 core cycles | 66,128 (open) | bench `workload` at `3f0ac94`, `r19_redesign` |
| Substitution recurrence | at most 5 core cycles | every waiting term accumulates 3 cycles after its solve and is solved again 5 cycles after it; assertion holds in every run | core testbench at `3f0ac94`, 14 of 14 runs |
| Logic cells | at most 62,000 (about 31,000 planned) | base 120,931, final 141,810 (sign-off count, buffers and ties aside; open) | `r35_rebuild` |
| Setup and hold, flow's extracted timing | slack at least 0 | base: setup +0.028 ns at the slow corner after two ECO rounds (-0.687 ns routed), hold +0.055 ns fast; final: setup -0.052 ns (TNS -0.1 ns), hold +0.020 ns fast | `r35_rebuild` |
| Setup and hold, sign-off, every mode and corner | slack at least 0 | base: 39 of 39 items pass, setup +0.007 ns `func` slow, +0.667 ns `shift` slow, hold +0.057 ns fast; final: no run ended; the unfinished runs printed setup -0.042 ns in `func` at the slow corner at one burst read register (pending row), not a result | whole runs of `r35_rebuild` |
| RTL comparison, final netlist against the RTL | pass | base: 6 of 6 items; gate-level simulation 24 of 24, equivalence 6 of 6 on the database's own netlist | whole run of the base, `r35_rebuild` |
| Whole sign-off runs | SIGNOFF PASS | base: SIGNOFF OPEN, 26 checks pass, size, constrained (shift crossings) and goals open on pending rows, 3,327 s, peak 31.66 GiB; final: started at `11d1b44`, never ended (session end, no verdict) | `r35_rebuild`, `runs/signoff.csv` |
| Power and static IR drop, base | IR at most 3% per rail | 119.63 mW at the workload (clock 42.5 mW); IR drop 0.075% (0.905 mV); both checks pass | whole run of the base, `r35_rebuild` |
| Mutants, design's bench alone | at least 85% over all modules, 70% in control | 26 of 30 (86.7%) and 17 of 20 (85%); survivors 7, 8, 18, 19, 105, 107, 109 (chapter Verification) | CI clone of `9be24f4` |
| Clock trees, base, on the sign-off parasitics | reported | `core_clk` insertion delay 2.819 to 3.543 ns slow (mean 3.161, skew 0.725 ns), 1.235 to 1.549 ns fast (skew 0.314 ns); `fe_clk` skew 0.549 ns slow, `bus_clk` 0.141 ns; the same in `func` and `shift`; sign-off clock slew 22 of 22 items | `make clock-report`, `r35_rebuild` |
| Own checks | pass | base: scan shift through all 8 chains (21,463 flops), four-state, clock slew at every corner and mode, TopMetal2 pass; utilization 47.40% (pending `own_utilization`); final: all five pass, scan shift through all 8 chains (24,299 flops), utilization 54.91% (target 54% within 1 point), clock slew at every corner and mode, four-state, TopMetal2 | `make own-layout-checks`, `r35_rebuild` |
| `scan_en` in shift | setup and hold met | base: shift setup +0.667 ns slow, hold +0.057 ns fast, with the buffer tree of `r34` | whole run of the base, `r35_rebuild` |
| Utilization, plan's definition | 54% final, about 50% base | final 54.4%, base 47.6% (open) | `r20_freeze_placement`, `r22_soft_slicer_timing` |
| Outline from the final netlist at 54%, 3:2 | final 54%, base near 50% | die 3,082.3 x 2,054.9 um (6.334 mm2, 3:2), the locked outline goal | `r20_freeze_placement` |
| Final revision, bench against the model | all pass | core testbench 14 of 14; top-level bench 12 of 12, latency 66,506 cycles | `make final-core`, `make final-bench` at `3f0ac94` |
| Final revision, extra logic | about 8% | 14.4% of scan-replaced cell area (open) | `r22_soft_slicer_timing` |
| Final revision, layout in the frozen floorplan | sign-off | routed and through both ECO rounds from the same commit as the base; grid comparison passes (60,296 shapes equal), pinout comparison passes (208 pins, outline equal) | `r35_rebuild` |
| Idle power / full load, standard cells | at most 15% | not measured on the layouts of `r35` (open) | - |
| CI (`.ci/run`, empty HOME, clean checkout) | passes, aim 20 minutes | passes in 16.1 minutes with 6 threads beside both flows' placement | CI clone of `57fc2bd`, `r35_rebuild` |

Detection quality from the reference model at 20 dB is in `runs/r00_model.rst`.
At 350 km/h the midamble estimate limits pass 1, so tracking lowers the QPSK bit
error rate only from 0.143 to 0.124, and soft pilots gain a further 0.2 to
0.4 dB of output SINR.

## RTL freeze

The RTL is frozen at commit `ca406e5`: the files of `rtl/` and `design.json`
that runs `r33` and `r35` synthesized and laid out. It differs from the earlier freeze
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
