# Sign-off configuration of cerredo_cfr
include = ["signoff/cerredo_cfr.limits.toml", "signoff/power_sources.toml", "signoff/cerredo_cfr.common.toml"]
design = "design.json"

[files]
synth = "build/syn/cerredo_cfr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Bench with the set-role assertions bound into the set control. It repeats
# every run of the design's bench and adds the runs for which the design's
# twelve have no room, the clip count runs among them.
[[extra_bench]]
top = "cerredo_cfr_tb"
files = ["build/bench/cerredo_cfr_tb.sv", "tb/cerredo_cfr_checks.sv"]
plusargs = [
  "+test=workload",
  "+test=stalls +seed=1",
  "+test=commit",
  "+test=reset_core",
  "+test=reset_dac",
  "+test=reset_reg",
  "+test=reset_all +verilator+rand+reset+2",
  "+test=fullscale",
  "+test=seampeak",
  "+test=gap",
  "+test=deadlock",
  "+test=reset_sweep",
  "+test=status_edges",
  "+test=settings_meet",
  "+test=dac_reset_edges",
  "+test=reset_order",
  "+test=clip_counts",
  "+test=clip_joined",
  "+test=clip_edges",
  "+test=clip_reset_core",
  "+test=clip_reset_reg",
  "+test=write_ignored",
  "+test=status_reg_reset",
  "+test=ready_core_reset",
  "+test=commit_core_reset",
  "+test=commit_core_twice",
  "+test=commit_core_held",
  "+test=dac_reset_seam",
  "+test=dac_reset_drain",
]
