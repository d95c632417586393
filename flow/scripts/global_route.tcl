# Doline-JD global route

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
read_db $build/6_cts.odb
source $::env(FLOW_DIR)/scripts/libraries.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/timing_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check the routing tracks
# Tracks at 0.48 um in x and 0.42 um in y on Metal1 to Metal5 fall on the
# cells' pin grid, which the platform's own tracks miss. The floorplan makes
# them, and a database with other tracks is refused here.
set tech [ord::get_db_tech]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$grid eq "NULL"} {
    error "global_route: $layer_name has no tracks"
  }
  set x_pitch [expr {[lindex [$grid getGridPatternX 0] 2] / 1000.0}]
  set y_pitch [expr {[lindex [$grid getGridPatternY 0] 2] / 1000.0}]
  puts [format "global_route: %s tracks at %.3f um in x and %.3f um in y" $layer_name $x_pitch $y_pitch]
  if {$x_pitch != 0.48 || $y_pitch != 0.42} {
    error "global_route: $layer_name tracks are off the cells' grid, rebuild from the floorplan"
  }
}

# Put a diode beside every SRAM input and every input that an SRAM drives
# The SRAM views carry no antenna model for the wiring inside the macro, so
# nets that cross the macro edge can break the rule in the GDS while
# check_antennas passes. Pins held by a tie cell are left out, since that net
# is a few microns long.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {iterm} {
  global diode_master diode_count block
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diode_count
}

proc is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [is_tied $net]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal]} {
          add_diode $load
        }
      }
    }
  }
}
puts "global_route: $diode_count antenna diodes beside the SRAM pins"
global_connect
detailed_placement
check_placement -verbose

# Route the clock nets on Metal4 and Metal5
# Metal2 and Metal3 have three to four times their resistance. The tree is
# balanced for Metal4, and routed on the lower layers its core_clk skew rose
# from 0.68 ns to 0.96 ns.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer

# Layer adjustments
# Metal2 carries most pin access, so it keeps the most room free for the
# detailed router, and Metal4 and Metal5 take the long wires.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route
# A run that ends with overflow keeps its database and congestion report for
# inspection, and the stage fails.
file mkdir $build/reports
set congestion_report $build/reports/7_1_congestion.rpt
file delete -force $congestion_report
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose} message]} {
  puts "global_route: FAIL $message"
  write_db $build/7_1_global_route_failed.odb
  exit 1
}

# Repair on global-route parasitics
# Placement estimates read setup 0.9 ns better than global route and 1.5 ns
# better than extraction (run r12), and buffers that the routed rounds add are
# judged without their new wires. Here every new net gets its route.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp

# Leave rebuffer chains to the routed round
# With the global router's nets loaded, remove_buffers stopped with signal 11
# in GlobalRouter::removeNet (run r13).
source $::env(FLOW_DIR)/scripts/rebuffers.tcl
puts "global_route: [llength [chained_rebuffers]] chained rebuffers left to the routed round"
source $::env(FLOW_DIR)/scripts/scan_enable_trunk.tcl
repair_hold_below_scan_enable_trunk -hold_margin 0.03
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_1_congestion_repair_timing.rpt
check_placement -verbose

# Repair antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas -report_file $build/reports/7_1_antennas.rpt
puts "global_route: [ant::antenna_violation_count] nets over the antenna ratio after repair"
global_connect

write_db $build/7_1_global_route.odb
write_guides $build/7_1_route.guide

# Report with global-route parasitics
estimate_parasitics -global_routing
report_wire_length -global_route -summary
set stage 7_1_global_route
source $::env(FLOW_DIR)/scripts/stage_report.tcl
