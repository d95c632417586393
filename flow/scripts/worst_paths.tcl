# Worst setup paths grouped by unit

source $::env(FLOW_SETTINGS)
read_db [expr {[info exists ::env(WORST_DB)] ? $::env(WORST_DB) : "$::env(FLOW_BUILD)/5_4_detail_place.odb"}]
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/scripts/timing_setup.tcl

# Routed databases are judged on their extracted parasitics
if {[info exists ::env(WORST_SPEF)]} {
  set ::clock_tree_built 1
  source $::env(FLOW_DIR)/scripts/timing_setup.tcl
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(WORST_SPEF)
} else {
  estimate_parasitics -placement
}
proc unit {name} {
  set name [string map {"\\" ""} $name]
  set parts [split $name .]
  if {[llength $parts] >= 3} { return [join [lrange $parts 0 1] .] }
  if {[llength $parts] == 2} { return [lindex $parts 0] }
  return top
}
set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 -scenes slow]
puts "violating endpoints: [llength $ends]"
array set worst {}
array set count {}
foreach pe $ends {
  set path [$pe path]
  set end [get_full_name [[$pe vertex] pin]]
  set start [get_full_name [[$path start_path] pin]]
  set key "[unit $start] -> [unit $end]"
  set slack [sta::time_sta_ui [$pe slack]]
  if {![info exists worst($key)] || $slack < $worst($key)} { set worst($key) $slack; set example($key) "$start -> $end" }
  incr count($key)
}
set rows {}
foreach key [array names worst] { lappend rows [list $worst($key) $count($key) $key $example($key)] }
foreach row [lsort -real -index 0 $rows] { puts [format "%8.3f %6d  %s   (%s)" {*}$row] }

# Show the worst paths in full
set shown [expr {[info exists ::env(WORST_SHOW)] ? $::env(WORST_SHOW) : 0}]
if {$shown > 0} {
  report_checks -path_delay max -group_path_count $shown -endpoint_path_count 1 -fields {fanout cap slew input_pin} -digits 3 -scenes slow
}
