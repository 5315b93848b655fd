# Skew schedule trimmed on global-route parasitics
#
# The tree stage places the macro clocks on placement estimates, which priced
# the long wire of a leaf buffer moved up the tree some 30 ps slower than the
# router made it. Here every leaf buffer of a macro clock pin is sized again
# against the global routes, which came within a few picoseconds of the
# extracted layout, and the changed cells are legalised and routed again.

source [file join [file dirname [info script]] schedule_procs.tcl]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
report_hold_buffers "after the global-route repair"

set leaf_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

estimate_parasitics -global_routing
set mean [register_mean]
set target [expr { $mean + [schedule_offset "macro clock pins"] }]
puts [format "skew schedule trim: clk_core registers at a mean of %.1f ps, macro clock target %.1f ps" $mean $target]

global_route -start_incremental
foreach pin [get_pins -hierarchical -filter "direction == input" *u_macro/*clk] {
  set net [get_nets -of_objects $pin]
  set leaf [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if { ![string match BUF* [get_property $leaf ref_name]]
       || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1 } {
    continue
  }
  set choices {}
  foreach size $leaf_sizes {
    replace_cell $leaf $size
    lappend choices [list [expr { abs([slow_latency $pin] - $target) }] $size]
  }
  replace_cell $leaf [lindex [lsort -real -index 0 $choices] 0 1]
}
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
foreach pin [get_pins -hierarchical -filter "direction == input" *u_macro/*clk] {
  puts [format "  %s: %.1f ps, %+.1f ps from the target" [get_full_name $pin] [slow_latency $pin] \
    [expr { [slow_latency $pin] - $target }]]
}
write_guides $::env(RESULTS_DIR)/route.guide
