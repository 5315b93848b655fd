# Global routing: on-chip variation for the stage's repair

# The constraints passed on from the tree stage carry no derates, so the
# repair on global-route parasitics would time setup and hold without them.
source $::env(CFR_DERATES)

# Hold repair on global routes
# The flow's repair after global routing takes no extra options, so its helper
# is wrapped here to repair only the ends that miss HOLD_SLACK_MARGIN.
source [file join [file dirname [info script]] hold_buffers.tcl]
report_hold_buffers "before the global-route repair"
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper { args } {
  flow_repair_timing_helper {*}$args -hold_missed_only
}
