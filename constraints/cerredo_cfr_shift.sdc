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
# clk_dac and clk_reg as well, each timed to its own clock's registers.
set_input_delay {*}$dac_reference -max $south_budget -add_delay [get_ports scan_en]
set_input_delay {*}$dac_reference -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_reference -max $south_budget -add_delay [get_ports scan_en]
set_input_delay {*}$reg_reference -min 0 -add_delay [get_ports scan_en]

# A budget against one clock does not reach the other clocks' registers within
# the crossings' 666 ps, so those paths are held to one shift period instead.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks {clk_dac clk_reg}]
set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks {clk_dac clk_reg}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_dac] -through [get_ports scan_en] -to [get_clocks {clk_core clk_reg}]
set_false_path -hold -from [get_clocks clk_dac] -through [get_ports scan_en] -to [get_clocks {clk_core clk_reg}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_reg] -through [get_ports scan_en] -to [get_clocks {clk_core clk_dac}]
set_false_path -hold -from [get_clocks clk_reg] -through [get_ports scan_en] -to [get_clocks {clk_core clk_dac}]
