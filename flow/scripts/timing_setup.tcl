# Doline-JD timing setup for placement and repair

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Read the functional constraints
read_sdc $::env(FLOW_DIR)/constraints/doline_jd_func.sdc

# Free the test inputs so that placement and repair also see the shift paths
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Skip setup from the test inputs in the flow only, because they hold still in
# functional mode and change only between 40 ns shift cycles. Hold is still timed.
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# Limit data slew to 1 ns in the flow only
# The cells' own limit of about 2.5 ns at the slow corner lets a small driver
# take a long wire: on the routed layout of run r12, 639 outputs switched
# slower than 1 ns, and the worst setup path began with a register output at
# 1.77 ns and a gate input at 1.25 ns, 3.2 ns for two cells.
set_max_transition 1.0 [current_design]

# Keep the platform's excluded cells out of placement and repair
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
