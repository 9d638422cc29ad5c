# Threshold-voltage swaps on the routed layout of the last repair round. A swap keeps the cell's footprint
# and pins, so every wire stays as routed. ECO_VT_STEP names the step:
#   choose-func   times the layout on its extraction with the functional constraints, swaps the data
#                 cells of failing setup paths to SLVT, the drivers of slew misses to SLVT and one cell of
#                 each failing hold path to the next slower Vt, and writes the list of swaps and each
#                 cell's setup slack after them;
#   choose-shift  applies that list, times the layout with the shift-mode constraints and slows one cell
#                 of each failing hold path where both modes leave the setup guard, and adds to the list;
#   apply         reads the routed layout again, changes only the masters that the list names, and writes
#                 the stage's database.
# The extraction rewrites wires in the database it reads (run F17: 68,477 nets changed by loading,
# extracting and writing alone, with 119 wires then missing from the GDS), so the two choosing steps
# write no database, and the apply step, which writes one, does not extract.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_VT_STEP)
set layout_in 5_4_eco_$::env(ECO_ROUNDS)
# The shift step loads the shift-mode constraints alone: sourced over the functional ones that the
# round's SDC holds, they stopped the timer with a segmentation fault (run F18, fourth try).
if {$step eq "choose-shift"} {
    file copy -force $::env(PROJECT_ROOT)/constraints/shift.sdc $::env(RESULTS_DIR)/5_5_eco_vt_shift.sdc
    load_design $layout_in.odb 5_5_eco_vt_shift.sdc
} else {
    load_design $layout_in.odb $layout_in.sdc
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set started [clock seconds]

# The rounds' layouts hold no RVT masters, so hold swaps to RVT need its LEF; its Liberty comes with
# RVT_VIEWS=1.
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $::env(RVT_LEF)
}
if {$step ne "apply" && [get_lib_cells -quiet */BUFx2_ASAP7_75t_R] eq ""} {
    utl::error FLW 969 "No RVT Liberty is loaded (RVT_VIEWS=1 is missing from make's command line)"
}
set swap_file $::env(OBJECTS_DIR)/5_5_eco_vt_swaps.txt
set slack_file $::env(OBJECTS_DIR)/5_5_eco_vt_func_slack.txt
set report_file $::env(REPORTS_DIR)/5_5_eco_vt.rpt

# Vt of a master: R (regular) is the slowest, L (low) faster and SL (super-low) the fastest.
proc vt_parts {master} {
    if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
        return [list $base $vt]
    }
    return {}
}

proc read_swaps {} {
    set swaps {}
    set handle [open $::swap_file]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        # Fields are split at white space: database names carry backslashes, which a Tcl list would read.
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 4} {
            utl::error FLW 973 "Unparsed line in $::swap_file: $line"
        }
        lappend swaps $fields
    }
    close $handle
    return $swaps
}

# Every swap keeps the base cell and its footprint, or the wires would no longer meet the pins.
proc check_swap {name old new} {
    set old_parts [vt_parts $old]
    set new_parts [vt_parts $new]
    set old_master [[ord::get_db] findMaster $old]
    set new_master [[ord::get_db] findMaster $new]
    if {$old_parts eq "" || $new_parts eq "" || [lindex $old_parts 0] ne [lindex $new_parts 0]
            || $old_master eq "NULL" || $new_master eq "NULL"
            || [$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
        utl::error FLW 970 "$name from $old to $new is not a Vt swap of the same footprint"
    }
}

if {$step eq "apply"} {
    # APPLY
    # The masters change in the database alone: no timing, no extraction, no filler change.
    set count 0
    foreach swap [read_swaps] {
        lassign $swap name old new reason
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 974 "$name of the list of swaps is not in the layout"
        }
        set current [[$inst getMaster] getName]
        if {$current ne $old} {
            utl::error FLW 975 "$name is $current in the layout, and the list swaps it from $old"
        }
        check_swap $name $old $new
        if {![$inst swapMaster [[ord::get_db] findMaster $new]]} {
            utl::error FLW 976 "$name could not be swapped to $new"
        }
        incr count
    }
    utl::info FLW 977 "$count Vt swaps applied"
    file copy -force $::env(RESULTS_DIR)/$layout_in.sdc $::env(RESULTS_DIR)/5_5_eco_vt.sdc
    write_db $::env(OBJECTS_DIR)/5_5_eco_vt_unchecked.odb
    exit 0
}

