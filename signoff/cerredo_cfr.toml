# Sign-off configuration of cerredo_cfr
include = ["signoff/cerredo_cfr.limits.toml", "signoff/power_sources.toml", "signoff/cerredo_cfr.common.toml"]
design = "design.json"

[files]
synth = "build/syn/cerredo_cfr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

