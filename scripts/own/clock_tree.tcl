# Clock tree skew and insertion delay

set corner $::env(OWN_CORNER)
set mode $::env(OWN_MODE)
set label "$mode $corner"
puts "clock_tree: $label, $::env(OWN_DB)"

proc fail {message} {
  puts "clock_tree: $message"
  puts "clock_tree: $::label FAIL"
  exit 1
}

if {![file exists $::env(OWN_DB)]} {
  fail "database missing: $::env(OWN_DB)"
}
read_db $::env(OWN_DB)

# Read this corner's Liberty alone
# With both corners loaded in one session, the fast corner reads slow delays
# on part of the tree, so every corner gets a session of its own.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach name $::env(OWN_SRAM_NAMES) {
  read_liberty $kit/sg13g2_sram/lib/${name}_$sram_corner.lib
}

# Annotate parasitics
set block [ord::get_db_block]
if {[info exists ::env(OWN_SPEF_DIR)] && $::env(OWN_SPEF_DIR) ne ""} {
  set spef $::env(OWN_SPEF_DIR)/$corner.spef
  if {![file exists $spef]} {
    fail "parasitics missing: $spef"
  }
  read_spef $spef
  set source "SPEF $spef"
} elseif {[$block designIsRouted 0]} {
  # Scale the flow's rules as the flow's extraction does
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set factor [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  set source "extraction of the routed wires"
} elseif {[info exists ::env(OWN_ALLOW_ESTIMATE)] && $::env(OWN_ALLOW_ESTIMATE) eq "1"} {
  # Estimate clock wires on Metal4, as the flow does before routing
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set source "placement estimate"
} else {
  fail "the database has no routing and no SPEF is given"
}
puts "clock_tree: $label parasitics from $source"

foreach sdc $::env(OWN_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Report each clock at its registers' clock pins
# The late arrival of the rising edge is read, since every register of the
# design takes that edge. SRAM clock pins are led on purpose and are listed
# apart, so they stay out of the skew.
set reported {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set macro_arrivals {}
  foreach pin [all_registers -clock_pins -clock $name] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      fail "$name has no arrival at [get_full_name $pin]"
    }
    if {[string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      # Take only the macro ports that this clock reaches, since a two-port
      # macro lists both of its clock pins under each clock.
      foreach pin_clock [get_property $pin clocks] {
        if {[get_name $pin_clock] eq $name} {
          lappend macro_arrivals $arrival
        }
      }
    } else {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $arrivals] == 0} {
    fail "no register found for $name"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  puts [format "clock_tree: %s %s %d registers, insertion delay min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    $label $name [llength $arrivals] $earliest $mean $latest [expr {$latest - $earliest}]]
  puts "clock_tree: $label $name earliest $earliest_pin, latest $latest_pin"
  if {[llength $macro_arrivals] > 0} {
    set macro_arrivals [lsort -real $macro_arrivals]
    puts [format "clock_tree: %s %s %d SRAM clock pins at %.3f to %.3f ns" \
      $label $name [llength $macro_arrivals] [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
  }
  lappend reported $name
}

# Check that every expected clock has its section
foreach name $::env(OWN_CLOCK_NAMES) {
  if {[lsearch -exact $reported $name] < 0} {
    fail "no section for $name, which the $mode constraints do not define"
  }
}
puts "clock_tree: $label PASS"
