# Doline-JD ECO round on the routed design

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
set round $::env(ECO_ROUND)

# Name new cells and nets after the round with a leading letter, since a
# Verilog name must not begin with a digit (8_1_eco_sram_buffer_1 did not read back)
set prefix eco_[string map {_eco {}} $round]
set input $::env(ECO_INPUT)
source $::env(FLOW_DIR)/scripts/eco_common.tcl

# Choose the starting database
# A round works on its input when the round before it gained, and otherwise
# passes on the database from before that round unchanged, as do all later
# rounds. The choice rests only on the stage reports and marks that the
# earlier rounds of this build wrote, so the same inputs give the same choice.
set from $input
set stop ""
if {[file exists $build/$input.round]} {
  set mark [read_mark $build/$input.round]
  if {[dict get $mark stop] ne ""} {
    set stop "an earlier round stopped ([dict get $mark stop])"
  } elseif {[dict get $mark from] ne ""} {
    set start [dict get $mark from]
    set start_slack [stage_slack $build/reports/$start.rpt $start]
    set input_slack [stage_slack $build/reports/$input.rpt $input]
    puts [format "eco_round: %s misses by %.3f ns (TNS %.1f ns), %s by %.3f ns (TNS %.1f ns)" \
      $start [dict get $start_slack miss] [dict get $start_slack tns] $input [dict get $input_slack miss] [dict get $input_slack tns]]
    if {![round_gained $start_slack $input_slack]} {
      set from $start
      set stop "$input gained nothing over $start"
    }
  }
}

if {$stop ne ""} {
  puts "eco_round: $round stops, $stop, and passes $from on"
  read_db $build/$from.odb
  write_db $build/$round.odb
  write_def $build/$round.def
  write_verilog $build/$round.v
  write_mark $build/$round.round {} $stop
  puts "eco_round: $round.odb, $round.def and $round.v written"
  exit 0
}

read_db $build/$from.odb
source $::env(FLOW_DIR)/scripts/libraries.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/timing_setup.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the extracted parasitics of the routed design
read_spef -corner slow $build/${from}_slow.spef
read_spef -corner fast $build/${from}_fast.spef
set scene [sta::find_scene slow]

set before [cell_masters $block]
set before_places [cell_places $block]
remove_fillers

# Ready the placer's grid
# insert_buffer legalizes each new buffer at once, and it stopped with signal 8
# in Opendp::pointOffMacro before the placer had built its grid. Every cell is
# locked for this placement, so none moves.
lock_placed $block
detailed_placement
unlock_placed $block

# Estimate new and changed nets, keep the extracted parasitics of the rest
# Once a source is set, each resizer command estimates the nets that it
# changes, and only those, so a new buffer is no longer judged without its
# wire. The estimate is the placement's Steiner tree, because with global
# routes as the source repair_design builds its trees from the routed guides,
# which no longer match every net (RSZ-0074). Every edit below goes through a
# resizer command, since a net changed in the database alone is not
# re-estimated and stops the next repair (EST-0104). repair_timing switches
# the source to the detailed routes itself, and from then on a changed net
# is estimated from its incremental global route.
est::set_parasitics_src placement

# Name the estimate's routing layers
# With no layer named, the estimate joins each pin to its Steiner tree through
# an average via resistance that reads the block's routing layers, and the
# first estimate_parasitic_net of a round that no resizer command had run
# before stopped there with signal 11 (base revision of run r38, second
# round). Named layers give each pin its vias from the pin layer to the
# lowest layer instead: Metal2 for data, Metal4 for the clock, as routed. The
# wire resistance and capacitance stay those of the platform.
set tech [ord::get_db_tech]
foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
  est::add_signal_layer_cmd [$tech findLayer $layer_name]
}
foreach layer_name {Metal4 Metal5} {
  est::add_clk_layer_cmd [$tech findLayer $layer_name]
}

# Remove rebuffer chains
# The global-route stage leaves them to this round, since remove_buffers with
# the global router's nets loaded stopped there. Here they go before the
# router starts. On the final revision of run r38 a chain of 41 rebuffers in
# one MAC lane took 4.9 ns of a path that missed by 0.231 ns at sign-off.
# The pins at the ends of each chain are kept, so that the merged nets can be
# routed again below.
source $::env(FLOW_DIR)/scripts/rebuffers.tcl
set chained [chained_rebuffers]
set chain_set [dict create]
foreach name $chained {
  dict set chain_set $name 1
}
set chain_ends [dict create]
foreach name $chained {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {![dict exists $chain_set $other_name]} {
        dict set chain_ends [list $other_name [[$other getMTerm] getName]] 1
      }
    }
  }
}
set chains_removed [remove_rebuffer_chains eco_round]

