# One round of repair after routing: ECO_ROUND names the round, and the round reads the routed layout
# (the previous round's, or the flow's for the first) and writes 5_4_eco_ROUND.odb.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
if {$round == 1} {
    set layout_in 5_3_fillcell.odb
    set sdc_in 5_1_grt.sdc
} else {
    set layout_in 5_4_eco_[expr {$round - 1}].odb
    set sdc_in 5_4_eco_[expr {$round - 1}].sdc
}
load_design $layout_in $sdc_in
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Fillers come out before the first parasitics estimate. A round connects its fillers to the rails, and
# removing them after the estimate left nets marked stale, so the next round's repair stopped on
# EST-0104 (runs F14a and F15, round 2). Fillers carry no signal wire, so the extraction is the same.
remove_fillers

set block [ord::get_db_block]
set clock_net_names {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_net_names [$net getName] 1
}
set started [clock seconds]
set lap_start $started
set laps {}
set figures {}
set cell_changes {}

# PROCEDURES
proc lap {step} {
    global lap_start laps
    set now [clock seconds]
    lappend laps [format "%-24s %6.1f min" $step [expr {($now - $lap_start) / 60.0}]]
    set lap_start $now
}

# Port delays follow the clock arrivals, so the SDC is read again on each new set of parasitics. The
# placement estimate goes first and the extraction over it, so that the nets that the repair makes get
# the estimate: setting the estimate's source alone stops the resizer with EST-0104 on a layout whose
# nets an earlier repair had made (run F14, second round in one session).
proc extract {stem} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/$stem.spef
    write_spef $spef
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    source $::env(TIMING_SDC)
    foreach sdc $::env(ECO_EXTRA_SDC) {
        source $sdc
    }
    set_propagated_clock [all_clocks]
}

proc count_violators {corner check} {
    set file $::env(OBJECTS_DIR)/5_4_eco_violators.rpt
    set format [expr {$check in {-max_slew -max_capacitance} ? "slack_only" : "end"}]
    report_check_types $check -violators -scenes $corner -digits 1 -no_line_splits -format $format > $file
    set count 0
    set worst 0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)$} $line -> value]} {
            incr count
            set worst [expr {max($worst, $value)}]
        }
    }
    close $handle
    file delete $file
    return [list $count $worst]
}

# Figures of one point of the stage; returns the number of setup, hold, slew and capacitance misses.
proc record_figures {point} {
    global figures
    set misses 0
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach {side check name} {max -max_delay setup min -min_delay hold} {
            lassign [count_violators $corner $check] failing
            incr misses $failing
            lappend figures [format "%-30s %-5s %-6s worst %8s ps  TNS %10s ps  failing %5d" $point $corner $name \
                [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
                [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1] $failing]
        }
        lassign [count_violators $corner -max_slew] pins worst
        lassign [count_violators $corner -max_capacitance] cap_pins
        incr misses [expr {$pins + $cap_pins}]
        lappend figures [format "%-30s %-5s slew   pins over the limit %5d  worst %s ps; capacitance pins over %d" \
            $point $corner $pins [expr {$pins ? $worst : "-"}] $cap_pins]
    }
    puts [join [lrange $figures end-5 end] \n]
    return $misses
}

proc inventory {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [$master getName]
    }
    return $cells
}

proc record_cells {step before after} {
    global cell_changes
    set added {}
    set resized 0
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            dict incr added $master
        } elseif {[dict get $before $name] ne $master} {
            incr resized
        }
    }
    set removed 0
    dict for {name master} $before {
        if {![dict exists $after $name]} {
            incr removed
        }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $added]]
    lappend cell_changes [format "%-14s added %5d  resized %5d  removed %4d" $step $total $resized $removed]
    foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $added] {
        lappend cell_changes [format "%-14s   %-24s %5d" "" $master $count]
    }
}

proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set members {}
        foreach iterm [$net getITerms] {
            lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend members b[$bterm getId]
        }
        dict set signatures [$net getName] [lsort $members]
    }
    return $signatures
}

proc estimate_changed_nets {nets_routed} {
    dict for {name members} [net_signatures] {
        if {![dict exists $nets_routed $name] || [dict get $nets_routed $name] ne $members} {
            est::estimate_parasitic_net [sta::find_net $name]
        }
    }
    sta::delays_invalid
}

