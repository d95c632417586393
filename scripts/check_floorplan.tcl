# Doline-JD floorplan and scan check

set database $::env(CHECK_DB)
set settings $::env(CHECK_SETTINGS)
puts "check_floorplan: $database with $settings"
source $settings

# Read the database unless the calling session has loaded it
if {[ord::get_db_block] eq "NULL"} {
  read_db $database
}

# A globally placed design is not legal yet. CHECK_PLACEMENT=global says so,
# and the items below that depend on legalization say how they treat it.
set legalized 1
if {[info exists ::env(CHECK_PLACEMENT)] && $::env(CHECK_PLACEMENT) eq "global"} {
  set legalized 0
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

# Record one result
proc verdict {ok message} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_floorplan: PASS $message"
  } else {
    incr failed
    puts "check_floorplan: FAIL $message"
  }
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_width [expr {$core_x1 - $core_x0}]

# Outline
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 1.5) < 0.01}] [format "outline %.2f x %.2f um has the 3:2 aspect (%.3f)" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
verdict [expr {[$die dx] == round($die_width * $dbu) && [$die dy] == round($die_height * $dbu)}] [format "outline is the settings' die of %.2f x %.2f um" $die_width $die_height]

# Utilization on the free core area
# The outline is sized for the final revision, whose scan-replaced cell area
# the settings record, so that figure is held to the target and this netlist
# only has to come in at or below it. The settings round that area to 1 um2.
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
  }
}
set core_area [expr {$core_width * double($core_y1 - $core_y0) / $dbu / $dbu}]
set property [odb::dbDoubleProperty_find $block netlist_cell_area_um2]
if {$property eq "NULL"} {
  verdict 0 "the database records the scan-replaced cell area"
} else {
  set utilization [expr {[$property getValue] / ($core_area - $macro_area)}]
  set final_utilization [expr {$final_cell_area / ($core_area - $macro_area)}]
  verdict [expr {abs($final_utilization - $target_utilization) <= $utilization_tolerance}] [format "final revision at %.1f%% within %.1f points of %.1f%%" [expr {100 * $final_utilization}] [expr {100 * $utilization_tolerance}] [expr {100 * $target_utilization}]]
  verdict [expr {[$property getValue] <= $final_cell_area + 1.0}] [format "this netlist at %.1f%%, at most the final revision" [expr {100 * $utilization}]]
}

# Side of a macro that holds its pins, from the south edge of the master
proc pin_side {orientation} {
  return [dict get {R0 south MY south MX north R180 north R90 east MXR90 east R270 west MYR90 west} $orientation]
}

# Macro bands and orientations
set expected {
  RM_IHPSG13_2P_512x32_c2_bm_bist {4 west}
  RM_IHPSG13_1P_512x32_c2_bm_bist {2 middle}
  RM_IHPSG13_1P_256x32_c2_bm_bist {1 middle}
  RM_IHPSG13_1P_512x64_c2_bm_bist {1 east}
  RM_IHPSG13_1P_256x64_c2_bm_bist {1 east}
}
dict for {master rule} $expected {
  lassign $rule count band
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  verdict [expr {[llength $found] == $count}] "$count $master found by master ([llength $found])"
  foreach inst $found {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 - $core_x0}]
    set fraction [expr {$centre / $core_width}]
    switch $band {
      west {set ok [expr {$fraction < 0.4}]}
      middle {set ok [expr {$fraction >= 0.25 && $fraction <= 0.75}]}
      east {set ok [expr {$fraction > 0.6}]}
    }
    verdict $ok [format "%s in the %s band (centre at %.0f%% of the core width)" [$inst getName] $band [expr {100 * $fraction}]]
  }
}

# Pins face open core, or a channel at least a burst channel wide
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side [$inst getOrient]]
  switch $side {
    south {set front [list [$box xMin] [expr {[$box yMin] - round($burst_channel * $dbu) + 1}] [$box xMax] [$box yMin]]; set room [expr {[$box yMin] - $core_y0}]}
    north {set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round($burst_channel * $dbu) - 1}]]; set room [expr {$core_y1 - [$box yMax]}]}
    west {set front [list [expr {[$box xMin] - round($burst_channel * $dbu) + 1}] [$box yMin] [$box xMin] [$box yMax]]; set room [expr {[$box xMin] - $core_x0}]}
    east {set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + round($burst_channel * $dbu) - 1}] [$box yMax]]; set room [expr {$core_x1 - [$box xMax]}]}
  }
  set blocked [expr {$room < round($burst_channel * $dbu) - 1}]
  lassign $front fx0 fy0 fx1 fy1
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$o xMax] > $fx0 && [$o xMin] < $fx1 && [$o yMax] > $fy0 && [$o yMin] < $fy1} {
      set blocked 1
    }
  }
  verdict [expr {!$blocked}] "[$inst getName] ([$inst getOrient]) has its pins on the $side side, facing the logic"
}

