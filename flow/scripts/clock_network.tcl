# Doline-JD clock network pins

# Collect every pin of a clock network, through buffers and clock gates
proc clock_network_pins {root} {
  set pins {}
  set visited [dict create]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![$iterm isInputSignal]} {
        continue
      }
      foreach output {X GCLK} {
        set next [$inst findITerm $output]
        if {$next ne "NULL" && [$next getNet] ne "NULL" && [$next getNet] ne $net} {
          lappend pins "[$inst getName]/$output"
          lappend queue [$next getNet]
        }
      }
    }
  }
  return $pins
}
