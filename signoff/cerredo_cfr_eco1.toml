# Sign-off configuration of ECO 1 on the layout of release 1.1: CLIP_COUNT
# and the ID revision. The RTL, bench and model are the patched copies that
# make eco-src writes; the layout is the ECO stage's.
include = ["signoff/cerredo_cfr.limits.toml", "signoff/power_sources.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/syn/cerredo_cfr.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cerredo_cfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cerredo_cfr_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched on the built clock tree; the ECO's new flops are scan flops, stitched into chains of their own clock"

# Register write data
[[allow]]
what = "unread_input"
names = ["reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register field is 19 bits, and the interface ignores the write data above it"

# Bench with the set-role assertions bound into the set control. It repeats
# every run of the design's bench and adds the runs for which the design's
# twelve have no room, the clip count runs among them.
[[extra_bench]]
top = "cerredo_cfr_tb"
files = ["build/eco/src/tb/cerredo_cfr_tb.sv", "build/eco/src/tb/cerredo_cfr_checks.sv"]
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
]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dac_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through a two-flop synchronizer in every domain it clears; rst_core_n and rst_dac_n both clear the output FIFO's two sides"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dac_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are on the chains behind scan muxes, so their stages no longer feed each other"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.published_gray", "u_output_fifo.read_gray"]
reason = "output FIFO write and read pointers, Gray coded, each moving one step at a time"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.entry[*].data"]
reason = "FIFO words written on clk_core and read on clk_dac only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.delivery_request", "u_settings.delivery_acknowledge", "u_settings.needs_settings"]
reason = "four-phase settings handshake and the core's request for the settings after its own reset, all levels"

[[crossing]]
scheme = "qualified"
from = ["u_registers.delivery_data"]
reason = "settings held unchanged while the request is up and captured on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_set_control.blocks_gray", "u_set_control.engine_busy"]
reason = "Gray-coded block counter and the engine's busy level, read on the register side"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.u_composite.u_clip_count.toggle", "u_engine.u_composite.u_clip_count.valid"]
reason = "clip counts published: the toggle flips and the valid level rises at the edge that holds a block's counts, and a core reset clears both; levels, read on the register side"

[[crossing]]
scheme = "qualified"
from = ["u_engine.u_composite.u_clip_count.first_count", "u_engine.u_composite.u_clip_count.third_count"]
reason = "held counts change only at the edge that flips the toggle, 3072 clk_core cycles apart, never at a core reset, and are captured on the register side only behind the synchronized toggle or valid level"

# Static IR drop
# Bumps on a 20 um checkerboard, so each rail has one every 40 um, each feeding
# the M9 straps of its net under its 16 um pad. The feed points of this die are
# written by the floorplan IR estimate into signoff/power_sources.toml, and
# make power-sources-check compares that file with the build's.
[power]
mode = "func"

# The ECO against the layout of release 1.1 (flow run 28)
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new registers, the clock gate of the counting registers, their leaf
# buffers and the buffers that feed them join the tree; the gates of the old
# read multiplexer, left without loads, are removed (as the ECO stage lists
# them in its reports).
except = [
  "u_engine.u_composite.u_clip_count.*", "u_engine.u_composite.u_history.lead_bank*", "u_registers.clip_*", "u_registers.u_clip_*", "eco1_clockbuf*", "eco1_delay*",
  "u_registers._0874_", "u_registers._0892_", "u_registers._0893_",
  "u_registers._0895_", "u_registers._0896_", "u_registers._0897_",
  "u_registers._0899_", "u_registers._0900_", "u_registers._0901_",
  "u_registers._0903_", "u_registers._0904_", "u_registers._0905_",
  "u_registers._0906_", "u_registers._0907_", "u_registers._0908_",
  "u_registers._0909_", "u_registers._0921_", "u_registers._0925_",
  "u_registers._0926_", "u_registers._0927_", "u_registers._0928_",
  "u_registers._0929_", "u_registers._0930_", "u_registers._0931_",
  "u_registers._0932_", "u_registers._0933_", "u_registers._0934_",
  "u_registers._0970_", "u_registers._0971_", "u_registers._0972_",
  "u_registers._0973_", "u_registers._0974_", "u_registers._0975_",
  "u_registers._0976_", "u_registers._0977_", "u_registers._0981_",
  "u_registers._0982_", "u_registers._0983_", "u_registers._0984_",
  "u_registers._0985_", "u_registers._0986_", "u_registers._0987_",
  "u_registers._0990_", "u_registers._0991_", "u_registers._0992_",
  "u_registers._0993_", "u_registers._0995_", "u_registers._0999_",
  "u_registers._1000_", "u_registers._1001_", "u_registers._1002_",
  "u_registers._1003_", "u_registers._1004_", "u_registers._1005_",
  "u_registers._1006_", "u_registers._1007_", "u_registers._1008_",
  "u_registers._1009_", "u_registers._1010_", "u_registers._1033_",
  "u_registers._1034_", "u_registers._1038_", "u_registers._1039_",
  "u_registers._1040_", "u_registers._1045_", "u_registers._1352_",
  "u_registers._1353_", "u_registers._1354_", "u_registers._1355_",
  "u_registers._1356_", "u_registers._1357_", "u_registers._1358_",
  "u_registers._1359_", "u_registers._1360_", "u_registers._1367_",
  "u_registers._1368_"
]
reason = "the clip count registers, their clock gate, leaf buffers and feed buffers are new sinks and cells of the clock tree, and the 76 removed gates are the release's read multiplexer, whose loads the new one took over"

# Goals of the ECO, set from the cone estimate of the patched synthesis before
# the first recorded run of the stage: 497 cells brought in, at most two scan
# buffers for each of the 81 new clk_core flops, and 141 cells of repair; the
# 76 gates of the old read multiplexer left dead; 506 new nets, 229 nets of the
# layout that gain loads, the clock leaves, the scan nets and the repair.
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 120

[[goal]]
figure = "cells_moved"
max = 150

[[goal]]
figure = "nets_rerouted"
max = 2000
