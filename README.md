# Doline-JD

Doline-JD is the joint detector of a TD-SCDMA handset modem. It equalizes up to
16 codes of a downlink slot by MMSE block linear equalization, turns the
decisions into virtual pilots, estimates the channel again for four segments
of each data field, and detects once more with the segment taps. It is one flat
block, `doline_jd`, in IHP SG13G2 at 120 MHz with nine of the kit's SRAMs, in
two revisions (`base`, and `final` with soft virtual pilots) that share one
outline and one pinout.

![Placed trial of the base revision](runs/layout.png)

**The design is not signed off.** The RTL is complete and matches the
bit-accurate model in every bench run, but the netlist is 2.5 times the locked
cell ceiling and placement misses 120 MHz by 4.25 ns. The clock-tree,
routing and ECO stages, the final revision's RTL change under `eco/` and the
hand-off views are not written yet. `signoff/pending` lists
every open item with its figure.

## Targets and results

Figures come from commit `6fc8d3e` unless the run names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, 12 runs bit-exact against the model | all pass | 12 of 12 pass, from random initial state with assertions | `scripts/run_bench.sh`; `signoff --only bench` passed at `c7b0e6a` |
| Slot latency, last chip to last symbol | at most 78,000 core cycles | 77,473 | bench `workload` |
| Slot processing, 16 codes | at most 63,000 core cycles | 77,473 (open) | bench `workload` |
| Substitution recurrence | at most 5 core cycles | assertion holds in every run | bench, `--assert` |
| Logic cells | at most 62,000 (about 31,000 planned) | 155,472 (open) | `make synth`, `runs/r03_placement.rst` |
| Setup, slow corner, 5% OCV | slack at least 0 | -4.254 ns after placement (open) | `runs/r03_placement.rst` |
| Hold, fast corner | slack at least 0 | -0.255 ns before the clock tree | `runs/r03_placement.rst` |
| Utilization, plan's definition | 54% final, about 50% base | 51.0% (base, outline sized from an estimate of the final) | `runs/r03_placement.rst` |
| Coverage, lines and branches | at least 90% | passes | `signoff --only coverage` at `6fc8d3e` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | all-module draw passes, control 11 of 20 (open) | `signoff --only mutants` at `009cb7d` |
| Static IR drop | 3% per rail | not measured (no routed database) | |
| Idle power / full load | at most 15% | not measured | |
| CI (`.ci/run`, empty HOME, clean checkout) | passes, aim 20 minutes | passes in about 42 minutes | `runs/r04_ci.rst` |
| Scan chains | 6 core_clk, 1 fe_clk, 1 bus_clk | 3375/3376, 253 and 380 flops, shift simulation passes | `make own-scan` on run `r02` |

Detection quality from the reference model at 20 dB is in `runs/r00_model.rst`.
At 350 km/h the midamble estimate limits pass 1, so tracking lowers the QPSK bit
error rate only from 0.143 to 0.124, and soft pilots gain a further 0.2 to
0.4 dB of output SINR.

## Required tools

- `signoff`, the project's sign-off command, installed on the machine. Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator, Icarus Verilog, KLayout, `jq`, Python 3 with NumPy, and the IHP
  SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run signoff/doline_jd.toml --only lock,design,bench`, then the flow through placement with its checks and `signoff run --early` |
| `make bench` | Every bench run on the RTL with Verilator |
| `make cases`, `make cases-check` | Regenerate or check the test cases from the reference model |
| `make place` | Synthesis, floorplan, scan replacement, power grid, placement, stitching, repair |
| `make own-checks` | The project's own checks (scan shift, four-state, utilization, clock slew, TopMetal2, idle power) |
| `make signoff` | Placement, then the full sign-off and the own checks; it stops while the routed database is missing |

`build/` holds every generated file and is never committed. Make it a link to
a folder with room, for example under `/var/cache`.

## Documents

The specification is in `doc/`: the design (`specification.rst`), the
interface (`interface.rst`), the detection algorithm (`algorithm.rst`), the
cycle schedule (`schedule.rst`), the design review (`design_review.rst`), the
verification plan (`verification.rst`) and the integration notes
(`integration.rst`). Run records are in `runs/`.
