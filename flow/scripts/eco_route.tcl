# Doline-JD route after a repair round

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
set from $::env(ECO_ROUTE_FROM)
set to $::env(ECO_ROUTE_TO)
read_db $build/$from.odb
source $::env(FLOW_DIR)/scripts/eco_common.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
set block [ord::get_db_block]
file mkdir $build/reports

# Route the whole design again from fresh guides
# An incremental route stopped with DRT-1231 (a pin without access point) on an
# untouched cell beside a new buffer, and tearing the neighbours' nets left
# nets without guides (DRT-0310). A full route took 32 minutes and converged.
set torn 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr torn
}
puts "eco_route: wires removed from $torn nets"

# Global route with the global-route stage's layers and adjustments
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 100 -verbose
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect

# Fill the rows and route
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/reports/${to}_drc.rpt -save_guide_updates -verbose 1

puts "eco_route: [route_violations $build/reports/${to}_drc.rpt] violations left by the router"

check_antennas -report_file $build/reports/${to}_routed_antennas.rpt
puts "eco_route: [ant::antenna_violation_count] nets over the antenna ratio"
write_db $build/${to}_routed.odb
puts "eco_route: ${to}_routed.odb written"

# Repair what the detailed routes break
# The global router's estimate passed every net, but the detailed routes of 32
# nets broke the ratio on Metal4 (run r11). Each round takes the fill out,
# puts diodes or jumpers on the routed nets, fills again and lets the router
# mend only what changed.
file delete -force $build/reports/${to}_antenna_drc.rpt
set round 0
while {[ant::antenna_violation_count] > 0 && $round < 3} {
  incr round
  puts "eco_route: round $round, [ant::antenna_violation_count] nets over the ratio"
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  check_placement -verbose
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/reports/${to}_antenna_drc.rpt -save_guide_updates -verbose 1
  check_antennas
}

# Count what the router left
set violations 0
if {$round > 0} {
  set violations [route_violations $build/reports/${to}_antenna_drc.rpt]
}
puts "eco_route: $round rounds, $violations router violations left"

# Tie new cells to the supply nets
global_connect
check_placement -verbose
check_antennas -report_file $build/reports/${to}_antennas.rpt
puts "eco_route: [ant::antenna_violation_count] nets over the antenna ratio"

# Write the database, DEF and netlist
write_db $build/$to.odb
write_def $build/$to.def
write_verilog $build/$to.v
puts "eco_route: $to.odb, $to.def and $to.v written"
