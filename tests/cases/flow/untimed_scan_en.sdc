# Scan enable left free in shift with its input delays taken away, so its enable pins are untimed

foreach clock {core_clk fe_clk bus_clk} {
  unset_input_delay -clock [get_clocks $clock] [get_ports scan_en]
}
