# Doline-JD stage timing report

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
set stage $::env(REPORT_STAGE)
read_db $build/$stage.odb
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/scripts/timing_setup.tcl
estimate_parasitics -placement

# Setup at the slow corner
set slow [sta::find_scene slow]
set wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
puts [format "report: %s setup WNS %.3f ns TNS %.1f ns at the slow corner" $stage $wns $tns]
report_checks -scenes slow -path_delay max -group_path_count 5 -format end
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 3

# Hold at the fast corner
set fast [sta::find_scene fast]
set hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
puts [format "report: %s hold WNS %.3f ns at the fast corner, before the clock tree" $stage $hold]
report_checks -scenes fast -path_delay min -format end -group_path_count 3

# Constraint coverage
check_setup -verbose
