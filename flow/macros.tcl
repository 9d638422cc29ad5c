# MACRO PLACEMENT
# Every SRAM is found by its master and placed on the site grid at its column, R0 (pins west), and left
# FIRM, so that the macro placer finds no macro to place.
source $::env(PROJECT_ROOT)/flow/plan.tcl

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64"} {
        if {![regexp {g_bank\\?\[([0-9]+)} $name -> bank]} {
            utl::error FLW 910 "Bank macro $name has no bank index in its name"
        }
        set x $::plan(bank_x,$bank)
        set y $::plan(bank_y,$bank)
    } elseif {$master eq "fakeram7_256x34"} {
        set x $::plan(directory_x)
        set y $::plan(directory_y)
    } else {
        continue
    }
    $inst setOrient R0
    $inst setLocation [expr {round($x * $::plan(dbu))}] [expr {round($y * $::plan(dbu))}]
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 17} {
    utl::error FLW 911 "Placed $placed macros, the plan has 16 banks and one directory"
}
utl::info FLW 912 "Placed $placed macros"
