# Clock-path slew

set corner $::env(OWN_CORNER)
set mode $::env(OWN_MODE)
puts "clock_slew: $mode mode, $corner corner, $::env(OWN_DB)"
read_db $::env(OWN_DB)

# Read the corner's Liberty
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach name $::env(OWN_SRAM_NAMES) {
  read_liberty $kit/sg13g2_sram/lib/${name}_$sram_corner.lib
}

# Record the clock-path limits while the SDC is read
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set value [lindex $args 0]
    set clocks {}
    foreach word [lrange $args 1 end] {
      if {![string match "-*" $word]} {
        foreach clock $word {
          lappend clocks [get_name $clock]
        }
      }
    }
    if {[llength $clocks] == 0} {
      foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
      }
    }
    lappend ::clock_path_limits [list $value $clocks]
  }
  sdc_set_max_transition {*}$args
}
foreach sdc $::env(OWN_SDC) {
  read_sdc $sdc
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# Report which limit binds
if {[llength $clock_path_limits] == 0} {
  puts "clock_slew: the SDC sets no set_max_transition -clock_path, so the Liberty max_transition binds"
} else {
  foreach limit $clock_path_limits {
    puts "clock_slew: the SDC limits the clock-path slew of [join [lindex $limit 1] {, }] to [lindex $limit 0] ns"
  }
}

# Annotate parasitics
set spef ""
if {[info exists ::env(OWN_SPEF_DIR)] && $::env(OWN_SPEF_DIR) ne ""} {
  set spef $::env(OWN_SPEF_DIR)/$corner.spef
  if {![file exists $spef]} {
    puts "clock_slew: parasitics missing: $spef"
    puts "clock_slew: FAIL"
    exit 1
  }
  read_spef $spef
  set source "SPEF $spef"
} elseif {[[ord::get_db_block] designIsRouted 0]} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set source "extraction of the routed wires"
} elseif {[info exists ::env(OWN_ALLOW_ESTIMATE)] && $::env(OWN_ALLOW_ESTIMATE) eq "1"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set source "placement estimate"
} else {
  puts "clock_slew: the database has no routing and no SPEF is given"
  puts "clock_slew: FAIL"
  exit 1
}
puts "clock_slew: parasitics from $source"

# Find the SDC limit of each clock net
# OpenSTA's slew report leaves out the -clock_path limit on these pins, so it
# is applied here to every pin of a net that carries a limited clock.
set nets [sta::find_all_clk_nets]
if {[llength $nets] == 0} {
  puts "clock_slew: no clock nets found"
  puts "clock_slew: FAIL"
  exit 1
}
set net_limit [dict create]
foreach limit $clock_path_limits {
  lassign $limit value clocks
  foreach clock $clocks {
    foreach net [sta::find_clk_nets [get_clocks $clock]] {
      set name [$net getName]
      if {![dict exists $net_limit $name] || [dict get $net_limit $name] > $value} {
        dict set net_limit $name $value
      }
    }
  }
}

# Read every pin of every clock net
set report [file join $::env(OWN_OUT) report_${mode}_$corner.txt]
set output [open $report w]
set pins 0
set over 0
set sdc_pins 0
set worst_slack 1e9
set worst_pin ""
foreach net $nets {
  set name [$net getName]
  set scratch [file join $::env(OWN_OUT) net_${mode}_$corner.txt]
  report_check_types -max_slew -verbose -net $name -max_count 1000000 > $scratch
  set handle [open $scratch]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Pin (\S+)} $line -> pin]} {
      set current $pin
    } elseif {[regexp {^max slew\s+(\S+)} $line -> limit]} {
      set current_limit $limit
    } elseif {[regexp {^slew\s+(\S+)} $line -> slew]} {
      incr pins
      if {[dict exists $net_limit $name] && [dict get $net_limit $name] < $current_limit} {
        set current_limit [dict get $net_limit $name]
        incr sdc_pins
      }
      set slack [expr {$current_limit - $slew}]
      puts $output "$current $name slew $slew limit $current_limit slack $slack"
      if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin "$current (slew $slew ns, limit $current_limit ns)"
      }
      if {$slack < 0} {
        incr over
        if {$over <= 10} {
          puts "clock_slew: over: $current slew $slew ns, limit $current_limit ns"
        }
      }
    }
  }
  close $handle
}
close $output
file delete [file join $::env(OWN_OUT) net_${mode}_$corner.txt]
puts "clock_slew: [llength $nets] clock nets"

# Judge
set result PASS
if {$pins == 0} {
  puts "clock_slew: no slew checks read for the clock nets"
  set result FAIL
} else {
  puts "clock_slew: $pins clock pins, $over over their limit, the SDC limit binds on $sdc_pins"
  puts "clock_slew: worst $worst_pin"
}
if {[llength $clock_path_limits] > 0 && $sdc_pins == 0} {
  puts "clock_slew: the SDC clock-path limit reached no clock pin"
  set result FAIL
}
if {$over > 0} {
  set result FAIL
}
if {$source eq "placement estimate"} {
  puts "clock_slew: slews rest on a placement estimate, not a routed layout"
}
puts "clock_slew: $mode $corner $result"
exit [expr {$result eq "PASS" ? 0 : 1}]
