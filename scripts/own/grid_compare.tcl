# Power grid against its frozen start

set start_path $::env(OWN_GRID_START)
set layout_path $::env(OWN_GRID_LAYOUT)
set layers $::env(OWN_GRID_LAYERS)
puts "grid_compare: special wires of $layout_path against $start_path"
puts "grid_compare: layers $layers and every via that reaches them"

# List every special shape of the supply nets, one line each
# A via is kept when its top or bottom layer is compared, so the stacks under
# the straps are held along with them.
proc grid_shapes {path layers} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "grid_compare: $path holds no design"
  }
  set shapes {}
  foreach net [[$chip getBlock] getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set box "[$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
        set type [$sbox getWireShapeType]
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          if {$bottom ni $layers && $top ni $layers} continue
          lappend shapes "$name via:$top [$via getName] $type $box"
        } else {
          set layer [[$sbox getTechLayer] getName]
          if {$layer ni $layers} continue
          lappend shapes "$name $layer $type $box"
        }
      }
    }
  }
  odb::dbDatabase_destroy $db
  return $shapes
}

# Count shapes by net and layer
proc shape_counts {shapes} {
  set counts [dict create]
  foreach shape $shapes {
    dict incr counts [lrange $shape 0 1]
  }
  return $counts
}

# Read both grids
set start [grid_shapes $start_path $layers]
set layout [grid_shapes $layout_path $layers]
set start_counts [shape_counts $start]
set layout_counts [shape_counts $layout]
foreach key [lsort [dict keys [dict merge $start_counts $layout_counts]]] {
  set before [expr {[dict exists $start_counts $key] ? [dict get $start_counts $key] : 0}]
  set after [expr {[dict exists $layout_counts $key] ? [dict get $layout_counts $key] : 0}]
  puts [format "grid_compare: %-24s start %6d layout %6d" $key $before $after]
}

# Stop on a start database without straps, so that two empty grids never pass
set failed 0
foreach layer $layers {
  if {[llength [lsearch -all -index 1 $start $layer]] == 0} {
    puts "grid_compare: the start database has no $layer shape"
    set failed 1
  }
}

# Match shapes one for one, duplicates included
foreach shape $start {
  incr count($shape)
}
foreach shape $layout {
  incr count($shape) -1
}
set missing {}
set added {}
foreach shape [lsort [array names count]] {
  for {set n $count($shape)} {$n > 0} {incr n -1} {
    lappend missing $shape
  }
  for {set n $count($shape)} {$n < 0} {incr n} {
    lappend added $shape
  }
}

# Report the first differences of each kind
foreach shape [lrange $missing 0 19] {
  puts "grid_compare: only in start:  $shape"
}
foreach shape [lrange $added 0 19] {
  puts "grid_compare: only in layout: $shape"
}
puts "grid_compare: [llength $start] shapes in start, [llength $layout] in layout,\
  [llength $missing] only in start, [llength $added] only in layout"
if {[llength $missing] > 0 || [llength $added] > 0} {
  set failed 1
}

if {$failed} {
  puts "grid_compare: FAIL"
  exit 1
}
puts "grid_compare: PASS"
