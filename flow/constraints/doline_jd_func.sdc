# Doline-JD functional mode

# Clocks
set core_period 8.33333
set fe_period 32.55208
set bus_period 16.27604

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fe_clk -period $fe_period [get_ports fe_clk]
create_clock -name bus_clk -period $bus_period [get_ports bus_clk]

# Set setup uncertainty to 3% of each period
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.9766 [get_clocks fe_clk]
set_clock_uncertainty -setup 0.4883 [get_clocks bus_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fe_clk bus_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan enable and scan mode low, as the modem does outside test
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Resets, bounded as asynchronous inputs with the crossings
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock fe_clk 0.0 [get_ports fe_rst_n]
set_input_delay -clock bus_clk 0.0 [get_ports bus_rst_n]

# Samples in, fe_clk
set fe_outside [at_mean_arrival fe_clk]
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_slot_mark smp_field_mark}]
set_input_delay {*}$fe_outside -max 14.0 $sample_inputs
set_input_delay {*}$fe_outside -min 0.0 $sample_inputs

# Taps in, core_clk
set core_outside [at_mean_arrival core_clk]
set tap_inputs [get_ports {tap_valid tap_re[*] tap_im[*] tap_index[*]}]
set_input_delay {*}$core_outside -max 3.3 $tap_inputs
set_input_delay {*}$core_outside -min 0.0 $tap_inputs
set_output_delay {*}$core_outside -max 3.3 [get_ports tap_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports tap_ready]

# Symbols out, core_clk
set symbol_outputs [get_ports {sym_valid sym_re[*] sym_im[*] sym_code[*] sym_index[*]}]
set_output_delay {*}$core_outside -max 4.2 $symbol_outputs
set_output_delay {*}$core_outside -min 0.0 $symbol_outputs
set_input_delay {*}$core_outside -max 4.2 [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym_ready]

# Control bus, bus_clk
set bus_outside [at_mean_arrival bus_clk]
set bus_inputs [get_ports {bus_req bus_we bus_addr[*] bus_wdata[*]}]
set bus_outputs [get_ports {bus_ack bus_rdata[*]}]
set_input_delay {*}$bus_outside -max 6.5 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max 6.5 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# Scan chains 0 to 5 on core_clk, 6 on fe_clk, 7 on bus_clk
set core_scan [expr {0.4 * $core_period}]
set fe_scan [expr {0.4 * $fe_period}]
set bus_scan [expr {0.4 * $bus_period}]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max $core_scan $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_output_delay {*}$core_outside -max $core_scan $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs
set_input_delay {*}$fe_outside -max $fe_scan [get_ports {scan_in[6]}]
set_input_delay {*}$fe_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$fe_outside -max $fe_scan [get_ports {scan_out[6]}]
set_output_delay {*}$fe_outside -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$bus_outside -max $bus_scan [get_ports {scan_in[7]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_outside -max $bus_scan [get_ports {scan_out[7]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[7]}]

# Scan enable and scan mode, timed from core_clk
# Their paths into the fe_clk and bus_clk domains fall under the crossing bounds.
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max $core_scan $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs

# Crossings and asynchronous inputs, shared by both modes
source [file join [file dirname [info script]] doline_jd_crossings.sdc]
