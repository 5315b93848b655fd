# Skew schedule at the macro clock pins
#
# The tree gives every macro clock pin a leaf buffer of its own and leaves it
# anywhere from the mean to 35 ps before it. Each pin is brought to its
# scheduled offset by sizing that buffer, or, where even its fastest size is
# late, by moving the buffer up beside the driver of a tree net one or two
# levels higher and feeding it from there. The buffer then drives the long wire to
# the macro, and the higher net only gets a short stub. Hanging the pin itself
# on a higher net was tried first: its long wire slowed that net and every
# pin below it, so that pins came out later than they started. Every choice
# is timed, and the nearest to the target stays. Offsets count from the mean
# latency of the clock's registers at the slow corner, as
# constraints/skew_schedule.tsv gives them.

source [file join [file dirname [info script]] schedule_procs.tcl]

# The net that feeds a clock buffer, if that net is driven by another one
proc feeding_net { buffer } {
  set net [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        return $net
      }
      return NULL
    }
  }
  return NULL
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc hang { iterm net } {
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
}

# The leaf buffer on a tree net at a place
proc feed_leaf { leaf net location } {
  $leaf setLocation {*}$location
  hang [$leaf findITerm A] $net
}

set mean [register_mean]
set ::macro_clock_target [expr { $mean + [schedule_offset "macro clock pins"] }]
set target $::macro_clock_target
puts [format "skew schedule: clk_core registers at a mean of %.1f ps, macro clock target %.1f ps" $mean $target]

set ::leaf_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::upper_sizes {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set block [ord::get_db_block]

# Each macro clock pin with its leaf buffer and the tree net above it
set macro_clocks {}
foreach pin [get_pins -hierarchical -filter "direction == input" *u_macro/*clk] {
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> macro_name term_name
  set leaf_net [[[$block findInst $macro_name] findITerm $term_name] getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf [$iterm getInst]
    }
  }
  if { $leaf eq "" || [llength [$leaf_net getITerms]] != 2 || ![string match BUF* [[$leaf getMaster] getName]] } {
    error "skew schedule: [get_full_name $pin] has no leaf buffer of its own"
  }

  set tree_net [feeding_net $leaf]
  if { $tree_net eq "NULL" } {
    error "skew schedule: the leaf buffer of [get_full_name $pin] hangs on no clock buffer"
  }
  set upper_nets {}
  set net $tree_net
  while { [llength $upper_nets] < 2 } {
    set net [feeding_net [driver_of $net]]
    if { $net eq "NULL" } {
      break
    }
    lappend upper_nets $net
  }
  lappend macro_clocks [list $pin $leaf $tree_net [$leaf getLocation] $upper_nets]
}

# Each leaf size where the leaf stands, and the fast sizes beside the drivers
# of the nets above, timed; the nearest to the target is kept. A driver more
# than 50 um from the pin is passed over: the leaf's wire from there reached
# 99 ps of slew once routed (flow run 31), and no later step brought it under
# the pins' 60 ps at the typical corner without missing the schedule.
set ::leaf_wire_limit 50.0

proc schedule_pin { pin leaf tree_net home upper_nets } {
  set target $::macro_clock_target
  set leaf_cell [get_cells [$leaf getName]]
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> macro_name term_name
  lassign [[[[ord::get_db_block] findInst $macro_name] findITerm $term_name] getAvgXY] found pin_x pin_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set choices {}
  feed_leaf $leaf $tree_net $home
  foreach size $::leaf_sizes {
    replace_cell $leaf_cell $size
    lappend choices [list [expr { abs([slow_latency $pin] - $target) }] $size $tree_net $home]
  }
  foreach upper_net $upper_nets {
    set beside [[driver_of $upper_net] getLocation]
    lassign $beside beside_x beside_y
    if { $found && (abs($beside_x - $pin_x) + abs($beside_y - $pin_y)) > $::leaf_wire_limit * $dbu } {
      continue
    }
    feed_leaf $leaf $upper_net $beside
    foreach size $::upper_sizes {
      replace_cell $leaf_cell $size
      lappend choices [list [expr { abs([slow_latency $pin] - $target) }] $size $upper_net $beside]
    }
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] error size net location
  feed_leaf $leaf $net $location
  replace_cell $leaf_cell $size
  set levels [expr { [lsearch $upper_nets $net] + 1 }]
  return [list $size [expr { $levels == 0 ? "in place" : "beside the driver $levels level(s) up" }]]
}

# Two passes, since pins that share a tree net move each other
set choice {}
foreach entry $macro_clocks {
  dict set choice [lindex $entry 0] [schedule_pin {*}$entry]
}
set mean [register_mean]
set ::macro_clock_target [expr { $mean + [schedule_offset "macro clock pins"] }]
set target $::macro_clock_target
puts [format "skew schedule: register mean now %.1f ps, macro clock target %.1f ps" $mean $target]
foreach entry $macro_clocks {
  if { abs([slow_latency [lindex $entry 0]] - $target) > 5 } {
    dict set choice [lindex $entry 0] [schedule_pin {*}$entry]
  }
}

foreach entry $macro_clocks {
  set pin [lindex $entry 0]
  puts [format "  %s: %s, %s, %.1f ps" [get_full_name $pin] {*}[dict get $choice $pin] [slow_latency $pin]]
}

# Tree buffers whose only load was a leaf that moved up. A leaf moved two
# levels can empty the buffer above the one it left as well, so the search
# goes on until no clock net is left without a load.
set removed 0
set emptied 1
while { $emptied } {
  set emptied 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0 } {
      continue
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set emptied 1
  }
}
estimate_parasitics -placement
puts "skew schedule: $removed tree buffers left without a load were removed"
