# cerredo_cfr, constraints of the layout flow (ps, fF)

source [file join [file dirname [info script]] cerredo_cfr_func.sdc]

# Scan shift in the layout
# The flow times one mode. scan_en is left free here, so that the scan
# multiplexers' data inputs and the chains' first elements are timed for hold
# and get repaired with the rest; shift mode then holds it at 1. Setup from
# scan_en belongs to shift mode's 10 ns period and is not checked here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
