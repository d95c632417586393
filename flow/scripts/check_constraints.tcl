# Doline-JD constraint checks

# Read the database unless the calling session has loaded it
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
}
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Make every object query that matches nothing an error
# read_sdc runs the file in the sta namespace, so both names are replaced.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::sta::$command ::sta::any_$command
  proc ::sta::$command {args} [string map [list QUERY $command] {
    set found [any_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "constraints: QUERY $args matches nothing"
    }
    return $found
  }]
  catch {rename ::$command {}}
  interp alias {} ::$command {} ::sta::$command
}

# Read one mode as sign-off reads it
set mode $::env(CHECK_MODE)
foreach file $::env(CHECK_SDC) {
  puts "constraints: reading $file for $mode mode"
  if {[catch {read_sdc $file} message]} {
    puts "constraints: FAIL $message"
    error "constraints: $file does not read cleanly in $mode mode"
  }
}

# Check for unconstrained endpoints, unclocked registers and missing port delays
if {![check_setup -verbose]} {
  puts "constraints: FAIL check_setup found problems in $mode mode"
  error "constraints: $mode mode is not fully constrained"
}
puts "constraints: $mode mode is fully constrained"
