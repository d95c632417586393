# Doline-JD lane guides for global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the register and memory ends
# Lane registers carry their lane in the name. Every other register and
# every macro is an end of some other unit.
set lane_count 0
set ends {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_core\.u_mac_array\.g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
    set label $lane
    set lane_count [expr {max($lane_count, $lane + 1)}]
  } else {
    set label other
  }
  lappend ends $inst $label
}
if {$lane_count < 4 || $lane_count > 6} {
  error "lane_guides: found $lane_count MAC lanes, expected four to six"
}

# Give each gate the unit whose registers it feeds
# A gate that feeds one lane alone belongs to that lane. A gate that feeds
# two units is shared and stays outside every guide, and so does all logic
# before it.
proc fan_in {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK GATE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend drivers [$driver getInst]
    }
  }
  return $drivers
}

set queue {}
foreach {inst label} $ends {
  foreach driver [fan_in $inst] {
    lappend queue $driver $label
  }
}
set gate_label [dict create]
while {[llength $queue] > 0} {
  set next {}
  foreach {inst label} $queue {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $gate_label $name]} {
      set old [dict get $gate_label $name]
      if {$old eq $label || $old eq "shared"} {
        continue
      }
      set label shared
    }
    dict set gate_label $name $label
    foreach driver [fan_in $inst] {
      lappend next $driver $label
    }
  }
  set queue $next
}

# Collect each lane's cells and area
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set lane_cells($lane) {}
  set lane_area($lane) 0.0
}
proc add_to_lane {inst lane} {
  global lane_cells lane_area dbu
  set master [$inst getMaster]
  lappend lane_cells($lane) $inst
  set lane_area($lane) [expr {$lane_area($lane) + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
foreach {inst label} $ends {
  if {$label ne "other"} {
    add_to_lane $inst $label
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $gate_label $name]} {
    set label [dict get $gate_label $name]
    if {$label ni {other shared}} {
      add_to_lane $inst $label
    }
  }
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  puts [format "lane_guides: lane %d has %d cells, %.0f um2" $lane [llength $lane_cells($lane)] $lane_area($lane)]
}

# Find the macros that bound the lanes
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set burst_east 0
foreach inst [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] {
  set burst_east [expr {max($burst_east, [[$inst getBBox] xMax])}]
}
set mfsol_west [[[lindex [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] 0] getBBox] xMin]
set pilots_west [[[lindex [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] 0] getBBox] xMin]
set south_top 0
set north_bottom [[$block getCoreArea] yMax]
foreach inst [concat [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]] {
  set box [$inst getBBox]
  if {[$box yMin] == [[$block getCoreArea] yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set burst_east [expr {$burst_east / double($dbu)}]
set mfsol_west [expr {$mfsol_west / double($dbu)}]
set pilots_west [expr {$pilots_west / double($dbu)}]
set south_top [expr {$south_top / double($dbu)}]
set north_bottom [expr {$north_bottom / double($dbu)}]

# Size one square guide per lane
# Each guide holds the largest lane at a fill below the placement density, so
# that the buffers of timing-driven placement still fit.
set lane_fill 0.55
set lane_gap 40.0
set largest 0.0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set largest [expr {max($largest, $lane_area($lane))}]
}
set side [expr {sqrt($largest / $lane_fill)}]

# Arrange the guides in two rows above the south macros
# Lanes 0 and 1 sit above their substitution partners 2 and 3, in the west
# and east columns, and lane 4 takes the north middle. The south middle stays
# open for the array's shared registers and buses. The block is centred on the
# lanes' centre of the floorplan, clear of the burst column.
set columns [expr {$lane_count > 4 ? 3 : 2}]
set block_width [expr {$columns * $side + ($columns - 1) * $lane_gap}]
set block_height [expr {2 * $side + $lane_gap}]
set lane_x [expr {($burst_east + $mfsol_west) / 2}]
set block_x [expr {max($lane_x - $block_width / 2, $burst_east + $min_channel)}]
set block_y [expr {$south_top + $min_channel}]
if {$block_x + $block_width > $pilots_west - $min_channel || $block_y + $block_height > $north_bottom - $min_channel} {
  error "lane_guides: the lane guides do not fit between the macros"
}
set lane_slot [dict create 0 {0 1} 1 {2 1} 2 {0 0} 3 {2 0} 4 {1 1} 5 {1 0}]
if {$columns == 2} {
  set lane_slot [dict create 0 {0 1} 1 {1 1} 2 {0 0} 3 {1 0}]
}

set guides {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [dict get $lane_slot $lane] column row
  set x0 [expr {$block_x + $column * ($side + $lane_gap)}]
  set y0 [expr {$block_y + $row * ($side + $lane_gap)}]
  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x0 + $side) * $dbu)}] [expr {round(($y0 + $side) * $dbu)}]
  set group [odb::dbGroup_create $block lane_$lane]
  $region addGroup $group
  foreach inst $lane_cells($lane) {
    $group addInst $inst
  }
  lappend guides $region $group
  puts [format "lane_guides: lane %d guide %.1f %.1f %.1f %.1f, %.0f%% filled" $lane $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}] \
    [expr {100 * $lane_area($lane) / $side / $side}]]
}
