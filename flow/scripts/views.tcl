# Doline-JD hand-off views

set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
read_db $build/final.odb

# Load one corner only
# With several corners in one session the fast model takes the slow
# corner's clock-to-output delays, which hides hold misses at the top.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_name.lib
foreach name $::env(SRAM_NAMES) {
  read_liberty $sram_dir/lib/${name}_$sram_corner_name.lib
}
source $platform_dir/setRC.tcl

# Read the functional constraints without the port drivers and loads
# A driving cell on the clock port is counted into every arc of the model.
# The output load is counted twice: the model's clock-to-output tables start
# from arrivals that already carry the load and then add its delay again (90
# ps too long at 20 fF on the slow layout of run r15). Both commands are set
# aside while the constraints are read.
foreach command {set_driving_cell set_load} {
  rename ::sta::$command ::sta::${command}_kept
  proc ::sta::$command {args} {}
  catch {rename ::$command {}}
  interp alias {} ::$command {} ::sta::$command
}
read_spef $build/final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/constraints/doline_jd_func.sdc
set_propagated_clock [all_clocks]

# Timing model
write_timing_model -library_name doline_jd_$corner -cell_name doline_jd $views/doline_jd_$corner.lib
puts "views: $views/doline_jd_$corner.lib written"
file copy -force $build/final_$corner.spef $views/doline_jd_$corner.spef
puts "views: $views/doline_jd_$corner.spef written"

# Abstract, netlist and pin order, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/doline_jd.lef
  write_verilog $views/doline_jd.v
  puts "views: $views/doline_jd.lef and $views/doline_jd.v written"
  set pin_order_file $views/doline_jd.pins
  source $::env(FLOW_DIR)/scripts/pin_order.tcl
}
