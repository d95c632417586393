# Doline-JD checks on the placed design

# Read the placed database once for both checks
read_db $::env(CHECK_DB)

# Hold it to the floorplan and scan targets, then check one mode's constraints
set failures {}
foreach script {scripts/check_floorplan.tcl flow/scripts/check_constraints.tcl} {
  puts "check_placed: running $script"
  if {[catch {source $script} message]} {
    lappend failures $message
  }
}

# Fail on either, after both have run
foreach message $failures {
  puts "check_placed: FAIL $message"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "check_placed: floorplan, scan and $::env(CHECK_MODE) constraints pass"
