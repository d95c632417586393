# Doline-JD placement repair

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
read_db $build/5_2_scan_chains.odb
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/scripts/timing_setup.tcl

# Rebuild scan_en as a tree
# The fanout repair of global placement strings its 21,493 pins into a chain,
# because the flow leaves scan_en untimed for setup. On the layout of run r33
# that chain took 32 ns at the slow corner against the 22.8 ns that shift
# leaves after the tester's delay.
source $::env(FLOW_DIR)/scripts/scan_enable_tree.tcl
estimate_parasitics -placement

# Buffer every port that switches
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
repair_design

# Repair setup only where sizing and buffering can close it.
# A path that misses by more than the limit below needs more pipeline stages in
# the RTL, and repair on thousands of such endpoints runs for hours without end.
set worst [worst_slack -max]
if {$worst >= -$setup_repair_limit} {
  source $::env(FLOW_DIR)/scripts/rebuffers.tcl
  repair_setup resize placement
} else {
  puts [format "resize: setup repair skipped, worst slack %.3f ns is beyond -%.2f ns" $worst $setup_repair_limit]
}

# Tie new cells to the supply nets
global_connect

write_db $build/5_3_resize.odb
