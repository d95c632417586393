# Doline-JD

Doline-JD is the joint detector of a TD-SCDMA handset modem. It equalizes up to
16 codes of a downlink slot by MMSE block linear equalization, turns the
decisions into virtual pilots, estimates the channel again for four segments
of each data field, and detects once more with the segment taps. It is one flat
block, `doline_jd`, in IHP SG13G2 at 120 MHz with nine of the kit's SRAMs, in
two revisions (`base`, and `final` with soft virtual pilots) that share one
outline and one pinout.

![Routed layout of the base revision, run r13](runs/layout_routed.png)

**The design is not signed off.** The RTL matches the bit-accurate model in
every bench run and is frozen at commit `88c1cc2`, and the outline is fixed
from its final revision. Run `r13` (flow of commit `467915b`) takes the base
netlist to a GDS in that outline with no router and no antenna violation. Its
whole `signoff run` ended SIGNOFF OPEN: 25 checks pass, DRC among them, and every
miss is on the pending list. Setup misses by 0.174 ns at 7 endpoints, hold by
0.068 ns on scan-data inputs of the MAC array, one SRAM output is over its
capacitance limit, and the netlist is 2.4 times the locked cell ceiling.
`signoff/pending` lists every open item with its figure.

What is open, and why:

- Size: 146,139 logic cells against 62,000. The lanes, the response builder
  and the pivot unit were built far wider than their throughput needs, and the
  remaining large cuts change the jobs' cycle timing.
- Throughput: 77,473 cycles a slot against the 63,000 goal, because the factor
  jobs wait on the pivot unit.
- Back end (run `r13`): setup misses by 0.174 ns at 7 endpoints. The worst
  path, into the pilots write data, launches 0.66 ns late on the clock tree
  and crosses single-strength placement buffers; the burst buffers' read data
  into the MAC array follow. Hold misses by up to 0.068 ns at the fast corner
  on 74 scan-data inputs of the MAC array, because the last full route
  changed the wires after the sizing round had repaired hold. One SRAM output
  reads 69.63 fF against 64 fF.
- Final revision: its extra logic is 16.7%, not 8%, so in the outline fixed
  from its netlist at 54% the base fills 46.0%, not about 50% (own
  utilization check, open).

## Targets and results

Each figure names its run; runs name their commits in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, 20 tests in 12 runs, bit-exact against the model | all pass | 12 of 12 pass, from random initial state with assertions | `r16_release_bench`, `scripts/run_bench.sh` at `89c7f55` |
| Slot latency, last chip to last symbol | at most 78,000 core cycles | 77,473 | bench `workload` at `88c1cc2` |
| Slot processing, 16 codes | at most 63,000 core cycles | 77,473 (open) | bench `workload` at `88c1cc2` |
| Substitution recurrence | at most 5 core cycles | assertion holds in every run | bench, `--assert` |
| Logic cells | at most 62,000 (about 31,000 planned) | 146,139 (open) | `r06_trial_placement` |
| Setup, slow corner, 5% OCV, placed | trial within about 5% of the period | -0.166 ns, 44 endpoints | `r06_trial_placement` |
| Setup, slow corner, after the clock tree | slack at least 0 | -0.128 ns (run `r12` -0.254) | `r13_final_outline` |
| Setup, slow corner, global route | slack at least 0 | -0.145 ns, TNS -1.5 ns (open; `r12` -1.175 ns) | `r13_final_outline` |
| Hold, both corners, after the clock tree | slack at least 0 | +0.055 ns slow, +0.030 ns fast | `r13_final_outline` |
| Global-route overflow | none | 0 | `r13_final_outline` |
| Setup, slow corner, sign-off on the final layout | slack at least 0 | -0.174 ns, 7 of 44,429 endpoints, -0.451 ns in all (open; `r12` had -2.318 ns, 75 endpoints, -18.61 ns) | `r13_final_outline` |
| Hold, sign-off on the final layout | slack at least 0 | -0.068 ns at the fast corner, 74 endpoints, -1.583 ns in all, on scan-data inputs (open; met in `r12`) | `r13_final_outline` |
| Antenna | no net over the ratio | 0 nets (27 and 18 repaired on the routed wires) | `r13_final_outline` |
| Electrical limits (slew, capacitance, fanout) | none over | 17 of 19 items pass; one SRAM output at 69.63 fF against 64 fF at the slow corner (open; `r12` had 10 slew and 13 capacitance misses) | `r13_final_outline` |
| Crossings listed | every crossing | all 497 under five entries, pass | `r13_final_outline` |
| Structure, placement, grid, routing, macros, equivalence, parasitics, corners, sdc, constrained, exceptions, bench, coverage, mutants | pass | pass | `r13_final_outline` |
| Clock-pin slew at the typical corner | at most 150 ps | every register pin within the limit, pass (`r12` had 3 pins over, 194.11 ps) | `r13_final_outline` |
| Detailed-route violations | none | 0 after the last full route and its antenna round | `r13_final_outline` |
| Utilization, plan's definition | 54% final, about 50% base | 46.09% base (open), final 54.1% | `r13_final_outline` |
| Outline from the final netlist at 54%, 3:2 | final 54%, base near 50% | die 3,241.6 x 2,167.8 um (7.027 mm2), final 54.1%, base 46.0% in it (base open); in `flow/settings.tcl` from `a2c3a2e` | `r09_final_revision`, `make final-outline` and `make check-floorplan` at `467915b` |
| Final revision, bench against the model | all pass | 12 of 12, latency 77,851 cycles | `r09_final_revision` |
| Final revision, extra logic | about 8% | 16.7% of scan-replaced cell area (open) | `r09_final_revision` |
| Coverage, lines and branches | at least 90% | 99.45% and 97.17% | `r16_release_bench` |
| Mutants, design's bench alone as a release counts | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 15 of 20 | `r16_release_bench` |
| Static IR drop | 3% per rail | passes, fed over all TopMetal1 straps | `r13_final_outline` |
| Gate-level simulation, synthesized and final netlists | every run passes | passes, 24 of 24 items | `r13_final_outline` |
| LVS, final GDS against the database; final netlist against the RTL | pass | LVS passes; RTL comparison passes (6 of 6 items) | `r13_final_outline` |
| Power, workload, typical corner | reported | 137.1 mW | `r13_final_outline` (`runs/signoff.csv`) |
| DRC, kit decks with the extra rules | no marker | no marker in any deck, extra rules included; density not checked | `r13_final_outline` |
| Hand-off views | written | slow and fast Liberty models, each in a session of its own, abstract LEF, netlist, SPEF | `make views`, `r13_final_outline` |
| Idle power / full load, standard cells | at most 15% | 12.13% (idle 14.336 mW, full load 118.222 mW) on the routed netlist of run `r13`; 12.27% on `r12` | `make own-idle-power`, `r13_final_outline` |
| CI (`.ci/run`, empty HOME, clean checkout) | passes, aim 20 minutes | about 42 minutes before mutants and coverage joined it; `make test THREADS=4` from a clean clone of `24e5889` passed in about 67 minutes, the mutant check alone 27 | `runs/r04_ci.rst`, `runs/r08_function_checks.rst` |
| Scan chains | 6 core_clk, 1 fe_clk, 1 bus_clk | 8 chains, all 21,967 flops shifted on the final netlist; four-state, clock slew and TopMetal2 checks pass | own checks in `r13_final_outline` |