# Keep the global router's guides for every untouched net
# The same layer adjustments as the global-route stage, so that the nets
# routed here see the same capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Mark the nets merged by the chain removal for the global router
# The removal came before the router started, so each merged net is taken off
# one of its chain-end pins and put back, which the router sees as a change.
set chain_nets [dict create]
foreach end [dict keys $chain_ends] {
  lassign $end inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_round: chain end $inst_name/$mterm_name is not connected after the chain removal"
  }
  set net [$iterm getNet]
  if {![dict exists $chain_nets [$net getName]]} {
    dict set chain_nets [$net getName] $net
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco_round: $chains_removed chained rebuffers removed, [dict size $chain_nets] merged nets to route again"

# Buffer heavy wires behind weak drivers on failing paths
# On the routed freeze (run r26) the worst setup paths ran from the burst read
# registers and the chip select to the MAC array's broadcast operand over
# wires of 200 to 420 fF, driven by a NAND or by a size-1 wire buffer, at 0.9
# to 1.9 ns a stage. Buffers and inverters are left to the sizing below, but a
# NAND of the largest size cannot grow, so each net of a logic gate on a path
# within 0.1 ns of failing gets a size-8 buffer a tenth of the way from its
# driver, which then drives the wire.
set failing_paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.1 -scenes slow] {
  lappend failing_paths [[$path_end path] pins]
}
set weak_nets [dict create]
foreach pins $failing_paths {
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [dict exists $weak_nets [get_full_name $net]]} {
      continue
    }
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match "sg13g2_buf_*" $cell_name] || [string match "sg13g2_inv_*" $cell_name]} {
      continue
    }
    set load [$net capacitance $scene max]
    set slew [get_property $pin slew_max]
    if {$load > 100e-15 && $slew > 0.5} {
      dict set weak_nets [get_full_name $net] [list [get_full_name $pin] $load $slew]
    }
  }
}

# Repeat long wires on failing paths
# After the weak drivers, the burst read select of run r26 still crossed the
# die twice on single wires of 370 and 516 fF behind size-8 and size-16
# buffers, 0.45 to 0.6 ns of wire delay each. Each driver-to-load wire of a
# path within 0.1 ns of failing that takes over 0.25 ns gets a size-16
# repeater halfway, for that load alone. Both rules read the timing before
# any rule of the round edits. The paths are kept as lists of pins, because
# a path object held across property queries stopped the timer (signal 6 in
# a table of timing edges, run r35).
set repeated [dict create]
foreach path_pins $failing_paths {
  set pins [lreverse $path_pins]
  for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
    set driver [lindex $pins $index]
    set load [lindex $pins [expr {$index + 1}]]
    if {[get_property $driver direction] ne "output" || [get_property $load direction] ne "input"} {
      continue
    }
    set load_name [get_full_name $load]
    set net_name [get_full_name [get_nets -of_objects $load]]
    set db_net [[sta::sta_to_db_pin $load] getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [dict exists $repeated $load_name] || [dict exists $weak_nets $net_name]} {
      continue
    }
    set delay [expr {[pin_arrival_max $load] - [pin_arrival_max $driver]}]
    if {$delay > 0.25} {
      dict set repeated $load_name [list [get_full_name $driver] $delay]
    }
  }
}

# Failing setup endpoints, for the late clocks below
set late_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0 -scenes slow] {
  lappend late_ends [get_full_name [[$path_end vertex] pin]]
}

# Clock nets of every port, through buffers and clock gates
set clock_nets [clock_nets $block {*/X */GCLK}]
puts "eco_round: [llength $clock_nets] clock nets"

# Split clock nets over the fanout limit of 8
# The tree builder left two bus_clk gate roots with 16 loads. Every group of at
# most 8 loads, taken in order along the row, gets a buffer of the driver's
# size at its centroid, so that all loads keep one delay.
# An SRAM's clock pin stays on the driver. On the final revision of run r35 a
# split moved u_burst1's macro clock behind a new buffer (0.304 ns later), and
# the bank's read path into its read register missed by 0.042 ns; a macro's
# read data binds, its inputs have slack (the SRAM input delay cells above).
proc split_clock_net {net groups prefix} {
  global split dbu
  set driver {}
  set loads {}
  set macros 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] == 0} {
    puts "eco_round: [$net getName] keeps its $macros macro clock pins and has no other load"
    return
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match "sg13g2_buf_*" $master]} {
    set master sg13g2_buf_8
  }
  set loads [lsort -integer -index 0 [lsort -dictionary -index 2 $loads]]
  set groups [expr {min($groups, [llength $loads])}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
      lappend pins [lindex $member 2]
    }
    set x [expr {$sum_x / double([llength $members]) / $dbu}]
    set y [expr {$sum_y / double([llength $members]) / $dbu}]
    insert_buffer -buffer_cell $master -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name ${prefix}_clock_split_$split -net_name ${prefix}_clock_split_${split}_net
    incr split
  }
  puts "eco_round: [$net getName] with [llength $loads] loads split into $groups branches, $macros macro clock pins kept on the driver"
}

