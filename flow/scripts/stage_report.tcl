# Doline-JD stage report

# Setup and hold at both corners
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "report: %s %s corner setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns" $stage $corner $setup $tns $hold]
}
report_checks -scenes slow -path_delay max -group_path_count 5 -format end
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 3
report_checks -scenes fast -path_delay min -group_path_count 5 -format end
report_checks -scenes slow -path_delay min -group_path_count 3 -format end

# Insertion delay and skew by the tool
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
}

# Collect every pin of a clock network
source $::env(FLOW_DIR)/scripts/clock_network.tcl

# Latency at the registers, SRAM clock pins and worst clock slew per clock
# Late latency is the slow corner's, early latency the fast corner's, both
# of the rising edge that every register and SRAM takes.
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins -clock $name] {
    if {[string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts [format "report: %s %s %d registers, slow insertion delay %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $stage $name [llength $late] [lindex $late 0] [lindex $late end] $mean [expr {[lindex $late end] - [lindex $late 0]}]]
  puts [format "report: %s %s fast insertion delay %.3f to %.3f ns, skew %.3f ns" \
    $stage $name [lindex $early 0] [lindex $early end] [expr {[lindex $early end] - [lindex $early 0]}]]

  set worst_slew 0.0
  set worst_pin ""
  set port_net [[$block findBTerm $name] getNet]
  foreach pin_name [clock_network_pins $port_net] {
    set pin [get_pins $pin_name]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin_name
    }
    if {[string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      set arrival [get_property $pin arrival_max_rise]
      puts [format "report: %s %s SRAM clock %s at %.3f ns, %.3f ns ahead of the register mean" $stage $name $pin_name $arrival [expr {$mean - $arrival}]]
    }
  }
  puts [format "report: %s %s worst clock slew %.3f ns at %s" $stage $name $worst_slew $worst_pin]
}

# Read data capture next to each SRAM
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outputs 0
  set indirect 0
  set farthest 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr outputs
    lassign [$iterm getAvgXY] found x y
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      if {![[[$load getInst] getMaster] isSequential]} {
        incr indirect
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      set farthest [expr {max($farthest, (abs($load_x - $x) + abs($load_y - $y)) / double([$block getDbUnitsPerMicron]))}]
    }
  }
  puts [format "report: %s %s %d read outputs, capture registers within %.0f um, %d loads through other cells" \
    $stage [$inst getName] $outputs $farthest $indirect]
}

# Cell count and area without fill
set cells 0
set area 0.0
set buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[string match "sg13g2_buf_*" [$master getName]]} {
    incr buffers
  }
}
puts [format "report: %s %d cells (%d buffers), %.0f um2 of standard cells without fill" $stage $cells $buffers $area]
