`verilator_config

// Scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/cerredo_cfr.sv" -match "*scan_in*"

// Unused register bits are ignored on write
lint_off -rule UNUSEDSIGNAL -file "*rtl/cfr_registers.sv" -match "*reg_wdata*"

// The position latency check looks back a whole pass pipeline
lint_off -rule TICKCOUNT -file "*rtl/cfr_engine_control.sv"

// Package constants that only some modules use
lint_off -rule UNUSEDPARAM -file "*rtl/cfr_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/cfr_coef_pkg.sv"
