# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST INPUTS
# Shift mode: test_mode holds the divider gate open, so every flop is clocked by scan_clk, and scan_en
# opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set scan_outside [at_mean_arrival scan_clk]

set data_in [get_ports -filter "direction == input" {thr_* win_* pm_* ring_* csr_* scan_in*}]
set_input_delay {*}$scan_outside -max 4000 $data_in
set_input_delay {*}$scan_outside -min 0 $data_in
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# RESETS
set resets [get_ports {rst_core_n rst_csr_n}]

# Both resets are asynchronous and pass a two-flop synchronizer: their paths into the first stage are
# bounded to one core period and have no hold check.
set_max_delay 833 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
