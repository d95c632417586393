# Doline-JD placement repair

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
read_db $build/5_2_scan_chains.odb
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/scripts/timing_setup.tcl
estimate_parasitics -placement

# Buffer every port that switches
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, then setup
repair_design
repair_timing -setup -skip_last_gasp

# Tie new cells to the supply nets
global_connect

write_db $build/5_3_resize.odb