set split 0
foreach net $clock_nets {
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 8 && $driver ne ""} {
    split_clock_net $net [expr {($loads + 7) / 8}] $prefix
  }
}

# Upsize leaf drivers with slow clock pins
# The typical-corner limit of 150 ps at a register's clock pin reads about
# 0.21 ns at the slow corner. Sign-off found two pins at 175 ps typical behind
# a leaf buffer whose pins read 0.248 ns here, so every leaf driver whose
# register pins read over 0.19 ns at the slow corner gets the next size up.
# replace_cell drops the parasitics of the cell's nets without estimating them
# again (a 137 fF net read 33 fF, its pins alone), so both nets are estimated
# here.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized 0
set slow_leaves {}
foreach net [clock_nets $block {*/X */GCLK}] {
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
  set master [[$driver getMaster] getName]
  if {![dict exists $sizes $master]} {
    lappend slow_leaves [list $net [$driver getName] $worst]
    continue
  }
  replace_cell [$driver getName] [dict get $sizes $master]
  foreach pin_name {A X} {
    est::estimate_parasitic_net [get_nets [[[$driver findITerm $pin_name] getNet] getName]]
  }
  incr upsized
}
puts "eco_round: $upsized clock leaf drivers upsized"

# Split slow leaves whose driver has no larger size
# Sign-off read 224.79 ps at the typical corner against 150 ps at two burst
# read registers (run r33) behind leaf drivers that the rule above could not
# grow. Each such leaf gets two buffers of its driver's size, one at the
# centroid of each half of its loads, so that each drives half the wire.
foreach entry $slow_leaves {
  lassign $entry net driver_name worst
  puts [format "eco_round: %s reads %.3f ns at its registers and has no larger size" $driver_name $worst]
  split_clock_net $net 2 $prefix
}

# Delay the clock of failing capture registers with room after them
# On the layout of run r33 the last setup misses ran from the writer's
# registers, clocked 0.25 ns after the mean, into the sequencer's, clocked
# 0.2 ns before it, through 35 gate levels that sizing could not shorten.
# A register whose own outputs have over 0.3 ns of setup slack and whose
# input has over 0.15 ns of hold slack gets a size-2 buffer on its clock pin,
# about 0.12 ns at the slow corner. Registers of one leaf share the buffer.
set late_clocks [dict create]
foreach end_name $late_ends {
  set inst_name [get_full_name [get_cells -of_objects [get_pins $end_name]]]
  set clock_pin [get_pins -quiet $inst_name/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  set out_slack 1e9
  foreach output [get_pins -quiet $inst_name/Q*] {
    set out_slack [expr {min($out_slack, [get_property $output slack_max])}]
  }
  set hold_slack [get_property [get_pins $end_name] slack_min]
  if {$out_slack > 0.3 && $hold_slack > 0.15} {
    dict lappend late_clocks [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
  }
}
set late_buffers 0
foreach leaf [lsort [dict keys $late_clocks]] {
  set pins [lsort -unique [dict get $late_clocks $leaf]]
  set sum_x 0
  set sum_y 0
  foreach pin_name $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / double([llength $pins]) / $dbu}]
  set y [expr {$sum_y / double([llength $pins]) / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name ${prefix}_late_clock_$late_buffers -net_name ${prefix}_late_clock_${late_buffers}_net
  [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet] setSigType CLOCK
  puts [format "eco_round: %d registers on %s clocked later at (%.1f, %.1f)" [llength $pins] $leaf $x $y]
  incr late_buffers
}
puts "eco_round: $late_buffers late clock buffers"

# Buffer heavy SRAM outputs
# Sign-off read 69.63 fF on u_core.u_taps.u_macro/A_DOUT[6] against the
# SRAMs' output limit of 64 fF in their slow Liberty (run r13). repair_design
# judges a net by its wire, which a new buffer does not shorten, so it left
# that pin at 68.9 fF (run r14). Every SRAM output over 56 fF at the slow
# corner gets a buffer a tenth of the way from the pin to its loads, which
# then drives the long wire.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set net [get_nets -of_objects $pin]
    set load [$net capacitance $scene max]
    if {$load <= 56e-15} {
      continue
    }
    lassign [near_driver $block $iterm] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] \
      -buffer_name ${prefix}_sram_buffer_$sram_buffers -net_name ${prefix}_sram_buffer_${sram_buffers}_net
    puts [format "eco_round: %s carries %.1f fF, buffered at (%.1f, %.1f)" [get_full_name $pin] [expr {$load * 1e15}] $x $y]
    incr sram_buffers
  }
}
puts "eco_round: $sram_buffers SRAM outputs buffered"

