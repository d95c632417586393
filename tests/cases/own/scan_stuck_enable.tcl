# Scan enable tied low on one flop

# Tie the scan enable of the second flop of chain 2 low. The chain still
# traces from scan_in to scan_out, so only the shift simulation finds it.
# Find the scan input that a net reaches, through buffers
proc scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [$master getName]]} {
      set found [scan_input [[[$iterm getInst] findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

read_db $::env(OWN_DB)
set block [ord::get_db_block]
set first_input [scan_input [[$block findBTerm "scan_in\[2\]"] getNet]]
if {$first_input eq ""} {
  error "scan_stuck_enable: scan_in\[2\] reaches no scan input"
}
set first [$first_input getInst]

# Find the flop after the first one
set second_input [scan_input [[$first findITerm Q] getNet]]
if {$second_input eq ""} {
  error "scan_stuck_enable: [$first getName] reaches no scan input"
}
set second [$second_input getInst]

# Drive its scan enable from a new tie-low cell
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_scan_enable_tie]
set low [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L_LO] connect $low
set enable [$second findITerm SCE]
$enable disconnect
$enable connect $low

write_verilog $::env(OWN_NETLIST)
puts "scan_stuck_enable: scan enable of [$second getName] tied low"
