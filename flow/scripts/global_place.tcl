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
# CI sets GLOBAL_PLACE_TIMING to 0 and leaves out the timing-driven rounds,
# which take most of the stage's time. Its checks judge the structure of the
# placed design (constraints, macros, supplies, chains, floorplan targets), not
# its slack, and the stage stamp holds the value, so neither placement is ever
# reused for the other.
set timing_driven 1
if {[info exists ::env(GLOBAL_PLACE_TIMING)]} {
  set timing_driven $::env(GLOBAL_PLACE_TIMING)
}
if {$timing_driven eq "1"} {
  global_placement -timing_driven -skip_initial_place -density $place_density
} elseif {$timing_driven eq "0"} {
  puts "global_place: placing without the timing-driven rounds"
  global_placement -skip_initial_place -density $place_density
} else {
  error "global_place: GLOBAL_PLACE_TIMING is $timing_driven, not 0 or 1"
}

write_db $build/5_1_global_place.odb
