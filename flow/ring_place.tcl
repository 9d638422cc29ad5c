# RING STATIONS AT THEIR EDGES
# The ring passes through two stations: ring_in to u_ring_west, across the block to u_ring_east, then to
# ring_out. Only the station-to-station stage has a whole period; each port stage has the period less its
# port budget. Global placement has no reason to keep a station at its edge (the chain's length is the
# same wherever its flops sit), and in run F2 it spread both stations' flops from the west edge to the
# middle, so that the long wire fell on the output stage (-203 ps at the slow corner on a trial layout).
# Each bit's west flop is moved to its ring_in pin and its east flop to its ring_out pin, with the
# repeaters of each port stage beside its flop and those of the middle stage spread evenly along the band
# between them. Detailed placement legalizes the moved cells. This runs after global placement and before
# the scan chains are stitched, which go by location.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/plan.tcl

proc ring_is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc ring_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Follows a net through single-load repeaters. Returns the repeaters and the end: {port BTERM},
# {inst INST PIN} or {fanout NET}.
proc ring_follow {net} {
    set cells {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set ports {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports $bterm
            }
        }
        if {[llength $loads] + [llength $ports] != 1} {
            return [list $cells [list fanout $net]]
        }
        if {[llength $ports] == 1} {
            return [list $cells [list port [lindex $ports 0]]]
        }
        set inst [[lindex $loads 0] getInst]
        if {![ring_is_repeater $inst]} {
            return [list $cells [list inst $inst [[[lindex $loads 0] getMTerm] getName]]]
        }
        lappend cells $inst
        set net [ring_output_net $inst]
        if {$net eq "NULL"} {
            return [list $cells [list fanout NULL]]
        }
    }
}

proc ring_find {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

proc ring_pin_y {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ring_put {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

set core [$block getCoreArea]
set pitch [expr {round(1.5 * $dbu)}]
set west_x [expr {[$core xMin] + round(1.0 * $dbu)}]
set east_x [expr {[$core xMax] - round(2.5 * $dbu)}]
# The middle stage's repeaters keep to the band, clear of the SRAM rows' halos.
set band_low [expr {round(($::plan(band_y0) + 1.5) * $dbu)}]
set band_high [expr {round(($::plan(band_y1) - 1.5) * $dbu)}]

set moved 0
set skipped 0
for {set bit -1} {$bit < 544} {incr bit} {
    if {$bit < 0} {
        set in_port [$block findBTerm ring_in_valid]
        set out_port [$block findBTerm ring_out_valid]
    } else {
        set in_port [$block findBTerm "ring_in_data\[$bit\]"]
        set out_port [$block findBTerm "ring_out_data\[$bit\]"]
    }
    set column [expr {($bit + 1) % 4}]
    set wx [expr {$west_x + $column * $pitch}]
    set ex [expr {$east_x - $column * $pitch}]
    set wy [ring_pin_y $in_port]
    set ey [ring_pin_y $out_port]

    if {$bit < 0} {
        # The valid bit also enables each station's clock gate, so its stages fan out: its flops are
        # found by name, and only the output stage's repeaters follow.
        set west_flop [ring_find u_ring_west.out_valid*]
        set east_flop [ring_find u_ring_east.out_valid*]
        if {$west_flop eq "NULL" || $east_flop eq "NULL"} {
            incr skipped
            continue
        }
        ring_put $west_flop $wx $wy
        ring_put $east_flop $ex $ey
        incr moved 2
        set mid_cells {}
    } else {
        # Input stage: the port's repeaters and the west flop.
        lassign [ring_follow [$in_port getNet]] in_cells in_end
        if {[lindex $in_end 0] ne "inst" || [lindex $in_end 2] ne "D"} {
            incr skipped
            continue
        }
        set west_flop [lindex $in_end 1]
        ring_put $west_flop $wx $wy
        foreach cell $in_cells {
            ring_put $cell $wx $wy
        }
        incr moved

        # Middle stage: west flop to east flop.
        lassign [ring_follow [ring_output_net $west_flop]] mid_cells mid_end
        if {[lindex $mid_end 0] ne "inst" || [lindex $mid_end 2] ne "D"} {
            incr skipped
            continue
        }
        set east_flop [lindex $mid_end 1]
        ring_put $east_flop $ex $ey
    }
    set count [llength $mid_cells]
    set band_y [expr {min($band_high, max($band_low, ($wy + $ey) / 2))}]
    for {set i 0} {$i < $count} {incr i} {
        set share [expr {($i + 1.0) / ($count + 1.0)}]
        ring_put [lindex $mid_cells $i] [expr {$wx + $share * ($ex - $wx)}] $band_y
    }
    incr moved

    # Output stage: the east flop's repeaters up to the port.
    lassign [ring_follow [ring_output_net $east_flop]] out_cells out_end
    if {[lindex $out_end 0] ne "port" || [[lindex $out_end 1] getName] ne [$out_port getName]} {
        incr skipped
        continue
    }
    foreach cell $out_cells {
        ring_put $cell [expr {$ex + $pitch}] $ey
    }
}
utl::info FLW 962 "Ring stations: $moved flops moved to their edges, $skipped bits left where placement put them"
if {$skipped > 0} {
    utl::warn FLW 963 "Ring stations: $skipped bits were not traced from port to port"
}
