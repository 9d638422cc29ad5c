# Shift mode's register-port hold, checked in functional timing for the repair after routing.
#
# The test-mode constraints time every port against the mean arrival of the one scan clock over all
# flops. The register block's flops sit behind the divider gate and are clocked later than that mean,
# so the register inputs have less hold margin in shift mode than in functional mode, where they are
# timed against the register clock's own mean (run F13 at the fast corner: the reference flop at
# 200.9 ps, u_csr.csr_rvalid at 227.2 ps, and csr_rready into it missed hold by 16.4 ps in shift mode
# only). Sourced after the functional constraints, this adds the core clock's mean as a second hold
# reference for the register inputs, which stands for the scan clock's mean, since both are the one
# tree at the clk pin and the register flops are few of its sinks. Only hold is added: no setup check
# comes from this reference.
set shift_reference [at_mean_arrival core_clk]
set_input_delay {*}$shift_reference -min 0 -add_delay [get_ports -filter "direction == input" csr_*]
