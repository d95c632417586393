# Doline-JD scan enable trunk

# Find the scan_en nets above the leaf nets
# A leaf net is one that reaches a scan enable pin or any other load that is
# not a buffer. Antenna diodes are passed over.
proc scan_enable_trunk {} {
  set block [ord::get_db_block]
  set trunk {}
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set next {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master_name]} {
        continue
      }
      if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
        lappend next [[$inst getFirstOutput] getNet]
      } else {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunk [$net getName]
      lappend queue {*}$next
    }
  }
  return $trunk
}

# Repair hold with the scan_en trunk held
# Hold repair puts its delay cell on the first net of a failing path that it
# may buffer. On scan_en that is the port net, so one cell there would delay
# all 21,493 scan enable pins. With the trunk held, the cell goes on the leaf
# net in front of the pins that need it.
proc repair_hold_below_scan_enable_trunk {args} {
  set names [scan_enable_trunk]
  puts "hold: [llength $names] scan_en trunk nets held"
  if {[llength $names] == 0} {
    repair_timing -hold {*}$args
    return
  }
  set trunk [get_nets $names]
  set_dont_touch $trunk
  repair_timing -hold {*}$args
  unset_dont_touch $trunk
}
