include = "signoff/srsc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/srsc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/srsc/base/6_final.odb"
gds = "build/flow/results/asap7/srsc/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/srsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srsc_shift.sdc"]

# rst_n is asynchronous and reaches only the two stages of the reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from the SoC into the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the scan muxes select SI, so the synchronizer feeds no register; the tester holds rst_n high while it shifts"

# Scan flops are swapped in and stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the synchronizer's two for a scan flop after the floorplan and stitches eight chains after global placement"