# Buffer SRAM inputs with slow edges or little hold
# Sign-off read 0.694 ns at two burst banks' B_ADDR[4] against their 0.595 ns
# limit (run r33): the read address runs from one request register to four
# banks in the west corners, and repair_design left the pins over the limit.
# Hold at two mfsol data pins read met here and 13 ps short in sign-off's
# extraction. A pin over 0.45 ns of slew at the slow corner gets a size-4
# buffer beside it; a pin with under 0.12 ns of hold slack and over 1 ns of
# setup slack gets a delay cell there. Both lists are read before either edit.
set sram_slow_pins {}
set sram_hold_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    if {[string match "*CLK*" [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$slew > 0.45} {
      lappend sram_slow_pins [list $iterm $slew]
    } elseif {$hold < 0.12 && $setup > 1.0} {
      lappend sram_hold_pins [list $iterm $hold]
    }
  }
}
proc beside_pin {block iterm} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [[[$iterm getNet] getFirstOutput] getAvgXY] found driver_x driver_y
  set dbu [$block getDbUnitsPerMicron]
  set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
  set share [expr {$distance > 0 ? min(1.0, 10.0 * $dbu / $distance) : 0.0}]
  return [list [expr {($pin_x + $share * ($driver_x - $pin_x)) / $dbu}] [expr {($pin_y + $share * ($driver_y - $pin_y)) / $dbu}]]
}
set sram_input_cells 0
foreach entry [concat $sram_slow_pins $sram_hold_pins] {
  lassign $entry iterm figure
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set master sg13g2_buf_4
  set what "slew"
  if {[lsearch -exact $sram_hold_pins $entry] >= 0} {
    set master sg13g2_dlygate4sd1_1
    set what "hold slack"
  }
  lassign [beside_pin $block $iterm] x y
  insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] -location [list $x $y] \
    -buffer_name ${prefix}_sram_input_$sram_input_cells -net_name ${prefix}_sram_input_${sram_input_cells}_net
  puts [format "eco_round: %s reads %.3f ns of %s, %s placed at (%.1f, %.1f)" $pin_name $figure $what $master $x $y]
  incr sram_input_cells
}
puts "eco_round: [llength $sram_slow_pins] SRAM inputs buffered for slew, [llength $sram_hold_pins] delayed for hold"

set weak_buffers 0
foreach name [lsort [dict keys $weak_nets]] {
  lassign [dict get $weak_nets $name] pin_name load slew
  set driver [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$driver eq "NULL"} {
    error "eco_round: $pin_name is not in the database"
  }
  lassign [near_driver $block $driver] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -location [list $x $y] \
    -buffer_name ${prefix}_weak_buffer_$weak_buffers -net_name ${prefix}_weak_buffer_${weak_buffers}_net
  puts [format "eco_round: %s drives %.1f fF at %.3f ns slew, buffered at (%.1f, %.1f)" $pin_name [expr {$load * 1e15}] $slew $x $y]
  incr weak_buffers
}
puts "eco_round: $weak_buffers weak drivers buffered"

set repeaters 0
foreach load_name [lsort [dict keys $repeated]] {
  lassign [dict get $repeated $load_name] driver_name delay
  set driver_iterm [sta::sta_to_db_pin [get_pins $driver_name]]
  set load_iterm [sta::sta_to_db_pin [get_pins $load_name]]
  if {$driver_iterm eq "NULL" || $load_iterm eq "NULL"} {
    error "eco_round: $driver_name or $load_name is not in the database"
  }
  lassign [$driver_iterm getAvgXY] found driver_x driver_y
  lassign [$load_iterm getAvgXY] found load_x load_y
  set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
  set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $load_name] -location [list $x $y] \
    -buffer_name ${prefix}_wire_repeater_$repeaters -net_name ${prefix}_wire_repeater_${repeaters}_net
  puts [format "eco_round: %s to %s takes %.3f ns of wire, repeated at (%.1f, %.1f)" $driver_name $load_name $delay $x $y]
  incr repeaters
}
puts "eco_round: $repeaters long wires repeated"

