# Doline-JD

Doline-JD is the joint detector of a TD-SCDMA handset modem. It equalizes up to
16 codes of a downlink slot by MMSE block linear equalization, turns the
decisions into virtual pilots, estimates the channel again for four segments
of each data field, and detects once more with the segment taps. It is one flat
block, `doline_jd`, in IHP SG13G2 at 120 MHz with nine of the kit's SRAMs, in
two revisions (`base`, and `final` with soft virtual pilots) that share one
outline and one pinout.

![Routed layout of the frozen RTL, base revision, run r26: cells coloured by unit](runs/layout_routed.png)

**The design is not signed off.** Two targets of the specification stay open
after three attempts each (first synthesis, two area rounds, and the redesign
of runs `r18` to `r20`): the cell ceiling and the slot throughput. While their
rows stand in `signoff/pending`, no sign-off run can pass. The whole sign-off
run on the layout of record (run `r26`) had not ended when this README was
written: of its checks so far, setup slack and the RTL comparison fail and are
listed in `signoff/pending`; DRC, gate-level simulation and the constraint
checks were still running.

The RTL is frozen at commit `3407c95`. The base layout of record is run `r26`:
the routed database of run `r20` taken through extraction, the ECO stages and
four passes of the timing ECO in place, with the flow scripts of commit
`d66dba4` (the ECO stage's passes are described in the record). Commits after
`d66dba4` add lane guides to global placement (run `r27`), which the layout of
record does not have; `make eco` from a later checkout builds a different
layout.

What is open, and why:

- Size: 122,525 logic cells at the freeze (146,139 before the redesign)
  against the ceiling of 62,000. Each lane keeps about 12,800 cells
  (its pivot multiply, a 32-word register file in flops, the complex
  products), the response builder about 32,000 (one 16-term correlation entry
  a cycle, the despreader) and the pivot unit 9,000 (its register file). The
  cuts that remain change several units and the schedule (run `r19`).
- Throughput: 66,128 cycles a slot against the 63,000 goal. In each pass-2
  factor step the factor job's reads and the result writer's writes share one
  single-port factor macro. Four and six lanes give 83,978 and 68,864 cycles,
  so the schedule does not scale with the lane count as the requirements
  expect.
- Base utilization: the base fills 47.6% of the outline that the final
  revision fixes at 54.4%, because the final revision's extra logic is 14.4%
  of scan-replaced cell area, not 8% (own utilization check).
- Setup at sign-off: -0.126 ns at the slow corner in `func`, on the layout
  of record, at the burst read select into the MAC array's broadcast operand
  (pending row with its cause). The four burst banks sit in two corners of
  the west edge, so the select and the chosen word cross the die in the one
  cycle from the read register. Four passes of the timing ECO brought it from
  -0.991 ns; a register after the bank select (frozen RTL) or both bank pairs
  on one side (frozen macro placement) would remove it. Hold is met.
- RTL comparison: the final netlist of the layout of record fails the
  sign-off's comparison with the RTL (2,641 of 20,062 registers' next states
  and 8 burst macro enables differ, 2,166 RTL registers unpaired). The old
  RTL passed it; registers that the redesign made equal or complementary,
  merged by synthesis, are the likely cause, not yet proven.
- The whole sign-off run on the layout of record did not finish within the
  session (see the sign-off rows below and record `r26_base_eco`), and
  `make signoff` from a clean clone was not run.
- Final revision: routed in the frozen floorplan with no router violation,
  -1.955 ns on extracted parasitics (run `r29`); its ECO stages, GDS, views,
  own checks and sign-off were not run to the end in this session, so no
  release was made and neither revision is signed off.
- Codes of unequal amplitude, and the midamble edge terms with fewer than 16
  codes, need a gain per code and a midamble amplitude in the descriptor
  (chapter Detection algorithm, section Signal scale); `make
  model-tap-scale-unequal` fails.

## Targets and results

