include = "signoff/ati_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ati_engine.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; functional mode holds scan_en and test_mode low"

# drivers and loads of the ports; the stream and ring budgets come from the limits
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# activity for power: the steady part of the sustained workload
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
