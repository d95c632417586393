# Doline-JD repair round on the routed design

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
read_db $build/7_2_route.odb
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/scripts/eco_common.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/timing_setup.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the extracted parasitics of the routed design
# Placement estimates cannot be mixed with them (EST-0104), so the nets that
# the repair changes are judged without their new wires, and the margins
# below allow for that.
read_spef -corner slow $build/7_2_route_slow.spef
read_spef -corner fast $build/7_2_route_fast.spef
set stage 7_2_route
source $::env(FLOW_DIR)/scripts/stage_report.tcl

set before [cell_masters $block]
remove_fillers

# Repair slew, capacitance and fanout with margin
# Sign-off extracts the layout itself and read up to 465 fF on nets that this
# round had left under the 300 fF limit, and 1.9 ns of slew at SRAM address
# pins (run r11), so the repair keeps 30% of slew and 40% of capacitance in
# hand. It buffers no wire for length alone: at 800 um such buffers came out
# at the smallest size, judged without their new wires, and made the worst
# setup path and most electrical misses of run r12.
repair_design -slew_margin 30 -cap_margin 40

# Clock nets of every port, through buffers and clock gates
set clock_nets [clock_nets $block {*/X */GCLK}]
puts "eco: [llength $clock_nets] clock nets"

# Split clock nets over the fanout limit of 8
# The tree builder left two bus_clk gate roots with 16 loads. Every group of
# at most 8 loads, taken in order along the row, gets a buffer of the
# driver's size, so that all loads keep one delay.
set split 0
foreach net $clock_nets {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8 || $driver eq ""} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set name "eco_clock_split_${split}"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
  puts "eco: [$net getName] with [llength $loads] loads split into $groups branches"
}
global_connect

# Upsize leaf drivers with slow clock pins
# The typical-corner limit of 150 ps at a register's clock pin reads about
# 0.21 ns at the slow corner. Sign-off found two pins at 175 ps typical behind
# a leaf buffer whose pins read 0.248 ns here, so every leaf driver whose
# register pins read over 0.19 ns at the slow corner gets the next size up.
set upsized 0
foreach net $clock_nets {
  set worst 0.0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= 0.19 || $driver eq ""} {
    continue
  }
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set bigger {}
  if {[dict exists $sizes [[$driver getMaster] getName]]} {
    set bigger [dict get $sizes [[$driver getMaster] getName]]
  }
  if {$bigger eq ""} {
    puts [format "eco: %s reads %.3f ns at its registers and has no larger size" [$driver getName] $worst]
    continue
  }
  replace_cell [$driver getName] $bigger
  incr upsized
}
puts "eco: $upsized clock leaf drivers upsized"

# Repair setup, then hold
# What is left after the tree is wire on a few groups of paths across the die,
# so setup is repaired with margin against the change from extracted to
# estimated parasitics on the nets that the repair touches. Buffers may be
# removed, since the next stage routes the whole design again.
repair_timing -setup -setup_margin 0.15 -skip_last_gasp
source $::env(FLOW_DIR)/scripts/rebuffers.tcl
if {[remove_rebuffer_chains eco] > 0} {
  repair_timing -setup -setup_margin 0.15 -skip_last_gasp -skip_buffering
}
repair_timing -hold -hold_margin 0.05
report_worst_slack -max
report_worst_slack -min
report_check_types -max_fanout -max_capacitance -max_slew -violators > $build/reports/8_1_eco_electrical.rpt

# Legalize only new and resized cells
set changed [legalize_changed $block $before]
puts "eco: $changed new or resized cells"

write_db $build/8_1_eco.odb
puts "eco: 8_1_eco.odb written"
