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

# Keep the platform's excluded cells out of placement and repair
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
