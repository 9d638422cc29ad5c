# PLACEMENT TIMING REPORT
# Worst slack and TNS at the slow corner after detailed placement, with the worst paths of each class.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set srams [get_cells -filter "ref_name =~ fakeram*"]
group_path -name sram_out -from $srams
group_path -name sram_in -to $srams
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name register -from [all_registers] -to [all_registers]

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set handle [open $report w]
puts $handle "worst setup slack (slow): [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 1] ps"
puts $handle "setup TNS (slow): [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] 1] ps"
puts $handle "worst hold slack (fast): [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 1] ps"
close $handle

report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 50 -format end >> $report
utl::info FLW 960 "Timing report in $report"
