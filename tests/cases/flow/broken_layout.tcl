# Placed design with an illegal macro, an open supply and a broken chain

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Move one burst buffer 1 nm off the grid and leave it unfixed
set macro [$block findInst u_burst1.u_macro]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 1}] $y
puts "broken_layout: [$macro getName] moved 1 nm east and unfixed"

# Drop the connection rule of the SRAM array supply and open those pins
clear_global_connect
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
set opened 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm VDDARRAY!]
  if {$pin ne "NULL"} {
    $pin disconnect
    incr opened
  }
}
puts "broken_layout: $opened VDDARRAY! pins opened without a rule"

# Cut chain 0 behind its first flop
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  error "broken_layout: no scan data input on [$net getName]"
}
set first [[scan_load [[$block findBTerm "scan_in\[0\]"] getNet]] getInst]
set second [scan_load [[$first findITerm Q] getNet]]
$second disconnect
puts "broken_layout: scan data input of [[$second getInst] getName] cut from [$first getName]"

source scripts/check_floorplan.tcl
