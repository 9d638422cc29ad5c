# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# TAP COVERAGE
# Rows are cut into short segments by the macros. Every site of every segment must lie within 25 um of a
# tap in its own row (sign-off allows 30); a tap is added in the middle of any stretch that the stock
# step leaves uncovered.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(25.0 * $dbu)}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]

set taps [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps $y [expr {$x + $tap_width / 2}]
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax]] x0 y0 x1
    set site_width [[$row getSite] getWidth]
    set centres [lsort -integer [expr {[dict exists $taps $y0] ? [dict get $taps $y0] : {}}]]
    set covered $x0
    foreach centre [concat $centres [list [expr {$x1 + $reach}]]] {
        # Sites from covered up to centre - reach are out of reach: fill the stretch from its west end.
        while {$covered < $centre - $reach && $covered < $x1} {
            set x [expr {min($covered + $reach - $tap_width / 2, $x1 - $tap_width)}]
            set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
            set tap [odb::dbInst_create $block $tap_master "TAP_FILL_$added"]
            $tap setOrient [$row getOrient]
            $tap setLocation $x $y0
            $tap setPlacementStatus LOCKED
            incr added
            set covered [expr {$x + $tap_width / 2 + $reach}]
        }
        set covered [expr {max($covered, $centre + $reach)}]
    }
}
utl::info FLW 950 "Added $added taps where the stock step left rows uncovered"
