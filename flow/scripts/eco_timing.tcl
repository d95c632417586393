# Doline-JD timing ECO on the routed design

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)

# The first pass starts from the last routed round, the second from the first
# pass's own database and parasitics. Sizing and rerouting in the first pass
# change which drivers carry the long wires: on the routed freeze (run r26) a
# NAND of the largest size drove 318 fF at 1.55 ns slew only after its load
# was resized and its net routed again.
set from [expr {[info exists ::env(ECO_TIMING_FROM)] ? $::env(ECO_TIMING_FROM) : "8_4_eco_route"}]
read_db $build/$from.odb
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/scripts/eco_common.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/timing_setup.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the extracted parasitics of the routed design
read_spef -corner slow $build/${from}_slow.spef
read_spef -corner fast $build/${from}_fast.spef
set stage $from
source $::env(FLOW_DIR)/scripts/stage_report.tcl

# Edit in place, route only what changed
# The routed rounds before this stage route the whole design again, so the hold
# that the sizing round repaired was lost on the last route (run r13: hold
# -0.068 ns at 74 scan-data inputs and setup -0.174 ns at sign-off). This
# stage keeps every wire that it does not touch, so what it reads here is what
# sign-off reads, up to the new wires.

# Record every cell's master and placement
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set before [cell_masters $block]
set before_places [cell_places $block]
remove_fillers

# Keep the global router's guides for every untouched net
# The same layer adjustments as the global-route stage, so that the nets
# routed here see the same capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# A tenth of the way from a driver pin to the centre of its loads, in um
proc near_driver {block driver} {
  lassign [$driver getAvgXY] found pin_x pin_y
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach other [[$driver getNet] getITerms] {
    if {[$other isInputSignal]} {
      lassign [$other getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {($pin_x + 0.1 * ($sum_x / $count - $pin_x)) / $dbu}]
  set y [expr {($pin_y + 0.1 * ($sum_y / $count - $pin_y)) / $dbu}]
  return [list $x $y]
}

# Buffer heavy SRAM outputs
# Sign-off read 69.63 fF on u_core.u_taps.u_macro/A_DOUT[6] against the
# SRAMs' output limit of 64 fF in their slow Liberty (run r13). repair_design
# judges a net by its extracted wire, which a new buffer does not shorten, so
# it left that pin at 68.9 fF (run r14). Every SRAM output over 56 fF at the
# slow corner gets a buffer a tenth of the way from the pin to its loads,
# which then drives the long wire.
set scene [sta::find_scene slow]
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
      -buffer_name eco_sram_buffer_$sram_buffers -net_name eco_sram_buffer_${sram_buffers}_net
    puts [format "eco_timing: %s carries %.1f fF, buffered at (%.1f, %.1f)" [get_full_name $pin] [expr {$load * 1e15}] $x $y]
    incr sram_buffers
  }
}
puts "eco_timing: $sram_buffers SRAM outputs buffered"

# Buffer heavy wires behind weak drivers on failing paths
# On the routed freeze (run r26) the worst setup paths ran from the burst read
# registers and the chip select to the MAC array's broadcast operand over
# wires of 200 to 420 fF, driven by a NAND or by a size-1 wire buffer from
# repair_design, at 0.9 to 1.9 ns a stage. Buffers and inverters are left to
# the sizing below, but a NAND of the largest size cannot grow, so each net of
# a logic gate on a path within 0.1 ns of failing gets a size-8 buffer a tenth
# of the way from its driver, which then drives the wire.
set weak_buffers 0
set weak_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.1 -scenes slow] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [dict exists $weak_nets [get_full_name $net]]} {
      continue
    }
    if {[string match "sg13g2_buf_*" [get_property [get_cells -of_objects $pin] ref_name]] || [string match "sg13g2_inv_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set load [$net capacitance $scene max]
    set slew [get_property $pin slew_max]
    if {$load > 100e-15 && $slew > 0.5} {
      dict set weak_nets [get_full_name $net] [list $pin $load $slew]
    }
  }
}
dict for {name entry} $weak_nets {
  lassign $entry pin load slew
  set driver [$block findITerm [get_full_name $pin]]
  lassign [near_driver $block $driver] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -location [list $x $y] \
    -buffer_name eco_weak_buffer_$weak_buffers -net_name eco_weak_buffer_${weak_buffers}_net
  puts [format "eco_timing: %s drives %.1f fF at %.3f ns slew, buffered at (%.1f, %.1f)" [get_full_name $pin] [expr {$load * 1e15}] $slew $x $y]
  incr weak_buffers
}
puts "eco_timing: $weak_buffers weak drivers buffered"

