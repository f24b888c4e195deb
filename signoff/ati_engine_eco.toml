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
except = ["spare_*", "FILLER_*"]
reason = "spare cells are new and placed on free sites; fill cells are taken out before the ECO and placed again after it"
