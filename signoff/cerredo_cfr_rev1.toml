# Coverage and mutants of the RTL with release 1.2's ID revision (0x01),
# which the testbench of release 1.2 expects. make signoff-rev1 writes the
# copy of the RTL, which differs from rtl/ in that constant alone.
include = ["signoff/cerredo_cfr.limits.toml", "signoff/power_sources.toml", "signoff/cerredo_cfr.common.toml"]
design = "build/rev1/design.json"

[files]
synth = "build/syn/cerredo_cfr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

