# The frozen RTL of release 2.0 with the locked bench and model, which CI runs for the design and bench checks alone;
# release 2.0 itself is signed off from its own commit
include = ["signoff/ati_engine.limits.toml"]
design = "design.json"
patience = 3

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

# resets in the shift mode, where test_mode bypasses both reset synchronizers
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "with test_mode high each reset pin reaches the registers of both clocks directly, past its synchronizer; the test program holds both resets steady while it shifts and captures, as the integration notes require"

# crossings between clk and ring_clk, all inside the configuration ring
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.acknowledge", "u_config_ring.cfg_loaded", "u_config_ring.core_ready", "u_config_ring.request", "u_config_ring.sticky"]
reason = "toggles (request, acknowledge) and levels (core ready, configuration loaded, sticky errors) that cross bit by bit through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.holding"]
to = ["u_config_ring.staged_cfg", "u_config_ring.sticky"]
reason = "the holding register stands still from the load until the acknowledge; the core copies it, and takes its clear bit, a fixed number of cycles after the synchronized request toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage"]
reason = "the core reset pin, asserted asynchronously and released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
reason = "the ring reset pin, asserted asynchronously and released through the ring's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stage[1]", "u_ring_reset.stage[1]"]
reason = "each domain's reset clears the other side's synchronizers of its signals and the ring's acknowledge copy at once, so neither side sees a stale toggle or flag; their inputs hold their reset value when the reset is released"
