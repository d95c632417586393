# Doline-JD

Doline-JD is the joint detector of a TD-SCDMA handset modem. It equalizes up to
16 codes of a downlink slot by MMSE block linear equalization, turns the
decisions into virtual pilots, estimates the channel again for four segments
of each data field, and detects once more with the segment taps. It is one flat
block, `doline_jd`, in IHP SG13G2 at 120 MHz with nine of the kit's SRAMs, in
two revisions (`base`, and `final` with soft virtual pilots) that share one
outline and one pinout.

![Placed layout of the frozen RTL, base revision, run r20: cells coloured by unit](runs/layout_placed.png)

**The design is not signed off.** The report of the whole sign-off run `r17`
(on the layout of run `r15`, RTL of `88c1cc2`) left two classes open, the cell
ceiling and the slot throughput, and reopened the RTL for a redesign of the
datapath (runs `r18` and `r19`). The redesigned RTL is frozen at commit
`3407c95`. It matches the bit-accurate model in every run of the top-level and
core testbenches, in both revisions, and runs a slot in 66,128 cycles instead
of 77,473. The outline is fixed from its final revision. Its layout has
reached a detailed route with no router violation (run `r20`); the
extracted-timing, GDS and sign-off figures below are those of the old RTL
(runs `r15` and `r17`) and are marked
so. `signoff/pending` lists every open item with its figure.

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
- Final revision: its extra logic is 14.4% of scan-replaced cell area, not 8%,
  so in the outline fixed from its netlist at 54.4% the base fills 47.6%
  (own utilization check, open). Its slot latency is 66,506 cycles, 14.7%
  under the limit.
- Layout of the frozen RTL: placed within 5% of the period (-0.333 ns), clock
  trees with hold met (setup -0.420 ns), global route with no overflow and no
  antenna, setup -0.541 ns and fast hold -0.146 ns on global-route parasitics
  (run `r20`); a detailed route with no router violation; extraction, the
  ECO stages, GDS and sign-off are not run.
- Codes of unequal amplitude, and the midamble edge terms with fewer than 16
  codes, need a gain per code and a midamble amplitude in the descriptor
  (chapter Detection algorithm, section Signal scale); `make
  model-tap-scale-unequal` fails.

## Targets and results

