# Procedures of the skew schedule, for the tree and the global routing stages

proc schedule_offset { group } {
  set file [open $::env(CFR_SKEW_SCHEDULE)]
  foreach line [split [read $file] "\n"] {
    set fields [split $line "\t"]
    if { [lindex $fields 0] eq $group } {
      close $file
      return [lindex $fields 2]
    }
  }
  close $file
  error "skew schedule: no group '$group'"
}

# Clock pins of every memory: clk of the buffer memories, rclk and wclk of
# the history memories
proc memory_clock_pins {} {
  set memories {}
  foreach cell [get_cells -hierarchical *] {
    if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      lappend memories $cell
    }
  }
  set pins [get_pins -of_objects $memories -filter "is_clock"]
  utl::info FLW 35 "Memory clock pins: [llength $pins] of [llength $memories] memories."
  return $pins
}

# Clock arrival at a pin at the slow corner, midway between early and late
proc slow_latency { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    error "skew schedule: no clk_core arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2 }]
}

# Mean latency of the clk_core registers at the slow corner
proc register_mean {} {
  set registers [dict get [::clock_arrival::sinks clk_core] slow]
  return [::clock_arrival::mean $registers]
}
