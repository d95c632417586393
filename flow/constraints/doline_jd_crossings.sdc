# Doline-JD crossings and asynchronous inputs

set crossing_bound 8.333

# Bound fe_clk to core_clk paths, the slot event toggle and its held complete or dropped flag
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
# Skip hold on fe_clk to core_clk, a synchronized toggle and a flag held until it is seen
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]

# Bound core_clk to fe_clk paths, the bank-free toggle and the test inputs, which are timed from core_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
# Skip hold on core_clk to fe_clk, a synchronized toggle and test inputs that settle long before use
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]

# Bound bus_clk to core_clk paths, the enable level and the descriptor, held until its commit toggle is synchronized
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks bus_clk] -to [get_clocks core_clk]
# Skip hold on bus_clk to core_clk, held data and a synchronized toggle
set_false_path -hold -from [get_clocks bus_clk] -to [get_clocks core_clk]

# Bound core_clk to bus_clk paths, status and counters held until their update toggle is synchronized, and the test inputs
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bus_clk]
# Skip hold on core_clk to bus_clk, held data, a synchronized toggle and settled test inputs
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bus_clk]

# Bound bus_clk to fe_clk paths, the enable level that the ingest synchronizes
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks bus_clk] -to [get_clocks fe_clk]
# Skip hold on bus_clk to fe_clk, the capture side is a synchronizer
set_false_path -hold -from [get_clocks bus_clk] -to [get_clocks fe_clk]

# Asynchronous resets
set reset_inputs [get_ports {core_rst_n fe_rst_n bus_rst_n}]

# Bound the reset inputs, which are asserted asynchronously and released through synchronizers in every domain
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# Skip hold on the reset inputs, the modem changes them with no relation to any clock here
set_false_path -hold -from $reset_inputs
