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
# functional mode and their shift budget is far looser than the functional one.
# The flow times them from core_clk at 8.333 ns, while shift leaves scan_en
# 22.8 ns after the tester's 16 ns (40 ns period, 1.2 ns uncertainty), and the
# shift mode of sign-off times that setup to every scan enable pin. The false
# path does not stop repair_design, which buffers the scan_en net to the
# fanout, slew and capacitance limits like any other net. Hold is still timed.
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# Time hold from scan_en into the fe_clk and bus_clk flops as well
# The functional constraints give scan_en a delay from core_clk only, and the
# crossing exceptions drop hold from core_clk into the other two clocks, so
# without these delays their scan enable pins would get no hold repair.
# Each clock checks scan_en against its own delay, as the shift mode does.
set_input_delay {*}[at_mean_arrival fe_clk] -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival bus_clk] -min 0.0 -add_delay [get_ports scan_en]
foreach clock {core_clk fe_clk bus_clk} {
  set others [lsearch -all -inline -not -exact {core_clk fe_clk bus_clk} $clock]
  set_false_path -hold -from [get_clocks $clock] -through [get_ports scan_en] -to [get_clocks $others]
}

# Limit data slew to 1 ns in the flow only
# The cells' own limit of about 2.5 ns at the slow corner lets a small driver
# take a long wire: on the routed layout of run r12, 639 outputs switched
# slower than 1 ns, and the worst setup path began with a register output at
# 1.77 ns and a gate input at 1.25 ns, 3.2 ns for two cells.
set_max_transition 1.0 [current_design]

# Keep the platform's excluded cells out of placement and repair
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
