# cerredo_cfr, on-chip variation derates of both modes
#
# The layout stages after the clock tree read these again, since the
# constraints that they pass on between stages do not carry derates.

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memories come with a typical view only, so they get twice the derate
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
