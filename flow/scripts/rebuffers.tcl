# Doline-JD rebuffer chains

# Find rebuffers whose only load is another rebuffer
# Setup repair strings such chains on side paths, all at one spot, and
# legalization and routing then spread them apart: one chain of 40 cells cost
# 4.5 ns on the routed layout (run r12).
proc chained_rebuffers {} {
  set chained {}
  foreach inst [get_cells -quiet rebuffer*] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $loads]]]} {
      lappend chained [get_name $inst]
    }
  }
  return $chained
}

# Remove the chains and report how many cells went
# remove_buffers strips every buffer, the clock tree too, when it is given no
# name, so it runs only with a non-empty list.
proc remove_rebuffer_chains {stage} {
  set chained [chained_rebuffers]
  puts "$stage: [llength $chained] chained rebuffers"
  if {[llength $chained] == 0} {
    return 0
  }
  remove_buffers {*}$chained
  return [llength $chained]
}

# Repair setup, then size and swap again once the chains are gone
proc repair_setup {stage parasitics} {
  repair_timing -setup -skip_last_gasp
  if {[remove_rebuffer_chains $stage] > 0} {
    estimate_parasitics -$parasitics
    repair_timing -setup -skip_last_gasp -skip_buffering
  }
}
