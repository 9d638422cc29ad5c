# FINAL TIMING BY CLASS
# Worst setup (slow corner) or hold (fast corner) paths of each class on the final database with its
# extracted parasitics, in the functional mode. One corner a session: with two loaded, generated clocks'
# latencies mix. This report only sorts paths into classes for the run records; the sign-off command
# judges slack.
set root [file normalize [file join [file dirname [info script]] ..]]
set corner [lindex $::env(CORNERS) 0]
set side [expr {$corner eq "slow" ? "max" : "min"}]

suppress_message STA 1212
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

set srams [get_cells -filter "ref_name =~ fakeram*"]
set ports_in [all_inputs -no_clocks]
set ports_out [all_outputs]
group_path -name sram_out -from $srams
group_path -name sram_in -to $srams
group_path -name input -from $ports_in
group_path -name output -to $ports_out
group_path -name register -from [all_registers] -to [all_registers]

set report $::env(FINAL_REPORT)
set handle [open $report w]
puts $handle "corner $corner, [expr {$side eq "max" ? "setup" : "hold"}], func mode, parasitics from $::env(FINAL_SPEF)"
puts $handle "worst slack: [sta::format_time [sta::worst_slack_cmd $side] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd $side] 1] ps, failing endpoints [sta::endpoint_violation_count $side]"
close $handle
report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
puts "final timing report in $report"
