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
