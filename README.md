# Doline-JD

Doline-JD is the joint detector of a TD-SCDMA handset modem. It equalizes up to
16 codes of a downlink slot by MMSE block linear equalization, turns the
decisions into virtual pilots, estimates the channel again for four segments
of each data field, and detects once more with the segment taps. It is one flat
block, `doline_jd`, in IHP SG13G2 at 120 MHz with nine of the kit's SRAMs, in
two revisions (`base`, and `final` with soft virtual pilots) that share one
outline and one pinout.

![Routed layout of the base revision, run r33: cells coloured by unit](runs/layout_routed.png)

**The design is not signed off.** Both revisions were rebuilt from one commit
in run `r33` (RTL of commit `ca406e5`, ECO stages of commit `9be24f4`). The
whole sign-off run of the base (commit `f32536d`) ended in 2 hours 4 minutes
with SIGNOFF FAIL and wrote `runs/signoff.csv`. Seven of its checks stopped at ECO cell names
that begin with a digit; on a copy of the database with those 31 names
changed, the RTL comparison, gate-level simulation, equivalence, power and IR
drop passed. The final revision's ECO rounds stopped twice (out of memory
beside that run, then a name lookup in the second round), so it has no GDS
and no sign-off run from this session. Two targets
of the specification stay open after three attempts each (the cell ceiling and
the slot throughput), so no sign-off run can pass while their rows stand in
`signoff/pending`.

The flow scripts changed after the layouts of `r33` were built: the
placement repair now builds `scan_en` as a buffer tree and hold repair keeps
off its trunk (run `r34`, commit `78efe95`), and the ECO rounds name their
cells with a letter first and take the long-wire rule's pins from the timer
(commits `bba5670`, `03c340d`). `make` at a later commit rebuilds both
revisions from the placement repair on, so the layouts of `r33` are not what
`make` builds there.

What is open, and why:

- Size: 120,931 logic cells in the flow's synthesis (run `r33`; 122,525 at
  the earlier freeze) against the ceiling of 62,000. Each lane keeps about
  12,800 cells (its pivot multiply, a 32-word register file in flops, the
  complex products), the response builder about 32,000 and the pivot unit
  9,000 (run `r19`). Three attempts missed it.
- Throughput: 66,128 cycles a slot against the 63,000 goal (bench `workload`
  at `ca406e5`, unchanged by the burst read register). In each pass-2 factor
  step the factor job's reads and the result writer's writes share one
  single-port factor macro. Three attempts missed it.
- Base utilization: 47.6% of the outline that the final revision fixes at
  54.4%, because the final revision's extra logic is 14.4% of scan-replaced
  cell area, not 8% (own utilization check).
- Setup in `func`: -0.134 ns at the slow corner (14 endpoints, slack-only run
  of `r33`) in the sequencer's control logic. The worst path has 35 gate
  levels and loses 0.70 ns to the `core_clk` tree (launched late, captured
  early). The ECO rounds repair setup by sizing alone, which cannot recover
  it. The burst read select of run `r26` is gone.
- Setup in `shift`: -14.666 ns at the slow corner. The flow builds `scan_en`
  as a chain of about 70 buffers (32 ns), because it keeps setup from the
  test inputs false and the fanout repair of placement chains the 21,484
  loads. A buffer tree of six levels, built in the placement repair, took the
  worst `scan_en` arrival from 35.5 to 3.2 ns after the tester delay on the
  placed database of `r33` and kept shift setup at +17.8 ns through global
  route (run `r34`); it is in the flow but not yet in a routed layout.
- Hold: -0.0127 ns at the fast corner at two data pins of the `mfsol` macro
  in both modes; the ECO rounds read these pins met on their own estimate.
- Shift-mode crossing bound on `scan_en`: the specification caps a crossing
  bound at 8.333 ns in every mode while it gives every shift input a 16 ns
  tester budget, so the cross-clock combinations through `scan_en` are false
  paths and the `constrained` check flags them. The limit misstates the shift
  mode, and the item stands as pending (run `r32`).
- DRC: one Metal2 space or notch marker (M2.b) at (1754.88, 949.45), after
  the router reported none; not yet read.
- Slew: two burst address pins (`B_ADDR[4]` of `u_burst2` and `u_burst3`,
  0.694 ns against 0.595 ns) and two burst capture clock pins (224.79 ps
  against 150 ps at the typical corner), from the whole sign-off run of
  `r33`. The burst read address now goes from the core's request register
  straight to the four banks.
- The ECO rounds named their new cells and nets after the round
  (`8_1_eco_sram_buffer_1`), and a Verilog name must not begin with a digit,
  so the netlist written from the `r33` database does not read back: the
  sign-off run's RTL comparison, gate-level simulation, equivalence,
  structure, crossings, power and IR checks stopped with an error, and so did
  the own scan shift check. The rounds name them `eco_8_1_...` from commit
  `bba5670` on.
- Final revision: routed in the frozen floorplan from the same commit
  (-0.653 ns on extracted parasitics), -0.059 ns after its first ECO round;
  the second round stopped at a name lookup of the long-wire rule (fixed in
  commit `03c340d`), so it has no GDS, views, own checks or sign-off run.
