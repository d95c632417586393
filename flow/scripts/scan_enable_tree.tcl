# Doline-JD scan enable tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable_port [$block findBTerm scan_en]
set scan_enable_fanout 8

# Tell scan enable pins from other loads
proc scan_enable_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "SCE" && ([$master isSequential] || [string match sg13g2_slgcp_* [$master getName]])}]
}

proc repeater_master {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

# Collect the repeaters that drive only scan enable pins and other such repeaters
# A repeater with any other load stays, and so does everything behind it.
set repeaters {}
set frontier [list [$scan_enable_port getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [scan_enable_pin $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {![repeater_master $inst]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    set own 1
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && ![scan_enable_pin $load] && ![repeater_master [$load getInst]]} {
        set own 0
      }
    }
    if {$own && [llength [$output getBTerms]] == 0} {
      lappend repeaters [$inst getName]
      lappend frontier $output
    }
  }
}
puts "scan_enable_tree: [llength $repeaters] repeaters on scan_en removed"

# Remove them, so that every scan enable pin hangs on the port net
# remove_buffers strips every buffer, the clock tree too, when it is given no
# name, so it runs only with a non-empty list.
if {[llength $repeaters] > 0} {
  remove_buffers {*}$repeaters
}
set port_net [$scan_enable_port getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[scan_enable_pin $iterm]} {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm "[[$iterm getInst] getName]/SCE"]
  }
}
set sinks [lsort -index 3 $sinks]
puts "scan_enable_tree: [llength $sinks] scan enable pins on the port net"
if {[llength $sinks] == 0} {
  error "scan_enable_tree: no scan enable pins on scan_en"
}

# Split located loads into groups of at most 8 by recursive bisection
# The cut falls across the longer side of the bounding box, after a whole
# number of full groups, so every group but one holds exactly 8 loads.
proc bisect {items fanout} {
  set count [llength $items]
  if {$count <= $fanout} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set cut [expr {$fanout * (($groups + 1) / 2)}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $fanout] [bisect [lrange $sorted $cut end] $fanout]]
}

# Build the tree level by level from the pins up to the port
# Each group gets a buffer at the centre of its bounding box, sized by the
# half perimeter of that box. The sorts are stable and start from the pins in
# name order, so the tree depends only on the placement.
set level 0
set items $sinks
set buffer_count 0
while {1} {
  set next {}
  set index 0
  foreach group [bisect $items $scan_enable_fanout] {
    set xs {}
    set ys {}
    foreach item $group {
      lappend xs [lindex $item 0]
      lappend ys [lindex $item 1]
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set x [expr {($x_min + $x_max) / 2}]
    set y [expr {($y_min + $y_max) / 2}]
    set span [expr {double($x_max - $x_min + $y_max - $y_min) / $dbu}]
    if {$span < 100.0} {
      set master_name sg13g2_buf_2
    } elseif {$span < 300.0} {
      set master_name sg13g2_buf_4
    } elseif {$span < 800.0} {
      set master_name sg13g2_buf_8
    } else {
      set master_name sg13g2_buf_16
    }

    set name scan_enable_${level}_$index
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A] ${name}_buffer/A]
    incr index
    incr buffer_count
  }
  puts "scan_enable_tree: level $level has $index buffers"
  set items $next
  if {[llength $items] == 1} {
    break
  }
  incr level
}
[lindex $items 0 2] connect $port_net
puts "scan_enable_tree: $buffer_count buffers in [expr {$level + 1}] levels"
