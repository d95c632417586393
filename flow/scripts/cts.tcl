# Doline-JD clock trees

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
read_db $build/5_4_detail_place.odb
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/scripts/timing_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires as Metal4, where global route puts them
# The platform's clock wire has Metal2's resistance, four times Metal4's, and
# a tree balanced on it lost its balance once routed (0.96 ns of skew).
set_wire_rc -clock -layer Metal4

# Clock ports and their nets
set clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    dict set clock_nets [get_full_name $port] [[$block findBTerm [get_full_name $port]] getNet]
  }
}

# Take the SRAM clock pins off the clock nets
# They are hung on an early tree node once the trees are built. A read takes
# most of the cycle, so the macro gets its clock ahead of the capture register
# beside it, which is clocked at the full insertion delay.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict for {port clock_net} $clock_nets {
      if {$net eq $clock_net} {
        lappend sram_pins [list $iterm $port]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins held back from the trees"

# Move each clock gate to the middle of its registers
# The gate drives its tree's root buffer, which the tree builder puts in the
# middle of the registers' bounding box, and a single strength gate loses
# 0.45 ns on a long wire to it. The enable has a whole cycle to travel the
# other way.
foreach inst [$block getInsts] {
  if {![string match "sg13g2_slgcp_*" [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Put the free-running registers of each gated clock behind one branch buffer
# Without it the tree builder spreads the always-on registers over the root
# tree and the unit clock gates end up several levels down. With it the root
# tree reaches only the gates and this buffer, so every gate sits right after
# the first tree level.
# A net never takes its buffer's name, which would make the parasitics'
# node names (net:node) read as pins of that buffer.
proc add_clock_buffer {master_name name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buffer]
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output_net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

dict for {port clock_net} $clock_nets {
  set gates 0
  set free_pins {}
  set x_sum 0
  set y_sum 0
  foreach iterm [$clock_net getITerms] {
    if {[string match "sg13g2_slgcp_*" [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    } else {
      lappend free_pins $iterm
      lassign [$iterm getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
    }
  }
  puts "cts: $port drives $gates clock gates and [llength $free_pins] free-running registers"
  if {$gates == 0 || [llength $free_pins] == 0} {
    continue
  }
  set x [expr {$x_sum / double([llength $free_pins])}]
  set y [expr {$y_sum / double([llength $free_pins])}]
  move_loads $free_pins [add_clock_buffer sg13g2_buf_8 ${port}_free $clock_net $x $y]
  puts [format "cts: branch buffer %s_free_buffer at %.1f %.1f um" $port [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Buffer each clock port at its pin
# The tree's root buffer sits in the middle of the sinks, and the modem's
# driver alone took 0.8 ns over the wire from the pin to it.
dict for {port clock_net} $clock_nets {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  move_loads [$clock_net getITerms] [add_clock_buffer sg13g2_buf_16 ${port}_port $clock_net $x $y]
  puts [format "cts: port buffer %s_port_buffer at %.1f %.1f um" $port [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
global_connect
detailed_placement

# Build the trees
# The kit's cells allow a fanout of 8, the clock buffers too, so leaf
# clusters hold at most 8 sinks. Repeaters go every 250 um, which gave the
# least core_clk skew of 150 to 400 um (at 150 um the free-running tree alone
# had 26 levels).
# Dummy loads are left out, since the tree builder finds no layout for the
# inverter that it picks (CTS-0118).
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -apply_ndr none -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]

# Hang each SRAM clock pin on the free-running tree node that gives it the set lead
# Only core_clk reads, and a read takes 6.6 ns of its 8.33 ns cycle, so its
# macros lead the registers' mean insertion delay by 0.8 ns at the slow
# corner. The fe_clk write ports lead by 0.3 ns for the macros' input hold
# time, which their 32.55 ns cycle pays for easily. The arrival at a macro is estimated from the node's arrival, 0.35 ns
# a millimetre of repeated Metal4 wire (measured on this tree) and its own
# buffer, and each millimetre also counts 0.2 ns against the node. A node must drive fewer than 8 pins, and
# gated branches never qualify.
estimate_parasitics -placement
set sram_clock_advance {core_clk 0.8 fe_clk 0.3 bus_clk 0.0}
proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc register_latency {port} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $port] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

proc free_tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]] || [string match "sram_clock_*_buffer" [$inst getName]]} {
        continue
      }
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend nets $next
        lappend queue $next
      }
    }
  }
  return $nets
}

set index 0
foreach entry $sram_pins {
  lassign $entry iterm port
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {![info exists mean_latency($port)]} {
    set mean_latency($port) [register_latency $port]
    puts [format "cts: %s registers at %.3f ns mean insertion delay" $port $mean_latency($port)]
  }

  # Find the node whose estimate comes closest to the target
  set target [expr {$mean_latency($port) - [dict get $sram_clock_advance $port]}]
  set best ""
  set best_score 0
  foreach tree_net [free_tree_nets [dict get $clock_nets $port]] {
    if {[$tree_net getITermCount] > 8} {
      continue
    }
    set driver [$tree_net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {[pin_arrival "[[$driver getInst] getName]/X"] + 0.00035 * $distance + 0.15}]
    set score [expr {abs($estimate - $target) + 0.0002 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $tree_net
      set best_score $score
      set best_distance $distance
      set best_estimate $estimate
      set best_x $x
      set best_y $y
    }
  }
  if {$best eq ""} {
    error "cts: no free-running tree node found for $pin_name"
  }

  # Give the pin a buffer of its own at the node and repeat the wire every 400 um
  # The node then carries one buffer input instead of the long wire to the
  # macro, which slowed the node's other branches and cost 0.16 ns of skew.
  # Unrepeated, a 1.7 mm wire kept 0.76 ns of slew at a macro clock pin,
  # whose limit is 0.595 ns.
  set stages [expr {max(1, int(ceil($best_distance / 400.0)))}]
  set net $best
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$best_x + ($pin_x - $best_x) * $stage / $stages}]
    set y [expr {$best_y + ($pin_y - $best_y) * $stage / $stages}]
    set net [add_clock_buffer sg13g2_buf_8 sram_clock_${index}_$stage $net $x $y]
  }
  $iterm connect $net
  puts [format "cts: %s on %s, %.0f um away, estimated at %.3f ns for %.3f ns" $pin_name [$best getName] $best_distance $best_estimate $target]
  incr index
}

detailed_placement

# Read the constraints again, since port budgets follow the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/timing_setup.tcl
set_wire_rc -clock -layer Metal4
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair hold at both corners with a small margin
source $::env(FLOW_DIR)/scripts/scan_enable_trunk.tcl
repair_hold_below_scan_enable_trunk -hold_margin 0.03

# Repair setup at the slow corner only where sizing can close it
set worst [worst_slack -max]
if {$worst >= -$setup_repair_limit} {
  source $::env(FLOW_DIR)/scripts/rebuffers.tcl
  repair_setup cts placement
} else {
  puts [format "cts: setup repair skipped, worst slack %.3f ns is beyond -%.2f ns" $worst $setup_repair_limit]
}

# Legalize and tie new cells to the supply nets
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/6_cts.odb

# Report
set stage 6_cts
source $::env(FLOW_DIR)/scripts/stage_report.tcl
