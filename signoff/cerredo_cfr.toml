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
# The feed points on M9 are still open. Until they are listed under sources,
# the drop is computed from every top strap and reads low.
[power]
mode = "func"
