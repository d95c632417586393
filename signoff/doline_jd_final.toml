# Doline-JD sign-off, final revision
include = "signoff/doline_jd.limits.toml"
name = "doline_jd-final"
design = "build/eco/design.json"
patience = 4

# final layout folder and the base flow folder whose power-grid database it starts from
[vars]
flow = "build/eco/layout"
base = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# outline, pins, macro placement and power grid of the base
# The start database holds the base netlist's standard cells unplaced, and the
# final netlist replaces them, so every name that yosys, the tie repair or the
# clock-gate and SRAM wrappers give a standard cell is excepted. No pattern
# matches a macro (u_*.u_macro), so the nine macros are held in place.
[frozen]
start = "$base/4_pdn.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1", "TopVia1"]
except = ["_*", "*$*", "*.u_gate", "*.u_macro_*", "doline_jd", "doline_jd_*"]
reason = "the final revision is placed and routed in the base's outline, pinout, macro placement and grid, which the requirements freeze for both revisions; the excepted names are the base netlist's standard cells, unplaced in the start database and replaced by the final netlist"

[[mode]]
name = "func"
sdc = ["flow/constraints/doline_jd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/doline_jd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after synthesis"

# clock-domain crossings, as the specification's crossing table lists them; the soft pilots add none
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.event_toggle", "u_core_port.release_toggle", "u_core_port.taken_toggle", "u_core_port.status_toggle", "u_regs.commit_toggle", "u_regs.enable"]
reason = "slot event, bank release, descriptor-taken, status-update and commit toggles, and CTRL.ENABLE as a level, each into a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fe_rst_n", "bus_rst_n"]
modes = ["shift"]
reason = "in scan shift, scan_mode selects the reset bypass of every synchronizer and the tester holds the reset ports still for the whole shift sequence, so no reset changes while the flops shift; with scan_en free in shift, the reset ports reach clock-gate and data pins through the functional logic"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fe_rst_n", "bus_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through a two-flop synchronizer in its own domain and in both partner domains"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.event_dropped", "u_ingest.event_overrun", "u_ingest.event_framing", "u_ingest.event_pair"]
to = ["u_core_port.event_*"]
reason = "slot event flags are held in fe_clk from the event toggle until the next event, and the core takes them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.descriptor_*"]
to = ["u_core_port.descriptor_*"]
reason = "the descriptor is held in bus_clk after a commit until the core has taken it, and the core loads it on the synchronized commit toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_port.status_*"]
to = ["u_regs.*"]
reason = "status flags and counter increments are held in core_clk until the next update toggle, and the register bank takes them on the synchronized toggle"

# Kit decks
# The kit's extra rule decks are left out, as a release of a block of over
# 10,000 cells leaves them out (the command prints this on every run). On the
# base layout of run r33 the six extra decks found no marker, and the longest
# took 6,469 s of the run's 7,440 s. The main decks (front end, back end and
# wells) run in full.
[decks]
extra_rules = false

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
