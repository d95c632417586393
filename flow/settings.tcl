# Doline-JD flow settings

# Outline
# Sized for the final revision at 54%: base netlist of commit 6fc8d3e,
# 2,281,817 um2 synthesized, times 1.184 for scan replacement and tie cells
# (measured on the trial) and 1.08 for the soft pilots, over 0.54, plus the
# 1,054,000 um2 of macros, at 3:2. It is an estimate until the final revision
# is synthesized, and is fixed at RTL freeze.
set die_height 2096.0
set die_width [expr {1.5 * $die_height}]
set core_margin 10.08
set target_utilization 0.54
set utilization_tolerance 0.05

# Macros
set macro_halo 10.0
set burst_channel 100.0
set min_channel 40.0

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# Placement
set place_density 0.60
set setup_repair_limit 1.0

# Scan chains per clock port
set scan_chains {core_clk 6 fe_clk 1 bus_clk 1}