# Macros inside the core, on the grid, apart by the minimum channel
set min_gap [expr {round($min_channel * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= $core_x0 && [$box yMin] >= $core_y0 && [$box xMax] <= $core_x1 && [$box yMax] <= $core_y1}]
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  verdict [expr {$inside && $on_grid && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is inside the core, on the grid and fixed"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < $min_gap} {
      verdict 0 [format "%s and %s are %.1f um apart, under the %.1f um channel" [[lindex $macros $i] getName] [[lindex $macros $j] getName] [expr {$gap / double($dbu)}] $min_channel]
    }
  }
}
verdict 1 "macro channels checked against $min_channel um"

# Rows outside the macro keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set covered 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo && [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
      incr covered
      if {$covered <= 5} {
        puts "check_floorplan: row [$row getName] reaches into the keep-out of [$macro getName]"
      }
    }
  }
}
verdict [expr {$covered == 0 && [llength [$block getRows]] > 0}] "no row in a macro keep-out ($covered found in [llength [$block getRows]] rows)"

# Every standard cell placed, and outside the macro keep-outs
set unplaced 0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$cell xMax] > [$m xMin] - $halo && [$cell xMin] < [$m xMax] + $halo && [$cell yMax] > [$m yMin] - $halo && [$cell yMin] < [$m yMax] + $halo} {
      incr intruders
      if {$legalized && $intruders <= 5} {
        puts "check_floorplan: [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
verdict [expr {$unplaced == 0}] "every standard cell is placed ($unplaced not placed)"

# Judge cells against the keep-outs once they are legal
# Global placement still spreads cells over the halos, and detailed placement
# moves each one onto a row, which the row item above keeps out of them.
if {$legalized} {
  verdict [expr {$intruders == 0}] "no standard cell in a macro keep-out ($intruders found)"
} else {
  puts "check_floorplan: $intruders globally placed cells overlap a keep-out, which legalization clears, so the row item stands for the keep-outs"
}

# Connect the buffers of timing-driven placement by the database's own rules
# Global placement inserts them without supply pins connected, and the next
# stage runs global_connect, so the check does the same in memory first. A pin
# that no rule covers stays unconnected and fails below.
if {!$legalized} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  global_connect
  puts "check_floorplan: global_connect given $open open supply pins of the globally placed design"
}

# Supply pins of every cell on the supply nets
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} {
        puts "check_floorplan: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
verdict [expr {$floating == 0}] "every supply pin is on a supply net ($floating unconnected)"

# Box of a master shape placed with the instance
proc placed_box {inst box} {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  lassign [$inst getLocation] ox oy
  set corners {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0 {lappend corners $x $y}
      MX {lappend corners $x [expr {$h - $y}]}
      MY {lappend corners [expr {$w - $x}] $y}
      R180 {lappend corners [expr {$w - $x}] [expr {$h - $y}]}
      R90 {lappend corners [expr {$h - $y}] $x}
      R270 {lappend corners $y [expr {$w - $x}]}
      MXR90 {lappend corners $y $x}
      MYR90 {lappend corners [expr {$h - $y}] [expr {$w - $x}]}
    }
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr {min($x0, $x1) + $ox}] [expr {min($y0, $y1) + $oy}] [expr {max($x0, $x1) + $ox}] [expr {max($y0, $y1) + $oy}]]
}

# Every Metal4 supply shape of a macro carries a via to the grid above
set grid_vias {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend grid_vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach inst $macros {
  set shapes 0
  set bare 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} continue
        incr shapes
        lassign [placed_box $inst $box] x0 y0 x1 y1
        set reached 0
        foreach via $grid_vias {
          lassign $via a b c d
          if {$c > $x0 && $a < $x1 && $d > $y0 && $b < $y1} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          incr bare
        }
      }
    }
  }
  verdict [expr {$shapes > 0 && $bare == 0}] "[$inst getName] has a grid via on each of its $shapes supply shapes ($bare without)"
}

