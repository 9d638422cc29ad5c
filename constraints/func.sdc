# CLOCKS
create_clock -name core_clk -period 833 [get_ports clk]

# The divider gate passes every second core pulse, so the register clock rises on core edges 1 and 5
# and falls on edge 2.
create_generated_clock -name csr_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins {u_clkrst.u_csr_gate.u_icg/GCLK}]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST INPUTS
if {![info exists flow_test_inputs_free]} {
    # Functional operation holds both test inputs low.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only, so their delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set csr_outside [at_mean_arrival csr_clk]

set thread_in [get_ports -filter "direction == input" {thr_* win_*}]
set thread_out [get_ports -filter "direction == output" {thr_* win_*}]
set_input_delay {*}$core_outside -max 330 $thread_in
set_input_delay {*}$core_outside -min 0 $thread_in
set_output_delay {*}$core_outside -max 330 $thread_out
set_output_delay {*}$core_outside -min 0 $thread_out

set memory_in [get_ports -filter "direction == input" pm_*]
set memory_out [get_ports -filter "direction == output" pm_*]
set_input_delay {*}$core_outside -max 415 $memory_in
set_input_delay {*}$core_outside -min 0 $memory_in
set_output_delay {*}$core_outside -max 415 $memory_out
set_output_delay {*}$core_outside -min 0 $memory_out

set ring_in [get_ports -filter "direction == input" ring_*]
set ring_out [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$core_outside -max 375 $ring_in
set_input_delay {*}$core_outside -min 0 $ring_in
set_output_delay {*}$core_outside -max 375 $ring_out
set_output_delay {*}$core_outside -min 0 $ring_out

set register_in [get_ports -filter "direction == input" csr_*]
set register_out [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$csr_outside -max 830 $register_in
set_input_delay {*}$csr_outside -min 0 $register_in
set_output_delay {*}$csr_outside -max 830 $register_out
set_output_delay {*}$csr_outside -min 0 $register_out

# RESETS
set resets [get_ports {rst_core_n rst_csr_n}]

# Both resets are asynchronous and pass a two-flop synchronizer: their paths into the first stage are
# bounded to one core period and have no hold check.
set_max_delay 833 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SCAN PORTS
# The scan ports carry no data in functional operation, but every port keeps a bound: they get the
# tightest budget of the block.
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$core_outside -max 330 $scan_in
set_input_delay {*}$core_outside -min 0 $scan_in
set_output_delay {*}$core_outside -max 330 $scan_out
set_output_delay {*}$core_outside -min 0 $scan_out