Each figure names its run; runs name their commits in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, 21 tests in 12 runs, bit-exact against the model | all pass | 12 of 12 pass, from random initial state with assertions; the runs take about 20 s | `scripts/run_bench.sh` at `3407c95`; `signoff run --only design,bench` at `d5e45be` |
| Slot latency, last chip to last symbol | at most 78,000 core cycles | 66,128 (15.2% margin) | bench `workload` at `3407c95` |
| Slot processing, 16 codes | at most 63,000 core cycles | 66,128 (open) | bench `workload` at `3407c95`, `r19_redesign` |
| Substitution recurrence | at most 5 core cycles | every waiting term accumulates 3 cycles after its solve and is solved again 5 cycles after it; assertion holds in every run | core testbench recurrence check at `3407c95`, 14 of 14 runs |
| Logic cells | at most 62,000 (about 31,000 planned) | 122,525 in the flow's synthesis (open; 146,139 before the redesign); 132,540 with the hierarchy kept | `r20_freeze_placement`; `r19_redesign`, `make module-table` |
| Setup, slow corner, 5% OCV, placed | trial within about 5% of the period | -0.333 ns, TNS -5.0 ns after detailed placement (old RTL: -0.166 ns in `r06`) | `r20_freeze_placement` |
| Setup, slow corner, after the clock tree | slack at least 0 | -0.420 ns, TNS -1.8 ns (open; old RTL `88c1cc2`: -0.128 ns in `r13`) | `r20_freeze_placement` |
| Setup, slow corner, global route | slack at least 0 | -0.541 ns, TNS -8.1 ns (open; old RTL: -0.145 ns in `r13`) | `r20_freeze_placement` |
| Hold, both corners, after the clock tree | slack at least 0 | +0.052 ns slow, +0.030 ns fast | `r20_freeze_placement` |
| Global-route overflow | none | 0, after repair and antenna rounds; 0 nets over the antenna ratio | `r20_freeze_placement` |
| Setup, slow corner, sign-off on the final layout | slack at least 0 | +0.098 ns in `func`, met in `shift` and at every corner (`r13` -0.174 ns at 7 endpoints) (old RTL `88c1cc2`) | `r17_signoff` |
| Hold, sign-off on the final layout | slack at least 0 | +0.041 ns at the fast corner in both modes (`r13` -0.068 ns at 74 endpoints) (old RTL `88c1cc2`) | `r17_signoff` |
| Antenna | no net over the ratio | 0 nets (3 repaired on the routed wires of the last stage) (old RTL `88c1cc2`) | `r15_timing_eco`, `r17_signoff` |
| Electrical limits (slew, capacitance, fanout) | none over | 19 of 19 items pass (`r13` had one SRAM output at 69.63 fF against 64 fF, now buffered) (old RTL `88c1cc2`) | `r17_signoff` |
| Crossings listed | every crossing | every crossing under its entry, pass (old RTL `88c1cc2`) | `r17_signoff` |
| Structure, placement, grid, routing, macros, equivalence, parasitics, corners, sdc, constrained, exceptions, bench, coverage, mutants, clocks | pass | pass (old RTL `88c1cc2`) | `r17_signoff` |
| Clock-pin slew at the typical corner | at most 150 ps | every register pin within the limit, pass (old RTL `88c1cc2`) | `r17_signoff` (clocks) |
| Detailed-route violations | none | 0 after the detailed route of the freeze (timing and ECO stages not run on it) | `r20_freeze_placement` |
| Utilization, plan's definition | 54% final, about 50% base | final 54.3%, base 47.6% (open) | `r20_freeze_placement`, `make final-outline` |
| Outline from the final netlist at 54%, 3:2 | final 54%, base near 50% | die 3,082.3 x 2,054.9 um (6.334 mm2, 3:2); in `flow/settings.tcl` from `d7ccee4` (reason in `2be220b`) | `r20_freeze_placement` |
| Final revision, bench against the model | all pass | core testbench 14 of 14; top-level bench 12 of 12, latency 66,506 cycles | `make final-core`, `make final-bench` in `r22_soft_slicer_timing` |
| Final revision, setup at global placement in the base's floorplan | within about 5% of the period | -0.273 ns, TNS -9.0 ns, worst in the remodulator; soft slicer +0.628 ns (`r20`: -1.088 ns in the slicer) | `r22_soft_slicer_timing` |
| Final revision, extra logic | about 8% | 14.4% of scan-replaced cell area (open; 14.1% in `r20`, 16.7% before the redesign) | `r22_soft_slicer_timing` |
| Coverage, lines and branches | at least 90% | 99.41% and 97.41%, the design's bench alone | `signoff run --only lock,design,bench,coverage,mutants` at `4009206` (`r21_ci_time`) |
| Mutants, design's bench alone as a release counts | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 17 of 20; the survivors and why no port shows them are in the chapter Verification | same run |
| Static IR drop | 3% per rail | passes, fed over all TopMetal1 straps (old RTL `88c1cc2`) | `r17_signoff` |
| Gate-level simulation, synthesized and final netlists | every run passes | passes, 24 of 24 items (old RTL `88c1cc2`) | `r17_signoff` |
| LVS, final GDS against the database; final netlist against the RTL | pass | LVS passes; RTL comparison passes (6 of 6 items) (old RTL `88c1cc2`) | `r17_signoff` |
| Power, workload, typical corner | reported | 137.1 mW (old RTL `88c1cc2`) | `r17_signoff` (`runs/signoff.csv`) |
| DRC, kit decks with the extra rules | no marker | no marker in any deck, extra rules included; density not checked (old RTL `88c1cc2`) | `r17_signoff` |
| Hand-off views | written and checked against the layout | GDS, abstract LEF, slow and fast Liberty models (each in a session of its own, without port drivers or output loads), netlist, SPEF, resolved SDC of each mode and corner, pin order; the abstract matches the database, the models match the flat layout within 50 ps at every port but `fe_rst_n` (66 ps at the slow corner) (old RTL `88c1cc2`); the two revisions of the freeze have the same pin order and abstract pins | `make views`, `make check-views`, `make pinout-compare`, `r23_handoff_views` |
| Idle power / full load, standard cells | at most 15% | 12.12% (idle 14.336 mW, full load 118.246 mW) on the routed netlist of run `r15`; 12.13% on `r13` (old RTL `88c1cc2`) | `make own-idle-power`, `r17_signoff` |
| CI (`.ci/run`, empty HOME, clean checkout) | passes, aim 20 minutes | passes in 13.0 minutes on a busy machine with 6 threads, with global placement guided but without its timing-driven rounds; the sign-off subset's mutant runs hold it (781 s); the bench runs take 24 s | `r28_ci_guides`, `r24_ci_restructure`, `r21_ci_time` |
| Scan chains | 6 core_clk, 1 fe_clk, 1 bus_clk | 8 chains, all 21,967 flops shifted on the final netlist; four-state, clock slew and TopMetal2 checks pass (old RTL `88c1cc2`) | own checks in `r15_timing_eco` |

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
| `make detail-route`, `make eco`, `make gds`, `make views` | Fill and detailed route; the ECO stages on extracted parasitics (repair, full route with antenna repair, sizing, full route, then the timing ECO in place with an incremental route); the GDS; the hand-off views (`doc/integration.rst`) |
| `make check-views`, `make pinout-compare`, `make test-view-checks` | The abstract and the timing models against the layout; the two revisions' pin order and abstract pins; both shown failing on broken views |
| `make own-checks` | The project's own checks (scan shift, four-state, utilization, clock slew, TopMetal2, idle power) |
| `make own-grid-compare` | The final revision's Metal5 and TopMetal1 grid with its vias against the base's power-grid database |
| `make signoff` | Every stage to the GDS and the views, then the full sign-off and the own checks, then the final revision in the base's floorplan to its GDS, its own sign-off (`signoff/doline_jd_final.toml`) and the grid comparison, then the checks of both revisions' views and the pinout comparison |

`build/` holds every generated file and is never committed. Make it a link to
a folder with room, for example under `/var/cache`.

## Documents

The specification is in `doc/`: the design (`specification.rst`), the
interface (`interface.rst`), the detection algorithm (`algorithm.rst`), the
cycle schedule (`schedule.rst`), the design review (`design_review.rst`), the
verification plan (`verification.rst`) and the integration notes
(`integration.rst`). Run records are in `runs/`.
