# Doline-JD detailed placement

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
read_db $build/5_3_resize.odb
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/scripts/timing_setup.tcl

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Tie new cells to the supply nets and check the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/5_4_detail_place.odb
