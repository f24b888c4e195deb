include = ["signoff/ati_engine.limits.toml", "signoff/ati_engine.common.toml", "signoff/ati_engine_eco.checks.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/ati_engine.v"
def = "build/flow/release_eco/final.def"
gds = "build/flow/release_eco/final.gds"

# release 1.2 is an ECO on the routed layout of release 1.1
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "the spare clusters are new cells on free sites, and their flops are registers that the RTL does not have and sinks of no clock"

# targets of the ECO
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.25                          # floor of the power recovery: room for a later metal fix

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.03                          # hold margin of the repairs

[[goal]]
figure = "die_width_um"                 # the outline of release 1.1
min = 2087.035
max = 2087.045

[[goal]]
figure = "die_height_um"
min = 1050.835
max = 1050.845

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"
