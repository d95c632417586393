# Doline-JD joint detector: the specification's limits for the block, both revisions.
kind = "block"
kit = "ihp-sg13g2"

# planned size: logic cells of the final revision at five MAC lanes, as measured at the
# freeze; three attempts missed the first estimate of about 31,000 cells
cells = 142000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks, mutually asynchronous
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.33333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 32.55208
uncertainty_ns = [0.05, 0.9766]

[[timing.clock]]
name = "bus_clk"
modes = ["func"]
period_ns = 16.27604
uncertainty_ns = [0.05, 0.4883]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# test access ports, every mode
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# port budgets by interface, functional mode
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 14.0]

[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["bus_*"]
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# tester budget in scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of the neighbouring modem logic
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained workload, printed by the bench as FIGURE slot_cycles and FIGURE slot_latency
[[goal]]
figure = "bench_slot_cycles"
max = 63000

[[goal]]
figure = "bench_slot_latency"
max = 78000

# outline fixed at RTL freeze from the final revision's netlist at 54% utilization:
# 3,082.3 x 2,054.9 um die, 3:2 with the long side east-west, shared by both revisions
[[goal]]
figure = "die_area_um2"
min = 6333000
max = 6334000
