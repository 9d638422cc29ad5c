# A round of repair after routing that holds the clock tree: ECO_ROUND names the round (2 or later), which
# reads the previous round's layout and writes 5_4_eco_ROUND.odb. It repairs slew, capacitance and hold on
# the extraction of that layout, places the changed cells, and routes every data net and the tree's last
# stage again on a new global route, while every clock net that reaches M5 is held as fixed shapes and
# keeps its wire entry for entry. A round that routes every net again moved the clock tree 8.5 ps later
# on average and failed the clock limits (run F15), and the installed router does not take a kept regular
# wire as joined to its pins (trial X3), so the held nets are made special nets for the routing and given
# their wires back after it.
# ECO_ROUND_STEP names the step:
#   extract  extracts the previous round's layout and writes its SPEF; it writes no database, since the
#            extraction rewrites the wires of the database in memory (run F17).
#   round    reads that layout as written and the SPEF, repairs, places, routes, and writes
#            OBJECTS_DIR/5_4_eco_ROUND_unchecked.odb and the list of changed cells and nets; a compare then
#            passes it on (Makefile).
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_ROUND_STEP)
set round $::env(ECO_ROUND)
set stem 5_4_eco_$round
set layout_in 5_4_eco_[expr {$round - 1}]
set spef $::env(OBJECTS_DIR)/$stem.spef
if {[env_var_exists_and_non_empty ECO_ROUND_SPEF]} {
    set spef $::env(ECO_ROUND_SPEF)
}
load_design $layout_in.odb $layout_in.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    utl::info FLW 970 "Round $round: wrote $spef; no database is written by this step"
    exit 0
}
if {$step ne "round"} {
    utl::error FLW 971 "ECO_ROUND_STEP must be extract or round, not $step"
}

set started [clock seconds]
set lap_start $started
set laps {}
set figures {}
set cell_changes {}
set summary {}

proc lap {name} {
    global lap_start laps
    set now [clock seconds]
    lappend laps [format "%-24s %6.1f min" $name [expr {($now - $lap_start) / 60.0}]]
    set lap_start $now
}

proc count_violators {corner check} {
    set file $::env(OBJECTS_DIR)/${::stem}_violators.rpt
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

proc record_cells {name before after} {
    global cell_changes
    set added {}
    set resized 0
    dict for {inst master} $after {
        if {![dict exists $before $inst]} {
            dict incr added $master
        } elseif {[dict get $before $inst] ne $master} {
            incr resized
        }
    }
    set removed 0
    dict for {inst master} $before {
        if {![dict exists $after $inst]} {
            incr removed
        }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $added]]
    lappend cell_changes [format "%-14s added %5d  resized %5d  removed %4d" $name $total $resized $removed]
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

# PARASITICS
# Fillers come out before the estimate (see the first round). Unchanged nets take the extraction; nets that
# the repair makes take the placement estimate until the next stage extracts them.
set cells_routed [inventory]
set nets_routed [net_signatures]
set status {}
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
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
set clock_net_names {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_net_names [$net getName] 1
}

# HELD PART OF THE TREE
# A clock net with a wire on M5 or above is held. The last stage of the tree, from a balance buffer or a
# gate to its flops on M4 and below, is routed again with the data nets: held, these wires run among the
# cells' pins, and run F22's detailed route fell at half round 1's pace with passes of five minutes on
# one or two threads. F15's full second route moved the clock through the trunk (8.5 ps
# later at the port registers), which stays held.
set held_level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
set held_names {}
set released_clock {}
foreach name [dict keys $clock_net_names] {
    set wire [[$block findNet $name] getWire]
    set top 0
    if {$wire ne "NULL"} {
        set itr [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    set top [expr {max($top, [[$shape getTechLayer] getRoutingLevel])}]
                }
            }
        }
        rename $itr ""
        rename $path ""
        rename $path_shape ""
    }
    if {$top >= $held_level} {
        dict set held_names $name 1
    } else {
        dict set released_clock $name 1
    }
}
record_figures "after round [expr {$round - 1}]"
lap "parasitics"

# REPAIR
# As in the first round: slew first, again with the estimate's wire scaled up, since the resizer places
# repeaters on its Steiner estimate; then setup, and hold to ECO_HOLD_MARGIN.
set cells_step $cells_routed
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
set rc_file $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    set rc_file $::env(LAYER_PARASITICS_FILE)
}
set handle [open $rc_file]
set found [regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $handle] -> resistance capacitance]
close $handle
if {!$found} {
    utl::error FLW 972 "No signal wire estimate in $rc_file"
}
foreach scale $::env(ECO_WIRE_RC_SCALES) {
    set_wire_rc -signal -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
}
source $rc_file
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
record_figures "repaired, estimated"