Detection quality from the reference model at 20 dB is in `runs/r00_model.rst`.
At 350 km/h the midamble estimate limits pass 1, so tracking lowers the QPSK bit
error rate only from 0.143 to 0.124, and soft pilots gain a further 0.2 to
0.4 dB of output SINR.

## RTL freeze

The RTL is frozen at commit `88c1cc2`: the files of `rtl/` and `design.json`
that runs `r06` to `r12` implement. A later change to them needs a reason from
a report, a review or a failing test, written in its commit and in the run
record. Coverage and mutants run in CI (`make test`) from the freeze on. The
freeze leaves the size open: it is far over the ceiling, and the cuts that
remain would change the RTL. The outline is fixed from the frozen RTL's final
revision at 3,241.6 x 2,167.8 um (the final netlist at 54.1%, the base at
46.0%), in `flow/settings.tcl` from commit `a2c3a2e`.

## Required tools

- `signoff`, the project's sign-off command, installed on the machine. Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator, Icarus Verilog, KLayout, `jq`, Python 3 with NumPy, and the IHP
  SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run signoff/doline_jd.toml --only lock,design,bench,coverage,mutants`, then the flow through placement with its checks and `signoff run --early` |
| `make bench` | Every bench run on the RTL with Verilator |
| `make cases`, `make cases-check` | Regenerate or check the test cases from the reference model |
| `make place` | Synthesis, floorplan, scan replacement, power grid, placement, stitching, repair |
| `make cts`, `make global-route` | Clock trees, then global route with antenna repair |
| `make detail-route`, `make eco`, `make gds`, `make views` | Fill and detailed route; the ECO stages on extracted parasitics (repair, full route with antenna repair, sizing, full route); the GDS; the hand-off views |
| `make own-checks` | The project's own checks (scan shift, four-state, utilization, clock slew, TopMetal2, idle power) |
| `make signoff` | Every stage to the GDS and the views, then the full sign-off and the own checks |

`build/` holds every generated file and is never committed. Make it a link to
a folder with room, for example under `/var/cache`.

## Documents

The specification is in `doc/`: the design (`specification.rst`), the
interface (`interface.rst`), the detection algorithm (`algorithm.rst`), the
cycle schedule (`schedule.rst`), the design review (`design_review.rst`), the
verification plan (`verification.rst`) and the integration notes
(`integration.rst`). Run records are in `runs/`.