- Idle-to-full power ratio: not measured. The base's was started on the
  renamed copy after its sign-off run and had not ended when this README was
  written; the final revision's was not run.
- Whole runs of both revisions within one session: the base's took 2 hours
  4 minutes at 35.06 GiB and an ECO round 11 to 12.5 GiB, so the final
  revision's rounds could not run beside it, and the two sign-off runs do not
  fit side by side in 47 GiB.
- `make signoff` from a clean clone and release 1.0 were not run.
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
| Logic cells | at most 62,000 (about 31,000 planned) | 120,931 in the flow's synthesis (open) | `r33_rebuild` |
| Setup and hold, flow's extracted timing of the base | slack at least 0 | setup -0.123 ns, TNS -0.9 ns at the slow corner after two ECO rounds (-0.605 ns routed); hold +0.002 ns slow, -0.014 ns fast | `r33_rebuild` |
| Setup and hold, sign-off, every mode and corner | slack at least 0 | `func` setup -0.134 ns slow; `shift` setup -14.666 ns slow (`scan_en` chain); hold -0.0127 ns fast at two `mfsol` data pins; 32 of 39 items pass (open, pending rows with causes) | slack-only run of `r33_rebuild` |
| RTL comparison, final netlist against the RTL | pass | 6 of 6 items pass on the routed base (a copy with 31 ECO names changed); gate-level simulation 24 of 24, equivalence 6 of 6 on the same copy | `r33_rebuild`, `r31_rtl_pairing` |
| Whole sign-off run of the base | SIGNOFF PASS | SIGNOFF FAIL: lock, design, bench, placement, antenna, coverage, grid, parasitics, corners, exceptions, SDC, macros, routing, LVS and mutants pass; size, slack, constrained and goals open; electrical and clocks fail (burst slew); DRC finds one M2.b marker; seven checks stopped at ECO names; 7,440 s, peak 35.06 GiB | `r33_rebuild`, `runs/signoff.csv` |
| Power and static IR drop, base | IR at most 3% per rail | 119.88 mW; IR check 2 of 2 items pass (copy with 31 ECO names changed) | `r33_rebuild` |
| Mutants, design's bench alone | at least 85% over all modules, 70% in control | 26 of 30 (86.7%) and 17 of 20 (85%); survivors 7, 8, 18, 19, 105, 107, 109 (chapter Verification) | CI clone of `9be24f4` |
| Clock trees, base, on the sign-off parasitics | reported | `core_clk` insertion delay 2.794 to 3.573 ns slow (mean 3.208, skew 0.779 ns), 1.230 to 1.630 ns fast (skew 0.400 ns); `fe_clk` skew 0.563 ns slow, `bus_clk` 0.134 ns; the same in `func` and `shift` | `make clock-report`, `r33_rebuild` |
| Own checks on the base | pass | four-state, TopMetal2 and clock slew at every corner and mode pass; scan shift through all 8 chains (21,463 flops) passes on the renamed copy and cannot read the database's own netlist (pending `own_scan`); utilization 47.40% (pending `own_utilization`) | `make own-*`, `r33_rebuild` |
| `scan_en` in shift | setup and hold met | r26 layout: setup 15.87 ns, hold 0.184 ns fast; r33 layout: setup -14.666 ns (open) | `r32_scan_enable`, `r33_rebuild` |
| Utilization, plan's definition | 54% final, about 50% base | final 54.4%, base 47.6% (open) | `r20_freeze_placement`, `r22_soft_slicer_timing` |
| Outline from the final netlist at 54%, 3:2 | final 54%, base near 50% | die 3,082.3 x 2,054.9 um (6.334 mm2, 3:2), the locked outline goal | `r20_freeze_placement` |
| Final revision, bench against the model | all pass | core testbench 14 of 14; top-level bench 12 of 12, latency 66,506 cycles | `make final-core`, `make final-bench` at `3f0ac94` |
| Final revision, extra logic | about 8% | 14.4% of scan-replaced cell area (open) | `r22_soft_slicer_timing` |
| Final revision, layout in the frozen floorplan | sign-off | detailed route from the same commit as the base: -0.653 ns, hold -0.184 ns slow on extracted parasitics before its ECO rounds (open) | `r33_rebuild` |
| Idle power / full load, standard cells | at most 15% | not measured on the new layouts (open) | - |
| CI (`.ci/run`, empty HOME, clean checkout) | passes, aim 20 minutes | passes in 15.2 minutes with 6 threads beside the own checks; 27.2 minutes with 3 threads beside both flows | CI clones of `e7f2999` and `9be24f4`, `r33_rebuild` |

Detection quality from the reference model at 20 dB is in `runs/r00_model.rst`.
At 350 km/h the midamble estimate limits pass 1, so tracking lowers the QPSK bit
error rate only from 0.143 to 0.124, and soft pilots gain a further 0.2 to
0.4 dB of output SINR.

## RTL freeze

The RTL is frozen at commit `ca406e5`: the files of `rtl/` and `design.json`
that run `r33` synthesized and laid out. It differs from the earlier freeze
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
