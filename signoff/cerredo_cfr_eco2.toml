# Sign-off configuration of ECO 2 on the routed layout of release 1.3.1:
# STATUS after a register reset, WRITE_IGNORED and revision 0x03, made in the
# metal layers alone. The RTL, bench and model are the patched copies that
# make eco-src writes, and the layout is the ECO stage's.
include = ["signoff/cerredo_cfr.limits.toml", "signoff/power_sources.toml", "signoff/cerredo_cfr.common.toml"]
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/syn/cerredo_cfr.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# Bench with the set-role assertions bound into the set control, on the
# patched copy. It repeats every run of the design's bench and adds the runs
# for which the design's own list has no room.
[[extra_bench]]
top = "cerredo_cfr_tb"
files = ["build/eco2/src/tb/cerredo_cfr_tb.sv", "build/eco2/src/tb/cerredo_cfr_checks.sv"]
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
]

# The ECO against release 1.3.1's layout (flow run 33), as make rebuilds it
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_157_0"]
reason = "the spare flop of group 157 holds WRITE_IGNORED and joins the clk_reg tree as a new sink of its leaf net; its cell and place are release 1.3.1's"

# Goals of the ECO, set from the change before the recorded runs (the ECO's
# document, section "Rerouted nets"): no cell added, removed, moved or
# resized; 61 nets whose pins change, and as many neighbours again that the
# router may move while it routes them
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 122
