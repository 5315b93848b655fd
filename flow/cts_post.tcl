# Port budgets from the built tree, scan stitch, then setup and hold repair

# The port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree is built. Repair against the ideal-clock
# budgets puts hold chains on inputs that the tree has already covered.
set ::clock_tree_built 1
read_sdc $::env(CFR_SDC)

# Hold margin at the memories
# Global routing leaves the memory inputs' long nets some 10 ps faster than
# the repair saw them, so hold is repaired to 20 ps more at every memory clock
# pin: clk of the buffer memories, rclk and wclk of the history memories. An
# uncertainty on a pin replaces the clock's own, so both sides are given.
source [file join [file dirname [info script]] schedule_procs.tcl]
set memory_clock_pins [memory_clock_pins]
set_clock_uncertainty -setup 20 $memory_clock_pins
set_clock_uncertainty -hold 28 $memory_clock_pins

estimate_parasitics -placement
source [file join [file dirname [info script]] clock_schedule.tcl]

# Scan chains on the finished tree
source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement
repair_design_helper

# Hold repair to the tree stage's margin (HOLD_SLACK_MARGIN), only at ends
# that miss it
source [file join [file dirname [info script]] hold_buffers.tcl]
estimate_parasitics -placement
report_hold_buffers "before the tree stage's repair"
repair_timing_helper -hold_missed_only
report_hold_buffers "after the tree stage's repair"

detailed_placement
check_placement -verbose
