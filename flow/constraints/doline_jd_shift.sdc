# Doline-JD scan shift mode

# Clocks
set shift_period 40.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fe_clk -period $shift_period [get_ports fe_clk]
create_clock -name bus_clk -period $shift_period [get_ports bus_clk]

# Set setup uncertainty to 3% of the shift period
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk fe_clk bus_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fe_clk bus_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan mode active, so the tester owns the resets
# Scan enable is left free and timed below, so its tree to every SE pin is checked.
set_case_analysis 1 [get_ports scan_mode]

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Resets, bounded as asynchronous inputs with the crossings
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock fe_clk 0.0 [get_ports fe_rst_n]
set_input_delay -clock bus_clk 0.0 [get_ports bus_rst_n]

# Tester budget of 40% of the shift period
set tester_delay [expr {0.4 * $shift_period}]

# Scan chains 0 to 5 on core_clk
set core_outside [at_mean_arrival core_clk]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max $tester_delay $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_output_delay {*}$core_outside -max $tester_delay $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs

# Scan chain 6 on fe_clk
set fe_outside [at_mean_arrival fe_clk]
set_input_delay {*}$fe_outside -max $tester_delay [get_ports {scan_in[6]}]
set_input_delay {*}$fe_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$fe_outside -max $tester_delay [get_ports {scan_out[6]}]
set_output_delay {*}$fe_outside -min 0.0 [get_ports {scan_out[6]}]

# Scan chain 7 on bus_clk
set bus_outside [at_mean_arrival bus_clk]
set_input_delay {*}$bus_outside -max $tester_delay [get_ports {scan_in[7]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_outside -max $tester_delay [get_ports {scan_out[7]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[7]}]

# Scan enable, against each clock whose flops it reaches
set_input_delay {*}$core_outside -max $tester_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$fe_outside -max $tester_delay -add_delay [get_ports scan_en]
set_input_delay {*}$fe_outside -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$bus_outside -max $tester_delay -add_delay [get_ports scan_en]
set_input_delay {*}$bus_outside -min 0.0 -add_delay [get_ports scan_en]

# Bound scan enable from each clock's delay into the other two domains
# Every domain checks scan_en against its own clock's delay above. A delay taken
# from another clock's mean arrival mixes two trees' latencies, so these
# combinations keep a bound of one shift period and no hold check.
foreach clock {core_clk fe_clk bus_clk} {
  set others [lsearch -all -inline -not -exact {core_clk fe_clk bus_clk} $clock]
  set_max_delay $shift_period -ignore_clock_latency -from [get_clocks $clock] -through [get_ports scan_en] -to [get_clocks $others]
  set_false_path -hold -from [get_clocks $clock] -through [get_ports scan_en] -to [get_clocks $others]
}

# Functional ports, held or ignored by the tester during shift
set core_inputs [get_ports {tap_valid tap_re[*] tap_im[*] tap_index[*] sym_ready}]
set core_outputs [get_ports {tap_ready sym_valid sym_re[*] sym_im[*] sym_code[*] sym_index[*]}]
set_input_delay {*}$core_outside -max $tester_delay $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $tester_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_slot_mark smp_field_mark}]
set_input_delay {*}$fe_outside -max $tester_delay $sample_inputs
set_input_delay {*}$fe_outside -min 0.0 $sample_inputs

set bus_inputs [get_ports {bus_req bus_we bus_addr[*] bus_wdata[*]}]
set bus_outputs [get_ports {bus_ack bus_rdata[*]}]
set_input_delay {*}$bus_outside -max $tester_delay $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max $tester_delay $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# Crossings and asynchronous inputs, shared by both modes
source [file join [file dirname [info script]] doline_jd_crossings.sdc]
