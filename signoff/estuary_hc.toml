include = "signoff/estuary_hc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/estuary_hc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/estuary_hc/base/6_final.odb"
gds = "build/flow/results/asap7/estuary_hc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_csr_n"]
modes = ["func"]
reason = "both reset inputs are asynchronous pins and pass a two-flop synchronizer"

# Scan ports have no functional use: in func mode scan_en is held at 0, so
# these budgets only keep every port constrained.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the register-domain and core-domain parts of a scan chain"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the register port answers only OKAY (00) and SLVERR (10), which share bit 0 of the response code"

[[allow]]
what = "constant_output"
names = ["csr_rdata[10]", "csr_rdata[11]", "csr_rdata[12]", "csr_rdata[13]", "csr_rdata[14]", "csr_rdata[15]", "csr_rdata[21]", "csr_rdata[23]", "csr_rdata[29]", "csr_rdata[31]"]
reason = "no register of the map has these bits (ID 0x48430001, CONTROL 9:8 and 3:0, STATUS 28:24, 20:16 and 8:0, the counts 7:0, OVERFLOW 1:0), so they read as zero"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "registers are 32-bit words, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "csr_wstrb[2]", "csr_wstrb[3]"]
reason = "the only writable bits are CONTROL 3:0 and 9:8 and the clear bits 1:0, so the other data bits and the strobes of bytes 2 and 3 are never read"