# CHOOSING STEPS
# Fillers come out before the extraction, as in the repair rounds (EST-0104); nothing is written.
remove_fillers
set swaps {}
if {$step eq "choose-shift"} {
    set swaps [read_swaps]
    foreach swap $swaps {
        lassign $swap name old new reason
        check_swap $name $old $new
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $new]]} {
            utl::error FLW 978 "$name of the list of swaps could not be swapped to $new"
        }
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_5_eco_vt_$step.spef
write_spef $spef
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
if {$step eq "choose-func"} {
    set mode func
    source $::env(TIMING_SDC)
} else {
    set mode shift
    source $::env(PROJECT_ROOT)/constraints/shift.sdc
}
set_propagated_clock [all_clocks]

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
            lappend lines [format "%-6s %-14s %-5s %-6s worst %8s ps  TNS %10s ps" $::mode $point $corner $name \
                [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
                [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
        }
        lappend lines [format "%-6s %-14s %-5s slew   pins over the limit %d" $::mode $point $corner [llength [slew_violators $corner]]]
    }
    puts [join $lines \n]
    return $lines
}

# The cell's worst setup slack over its output pins, in ps (a large figure where no path is timed).
proc setup_slack {inst} {
    set worst 1e6
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The cell's master, or nothing for a cell without timing (tap and edge cells, whose library cell reads NULL).
proc master_of {inst} {
    # A macro's cell is found in each corner's library, so the first is read.
    set lib_cell [lindex [get_lib_cells -quiet -of_objects $inst] 0]
    if {$lib_cell eq "" || $lib_cell eq "NULL"} {
        return ""
    }
    return [get_property $lib_cell name]
}

# The database's name of a cell, as the list of swaps gives it (the timer's name leaves out the escapes).
proc db_name {inst} {
    return [[sta::sta_to_db_inst $inst] getName]
}

proc swap {inst new reason} {
    set name [db_name $inst]
    set old [master_of $inst]
    check_swap $name $old $new
    # The swap is made in the database, which the timer follows. In one session of run F18, four hold
    # swaps made with replace_cell were followed by a worst setup slack of -826.8 ps; the same swaps
    # made in the database in another session left it at -5.2 ps.
    [sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster $new]
    lappend ::swaps [list $name $old $new $reason]
}

proc swap_to_fastest {inst reason} {
    set parts [vt_parts [master_of $inst]]
    if {$parts eq "" || [lindex $parts 1] eq "SL"} {
        return 0
    }
    set new [lindex $parts 0]_ASAP7_75t_SL
    if {[get_lib_cells -quiet */$new] eq ""} {
        return 0
    }
    swap $inst $new $reason
    return 1
}

proc slower {inst} {
    set parts [vt_parts [master_of $inst]]
    if {$parts eq ""} {
        return ""
    }
    set next [dict get {SL L L R R {}} [lindex $parts 1]]
    if {$next eq "" || [get_lib_cells -quiet */[lindex $parts 0]_ASAP7_75t_$next] eq ""} {
        return ""
    }
    return [lindex $parts 0]_ASAP7_75t_$next
}

# The data-path cells of the worst path to each endpoint within the margin of failing, as a list per path
# of cell and whether the path leaves the cell by an output pin. Everything is read before any swap,
# since a swap rebuilds the timing graph's edges under the paths found (run F18, first try: an assertion
# in the timer when a path was read after a swap).
proc data_paths {delay margin} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 \
                          -slack_max $margin] {
        set cells {}
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_register_clock]} break
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst ne ""} {
                lappend cells $inst [expr {[get_property $pin direction] eq "output"}]
            }
        }
        lappend paths $cells
    }
    return $paths
}

set func_slack {}
if {$step eq "choose-shift"} {
    set handle [open $slack_file]
    while {[gets $handle line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 2 || ![string is double [lindex $fields 1]]} {
            utl::error FLW 979 "Unparsed line in $slack_file: $line"
        }
        dict set func_slack {*}$fields
    }
    close $handle
}

proc note {line} {
    puts $line
    lappend ::report_lines $line
}

set report_lines [figures "before swaps"]
set swaps_in [llength $swaps]

