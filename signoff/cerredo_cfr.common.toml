# Sign-off settings of cerredo_cfr that its configurations share: modes,
# memories, scan, crossings, power and timing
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
reason = "scan flops are swapped in after the floorplan and the chains stitched on the built clock tree"

# Register write data
[[allow]]
what = "unread_input"
names = ["reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register field is 19 bits, and the interface ignores the write data above it"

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
from = ["u_registers.delivery_request", "u_settings.delivery_acknowledge", "u_settings.needs_settings", "u_settings.in_reset"]
reason = "four-phase settings handshake, the core's request for the settings after its own reset, and its level of being in reset, all levels"

[[crossing]]
scheme = "qualified"
from = ["u_registers.delivery_data"]
reason = "settings held unchanged while the request is up and captured on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_dac_link.sent_parity"]
reason = "parity of the blocks whose word 0 has left the output FIFO, toggled once a block and cleared only by a core reset; a level, read on clk_core"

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
