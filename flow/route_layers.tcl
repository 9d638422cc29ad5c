# ROUTING LAYERS
# The platform sets the clock's layer range only in the floorplan session, and global routing does not
# keep it, so in run F2 60% of the clock wire went on M2 and M3 at twice the estimate's resistance.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TRUNK RULE
# The trunk and the H-tree down to the region buffers run up to 160 um each, and double spacing keeps
# signal coupling off them. The rule keeps the default width: in run F7, double width on M4 to M7 gave
# the sign-off deck 51 markers of M4.W.3, M5.W.3 and M7.W.3 (a width may not be an even multiple of the
# minimum), which only a widened wire can break, and the detailed router ended with 50 markers, all on
# these nets and clk, most of them Rect Only on M5. The nets below
# the regions stay on the default rule, since there are about 1,600 of them.
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk \
        -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^(clk|clock_trunk_.*_out|clock_quadrant_.*_out|clock_region_.*_out)$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
utl::info FLW 930 "Clock trunk rule on $trunk_nets nets"
