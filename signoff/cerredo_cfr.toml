# Sign-off configuration of cerredo_cfr
include = "signoff/cerredo_cfr.limits.toml"
design = "design.json"

[files]
synth = "build/syn/cerredo_cfr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Register write data
[[allow]]
what = "unread_input"
names = ["reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register field is 19 bits, and the interface ignores the write data above it"

# Bench with the set-role assertions bound into the set control. It repeats
# every run of the design's bench and adds the runs for which the design's
# twelve have no room.
[[extra_bench]]
top = "cerredo_cfr_tb"
files = ["tb/cerredo_cfr_tb.sv", "tb/cerredo_cfr_checks.sv"]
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

# Static IR drop
# Bumps on a 20 um checkerboard, so each rail has one every 40 um, each feeding
# the M9 straps under its 16 um pad at two points. The points follow the
# placement-2 outline and are written by the floorplan IR estimate.
[power]
mode = "func"
sources.VDD = [
  ["M9", 14.760, 12.448],
  ["M9", 6.760, 12.448],
  ["M9", 14.760, 52.448],
  ["M9", 6.760, 52.448],
  ["M9", 14.760, 92.448],
  ["M9", 6.760, 92.448],
  ["M9", 14.760, 132.448],
  ["M9", 6.760, 132.448],
  ["M9", 14.760, 172.448],
  ["M9", 6.760, 172.448],
  ["M9", 38.760, 32.448],
  ["M9", 30.760, 32.448],
  ["M9", 38.760, 72.448],
  ["M9", 30.760, 72.448],
  ["M9", 38.760, 112.448],
  ["M9", 30.760, 112.448],
  ["M9", 38.760, 152.448],
  ["M9", 30.760, 152.448],
  ["M9", 38.760, 192.448],
  ["M9", 30.760, 192.448],
  ["M9", 54.760, 12.448],
  ["M9", 46.760, 12.448],
  ["M9", 54.760, 52.448],
  ["M9", 46.760, 52.448],
  ["M9", 54.760, 92.448],
  ["M9", 46.760, 92.448],
  ["M9", 54.760, 132.448],
  ["M9", 46.760, 132.448],
  ["M9", 54.760, 172.448],
  ["M9", 46.760, 172.448],
  ["M9", 78.760, 32.448],
  ["M9", 70.760, 32.448],
  ["M9", 78.760, 72.448],
  ["M9", 70.760, 72.448],
  ["M9", 78.760, 112.448],
  ["M9", 70.760, 112.448],
  ["M9", 78.760, 152.448],
  ["M9", 70.760, 152.448],
  ["M9", 78.760, 192.448],
  ["M9", 70.760, 192.448],
  ["M9", 94.760, 12.448],
  ["M9", 86.760, 12.448],
  ["M9", 94.760, 52.448],
  ["M9", 86.760, 52.448],
  ["M9", 94.760, 92.448],
  ["M9", 86.760, 92.448],
  ["M9", 94.760, 132.448],
  ["M9", 86.760, 132.448],
  ["M9", 94.760, 172.448],
  ["M9", 86.760, 172.448],
  ["M9", 118.760, 32.448],
  ["M9", 110.760, 32.448],
  ["M9", 118.760, 72.448],
  ["M9", 110.760, 72.448],
  ["M9", 118.760, 112.448],
  ["M9", 110.760, 112.448],
  ["M9", 118.760, 152.448],
  ["M9", 110.760, 152.448],
  ["M9", 118.760, 192.448],
  ["M9", 110.760, 192.448],
  ["M9", 134.760, 12.448],
  ["M9", 126.760, 12.448],
  ["M9", 134.760, 52.448],
  ["M9", 126.760, 52.448],
  ["M9", 134.760, 92.448],
  ["M9", 126.760, 92.448],
  ["M9", 134.760, 132.448],
  ["M9", 126.760, 132.448],
  ["M9", 134.760, 172.448],
  ["M9", 126.760, 172.448],
  ["M9", 158.760, 32.448],
  ["M9", 150.760, 32.448],
  ["M9", 158.760, 72.448],
  ["M9", 150.760, 72.448],
  ["M9", 158.760, 112.448],
  ["M9", 150.760, 112.448],
  ["M9", 158.760, 152.448],
  ["M9", 150.760, 152.448],
  ["M9", 158.760, 192.448],
  ["M9", 150.760, 192.448],
  ["M9", 174.760, 12.448],
  ["M9", 166.760, 12.448],
  ["M9", 174.760, 52.448],
  ["M9", 166.760, 52.448],
  ["M9", 174.760, 92.448],
  ["M9", 166.760, 92.448],
  ["M9", 174.760, 132.448],
  ["M9", 166.760, 132.448],
  ["M9", 174.760, 172.448],
  ["M9", 166.760, 172.448],
  ["M9", 198.760, 32.448],
  ["M9", 190.760, 32.448],
  ["M9", 198.760, 72.448],
  ["M9", 190.760, 72.448],
  ["M9", 198.760, 112.448],
  ["M9", 190.760, 112.448],
  ["M9", 198.760, 152.448],
  ["M9", 190.760, 152.448],
  ["M9", 198.760, 192.448],
  ["M9", 190.760, 192.448],
  ["M9", 214.760, 12.448],
  ["M9", 206.760, 12.448],
  ["M9", 214.760, 52.448],
  ["M9", 206.760, 52.448],
  ["M9", 214.760, 92.448],
  ["M9", 206.760, 92.448],
  ["M9", 214.760, 132.448],
  ["M9", 206.760, 132.448],
  ["M9", 214.760, 172.448],
  ["M9", 206.760, 172.448],
  ["M9", 238.760, 32.448],
  ["M9", 230.760, 32.448],
  ["M9", 238.760, 72.448],
  ["M9", 230.760, 72.448],
  ["M9", 238.760, 112.448],
  ["M9", 230.760, 112.448],
  ["M9", 238.760, 152.448],
  ["M9", 230.760, 152.448],
  ["M9", 238.760, 192.448],
  ["M9", 230.760, 192.448],
  ["M9", 254.760, 12.448],
  ["M9", 246.760, 12.448],
  ["M9", 254.760, 52.448],
  ["M9", 246.760, 52.448],
  ["M9", 254.760, 92.448],
  ["M9", 246.760, 92.448],
  ["M9", 254.760, 132.448],
  ["M9", 246.760, 132.448],
  ["M9", 254.760, 172.448],
  ["M9", 246.760, 172.448],
  ["M9", 278.760, 32.448],
  ["M9", 270.760, 32.448],
  ["M9", 278.760, 72.448],
  ["M9", 270.760, 72.448],
  ["M9", 278.760, 112.448],
  ["M9", 270.760, 112.448],
  ["M9", 278.760, 152.448],
  ["M9", 270.760, 152.448],
  ["M9", 278.760, 192.448],
  ["M9", 270.760, 192.448],
  ["M9", 294.760, 12.448],
  ["M9", 286.760, 12.448],
  ["M9", 294.760, 52.448],
  ["M9", 286.760, 52.448],
  ["M9", 294.760, 92.448],
  ["M9", 286.760, 92.448],
  ["M9", 294.760, 132.448],
  ["M9", 286.760, 132.448],
  ["M9", 294.760, 172.448],
  ["M9", 286.760, 172.448],
  ["M9", 318.760, 32.448],
  ["M9", 310.760, 32.448],
  ["M9", 318.760, 72.448],
  ["M9", 310.760, 72.448],
  ["M9", 318.760, 112.448],
  ["M9", 310.760, 112.448],
  ["M9", 318.760, 152.448],
  ["M9", 310.760, 152.448],
  ["M9", 318.760, 192.448],
  ["M9", 310.760, 192.448],
]
sources.VSS = [
  ["M9", 12.160, 32.448],
  ["M9", 12.160, 72.448],
  ["M9", 12.160, 112.448],
  ["M9", 12.160, 152.448],
  ["M9", 12.160, 192.448],
  ["M9", 36.160, 12.448],
  ["M9", 28.160, 12.448],
  ["M9", 36.160, 52.448],
  ["M9", 28.160, 52.448],
  ["M9", 36.160, 92.448],
  ["M9", 28.160, 92.448],
  ["M9", 36.160, 132.448],
  ["M9", 28.160, 132.448],
  ["M9", 36.160, 172.448],
  ["M9", 28.160, 172.448],
  ["M9", 52.160, 32.448],
  ["M9", 52.160, 72.448],
  ["M9", 52.160, 112.448],
  ["M9", 52.160, 152.448],
  ["M9", 52.160, 192.448],
  ["M9", 76.160, 12.448],
  ["M9", 68.160, 12.448],
  ["M9", 76.160, 52.448],
  ["M9", 68.160, 52.448],
  ["M9", 76.160, 92.448],
  ["M9", 68.160, 92.448],
  ["M9", 76.160, 132.448],
  ["M9", 68.160, 132.448],
  ["M9", 76.160, 172.448],
  ["M9", 68.160, 172.448],
  ["M9", 92.160, 32.448],
  ["M9", 92.160, 72.448],
  ["M9", 92.160, 112.448],
  ["M9", 92.160, 152.448],
  ["M9", 92.160, 192.448],
  ["M9", 116.160, 12.448],
  ["M9", 108.160, 12.448],
  ["M9", 116.160, 52.448],
  ["M9", 108.160, 52.448],
  ["M9", 116.160, 92.448],
  ["M9", 108.160, 92.448],
  ["M9", 116.160, 132.448],
  ["M9", 108.160, 132.448],
  ["M9", 116.160, 172.448],
  ["M9", 108.160, 172.448],
  ["M9", 132.160, 32.448],
  ["M9", 132.160, 72.448],
  ["M9", 132.160, 112.448],
  ["M9", 132.160, 152.448],
  ["M9", 132.160, 192.448],
  ["M9", 156.160, 12.448],
  ["M9", 148.160, 12.448],
  ["M9", 156.160, 52.448],
  ["M9", 148.160, 52.448],
  ["M9", 156.160, 92.448],
  ["M9", 148.160, 92.448],
  ["M9", 156.160, 132.448],
  ["M9", 148.160, 132.448],
  ["M9", 156.160, 172.448],
  ["M9", 148.160, 172.448],
  ["M9", 172.160, 32.448],
  ["M9", 172.160, 72.448],
  ["M9", 172.160, 112.448],
  ["M9", 172.160, 152.448],
  ["M9", 172.160, 192.448],
  ["M9", 196.160, 12.448],
  ["M9", 188.160, 12.448],
  ["M9", 196.160, 52.448],
  ["M9", 188.160, 52.448],
  ["M9", 196.160, 92.448],
  ["M9", 188.160, 92.448],
  ["M9", 196.160, 132.448],
  ["M9", 188.160, 132.448],
  ["M9", 196.160, 172.448],
  ["M9", 188.160, 172.448],
  ["M9", 212.160, 32.448],
  ["M9", 212.160, 72.448],
  ["M9", 212.160, 112.448],
  ["M9", 212.160, 152.448],
  ["M9", 212.160, 192.448],
  ["M9", 236.160, 12.448],
  ["M9", 228.160, 12.448],
  ["M9", 236.160, 52.448],
  ["M9", 228.160, 52.448],
  ["M9", 236.160, 92.448],
  ["M9", 228.160, 92.448],
  ["M9", 236.160, 132.448],
  ["M9", 228.160, 132.448],
  ["M9", 236.160, 172.448],
  ["M9", 228.160, 172.448],
  ["M9", 252.160, 32.448],
  ["M9", 252.160, 72.448],
  ["M9", 252.160, 112.448],
  ["M9", 252.160, 152.448],
  ["M9", 252.160, 192.448],
  ["M9", 276.160, 12.448],
  ["M9", 268.160, 12.448],
  ["M9", 276.160, 52.448],
  ["M9", 268.160, 52.448],
  ["M9", 276.160, 92.448],
  ["M9", 268.160, 92.448],
  ["M9", 276.160, 132.448],
  ["M9", 268.160, 132.448],
  ["M9", 276.160, 172.448],
  ["M9", 268.160, 172.448],
  ["M9", 292.160, 32.448],
  ["M9", 292.160, 72.448],
  ["M9", 292.160, 112.448],
  ["M9", 292.160, 152.448],
  ["M9", 292.160, 192.448],
  ["M9", 316.160, 12.448],
  ["M9", 308.160, 12.448],
  ["M9", 316.160, 52.448],
  ["M9", 308.160, 52.448],
  ["M9", 316.160, 92.448],
  ["M9", 308.160, 92.448],
  ["M9", 316.160, 132.448],
  ["M9", 308.160, 132.448],
  ["M9", 316.160, 172.448],
  ["M9", 308.160, 172.448],
]

