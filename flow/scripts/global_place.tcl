# Doline-JD global placement

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
read_db $build/4_pdn.odb
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/scripts/timing_setup.tcl

# Arrange each MAC lane inside its own guide
# This first pass stops at half overflow and without timing, because the
# resizer of timing-driven placement stopped inside the guides (RSZ-2008,
# wire step options empty). It only gives the start of the real pass.
source $::env(FLOW_DIR)/scripts/lane_guides.tcl
global_placement -density $place_density -overflow 0.5

# Drop the guides, so that every later step moves cells freely
foreach {region group} $guides {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Place for timing at the slow corner, with the fast corner loaded
global_placement -timing_driven -skip_initial_place -density $place_density

write_db $build/5_1_global_place.odb
