include = ["signoff/ati_engine.limits.toml", "signoff/ati_engine.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/ati_engine.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
