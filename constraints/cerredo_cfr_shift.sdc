# cerredo_cfr, scan shift mode (ps, fF)

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_dac -period 10000 [get_ports clk_dac]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is left free, so that its own paths to the scan enables and the
# clock gates' test enables are timed against its budget. The mode then times
# both the shift paths and the capture paths that it selects.

# Port budgets outside the block
set seq_budget 5000
set dac_budget 5000
set south_budget 5000

source [file join [file dirname [info script]] cerredo_cfr_common.sdc]

# scan_en reaches the chains of all three clocks, so its budget stands against
# clk_dac and clk_reg as well, and hold is checked to each clock's registers.
set_input_delay {*}$dac_reference -max $south_budget -add_delay [get_ports scan_en]
set_input_delay {*}$dac_reference -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_reference -max $south_budget -add_delay [get_ports scan_en]
set_input_delay {*}$reg_reference -min 0 -add_delay [get_ports scan_en]

# The 666 ps bounds between the clocks are for the functional crossings, which
# scan_en does not take, so its setup to every register is held to one shift
# period from its budget instead. Its budget against one clock reaching
# another clock's registers is such a crossing, and hold has no meaning there,
# as between clk_dac and clk_reg, which share no functional path.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_clocks clk_dac] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_dac]
