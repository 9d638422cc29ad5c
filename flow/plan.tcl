# FLOORPLAN GEOMETRY
# Zones and columns are derived from the core outline and the macro sizes, so that macro placement, pin
# placement and the floorplan check share one plan. Results are in um, in ::plan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]

set ::plan(dbu) $dbu
set ::plan(site_width) [expr {[$site getWidth] / $dbu}]
set ::plan(row_height) [expr {[$site getHeight] / $dbu}]
set ::plan(core_x0) [expr {[$core xMin] / $dbu}]
set ::plan(core_y0) [expr {[$core yMin] / $dbu}]
set ::plan(core_x1) [expr {[$core xMax] / $dbu}]
set ::plan(core_y1) [expr {[$core yMax] / $dbu}]
set ::plan(die_x1) [expr {[$die xMax] / $dbu}]
set ::plan(die_y1) [expr {[$die yMax] / $dbu}]
set core_width [expr {$::plan(core_x1) - $::plan(core_x0)}]
set core_height [expr {$::plan(core_y1) - $::plan(core_y0)}]

set bank_master [$db findMaster fakeram_256x64]
set directory_master [$db findMaster fakeram7_256x34]
set ::plan(bank_width) [expr {[$bank_master getWidth] / $dbu}]
set ::plan(bank_height) [expr {[$bank_master getHeight] / $dbu}]
set ::plan(directory_width) [expr {[$directory_master getWidth] / $dbu}]

# Rows of zones
# The two bank rows leave the north zone, the ring band and the south zone, shared 28 : 20 : 14.
set spare [expr {$core_height - 2 * $::plan(bank_height)}]
set south_height [expr {$spare * 14.0 / 62.0}]
set band_height [expr {$spare * 20.0 / 62.0}]
set ::plan(lower_y) [expr {$::plan(core_y0) + round($south_height / $::plan(row_height)) * $::plan(row_height)}]
set ::plan(band_y0) [expr {$::plan(lower_y) + $::plan(bank_height)}]
set ::plan(upper_y) [expr {$::plan(core_y0) + round(($::plan(band_y0) + $band_height - $::plan(core_y0)) \
    / $::plan(row_height)) * $::plan(row_height)}]

# Pin alignment
# The SRAMs' signal pins are 24 nm squares on M4 at their west edge. Each bank row is moved to the
# nearest row at which the pins' centres lie on M4 tracks: in run F1 the upper row's pins sat half a
# track off, and detailed routing found no path to ten of them (DRT-0255).
proc plan_pin_centre {master layer} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $layer} { return [expr {([$box yMin] + [$box yMax]) / 2}] }
            }
        }
    }
    utl::error FLW 913 "[$master getName] has no signal pin on [$layer getName]"
}
proc plan_snap_row {y masters} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer M4]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set row [expr {round($::plan(row_height) * $::plan(dbu))}]
    set base [expr {round($y * $::plan(dbu))}]
    for {set step 0} {$step <= 2 * $pitch} {incr step} {
        foreach candidate [list [expr {$base + $step * $row}] [expr {$base - $step * $row}]] {
            set aligned 1
            foreach master $masters {
                if {($candidate + [plan_pin_centre $master $layer] - $origin) % $pitch != 0} { set aligned 0 }
            }
            if {$aligned} { return [expr {$candidate / $::plan(dbu)}] }
        }
    }
    utl::error FLW 914 "No row near $y um puts the SRAM pins on M4 tracks"
}
set ::plan(lower_y) [plan_snap_row $::plan(lower_y) [list $bank_master $directory_master]]
set ::plan(upper_y) [plan_snap_row $::plan(upper_y) [list $bank_master]]
set ::plan(band_y0) [expr {$::plan(lower_y) + $::plan(bank_height)}]
set ::plan(band_y1) $::plan(upper_y)
set ::plan(band_middle) [expr {($::plan(band_y0) + $::plan(band_y1)) / 2.0}]
set ::plan(north_y0) [expr {$::plan(upper_y) + $::plan(bank_height)}]

# Columns
# Eight bank columns and the directory column, each a macro with its channel on the west side, between
# a west strip and an east strip of equal width.
set ::plan(strip_width) [expr {0.036 * $core_width}]
set ::plan(column_width) [expr {($core_width - 2 * $::plan(strip_width) + $::plan(bank_width) \
    - $::plan(directory_width)) / 9.0}]
for {set column 0} {$column <= 8} {incr column} {
    set x0 [expr {$::plan(core_x0) + $::plan(strip_width) + $column * $::plan(column_width)}]
    set ::plan(column_x0,$column) $x0
    set ::plan(macro_x,$column) [expr {$::plan(core_x0) + round(($x0 + $::plan(column_width) - $::plan(bank_width) \
        - $::plan(core_x0)) / $::plan(site_width)) * $::plan(site_width)}]
}
set ::plan(column_x0,9) [expr {$::plan(macro_x,8) + $::plan(directory_width)}]

# Macro targets
# Bank b sits in column b mod 8, banks 0 to 7 in the upper row; the directory ends the lower row.
for {set bank 0} {$bank < 16} {incr bank} {
    set ::plan(bank_x,$bank) $::plan(macro_x,[expr {$bank % 8}])
    set ::plan(bank_y,$bank) [expr {$bank < 8 ? $::plan(upper_y) : $::plan(lower_y)}]
}
set ::plan(directory_x) $::plan(macro_x,8)
set ::plan(directory_y) $::plan(lower_y)
