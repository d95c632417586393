# Doline-JD flow settings

# Outline
# Trial outline, 3:2 with the long side east-west. It is fixed at RTL freeze
# from the final revision's scan-replaced netlist at the target utilization.
set die_height 1333.33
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

# Scan chains per clock port
set scan_chains {core_clk 6 fe_clk 1 bus_clk 1}
