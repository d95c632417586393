# Doline-JD sizing round on the routed design

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
read_db $build/8_2_eco_route.odb
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/scripts/eco_common.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/timing_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the extracted parasitics of the routed design
read_spef -corner slow $build/8_2_eco_route_slow.spef
read_spef -corner fast $build/8_2_eco_route_fast.spef
set stage 8_2_eco_route
source $::env(FLOW_DIR)/scripts/stage_report.tcl

set before [cell_masters $block]
remove_fillers

# Clock nets of every port, through buffers
set clock_nets [clock_nets $block {*/X}]

# Share slow leaf nets with a twin driver
# Sign-off read 175 ps at two register clock pins at the typical corner against
# 150 ps (run r11), behind leaf buffers that are already the largest size. A
# twin of the leaf buffer on the same input takes the half of the registers
# farther from it, which adds no level and so no skew. Where the leaf also
# drives other clock buffers, as at u_core.u_pivot.floored (run r12), the twin
# takes every register instead. A twin is added only where the parent net
# stays within the fanout limit of 8.
set twins 0
foreach net $clock_nets {
  set name [$net getName]
  set driver {}
  set loads {}
  set others 0
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential]} {
      if {![string match *antenna* [$master getName]]} {
        incr others
      }
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  if {$worst <= 0.19 || $driver eq "" || [llength $loads] == 0 || ($others == 0 && [llength $loads] < 2)} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  if {[llength [$parent getITerms]] - 1 >= 8} {
    puts [format "eco_size: %s reads %.3f ns at its registers, its parent has no room for a twin" $name $worst]
    continue
  }
  lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
  set ranked {}
  foreach load $loads {
    lappend ranked [list [expr {abs([lindex $load 0] - $driver_x) + abs([lindex $load 1] - $driver_y)}] {*}$load]
  }
  set far [lrange [lsort -integer -index 0 $ranked] [expr {$others > 0 ? 0 : [llength $ranked] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set twin [odb::dbInst_create $block [$driver getMaster] "eco_clock_twin_$twins"]
  set branch [odb::dbNet_create $block "eco_clock_twin_${twins}_net"]
  $branch setSigType CLOCK
  foreach load $far {
    set iterm [lindex $load 3]
    $iterm disconnect
    $iterm connect $branch
  }
  [$twin findITerm A] connect $parent
  [$twin findITerm X] connect $branch
  $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $twin setPlacementStatus PLACED
  puts [format "eco_size: %s reads %.3f ns at its registers, %d of %d moved to a twin" $name $worst [llength $far] [llength $loads]]
  incr twins
}
global_connect
puts "eco_size: $twins clock leaf twins"

# Repair slew, capacitance and fanout
# Besides its own work, this readies the resizer: repair_timing alone stopped
# here with signal 11 in the global router's callback (addDirtyNet).
repair_design

# Repair setup by sizing alone
# A new net has no extracted wires, so the repair round before this one saw
# its new wire buffers as free and setup came back 0.2 ns worse after routing
# (run r12). Sizing keeps every net and its extracted wires, so what this
# round sees is what routing gives, up to the detours of the new route.
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -skip_pin_swap -skip_vt_swap

# Repair hold
# Hold buffers sit beside their load, so their short new nets matter little.
repair_timing -hold -hold_margin 0.08 -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min

# Legalize only new and resized cells
set changed [legalize_changed $block $before]
puts "eco_size: $changed new or resized cells"

write_db $build/8_3_eco_size.odb
puts "eco_size: 8_3_eco_size.odb written"
