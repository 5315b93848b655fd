# cerredo_cfr, functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 666 [get_ports clk_core]
create_clock -name clk_dac -period 1000 [get_ports clk_dac]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in functional use
set_case_analysis 0 [get_ports scan_en]

# Port budgets outside the block
set seq_budget 435
set dac_budget 450
set south_budget 5000

source [file join [file dirname [info script]] cerredo_cfr_common.sdc]

# The scan ports are sampled and observed only while scan_en is 1, in shift mode, so
# their setup means nothing here. Hold is kept.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
