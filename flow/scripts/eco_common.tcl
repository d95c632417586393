# Doline-JD ECO procedures

# Record every cell with its master
proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize only new and resized cells
# Unchanged cells are locked around the legalizer and placed again after it,
# so that only what the round changed can move.
proc legalize_changed {block before} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  return $changed
}

# Clock nets of every port, driven by the given output pins of the tree
proc clock_nets {block patterns} {
  set nets [dict create]
  foreach port {core_clk fe_clk bus_clk} {
    foreach pin_name [clock_network_pins [[$block findBTerm $port] getNet]] {
      foreach pattern $patterns {
        if {[string match $pattern $pin_name]} {
          set net [[$block findITerm $pin_name] getNet]
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

# Count the violations in a detailed-route report
proc route_violations {path} {
  set violations 0
  set report [open $path]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
  return $violations
}

# Record every cell's master and placement
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Lock every placed cell, and place the locked cells again
proc lock_placed {block} {
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_placed {block} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Clock network pins from a root net
source $::env(FLOW_DIR)/scripts/clock_network.tcl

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

# Latest arrival at a pin, rising or falling
proc pin_arrival_max {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Slack of a stage from its report
# The miss is the setup WNS shortfall at the slow corner plus the hold WNS
# shortfalls at both corners.
proc stage_slack {path stage} {
  if {![file exists $path]} {
    error "eco_round: no stage report $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set slack [dict create]
  foreach corner {slow fast} {
    set pattern "report: $stage $corner corner setup WNS (\\S+) ns TNS (\\S+) ns, hold WNS (\\S+) ns"
    if {![regexp $pattern $text -> setup tns hold]} {
      error "eco_round: no $corner corner slack for $stage in $path"
    }
    dict set slack ${corner}_setup $setup
    dict set slack ${corner}_tns $tns
    dict set slack ${corner}_hold $hold
  }
  dict set slack tns [dict get $slack slow_tns]
  dict set slack miss [expr {max(0.0, -[dict get $slack slow_setup]) + max(0.0, -[dict get $slack slow_hold]) \
    + max(0.0, -[dict get $slack fast_hold])}]
  return $slack
}

# A round gains when its miss falls by 5 ps, or stays within 1 ps while the
# setup TNS rises by 0.1 ns
proc round_gained {before after} {
  set miss_before [dict get $before miss]
  set miss_after [dict get $after miss]
  if {$miss_after <= $miss_before - 0.005} {
    return 1
  }
  return [expr {$miss_after <= $miss_before + 0.001 && [dict get $after tns] >= [dict get $before tns] + 0.1}]
}

# Round marks: the database that a round started from, or why it stopped
proc write_mark {path from stop} {
  set stream [open $path w]
  puts $stream [list from $from stop $stop]
  close $stream
}

proc read_mark {path} {
  set stream [open $path]
  set mark [string trim [read $stream]]
  close $stream
  if {[catch {dict get $mark from}] || [catch {dict get $mark stop}]} {
    error "eco_round: $path is not a round mark"
  }
  return $mark
}