# PLACEMENT OF CHANGED CELLS
# Every cell that kept its master, or changed only its Vt, is locked, so only new and resized cells move.
set changed_cells {}
set vt_swaps 0
set vt_only {}
dict for {name master} $cells_now {
    set routed_master [expr {[dict exists $cells_routed $name] ? [dict get $cells_routed $name] : ""}]
    if {$routed_master ne $master && [regsub {_[A-Z]+$} $routed_master ""] eq [regsub {_[A-Z]+$} $master ""]
            && [[[ord::get_db] findMaster $routed_master] getWidth] == [[[ord::get_db] findMaster $master] getWidth]} {
        incr vt_swaps
        lappend vt_only $name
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

# CLEAR OF THE CLOCK WIRES
# A changed cell with a signal pin under or beside a clock wire on M1 or M2 can leave the router no way to
# that pin, since the held clock wire cannot move: in run F20, 10 of the 278 changed cells had a pin within
# 40 nm of one, and the detailed route's late passes took about six minutes each in a few clips. Such a
# cell gets a placement blockage over its site and is placed again, with every other cell locked, until no
# changed cell's pin comes within 40 nm of a clock wire; the blockages are then removed.
set clearance 40
set clock_boxes {}
proc clock_box_bins {x_min y_min x_max y_max} {
    set bins {}
    for {set x [expr {$x_min / 1000}]} {$x <= $x_max / 1000} {incr x} {
        for {set y [expr {$y_min / 1000}]} {$y <= $y_max / 1000} {incr y} {
            lappend bins $x,$y
        }
    }
    return $bins
}
foreach name [dict keys $held_names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni {M1 M2}} continue
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            foreach key [clock_box_bins {*}$box] {
                dict lappend clock_boxes $key $box
            }
        }
    }
    rename $itr ""
    rename $path ""
    rename $path_shape ""
}
proc near_clock {inst} {
    global clock_boxes clearance
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x_min [expr {[$pin xMin] - $clearance}]
        set y_min [expr {[$pin yMin] - $clearance}]
        set x_max [expr {[$pin xMax] + $clearance}]
        set y_max [expr {[$pin yMax] + $clearance}]
        foreach key [clock_box_bins $x_min $y_min $x_max $y_max] {
            if {![dict exists $clock_boxes $key]} continue
            foreach box [dict get $clock_boxes $key] {
                lassign $box bx_min by_min bx_max by_max
                if {$x_min < $bx_max && $bx_min < $x_max && $y_min < $by_max && $by_min < $y_max} {
                    return 1
                }
            }
        }
    }
    return 0
}
set blockages {}
set moved_clear {}
for {set pass 1} {$pass <= 10} {incr pass} {
    set near {}
    foreach name $changed_cells {
        if {[near_clock [$block findInst $name]]} {
            lappend near $name
        }
    }
    utl::info FLW 978 "Round $round, clock clearance pass $pass: [llength $near] changed cells with a pin near a clock wire"
    if {[llength $near] == 0} break
    foreach name $near {
        set box [[$block findInst $name] getBBox]
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict set moved_clear $name 1
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $near [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $status $name]
        } elseif {![dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
if {[llength $near] > 0} {
    utl::error FLW 979 "[llength $near] changed cells still have a pin near a clock wire, among them [lrange $near 0 9]"
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
lappend summary [format "round %d: %d changed cells placed again clear of the clock wires" $round [dict size $moved_clear]]
check_placement -verbose
lap "placement"

# NETS TO ROUTE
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
    utl::error FLW 973 "$clock_nets clock nets changed by the repair; the round routes data nets only"
}

# PIN ACCESS
# The router cannot write access points for the pins of a special net: run F25's route, and a trial on the
# flow's gcd design with its clock nets held the same way, stopped in the router's access-point update
# after the last pass (out of memory in F25, a segmentation fault in the trial). The access points are
# therefore found here, before any net is held, and the detailed route takes them as they stand. For the
# unchanged cells they are the first round's, to which the held clock wires were routed.
pin_access
lap "pin access"

# HELD CLOCK NETS
# Every held clock net keeps its wire, and its shapes become the net's special wiring, which the routers
# take as fixed. Every other net is routed again along a new global route. Held to the guides of their
# last route, the unchanged nets left the detailed route of runs F20, F22 and F24 with hundreds of
# violations after ten passes of several minutes, most of them in one spot of the band by bank 3's
# column where the round's new repeaters sit (F24: 325 of 645 after the eighth pass in one 10 um square);
# the flow's own detailed route on a fresh global route fell five times faster by its fifth pass.
set held {}
set held_guides {}
set shapes 0
set removed_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wire [$net getWire]
    if {![dict exists $held_names $name]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed_wires
        }
        dict set rerouted $name 1
        continue
    }
    if {$wire eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    rename $itr ""
    rename $path ""
    rename $path_shape ""
    dict set held_guides $name $guides
    $net clearGuides
    $net setSpecial
    dict set held $name $wire
}
set handle [open $::env(OBJECTS_DIR)/${stem}_changes.txt w]
puts $handle "# Cells and nets that round $round changed or routed again; every other net and cell is as round [expr {$round - 1}] left it."
# A Vt-only change keeps the cell's place, but it is a change of the round all the same (run F27's
# compare failed on 170 unlisted ones).
foreach name [lsort [concat $changed_cells $vt_only]] {
    puts $handle "cell $name"
}
dict for {name master} $cells_routed {
    if {![dict exists $cells_now $name]} {
        puts $handle "cell $name"
    }
}
foreach name [lsort [dict keys $rerouted]] {
    puts $handle "net $name"
}
dict for {name members} $nets_routed {
    if {[$block findNet $name] eq "NULL"} {
        puts $handle "net $name"
    }
}
close $handle
utl::info FLW 974 "Round $round: [llength $changed_cells] cells changed, $vt_swaps Vt-only changes kept in place,\
    [dict size $rerouted] nets to route ($removed_wires wires removed, [dict size $released_clock] of them clock nets on M4 and below),\
    [dict size $held] clock nets held as $shapes fixed shapes"
lappend summary [format "round %d: %d cells changed, %d Vt-only changes kept in place, %d nets routed (%d wires removed, %d clock nets on M4 and below), %d clock nets held (%d shapes)" \
    $round [llength $changed_cells] $vt_swaps [dict size $rerouted] $removed_wires [dict size $released_clock] [dict size $held] $shapes]
lap "clock nets held"

# ROUTING OF DATA NETS
# The detailed router result depends on its thread count, so the round keeps ECO_CORES threads, as the
# first round does. The round's own pin-access and PDN settings are those of the first round, without
# the PDN via repair, which would change the grid's special wiring.
set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 -no_pin_access]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args DETAILED_ROUTE_DRC_STEP -drc_report_iter_step 1
set global_route_args $::env(GLOBAL_ROUTE_ARGS)
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
    lappend global_route_args -resistance_aware
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The global router counts a special net's shapes against the tracks only while the net has its regular
# wire too (trial G0, with all but 519 nets held: M2 offered 579,929 tracks with the held wires on their
# nets and 1,038,335, as many as with no wire at all, with them taken off), so the clock wires stay on
# their nets for the global route and come off for the detailed route.
global_route {*}$global_route_args -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    utl::error FLW 977 "[llength $unguided] nets have no global route guides, among them [lrange $unguided 0 9]"
}
dict for {name wire} $held {
    $wire detach
}
lap "global route"
global_connect
# Run F25's first complete detailed route stopped with "out of memory" after its last pass, before the
# router's post-processing, so the database that it routes is kept for a detailed route alone.
orfs_write_db $::env(OBJECTS_DIR)/${stem}_before_route.odb
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && [incr antenna_rounds] <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
}
lap "detailed route"

