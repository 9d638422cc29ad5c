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
