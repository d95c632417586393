# Scan chain joined across clocks

# Hang chain 7 (bus_clk) behind chain 6 (fe_clk), so that chain 6 mixes
# clocks and ends nowhere, and scan_in[7] reaches no flop.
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
set fe_out [[$block findBTerm "scan_out\[6\]"] getNet]
set fe_last $fe_out
set low [odb::dbNet_create $block case_scan_out_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_scan_out_tie]
[$tie findITerm L_LO] connect $low

# Tie scan_out[6] low behind its output buffer, or at the port
set buffered 0
foreach iterm [$fe_out getITerms] {
  if {[$iterm isOutputSignal]} {
    set input [[$iterm getInst] findITerm A]
    set fe_last [$input getNet]
    $input disconnect
    $input connect $low
    set buffered 1
  }
}
if {!$buffered} {
  set port [$block findBTerm "scan_out\[6\]"]
  $port disconnect
  $port connect $low
}

# Move the first scan input of chain 7 onto the end of chain 6
set bus_first [scan_input [[$block findBTerm "scan_in\[7\]"] getNet]]
if {$bus_first eq ""} {
  error "scan_mixed_clock: scan_in\[7\] reaches no scan input"
}
$bus_first disconnect
$bus_first connect $fe_last

write_verilog $::env(OWN_NETLIST)
puts "scan_mixed_clock: chain 7 now hangs behind chain 6"
