# ROUTING LAYERS
# The platform sets the clock's layer range only in the floorplan session, and global routing does not
# keep it, so in run F2 60% of the clock wire went on M2 and M3 at twice the estimate's resistance.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TRUNK RULE
# The trunk and the H-tree down to the region buffers run up to 160 um each; double width on M6 and M7
# halves their resistance and double spacing keeps signal coupling off them. On M4 and M5 the rule keeps
# the default width: at double width there the detailed router of run F7 ended its passes with 60 to
# 130 Rect Only markers, all on these nets. The nets below the regions stay on the default rule, since
# there are about 1,600 of them.
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk \
        -width {M4 0.024 M5 0.024 M6 0.064 M7 0.064} \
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
