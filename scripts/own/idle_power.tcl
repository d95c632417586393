# Standard-cell power of one activity file

set run $::env(OWN_RUN)
puts "idle_power: $run activity $::env(OWN_SAIF) on $::env(OWN_DB)"
read_db $::env(OWN_DB)

# Read the typical corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach name $::env(OWN_SRAM_NAMES) {
  read_liberty $kit/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
}
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

# Annotate parasitics
if {[info exists ::env(OWN_SPEF_DIR)] && $::env(OWN_SPEF_DIR) ne ""} {
  set spef $::env(OWN_SPEF_DIR)/typ.spef
  if {![file exists $spef]} {
    puts "idle_power: parasitics missing: $spef"
    exit 1
  }
  read_spef $spef
  puts "idle_power: parasitics from $spef"
} elseif {[[ord::get_db_block] designIsRouted 0]} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  puts "idle_power: parasitics extracted from the routed wires"
} elseif {[info exists ::env(OWN_ALLOW_ESTIMATE)] && $::env(OWN_ALLOW_ESTIMATE) eq "1"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "idle_power: parasitics estimated from placement, not a routed layout"
} else {
  puts "idle_power: the database has no routing and no SPEF is given"
  exit 1
}

# Read the activity
read_saif -scope $::env(OWN_SCOPE) $::env(OWN_SAIF)
set annotation_file $::env(OWN_OUT)/${run}_annotation.txt
report_activity_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set annotation [read $handle]
close $handle
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
  puts "idle_power: no annotation counts in the activity report"
  exit 1
}

# Find the constant pins behind tie cells
# The simulator folds tie nets away, so they get no activity, although their
# activity is known to be zero. They are left out of the coverage.
proc constant_net {net} {
  global constant_nets
  set name [get_full_name $net]
  if {[dict exists $constant_nets $name]} {
    return [dict get $constant_nets $name]
  }
  dict set constant_nets $name 0
  set result 0
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set instance [get_cells -of_objects $driver]
    set cell [get_property $instance ref_name]
    if {[string match "sg13g2_tie*" $cell]} {
      set result 1
    } elseif {[string match "sg13g2_buf_*" $cell] || [string match "sg13g2_inv_*" $cell]} {
      set input [get_pins -quiet [get_full_name $instance]/A]
      set result [constant_net [get_nets -of_objects $input]]
    }
  }
  dict set constant_nets $name $result
  return $result
}
set constant_nets [dict create]
set constant 0
foreach line [split $annotation "\n"] {
  set pin_name [string trim $line]
  if {![regexp {^\S+/\S+$} $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [constant_net $net]} {
    incr constant
  }
}

# Require the activity of 95% of the pins, as the sign-off power check does
set coverage [expr {100.0 * $annotated / max(1, $annotated + $missing - $constant)}]
puts "idle_power: $annotated pins with activity, $missing without, of which $constant are tied constant"
puts [format "idle_power: activity on %.1f%% of the pins that can switch" $coverage]
if {$coverage < 95.0} {
  puts "idle_power: under 95% of the pins have activity"
  exit 1
}

# Report power and take out the macros
report_power -digits 6 > $::env(OWN_OUT)/${run}_power.txt
set handle [open $::env(OWN_OUT)/${run}_power.txt]
set total ""
set macro ""
set pad ""
set clock ""
while {[gets $handle line] >= 0} {
  puts $line
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
    set total $value
  } elseif {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
    set macro $value
  } elseif {[regexp {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
    set pad $value
  } elseif {[regexp {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
    set clock $value
  }
}
close $handle
if {$total eq "" || $macro eq "" || $pad eq "" || $clock eq ""} {
  puts "idle_power: the power report lacks a Total, Clock, Macro or Pad line"
  exit 1
}
set cells [expr {$total - $macro - $pad}]
puts [format "RESULT %s standard_cell_w %.6e clock_w %.6e macro_w %.6e" $run $cells $clock $macro]
