# GLOBAL ROUTE REPORT
# Setup and hold on global-route parasitics. The report is written in the routing session, since a later
# session cannot estimate parasitics from the guides (GRT-0008); both corners are loaded here.
set report $::env(REPORTS_DIR)/5_global_route_timing.rpt
set handle [open $report w]
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
        puts $handle [format "%s %s: worst %s ps, TNS %s ps" $corner $name \
            [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
            [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
    }
}
foreach {side name} {max setup min hold} {
    puts $handle "failing $name endpoints, both corners: [sta::endpoint_violation_count $side]"
}
close $handle

foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $report
}
utl::info FLW 975 "Global route timing in $report"
