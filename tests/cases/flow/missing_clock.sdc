# Bus clock left undefined, so its registers are unclocked

delete_clock [get_clocks bus_clk]
