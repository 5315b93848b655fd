# cerredo-cfr sign-off limits, from the implementation specification
kind = "block"
kit = "asap7"

# Ceiling for synthesis: twice the planned 80,000 placed cells
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_64x64 = 3.0

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_dac"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Scan shift: 100 MHz on all three clocks
[[timing.clock]]
name = ["clk_core", "clk_dac", "clk_reg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# West: sequencer link, 435 ps outside the block
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# East: DAC-side link and credit return, 450 ps outside the block
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# South: register port, clocks, resets and scan, 5 ns
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# All 40 macros: 32 x 256x64 single-port and 8 x 64x64 two-port
[[goal]]
figure = "macro_area_um2"
min = 24344

# Sustained rate: 8 composite samples per cycle per pass over three passes
[[goal]]
figure = "bench_composite_msps"
min = 4000

# Outline: 62% starting utilisation of the scan netlist, the spare cells and
# the macros, 1.6:1, with the core margin. The netlist with the clip count
# (17,716 um2 of cells with scan) and spare cells of at most 2% of that area,
# with the macros' 24,344 um2, give a core of 68,410 um2 and a die of about
# 70,810 um2 before snapping to rows and sites.
[[goal]]
figure = "die_area_um2"
max = 70900
