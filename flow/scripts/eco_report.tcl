# Doline-JD timing report of a routed stage

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
set stage $::env(ECO_REPORT_STAGE)
read_db $build/$stage.odb
source $::env(FLOW_DIR)/scripts/libraries.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/timing_setup.tcl
set_propagated_clock [all_clocks]

# Read the stage's extracted parasitics
read_spef -corner slow $build/${stage}_slow.spef
read_spef -corner fast $build/${stage}_fast.spef
source $::env(FLOW_DIR)/scripts/stage_report.tcl
