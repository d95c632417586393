# Doline-JD global placement

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
read_db $build/4_pdn.odb
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/scripts/timing_setup.tcl

# Place for timing at the slow corner, with the fast corner loaded
global_placement -timing_driven -density $place_density

write_db $build/5_1_global_place.odb