# ROUND
# A round extracts the layout, repairs slew, capacitance, setup and hold on the extracted parasitics,
# places the changed cells and routes the block again, every unchanged net along its old guides. Nets
# that the repair made are only estimated until the next round extracts them (trial E7: a buffer that
# the repair placed on its Steiner estimate drove 66.3 fF once routed, and its far loads saw 747 ps of
# slew), which is why there is more than one round. A round that finds nothing to repair writes the
# layout as it found it.
define_process_corner -ext_model_index 0 X
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_${round}_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set global_route_args $::env(GLOBAL_ROUTE_ARGS)
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
    lappend global_route_args -resistance_aware
}
set round_summary {}
set drc_markers 0
set repaired 0

extract 5_4_eco_$round
set misses [record_figures [expr {$round == 1 ? "routed" : "after round [expr {$round - 1}]"}]]
lap "extraction"
if {$misses > 0} {
    set repaired 1

    set cells_routed [inventory]
    set nets_routed [net_signatures]
    set status {}
    foreach inst [$block getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
    }

    # REPAIR
    # Nets keep their extracted parasitics; nets made by the resizer get the placement estimate until
    # they are routed and extracted again.

    # The resizer finds slew misses on the extracted parasitics but places repeaters on its Steiner
    # estimate, which reads some routed nets far short (net15513 of run F2: 50 fF extracted, 14 fF
    # estimated). Repair runs again with the estimate's wire resistance and capacitance scaled up, so it
    # buffers what is left. A net keeps the estimate made when the repair changed it, and setting the
    # wire RC does not estimate it again, so every net that differs from the routed layout is estimated
    # anew before each pass. On run F28's final layout a load of net32865 read 119 ps on the estimate,
    # still 119 ps after the wire RC was set three times higher and a pass ran, and 831 ps at that RC once
    # the nets were estimated again.
    set cells_step [inventory]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
    set rc_file $::env(PLATFORM_DIR)/setRC.tcl
    if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
        set rc_file $::env(LAYER_PARASITICS_FILE)
    }
    set handle [open $rc_file]
    set found [regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $handle] -> resistance capacitance]
    close $handle
    if {!$found} {
        error "No signal wire estimate in $rc_file"
    }
    foreach scale $::env(ECO_WIRE_RC_SCALES) {
        set_wire_rc -signal -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
        estimate_changed_nets $nets_routed
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
    }
    source $rc_file
    estimate_changed_nets $nets_routed
    set cells_now [inventory]
    record_cells "slew" $cells_step $cells_now
    lap "slew repair"

    set cells_step $cells_now
    repair_timing_helper -setup -max_iterations $::env(ECO_SETUP_MAX_ITERATIONS)
    set cells_now [inventory]
    record_cells "setup" $cells_step $cells_now
    lap "setup repair"

    set cells_step $cells_now
    set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
    repair_timing_helper -hold
    set cells_now [inventory]
    record_cells "hold" $cells_step $cells_now
    lap "hold repair"
    record_figures "round $round, repaired, estimated"

    # PLACEMENT OF CHANGED CELLS
    # Every cell that kept its footprint is locked, so only new and resized cells move. A Vt swap keeps
    # the cell's layout and pins, so it stays in place with its wires.
    set changed_cells {}
    set vt_swaps 0
    dict for {name master} $cells_now {
        set routed_master [expr {[dict exists $cells_routed $name] ? [dict get $cells_routed $name] : ""}]
        if {$routed_master ne $master && [regsub {_[A-Z]+$} $routed_master ""] eq [regsub {_[A-Z]+$} $master ""]
                && [[[ord::get_db] findMaster $routed_master] getWidth] == [[[ord::get_db] findMaster $master] getWidth]} {
            incr vt_swaps
            set routed_master $master
        }
        if {$routed_master ne $master} {
            lappend changed_cells $name
        } else {
            set inst [$block findInst $name]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $status $name]
        }
    }
    check_placement -verbose
    lap "placement"

    # ROUTING AGAIN
    # Every net that the repair left alone keeps the guides of its last route, the clock nets among them,
    # so that its new route follows the old one. A new global route gives guides to the changed nets, and
    # the unchanged nets' guides are then put back. Every wire is removed and the router routes the whole
    # block along the guides. Kept wires fail: in trial X1 (run F13's layout) the unchanged nets kept
    # their wires, and the router's first pass had grown to 3.5 million markers at 90% when it was
    # stopped; on run F2's layout a kept wire that joins a scan flop's or a clock gate's M2 strap away from
    # the pin's access points stopped the router with DRT-1231. Run E4 took a new global route for every
    # net: the clock's and the unchanged nets' new routes lost 59.8 ps of setup and 24.9 ps of fast hold.
    # An incremental global route does not serve either: started after the repair it gave no guides to the
    # nets that the repair made (run E5), and the installed router stops on incremental reroutes after
    # resistance-aware routes (GRT-0183, runs F12 to F12c).
    set rerouted {}
    dict for {name members} [net_signatures] {
        if {![dict exists $nets_routed $name] || [dict get $nets_routed $name] ne $members} {
            dict set rerouted $name 1
        }
    }
    foreach name $changed_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set rerouted [$net getName] 1
            }
        }
    }
    set clock_nets 0
    foreach name [dict keys $rerouted] {
        if {[dict exists $clock_net_names $name]} {
            incr clock_nets
        }
    }
    if {$clock_nets > 0} {
        utl::warn FLW 960 "$clock_nets clock nets changed by the ECO"
    }

    set kept_guides {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set kept_guides [$net getName] $guides
    }

    set removed_wires 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr removed_wires
    }
    utl::info FLW 961 "Round $round: [llength $changed_cells] cells changed, $vt_swaps Vt swaps kept in place,\
        [dict size $rerouted] nets changed, $removed_wires wires removed for routing again"
    lappend round_summary [format "round %d: %d cells changed, %d Vt swaps kept in place, %d nets changed (%d clock nets), %d wires removed for routing again" \
        $round [llength $changed_cells] $vt_swaps [dict size $rerouted] $clock_nets $removed_wires]

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route {*}$global_route_args -congestion_report_file $::env(REPORTS_DIR)/congestion_5_4_eco_$round.rpt

    dict for {name guides} $kept_guides {
        set net [$block findNet $name]
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer x_min y_min x_max y_max congested jumper to_term
            odb::Rect guide_box $x_min $y_min $x_max $y_max
            set restored [odb::dbGuide_create $net $layer $via_layer guide_box $congested]
            rename guide_box ""
            $restored setIsJumper $jumper
            $restored setIsConnectedToTerm $to_term
        }
    }
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided] > 0} {
        utl::error FLW 965 "[llength $unguided] nets have no global route guides, among them [lrange $unguided 0 9]"
    }
    lap "global route"

    # New cells' supply pins are connected before routing, or the router sees them open on the rails.
    global_connect
    detailed_route {*}$route_args
    set antenna_rounds 0
    if {[repair_antennas]} {
        detailed_route {*}$route_args
    }
    while {[check_antennas] && [incr antenna_rounds] < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
    }
    lap "detailed route"

    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    if {![design_is_routed]} {
        set unrouted {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend unrouted "[$net getName] ([llength [$net getGuides]] guides)"
            }
        }
        orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$round-failed.odb
        utl::error FLW 966 "[llength $unrouted] nets are unrouted, among them [lrange $unrouted 0 9]"
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${round}_antennas.log
    set drc_markers 0
    set handle [open $::env(REPORTS_DIR)/5_4_eco_${round}_drc.rpt]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr drc_markers
        }
    }
    close $handle
    lappend round_summary [format "round %d: detailed route ended with %d violations" $round $drc_markers]
    lap "fill and checks"
}