# Pins on their edges
set edges {
  west {fe_clk fe_rst_n smp_* tap_*}
  north {core_clk core_rst_n bus_clk bus_rst_n bus_*}
  east {sym_*}
  south {scan_*}
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set want ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $edge
      }
    }
  }
  set box [$bterm getBBox]
  set have ""
  if {[$box xMin] <= [$die xMin]} {set have west}
  if {[$box xMax] >= [$die xMax]} {set have east}
  if {[$box yMin] <= [$die yMin]} {set have south}
  if {[$box yMax] >= [$die yMax]} {set have north}
  if {$want eq "" || $have ne $want} {
    incr misplaced
    puts "check_floorplan: pin $name is on the '$have' edge, expected '$want'"
  }
}
verdict [expr {$misplaced == 0 && $signal_pins > 0}] "$signal_pins signal pins on their edges ($misplaced misplaced)"

# Routing layers up to Metal5
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set setting_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
verdict [expr {$setting_level <= $top_level}] "maximum routing layer $max_routing_layer is at most Metal5"
set pin_levels_ok 1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        set pin_levels_ok 0
      }
    }
  }
}
verdict $pin_levels_ok "signal pins lie on Metal5 or below"

# Clock port behind a clock pin, through clock gates, buffers and inverters
# Every net on the way is remembered with its port, because a clock net before
# the tree has thousands of pins and scanning it again for each flop took
# minutes.
set clock_ports [dict create]
proc clock_port {iterm} {
  global clock_ports
  set port ""
  set path {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set name [$net getName]
    if {[dict exists $clock_ports $name]} {
      set port [dict get $clock_ports $name]
      break
    }
    lappend path $name
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set iterm $next
  }
  foreach name $path {
    dict set clock_ports $name $port
  }
  return $port
}

# Scan data inputs reached from a net, through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {$pin eq "A" && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

# Output ports reached from a net, through buffers
proc output_ports {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[output_ports [$output getNet]]
      }
    }
  }
  return $found
}

# Synchronizer stage that feeds a further synchronizer stage
proc first_stage {inst} {
  if {![string match -nocase "*sync*" [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [string match -nocase "*sync*" [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Trace the scan chains
set on_chain [dict create]
set chain_lengths [dict create]
set chain_problems 0
for {set index 0} {$index < 64} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} break
  set scan_out_name "scan_out\[$index\]"
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set last ""
  while {$net ne "NULL"} {
    if {$scan_out_name in [output_ports $net]} break
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      puts "check_floorplan: chain $index has [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      incr chain_problems
      set net "NULL"
      break
    }
    set last [lindex $loads 0]
    if {[dict exists $on_chain [$last getName]]} {
      puts "check_floorplan: chain $index meets [$last getName] twice"
      incr chain_problems
      set net "NULL"
      break
    }
    dict set on_chain [$last getName] $index
    incr length
    set port [clock_port [$last findITerm CLK]]
    if {$port ni $domains} {
      lappend domains $port
    }
    set net [[$last findITerm Q] getNet]
  }
  if {$net eq "NULL"} {
    puts "check_floorplan: chain $index does not reach $scan_out_name"
    incr chain_problems
    continue
  }
  if {[llength $domains] != 1} {
    puts "check_floorplan: chain $index mixes clocks {$domains}"
    incr chain_problems
    continue
  }
  if {$last ne "" && [first_stage $last]} {
    puts "check_floorplan: chain $index ends on the synchronizer first stage [$last getName]"
    incr chain_problems
  }
  dict lappend chain_lengths [lindex $domains 0] $length
  puts "check_floorplan: chain $index on [lindex $domains 0], $length flops"
}
verdict [expr {$chain_problems == 0}] "every chain runs from scan_in to scan_out in one clock domain, ending on no synchronizer first stage"

set unchained 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [[$inst getMaster] isSequential] && ![dict exists $on_chain [$inst getName]]} {
    incr unchained
  }
}
verdict [expr {$unchained == 0}] "every scan flop is on a chain ($unchained left out)"

dict for {port count} $scan_chains {
  set lengths {}
  if {[dict exists $chain_lengths $port]} {
    set lengths [dict get $chain_lengths $port]
  }
  verdict [expr {[llength $lengths] == $count}] "$port has $count chains ([llength $lengths])"
  if {[llength $lengths] > 1} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= 2}] "$port chains are balanced (lengths $lengths)"
  }
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  error "check_floorplan: $failed items failed"
}
