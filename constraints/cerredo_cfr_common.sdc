# cerredo_cfr, constraints shared by both modes (ps, fF)

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl

# Clocks are propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
source [file join [file dirname [info script]] cerredo_cfr_derates.sdc]

# Sequencer link, west
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -max $seq_budget [get_ports {seq_data[*] seq_valid}]
set_input_delay {*}$core_reference -min 0 [get_ports {seq_data[*] seq_valid}]
set_output_delay {*}$core_reference -max $seq_budget [get_ports seq_ready]
set_output_delay {*}$core_reference -min 0 [get_ports seq_ready]

# DAC link, east
set dac_reference [at_mean_arrival clk_dac]
set_input_delay {*}$dac_reference -max $dac_budget [get_ports dac_credit]
set_input_delay {*}$dac_reference -min 0 [get_ports dac_credit]
set_output_delay {*}$dac_reference -max $dac_budget [get_ports {dac_data[*] dac_valid dac_block}]
set_output_delay {*}$dac_reference -min 0 [get_ports {dac_data[*] dac_valid dac_block}]

# Register port, south
set reg_reference [at_mean_arrival clk_reg]
set_input_delay {*}$reg_reference -max $south_budget [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_reference -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_reference -max $south_budget [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_reference -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Resets, each against its own clock
set_input_delay {*}$core_reference -max $south_budget [get_ports rst_core_n]
set_input_delay {*}$core_reference -min 0 [get_ports rst_core_n]
set_input_delay {*}$dac_reference -max $south_budget [get_ports rst_dac_n]
set_input_delay {*}$dac_reference -min 0 [get_ports rst_dac_n]
set_input_delay {*}$reg_reference -max $south_budget [get_ports rst_reg_n]
set_input_delay {*}$reg_reference -min 0 [get_ports rst_reg_n]

# Scan, chains 0 to 47 on clk_core, 48 on clk_dac and 49 on clk_reg
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 48} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference -max $south_budget [get_ports [list scan_en {*}$core_scan_in]]
set_input_delay {*}$core_reference -min 0 [get_ports [list scan_en {*}$core_scan_in]]
set_output_delay {*}$core_reference -max $south_budget [get_ports $core_scan_out]
set_output_delay {*}$core_reference -min 0 [get_ports $core_scan_out]
set_input_delay {*}$dac_reference -max $south_budget [get_ports {scan_in[48]}]
set_input_delay {*}$dac_reference -min 0 [get_ports {scan_in[48]}]
set_output_delay {*}$dac_reference -max $south_budget [get_ports {scan_out[48]}]
set_output_delay {*}$dac_reference -min 0 [get_ports {scan_out[48]}]
set_input_delay {*}$reg_reference -max $south_budget [get_ports {scan_in[49]}]
set_input_delay {*}$reg_reference -min 0 [get_ports {scan_in[49]}]
set_output_delay {*}$reg_reference -max $south_budget [get_ports {scan_out[49]}]
set_output_delay {*}$reg_reference -min 0 [get_ports {scan_out[49]}]

# Output FIFO between clk_core and clk_dac. The Gray pointers and the storage words are
# bounded to one clk_core period, the shorter of the two, so that pointer bits land
# within one cycle of each other and a word has settled before its pointer is seen.
# Hold has no meaning between unrelated clocks.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dac]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dac]
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk_dac] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_dac] -to [get_clocks clk_core]

# Settings handshake, block counter and status between clk_reg and clk_core. The held
# settings must settle within one clk_core period, well inside the two synchronizer
# stages that the request takes. Hold has no meaning between unrelated clocks.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The resets assert asynchronously and are released through their synchronizers, and
# rst_core_n and rst_dac_n both reach the FIFO's two sides. The 5 ns outside the block
# counts in these paths, so the bound is that budget plus one clk_core period inside.
set_max_delay [expr {$south_budget + 666}] -ignore_clock_latency -from [get_ports {rst_core_n rst_dac_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_dac_n rst_reg_n}]
