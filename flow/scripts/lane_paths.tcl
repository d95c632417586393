# Worst setup paths and cell sites by unit

source $::env(FLOW_SETTINGS)
set database $::env(PATHS_DB)
set dump_file $::env(PATHS_DUMP)
set path_count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 400}]
read_db $database
source $::env(FLOW_DIR)/scripts/libraries.tcl

# Time with the built tree on the global router's own wires
# Guides read back carry no parasitics, so the design is routed again with the
# layers and adjustments of the global-route stage.
if {[info exists ::env(PATHS_ROUTE)]} {
  set ::clock_tree_built 1
  source $::env(FLOW_DIR)/scripts/timing_setup.tcl
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} else {
  source $::env(FLOW_DIR)/scripts/timing_setup.tcl
  estimate_parasitics -placement
}

set slow [sta::find_scene slow]
puts [format "lane_paths: %s setup WNS %.3f ns TNS %.1f ns at the slow corner" [file tail $database] \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]

# Write the site of every named cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dump [open $dump_file w]
set named 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "u_*" $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $dump [format "cell %s %.1f %.1f" [string map {"\\" ""} $name] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr named
}
puts "lane_paths: $named named cells written"

# Write the worst path of each of the worst endpoints, pin by pin
proc pin_site {pin} {
  global dbu block
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "" && $iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
  } else {
    set bterm [$block findBTerm [get_full_name $pin]]
    lassign [$bterm getFirstPinLocation] found x y
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -scenes slow]
foreach path_end $ends {
  set path [$path_end path]
  set slack [sta::time_sta_ui [$path_end slack]]
  puts $dump [format "path %.4f" $slack]
  foreach pin [$path pins] {
    lassign [pin_site $pin] x y
    puts $dump [format "pin %s %.1f %.1f" [string map {"\\" ""} [get_full_name $pin]] $x $y]
  }
}
close $dump
puts "lane_paths: [llength $ends] paths written to $dump_file"
