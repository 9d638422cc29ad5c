# Threshold-voltage swaps on the routed layout: a swap keeps the cell's footprint and pins, so every wire
# stays as routed and the timing after the stage is the timing that the swaps were chosen on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_$::env(ECO_ROUNDS).odb 5_4_eco_$::env(ECO_ROUNDS).sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set started [clock seconds]

# Fillers come out before the extraction, as in the repair rounds, and go back in the same gaps at the end.
remove_fillers

# EXTRACTION
# The extraction goes over a placement estimate of every net, as in the repair rounds (EST-0104).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_5_eco_vt.spef
write_spef $spef
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

proc masters {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

proc slew_violators {corner} {
    set file $::env(OBJECTS_DIR)/5_5_eco_vt_slew.rpt
    report_check_types -max_slew -violators -scenes $corner -digits 1 -no_line_splits > $file
    set pins {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string match "*(VIOLATED)" $line]} {
            lappend pins [lindex [split [string trim $line]] 0]
        }
    }
    close $handle
    file delete $file
    return $pins
}

proc figures {point} {
    set lines {}
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach {side name} {max setup min hold} {
            lappend lines [format "%-12s %-5s %-6s worst %8s ps  TNS %10s ps" $point $corner $name \
                [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
                [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
        }
        lappend lines [format "%-12s %-5s slew   pins over the limit %d" $point $corner [llength [slew_violators $corner]]]
    }
    puts [join $lines \n]
    return $lines
}

set report_lines [figures "routed"]
set before [masters]

# SWAPS FOR SETUP
# Every cell of the data path of a failing endpoint's worst path is swapped to its fastest Vt, and the
# paths are read again, for a few passes. The clock path is left alone. The resizer's own Vt swaps
# stopped on EST-0104 or with a segmentation fault on run F14's round-1 layout.
proc swap_to_fastest {inst} {
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
        return 0
    }
    if {[get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq ""} {
        return 0
    }
    replace_cell $inst ${base}_ASAP7_75t_SL
    return 1
}

set setup_swaps 0
for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_register_clock]} break
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst ne ""} {
                incr swapped [swap_to_fastest $inst]
            }
        }
    }
    incr setup_swaps $swapped
    lappend report_lines "setup pass $pass: $swapped cells swapped"
    if {$swapped == 0} break
}

# SWAPS FOR SLEW
# A driver that misses the slew limit at one of its loads is swapped to its fastest Vt.
set slew_swaps 0
set unread 0
foreach corner $::env(CORNERS) {
    foreach name [slew_violators $corner] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            incr unread
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            incr slew_swaps [swap_to_fastest [get_cells -of_objects $driver]]
        }
    }
}
if {$unread > 0} {
    utl::error FLW 972 "$unread slew report lines name no pin"
}
lappend report_lines "drivers swapped for slew: $slew_swaps"

# Every change must be a Vt swap of the same footprint, or the wires would no longer meet the pins.
set after [masters]
set swaps 0
dict for {name master} $after {
    set old [dict get $before $name]
    if {$old eq $master} continue
    set old_master [[ord::get_db] findMaster $old]
    set new_master [[ord::get_db] findMaster $master]
    if {[regsub {_[A-Z]+$} $old ""] ne [regsub {_[A-Z]+$} $master ""]
            || [$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
        utl::error FLW 970 "$name changed from $old to $master, which is not a Vt swap of the same footprint"
    }
    incr swaps
}
if {[dict size $after] != [dict size $before]} {
    utl::error FLW 971 "The stage added or removed cells ([dict size $before] before, [dict size $after] after)"
}
lappend report_lines "cells swapped in all: $swaps"
lappend report_lines {*}[figures "swapped"]

set handle [open $::env(REPORTS_DIR)/5_5_eco_vt.rpt w]
puts $handle "Vt swaps on the routed layout, timed on its extraction.\n"
puts $handle [join $report_lines \n]
puts $handle [format "\ntotal %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
close $handle

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

file copy -force $::env(RESULTS_DIR)/5_4_eco_$::env(ECO_ROUNDS).sdc $::env(RESULTS_DIR)/5_5_eco_vt.sdc
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_vt.odb
