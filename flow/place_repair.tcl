# Setup repair before the clock tree, with ideal clocks
#
# The stock flow first repairs timing after the tree. The engine's trees are
# close enough to the period that placement wires alone push some of them and
# the FIFO's read mux over, so they are sized and buffered here, ahead of
# legalisation, and the tree starts from a placement that meets setup.
estimate_parasitics -placement
repair_timing -setup -verbose
