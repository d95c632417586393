# Flow settings that break the routing and scan targets

source flow/settings.tcl

# Route signals on TopMetal1, which belongs to the grid
set max_routing_layer TopMetal1

# Ask for five core_clk chains where the flow stitches six
set scan_chains {core_clk 5 fe_clk 1 bus_clk 1}

# Record a final revision far smaller than the one that sized the outline
set final_cell_area 2000000
