# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and flavour, with SE on scan_en. SI stays open until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFFHQNx([0-9])_} $name {SDFHx\1_} scan_name]} {
        continue
    }
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] "${flop_name}_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    incr swapped
}

# Every other register would break the chains.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} {
    utl::error FLW 930 "[llength $plain] registers have no scan twin: [lrange $plain 0 4]"
}
utl::info FLW 931 "Swapped $swapped flops to scan flops"