Each figure names its run; runs name their commits in `runs/README.rst`.
Figures of the old RTL (`88c1cc2`, runs `r06` to `r17`) are kept in their
records only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, 21 tests in 12 runs, bit-exact against the model | all pass | pass, 17 of 17 items of the sign-off bench check | sign-off run of `r26_base_eco` (bench) |
| Slot latency, last chip to last symbol | at most 78,000 core cycles | 66,128 (15.2% margin) | bench `workload` at `3407c95` |
| Slot processing, 16 codes | at most 63,000 core cycles | 66,128 (open) | bench `workload` at `3407c95`, `r19_redesign` |
| Substitution recurrence | at most 5 core cycles | every waiting term accumulates 3 cycles after its solve and is solved again 5 cycles after it; assertion holds in every run | core testbench recurrence check at `3407c95`, 14 of 14 runs |
| Logic cells | at most 62,000 (about 31,000 planned) | 122,525 in the flow's synthesis (open); 132,540 with the hierarchy kept | `r20_freeze_placement`; `r19_redesign`, `make module-table` |
| Setup, slow corner, 5% OCV, placed | trial within about 5% of the period | -0.333 ns, TNS -5.0 ns after detailed placement; -0.195 ns with lane guides | `r20_freeze_placement`; `r27_lane_guides` |
| Setup and hold, flow's extracted timing of the layout of record | slack at least 0 | setup -0.201 ns, TNS -0.5 ns at the slow corner; hold +0.055 ns fast, +0.146 ns slow | `r26_base_eco` |
| Sign-off, whole run on the layout of record | SIGNOFF PASS | no verdict: the run had not ended; so far lock, design, structure, bench, crossings, equivalence, coverage, grid, antenna, placement, parasitics, electrical, corners, power, macros, routing, IR, mutants and LVS pass, size is open, slack and the RTL comparison fail | `signoff run signoff/doline_jd.toml --record`, `r26_base_eco` |
| Setup, sign-off, 5% OCV, every mode and corner | slack at least 0 | -0.126 ns in `func` at the slow corner (open); 38 of 39 slack items pass, hold included | same run (slack) |
| Electrical limits (slew, capacitance, fanout) | none over | 19 of 19 items pass | same run (electrical) |
| Structure, crossings, equivalence, placement, grid, antenna, parasitics, corners, coverage | pass | pass | same run |
| LVS, final GDS against the database | pass | 14 of 14 items pass (SRAMs as the kit's black boxes) | same run (lvs) |
| RTL comparison, final netlist against the RTL | pass | fails: 2,641 of 20,062 registers' next states differ and 8 burst macro enables, with 2,166 RTL and 1,884 netlist registers unpaired (open, cause not proven; the old RTL passed in `r17`) | same run (rtl) |
| Static IR drop | 3% per rail | 0.06% on `VDD`, 0.05% on `VSS` at 121 mW, static, fed over the 41 TopMetal1 straps of each rail | same run (ir) |
| Mutants, design's bench alone | 26 of 30 over all modules, 14 of 20 in control | pass; survivors 7 and 8 are registers without reset (chapter Verification) | same run (mutants) |
| Macros, routing, power | pass | 23 of 23, 6 of 6 and 5 of 5 items pass | same run |
| DRC, gate-level simulation, clocks, SDC, constrained, exceptions | pass | not finished when the session ended; seven DRC decks had written empty marker files, the kit's main deck and one extra deck were still running | same run |
| Clock trees, `core_clk`, routed layout | reported | insertion delay 2.798 to 3.564 ns at the slow corner (mean 3.068), skew 0.766 ns; 1.246 to 1.600 ns and 0.354 ns at the fast corner; the same in `func` and `shift`; `fe_clk` skew 0.673 ns, `bus_clk` 0.063 ns (slow) | `make clock-report`, `r26_base_eco` |
| Utilization, plan's definition | 54% final, about 50% base | final 54.4%, base 47.6% (open) | `r20_freeze_placement`, `r22_soft_slicer_timing` |
| Outline from the final netlist at 54%, 3:2 | final 54%, base near 50% | die 3,082.3 x 2,054.9 um (6.334 mm2, 3:2), the locked outline goal | `r20_freeze_placement` |
| Final revision, bench against the model | all pass | core testbench 14 of 14; top-level bench 12 of 12, latency 66,506 cycles | `make final-core`, `make final-bench` in `r22_soft_slicer_timing` |
| Final revision, extra logic | about 8% | 14.4% of scan-replaced cell area (open) | `r22_soft_slicer_timing` |
| Final revision, layout in the frozen floorplan | sign-off | detailed route with no router violation; setup -1.955 ns, hold -0.052 ns on extracted parasitics before the ECO stages (open); clock trees -0.178 ns | `r29_final_layout` |
| Hand-off views of the base | written and checked against the layout | GDS, abstract LEF, slow and fast Liberty models (each in a session of its own), netlist, SPEF, resolved SDC of each mode and corner, pin order; the abstract matches the database (210 pins, every routing layer under obstructions), the models match the flat layout within 29 ps (slow) and 8 ps (fast) at all 203 ports | `make views`, `make check-views`, `r26_base_eco` |
| Pinout of the two revisions | equal | same pin order and abstract pins, read from the two power-grid databases | `make pinout-compare`, `r23_handoff_views` |
| Idle power / full load, standard cells | at most 15% | not measured on the freeze: the netlist model was stopped twice by the out-of-memory killer beside the sign-off run (open); 12.12% on the old RTL (`r17_signoff`) | `make own-idle-power`, `r26_base_eco` |
| Own checks on the layout of record | pass | scan shift through all 8 chains (21,484 flops), four-state after reset, clock slew at every corner and mode on the sign-off parasitics (29,670 clock pins), TopMetal2 spacing: pass; utilization 47.7% of the free core, outside 50% within 2 points (open, pending `own_utilization`) | `make own-checks`, `r26_base_eco` |
| CI (`.ci/run`, empty HOME, clean checkout) | passes, aim 20 minutes | passes in 13.0 minutes on a busy machine with 6 threads, with global placement guided but without its timing-driven rounds; the sign-off subset's mutant runs hold it | `r28_ci_guides`, `r24_ci_restructure` |

Detection quality from the reference model at 20 dB is in `runs/r00_model.rst`.
At 350 km/h the midamble estimate limits pass 1, so tracking lowers the QPSK bit
error rate only from 0.143 to 0.124, and soft pilots gain a further 0.2 to
0.4 dB of output SINR.

## RTL freeze

The RTL is frozen at commit `3407c95`: the files of `rtl/` and `design.json`
that run `r20` synthesized and placed. The earlier freeze at `88c1cc2`
(runs `r06` to `r17`) was reopened by the report of run `r17` (146,139 logic
cells against 62,000, and 77,473 cycles a slot against 63,000) for the
redesign of runs `r18` and `r19`. A later change to the RTL needs a reason
from a report, a review or a failing test, written in its commit and in the
run record. Since `3407c95`, only the bench (`tb/`) and its documents have
changed. The outline is fixed from the frozen RTL's final revision at
3,082.3 x 2,054.9 um (final 54.3%, base 47.6%), in `flow/settings.tcl`. The
changed chapters had a second review (rows 17 to 26 of the design review).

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
