# CLOCK WIRES
set_wire_rc -clock -layer M5

# REGISTER CLOCK
# The register clock is dropped while the tree is built and comes back with the SDC afterwards. Defined on
# the divider gate, it hid the register domain from the latency balancing, which then put 17 delay
# buffers (420 ps) ahead of the gate.
delete_generated_clock [get_clocks csr_clk]

# SRAM CLOCK PINS
# The SRAM clock pins are taken off the clock net before the tree is built, so that the builder puts no
# SRAM on a macro tree of its own. flow/clock_repair.tcl hangs them on the core tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins $iterm
    $iterm disconnect
}
if {[llength $::sram_clock_pins] != 17} {
    utl::error FLW 970 "Took [llength $::sram_clock_pins] SRAM clock pins off the tree, the plan has 17"
}
utl::info FLW 971 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net"