if {$step eq "choose-func"} {
    # SWAPS FOR SETUP
    # Every data-path cell of a failing endpoint's worst path, or of one within the margin, goes to
    # SLVT, and the paths are read again, for a few passes. The clock path is left alone.
    for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
        set swapped 0
        set names {}
        foreach path [data_paths max $::env(ECO_VT_SETUP_MARGIN)] {
            foreach {inst output} $path {
                dict set names $inst 1
            }
        }
        foreach inst [dict keys $names] {
            incr swapped [swap_to_fastest $inst setup]
        }
        note "setup pass $pass: $swapped cells swapped"
        if {$swapped == 0} break
    }

    # SWAPS FOR SLEW
    # A driver that misses the slew limit at one of its loads goes to SLVT.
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
                incr slew_swaps [swap_to_fastest [get_cells -of_objects $driver] slew]
            }
        }
    }
    if {$unread > 0} {
        utl::error FLW 972 "$unread slew report lines name no pin"
    }
    note "drivers swapped for slew: $slew_swaps"
    lappend report_lines {*}[figures "setup swaps"]
}

# SWAPS FOR HOLD
# On each path that misses hold by less than the margin, the driving cell with the most setup slack
# goes to the next slower Vt, if its setup slack in this mode, and in the functional mode for the shift
# step, is at least the guard. A slower cell delays every path through it, so no hold slack falls.
# The endpoint's own cell is left alone, since a slower flop needs a longer hold.
for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
    set swapped 0
    set unfixed 0
    set chosen {}
    foreach path [data_paths min $::env(ECO_VT_HOLD_MARGIN)] {
        set best ""
        set best_slack -1e6
        foreach {inst output} $path {
            if {!$output || [slower $inst] eq ""} continue
            set slack [setup_slack $inst]
            if {$step eq "choose-shift"} {
                set name [db_name $inst]
                if {![dict exists $func_slack $name]} continue
                set slack [expr {min($slack, [dict get $func_slack $name])}]
            }
            if {$slack >= $::env(ECO_VT_HOLD_SETUP_GUARD) && $slack > $best_slack} {
                set best $inst
                set best_slack $slack
            }
        }
        if {$best eq ""} {
            incr unfixed
        } else {
            dict set chosen $best 1
        }
    }
    foreach inst [dict keys $chosen] {
        swap $inst [slower $inst] hold
        incr swapped
    }
    note "$mode hold pass $pass: $swapped cells slowed, $unfixed paths with no cell to slow"
    if {$swapped == 0} break
}

# SWAPS ON THE CLOCK PATH
# Where no data cell is left to swap, a local clock buffer goes to the next slower Vt: on the capture
# side of a failing setup path, which delays the capture, or on the launch side of a failing hold path,
# which delays the launch. Only buffers that drive at most ECO_VT_CLOCK_FANOUT loads are taken (the
# balance buffers in front of a clock gate), and none above an SRAM's clock pin. A trial swap is kept only
# if the path's slack grows, no clock pin below the buffer arrives later than the block's latest clock
# arrival before the step (so the insertion and the skew cannot grow), every flop below it keeps the setup
# guard on the paths that it launches and the hold margin on the paths that it captures, and the block's
# worst setup and hold slack do not fall; otherwise it is swapped back. Run F18's worst hold path had
# 35 ps between its launch and capture branches in one bank, and its data cells were LVT already.
proc clock_input {inst} {
    set master [master_of $inst]
    if {[string match BUF* $master]} {
        return [get_pins -of_objects $inst -filter "direction == input"]
    }
    return ""
}

proc gate_clock_input {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            return $pin
        }
    }
    return ""
}

proc net_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Local clock buffers above a register clock pin, nearest first.
proc clock_chain {clock_pin} {
    set chain {}
    set pin $clock_pin
    for {set depth 0} {$depth < 6} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set inst [get_cells -of_objects $driver]
        if {[string match ICG* [master_of $inst]]} {
            set pin [gate_clock_input $inst]
            if {$pin eq ""} break
        } elseif {[string match BUF* [master_of $inst]] && [llength [net_loads $driver]] <= $::env(ECO_VT_CLOCK_FANOUT)} {
            lappend chain $inst
            set pin [clock_input $inst]
        } else {
            break
        }
    }
    return $chain
}

# Register clock pins below a clock cell, or nothing if an SRAM's clock pin is among them.
proc clock_sinks {inst} {
    set sinks {}
    set front [get_pins -of_objects $inst -filter "direction == output"]
    while {[llength $front] > 0} {
        set next {}
        foreach pin $front {
            foreach load [net_loads $pin] {
                set cell [get_cells -of_objects $load]
                if {[string match BUF* [master_of $cell]] || [string match ICG* [master_of $cell]]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                } elseif {[get_property $load is_register_clock]} {
                    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                        return {}
                    }
                    lappend sinks $load
                }
            }
        }
        set front $next
    }
    return $sinks
}

proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e6
    }
    return $slack
}

# Whether the flops below a clock cell keep their guards.
proc sinks_keep_guards {sinks latest} {
    foreach clock_pin $sinks {
        if {[get_property $clock_pin arrival_max_rise] > $latest} {
            return 0
        }
        set flop [get_cells -of_objects $clock_pin]
        foreach pin [get_pins -of_objects $flop] {
            if {$pin eq $clock_pin} continue
            if {[get_property $pin direction] eq "output"} {
                if {[pin_slack $pin max] < $::env(ECO_VT_HOLD_SETUP_GUARD)} {
                    return 0
                }
            } elseif {[pin_slack $pin min] < $::env(ECO_VT_HOLD_MARGIN)} {
                return 0
            }
        }
    }
    return 1
}

proc register_clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

if {$step eq "choose-func"} {
    set latest 0
    foreach pin [sta::all_registers -clock_pins] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    note [format "latest clock arrival at a register clock pin: %.1f ps" $latest]
    # Each failing endpoint with its clock pin: the capture flop's for setup, the launch flop's for hold.
    set targets {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        set endpoint [lindex [[$path_end path] pins] 0]
        set clock_pin [register_clock_pin [get_cells -of_objects $endpoint]]
        if {$clock_pin ne ""} {
            lappend targets max $endpoint $clock_pin
        }
    }
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        set pins [[$path_end path] pins]
        set endpoint [lindex $pins 0]
        foreach pin $pins {
            if {[get_property $pin is_register_clock]} {
                lappend targets min $endpoint $pin
                break
            }
        }
    }
    set kept 0
    set tried 0
    foreach {side endpoint clock_pin} $targets {
        foreach inst [clock_chain $clock_pin] {
            if {[pin_slack $endpoint $side] >= 0} break
            set new [slower $inst]
            if {$new eq ""} continue
            set sinks [clock_sinks $inst]
            if {[llength $sinks] == 0} continue
            set old [master_of $inst]
            set before [list [pin_slack $endpoint $side] [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
            set db_inst [sta::sta_to_db_inst $inst]
            $db_inst swapMaster [[ord::get_db] findMaster $new]
            incr tried
            set after [list [pin_slack $endpoint $side] [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
            if {[lindex $after 0] > [lindex $before 0] && [lindex $after 1] >= [lindex $before 1]
                    && [lindex $after 2] >= min([lindex $before 2], 0.0) && [sinks_keep_guards $sinks $latest]} {
                lappend swaps [list [db_name $inst] $old $new clock-[expr {$side eq "max" ? "setup" : "hold"}]]
                incr kept
                note [format "clock swap %s %s -> %s for %s at %s: %.1f -> %.1f ps, %d flops below" [db_name $inst] \
                    $old $new [expr {$side eq "max" ? "setup" : "hold"}] [get_full_name $endpoint] [lindex $before 0] \
                    [lindex $after 0] [llength $sinks]]
            } else {
                $db_inst swapMaster [[ord::get_db] findMaster $old]
            }
        }
    }
    note "clock-path swaps: $tried tried, $kept kept"
}

lappend report_lines {*}[figures "after swaps"]

# LIST AND REPORT
set handle [open $swap_file w]
puts $handle "# Vt swaps on the routed layout, written by flow/eco_vt.tcl: instance, master, new master, reason"
foreach swap $swaps {
    puts $handle [join $swap " "]
}
close $handle

if {$step eq "choose-func"} {
    set handle [open $slack_file w]
    foreach inst [get_cells *] {
        if {[slower $inst] ne ""} {
            puts $handle "[db_name $inst] [setup_slack $inst]"
        }
    }
    close $handle
}

set handle [open $report_file [expr {$step eq "choose-func" ? "w" : "a"}]]
if {$step eq "choose-func"} {
    puts $handle "Vt swaps on the routed layout, timed on its extraction.\n"
}
puts $handle [join $report_lines \n]
puts $handle "[expr {[llength $swaps] - $swaps_in}] swaps chosen in the $mode mode, [llength $swaps] in all"
puts $handle [format "%s step %.1f min\n" $step [expr {([clock seconds] - $started) / 60.0}]]
close $handle
