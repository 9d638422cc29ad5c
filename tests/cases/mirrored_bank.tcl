read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Bank 5 mirrored, its pins now east
set bank [$block findInst {u_access.g_bank\[5\].u_bank.u_sram.u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient MY

# A thread port moved to the south edge
place_pin -pin_name {thr_req_valid[3]} -layer M5 -location {40.0 0.1} -pin_size {0.024 0.192}

write_db $::env(CASE_OUT)