# Repair slew, capacitance and fanout with margin
# Sign-off extracts the layout itself and read up to 465 fF on nets that the
# flow had left under the 300 fF limit, and 1.9 ns of slew at SRAM address
# pins (run r11), so the repair keeps 30% of slew and 40% of capacitance in
# hand.
repair_design -slew_margin 30 -cap_margin 40

# Repair setup by sizing and pin swaps
# The worst paths of run r13 ran through buffers of size 1 and 2 that drive
# 85 to 205 fF of routed wire. Sizing and swapping keep every net and its
# extracted wire, so only the changed cells' pins are routed again.
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -skip_vt_swap

# Repair hold at the fast corner below the scan_en trunk
# A round that repaired hold with 0.05 ns of margin read -0.028 ns once its
# database was extracted (run r33), so the margin is 0.08 ns.
source $::env(FLOW_DIR)/scripts/scan_enable_trunk.tcl
repair_hold_below_scan_enable_trunk -hold_margin 0.08 -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min
report_check_types -max_fanout -max_capacitance -max_slew -violators > $build/reports/${round}_electrical.rpt

# Legalize only new and resized cells
set changed [legalize_changed $block $before]
puts "eco_round: $changed new or resized cells"
incr changed $chains_removed

# Stop once a round finds nothing to change
if {$changed == 0} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  write_db $build/$round.odb
  write_def $build/$round.def
  write_verilog $build/$round.v
  write_mark $build/$round.round {} "$round changed no cell"
  puts "eco_round: $round changed no cell, $round.odb, $round.def and $round.v written"
  exit 0
}

# Tear the wires of every net on a new, resized or moved cell
# A net named in the round's nets file is torn too: the router stopped on a
# pin without an access point (DRT-1231) in an earlier try of this round. The
# make rule empties that file before the first try, so every try starts from
# the same database and parasitics with the nets of the tries before it.
set torn [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_places $name]} {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now eq [dict get $before_places $name]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set torn [$net getName] $net
    }
  }
}
foreach name [dict keys $chain_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set torn $name $net
  }
}
set extra_file $build/${round}_nets.txt
set extra 0
if {[file exists $extra_file]} {
  set stream [open $extra_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_round: net $name from $extra_file is not in the design"
    }
    dict set torn $name $net
    incr extra
  }
  close $stream
}
set wires 0
foreach name [lsort [dict keys $torn]] {
  set net [dict get $torn $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco_round: [dict size $torn] nets to route again ($extra named by earlier tries), $wires wires removed"
global_route -end_incremental -congestion_report_file $build/reports/${round}_congestion.rpt

# Fill the rows and route what was torn
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[catch {detailed_route -output_drc $build/reports/${round}_drc.rpt -save_guide_updates -verbose 1} message]} {
  if {[regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_round: $pin_name has no access point and no net to tear"
    }
    set stream [open $extra_file a]
    puts $stream [[$iterm getNet] getName]
    close $stream
    puts "eco_round: RETRY $pin_name has no access point, its net is torn in the next try"
    exit 3
  }
  error $message
}
puts "eco_round: [route_violations $build/reports/${round}_drc.rpt] violations left by the router"

# Repair antennas on the routed nets
# The global router's estimate passed every net, but the detailed routes of 32
# nets broke the ratio on Metal4 (run r11). Each round takes the fill out,
# puts diodes or jumpers on the routed nets, fills again and lets the router
# mend only what changed.
check_antennas
file delete -force $build/reports/${round}_antenna_drc.rpt
set antenna_rounds 0
while {[ant::antenna_violation_count] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  puts "eco_round: antenna round $antenna_rounds, [ant::antenna_violation_count] nets over the ratio"
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  check_placement -verbose
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/reports/${round}_antenna_drc.rpt -save_guide_updates -verbose 1
  check_antennas
}
set violations [route_violations $build/reports/${round}_drc.rpt]
if {$antenna_rounds > 0} {
  set violations [route_violations $build/reports/${round}_antenna_drc.rpt]
}
puts "eco_round: $antenna_rounds antenna rounds, $violations router violations left"

global_connect
check_placement -verbose
check_antennas -report_file $build/reports/${round}_antennas.rpt
puts "eco_round: [ant::antenna_violation_count] nets over the antenna ratio"

write_db $build/$round.odb
write_def $build/$round.def
write_verilog $build/$round.v
write_mark $build/$round.round $from {}
puts "eco_round: $round.odb, $round.def and $round.v written"
