# Doline-JD scan chains

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
read_db $build/5_1_global_place.odb
set block [ord::get_db_block]

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Group scan flops by clock port
set domains [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  set data_in [$inst findITerm SCD]
  set master [$inst getMaster]
  if {$data_in eq "NULL" || ![$master isSequential]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  dict lappend domains $port $inst
  dict set flops [$inst getName] $port
}

# Follow each synchronizer stage to the flop that it feeds alone
# A first stage must be followed by its second stage, so that its output
# feeds that flop and nothing else, and no chain ends on it.
proc next_stage {inst flops} {
  if {![string match -nocase "*sync*" [$inst getName]]} {
    return ""
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return ""
  }
  set next [[lindex $loads 0] getInst]
  if {![dict exists $flops [$next getName]] || ![string match -nocase "*sync*" [$next getName]]} {
    return ""
  }
  return $next
}

# Stitch each domain by location into its chains
set scan_index 0
set dbu [$block getDbUnitsPerMicron]
set column [expr {round(40.0 * $dbu)}]
foreach {port count} $scan_chains {
  if {![dict exists $domains $port]} {
    error "scan: no scan flops on $port"
  }

  # Build units that keep synchronizer stages together
  set members [dict get $domains $port]
  set followers [dict create]
  set successor [dict create]
  foreach inst $members {
    set next [next_stage $inst $flops]
    if {$next ne "" && [dict get $flops [$next getName]] eq $port} {
      dict set successor [$inst getName] $next
      dict set followers [$next getName] 1
    }
  }
  set units {}
  foreach inst $members {
    if {[dict exists $followers [$inst getName]]} {
      continue
    }
    set unit [list $inst]
    set current $inst
    while {[dict exists $successor [$current getName]]} {
      set current [dict get $successor [$current getName]]
      lappend unit $current
    }
    lassign [[lindex $unit 0] getLocation] x y
    lappend units [list $x $y $unit]
  }

  # Split the domain into chains of equal length, west to east
  set units [lsort -integer -index 0 $units]
  set total [llength $members]
  set chains {}
  set chain {}
  set length 0
  set filled 0
  foreach unit $units {
    lappend chain $unit
    incr length [llength [lindex $unit 2]]
    if {[llength $chains] < $count - 1 && $filled + $length >= ($total * ([llength $chains] + 1)) / $count} {
      lappend chains $chain
      incr filled $length
      set chain {}
      set length 0
    }
  }
  lappend chains $chain

  foreach chain $chains {
    # Order the chain in 40 um columns, up one column and down the next
    set ordered {}
    set columns [dict create]
    foreach unit $chain {
      dict lappend columns [expr {[lindex $unit 0] / $column}] $unit
    }
    set upward 1
    foreach key [lsort -integer [dict keys $columns]] {
      if {$upward} {
        set sorted [lsort -integer -index 1 [dict get $columns $key]]
      } else {
        set sorted [lsort -integer -decreasing -index 1 [dict get $columns $key]]
      }
      foreach unit $sorted {
        lappend ordered {*}[lindex $unit 2]
      }
      set upward [expr {!$upward}]
    }

    # Connect scan_in, each flop's output to the next scan data input, and scan_out
    set scan_in [$block findBTerm "scan_in\[$scan_index\]"]
    set scan_out [$block findBTerm "scan_out\[$scan_index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$scan_index"]
      $scan_in connect $previous
    }
    foreach inst $ordered {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $output connect $previous
      }
    }

    # Move scan_out from its tie cell to the last flop of the chain
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    $scan_out connect $previous
    puts [format "scan: chain %d on %s, %d flops, from %s to %s" $scan_index $port [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    incr scan_index
  }
}

# Check that every scan flop is on a chain
foreach inst [$block getInsts] {
  set data_in [$inst findITerm SCD]
  if {$data_in ne "NULL" && [$data_in getNet] eq "NULL"} {
    error "scan: [$inst getName] is on no chain"
  }
}

write_db $build/5_2_scan_chains.odb
