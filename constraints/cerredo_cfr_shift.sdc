# cerredo_cfr, scan shift mode (ps, fF)

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_dac -period 10000 [get_ports clk_dac]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable held for shifting
set_case_analysis 1 [get_ports scan_en]

# Port budgets outside the block
set seq_budget 5000
set dac_budget 5000
set south_budget 5000

source [file join [file dirname [info script]] cerredo_cfr_common.sdc]