# REPORT
set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
set report $::env(REPORTS_DIR)/5_4_eco_$round.rpt
set handle [open $report w]
puts $handle "Round $round of the repair after routing. Timing on extracted parasitics, except after repair where the nets"
puts $handle "that the repair made are estimated; the layout that the round writes is extracted by the next round or the final report.\n"
puts $handle [join $figures \n]
if {$repaired} {
    puts $handle "\nCells\n"
    puts $handle [join $cell_changes \n]
    puts $handle ""
    puts $handle [join $round_summary \n]
} else {
    puts $handle "\nNothing to repair: the layout is written as it was read."
}
puts $handle "\nTimes\n"
puts $handle [join $laps \n]
puts $handle [format "%-24s %6.1f min" total [expr {([clock seconds] - $started) / 60.0}]]
puts $handle [format "Peak memory %.1f GB" [expr {$peak / 1048576.0}]]
close $handle
utl::info FLW 963 "ECO report in $report"

# The round changes no constraint, so it passes on the SDC that it read. Written from this session, the
# SDC carried the repair's shift-mode hold reference on the register inputs, and the next round, which
# loads it and then reads the constraints again, stopped with a segmentation fault in the timer (run F15).
file copy -force $::env(RESULTS_DIR)/$sdc_in $::env(RESULTS_DIR)/5_4_eco_$round.sdc
if {$repaired} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$round.odb
} else {
    # The extraction rewrites the wires of the database in memory (run F17), so a round with nothing to
    # repair passes on the layout file that it read.
    file copy -force $::env(RESULTS_DIR)/$layout_in $::env(RESULTS_DIR)/5_4_eco_$round.odb
}
