# Doline-JD pin order

# List the signal pins of each edge
# West and east pins count from south to north, north and south pins from
# west to east, and of two pins at one place the lower layer first. The
# position is the centre of the pin shape in microns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_pins {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } else {
        error "pin_order: pin [$bterm getName] at ($x $y) is on no edge of the die"
      }
      set along [expr {$edge in {west east} ? $y : $x}]
      dict lappend edge_pins $edge [list $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}

# Write them in order
set pin_file [open $pin_order_file w]
puts $pin_file "# doline_jd pin order, written by flow/scripts/pin_order.tcl"
puts $pin_file "# pin edge order layer x_um y_um"
set pin_count 0
foreach edge {west north east south} {
  set order 0
  foreach pin [lsort -real -index 0 [lsort -index 2 [dict get $edge_pins $edge]]] {
    lassign $pin along name layer x y
    incr order
    incr pin_count
    puts $pin_file [format "%s %s %d %s %.3f %.3f" $name $edge $order $layer [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  puts "pin_order: $order pins on the $edge edge"
}
close $pin_file
puts "pin_order: $pin_order_file written, $pin_count pins"
