include = ["signoff/orthoclase_sed.limits.toml", "signoff/supply_taps.toml", "signoff/orthoclase_sed.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
