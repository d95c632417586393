# Constraint on a port that the design does not have

set_input_delay -clock core_clk -max 3.3 [get_ports tap_valid_in]