# CLOCK WIRES BACK
foreach net [$block getNets] {
    if {![dict exists $held [$net getName]]} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    [dict get $held [$net getName]] attach $net
    foreach guide [dict get $held_guides [$net getName]] {
        lassign $guide layer via_layer x_min y_min x_max y_max congested jumper to_term
        odb::Rect guide_box $x_min $y_min $x_max $y_max
        set restored [odb::dbGuide_create $net $layer $via_layer guide_box $congested]
        rename guide_box ""
        $restored setIsJumper $jumper
        $restored setIsConnectedToTerm $to_term
    }
}
lap "clock wires back"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    orfs_write_db $::env(OBJECTS_DIR)/${stem}-failed.odb
    utl::error FLW 975 "[llength $unrouted] nets are unrouted, among them [lrange $unrouted 0 9]"
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
set drc_markers 0
set handle [open $::env(REPORTS_DIR)/${stem}_drc.rpt]
while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr drc_markers
    }
}
close $handle
lappend summary [format "detailed route ended with %d violations" $drc_markers]
lap "fill and checks"

# REPORT
set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
set report $::env(REPORTS_DIR)/$stem.rpt
set handle [open $report w]
puts $handle "Round $round of the repair after routing, with the clock nets held. Timing on the extracted parasitics of round"
puts $handle "[expr {$round - 1}]'s layout, except after repair, where the nets that the repair made are estimated.\n"
puts $handle [join $figures \n]
puts $handle "\nCells\n"
puts $handle [join $cell_changes \n]
puts $handle ""
puts $handle [join $summary \n]
puts $handle "\nTimes\n"
puts $handle [join $laps \n]
puts $handle [format "%-24s %6.1f min" total [expr {([clock seconds] - $started) / 60.0}]]
puts $handle [format "Peak memory %.1f GB" [expr {$peak / 1048576.0}]]
close $handle
utl::info FLW 976 "Round $round report in $report"

# The round changes no constraint, so it passes on the SDC that it read (see the first round).
file copy -force $::env(RESULTS_DIR)/$layout_in.sdc $::env(RESULTS_DIR)/$stem.sdc
orfs_write_db $::env(OBJECTS_DIR)/${stem}_unchecked.odb
