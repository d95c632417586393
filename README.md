# Doline-JD

Doline-JD is the joint detector of a TD-SCDMA handset modem. It equalizes up to
16 codes of a downlink slot by MMSE block linear equalization, turns the
decisions into virtual pilots, estimates the channel again for four segments
of each data field and detects once more with the segment taps. It is one flat
block, `doline_jd`, in IHP SG13G2 at 120 MHz with nine of the kit's SRAMs, in
two revisions (`base`, and `final` with soft virtual pilots) that share one
outline and one pinout.

The state of the design is given below. Nothing is signed off yet.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slot processing, 16 codes | at most 63,000 core cycles | not measured yet | |
| Slot latency | at most 78,000 core cycles | not measured yet | |
| Setup, slow corner, 5% OCV | slack at least 0 | not measured yet | |
| Hold, slow and fast | slack at least 0 | not measured yet | |
| Static IR drop | 3% per rail | not measured yet | |
| Idle power / full load | at most 15% | not measured yet | |
| Logic cells | at most 62,000 (about 31,000 planned) | not measured yet | |

## Required tools

- `signoff`, the project's sign-off command, installed on the machine.
- OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, KLayout,
  Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test: sign-off checks `lock`, `design` and `bench`, the flow through global placement, the early constraint checks and the floorplan check |
| `make cases` | Regenerates the test cases from the reference model |
| `make bench` | Runs every bench run on the RTL |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make signoff` | Everything to GDS, then the full sign-off and the project's own checks |

`build/` holds every generated file and is never committed.

## Documents

The specification is in `doc/`: the design (`specification.rst`), the
interface (`interface.rst`), the detection algorithm (`algorithm.rst`), the
cycle schedule, the design review table and the verification plan. Run records
are in `runs/`.
