# Final report: top mesh resistance and on-chip variation

# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). They take M7's 0.401 ohm a square at their 0.04 um width, as
# in the floorplan's drop estimate.
set_layer_rc -layer M8 -resistance 1.0025e-02 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 1.0025e-02 -capacitance 1.47e-01

# The stage's constraints, written by the clock ECO, carry no derates
source $::env(CFR_DERATES)