# Repeat long wires on failing paths
# After the weak drivers, the burst read select of run r26 still crossed the
# die twice on single wires of 370 and 516 fF behind size-8 and size-16
# buffers, 0.45 to 0.6 ns of wire delay each, since the routed rounds take no
# repeater of their own. Each driver-to-load wire of a path within 0.1 ns of
# failing that takes over 0.25 ns gets a size-16 repeater halfway, for that
# load alone.
proc pin_arrival_max {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  return [expr {max($rise, $fall)}]
}
set repeaters 0
set repeated [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.1 -scenes slow] {
  set pins [lreverse [[$path_end path] pins]]
  for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
    set driver [lindex $pins $index]
    set load [lindex $pins [expr {$index + 1}]]
    if {[get_property $driver direction] ne "output" || [get_property $load direction] ne "input"} {
      continue
    }
    set load_name [get_full_name $load]
    set db_net [$block findNet [get_full_name [get_nets -of_objects $load]]]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [dict exists $repeated $load_name]} {
      continue
    }
    set delay [expr {[pin_arrival_max $load] - [pin_arrival_max $driver]}]
    if {$delay > 0.25} {
      dict set repeated $load_name [list [get_full_name $driver] $delay]
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
dict for {load_name entry} $repeated {
  lassign $entry driver_name delay
  set driver_iterm [$block findITerm [string map {"\\" ""} $driver_name]]
  set load_iterm [$block findITerm [string map {"\\" ""} $load_name]]
  if {$driver_iterm eq "NULL" || $load_iterm eq "NULL"} {
    error "eco_timing: $driver_name or $load_name is not in the database"
  }
  lassign [$driver_iterm getAvgXY] found driver_x driver_y
  lassign [$load_iterm getAvgXY] found load_x load_y
  set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
  set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $load_name] -location [list $x $y] \
    -buffer_name eco_wire_repeater_$repeaters -net_name eco_wire_repeater_${repeaters}_net
  puts [format "eco_timing: %s to %s takes %.3f ns of wire, repeated at (%.1f, %.1f)" $driver_name $load_name $delay $x $y]
  incr repeaters
}
puts "eco_timing: $repeaters long wires repeated"

# Repair capacitance, slew and fanout
repair_design -cap_margin 10

# Repair setup by sizing alone
# The worst paths of run r13 ran through buffers of size 1 and 2 that drive
# 85 to 205 fF of routed wire. Sizing keeps every net and its extracted wire,
# so only the resized cells' pins are routed again.
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -skip_pin_swap -skip_vt_swap

# Repair hold at the fast corner
# The flow's fast-corner hold read 6 ps better than sign-off's on run r13
# (-0.062 against -0.068 ns), so 0.05 ns of margin leaves room for that and
# for the hold buffers' short new wires.
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min
report_check_types -max_fanout -max_capacitance -max_slew -violators > $build/reports/final_eco_electrical.rpt

# Legalize only new and resized cells
set changed [legalize_changed $block $before]
puts "eco_timing: $changed new or resized cells"

# Tear the wires of every net on a new, resized or moved cell
# A net named in final_eco_nets.txt is torn too: the router stopped on a pin
# without an access point (DRT-1231) in an earlier try of this round.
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
set extra_file $build/final_eco_nets.txt
set extra 0
if {[file exists $extra_file]} {
  set stream [open $extra_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_timing: net $name from $extra_file is not in the design"
    }
    dict set torn $name $net
    incr extra
  }
  close $stream
}
set wires 0
foreach net [dict values $torn] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco_timing: [dict size $torn] nets to route again ($extra named by earlier tries), $wires wires removed"
global_route -end_incremental -congestion_report_file $build/reports/final_eco_congestion.rpt

# Fill the rows and route what was torn
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[catch {detailed_route -output_drc $build/reports/final_drc.rpt -save_guide_updates -verbose 1} message]} {
  if {[regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_timing: $pin_name has no access point and no net to tear"
    }
    set stream [open $extra_file a]
    puts $stream [[$iterm getNet] getName]
    close $stream
    puts "eco_timing: RETRY $pin_name has no access point, its net is torn in the next try"
    exit 3
  }
  error $message
}
puts "eco_timing: [route_violations $build/reports/final_drc.rpt] violations left by the router"

# Repair antennas on the routed nets, as the routed rounds do
check_antennas
file delete -force $build/reports/final_antenna_drc.rpt
set round 0
while {[ant::antenna_violation_count] > 0 && $round < 3} {
  incr round
  puts "eco_timing: round $round, [ant::antenna_violation_count] nets over the ratio"
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  check_placement -verbose
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/reports/final_antenna_drc.rpt -save_guide_updates -verbose 1
  check_antennas
}
set violations [route_violations $build/reports/final_drc.rpt]
if {$round > 0} {
  set violations [route_violations $build/reports/final_antenna_drc.rpt]
}
puts "eco_timing: $round antenna rounds, $violations router violations left"

global_connect
check_placement -verbose
check_antennas -report_file $build/reports/final_antennas.rpt
puts "eco_timing: [ant::antenna_violation_count] nets over the antenna ratio"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "eco_timing: final.odb, final.def and final.v written"
