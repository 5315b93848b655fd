# Scan stitch on the built clock tree
#
# Each clock has its own chains: clk_core chains 0 to 47, clk_dac chain 48 and
# clk_reg chain 49. The clk_core flops are cut into eight slices west to east
# and each slice into six groups south to north, all of equal count, so that
# chain numbers rise from west to east like the scan pins.
#
# Within a group the flops are gathered by the leaf net that clocks them, and
# a chain visits one leaf after another, latest clock first. A step inside a
# leaf sees almost no skew, and a step to the next leaf goes to a clock that
# arrives no later than the last one (to within a step tolerance), so the
# shift path meets hold without buffers. Among leaves of about the same
# arrival the nearest comes next, and inside a leaf the nearest flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains_by_clock {clk_core {0 8 6} clk_dac {48 1 1} clk_reg {49 1 1}}
set first_stage_pattern {first_stage}

# Leaf order. The next leaf is looked for among those whose clocks arrive
# within 10 ps of the latest left, about a quarter of the clk_core spread at
# the fast corner, so that a chain can wander near its last flop without
# leaving a late leaf to the end. Steps are priced with the 5 % derates.
set ::arrival_window 10.0
set ::step_allowance 0.0
set ::clock_derate 0.05
set ::leaf_arrival {}
set ::leaf_ancestors {}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Early clock arrivals at the fast corner, where hold is worst
set arrivals {}
foreach pin [all_registers -clock_pins] {
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_min_rise]
}

# Scan elements: {name x y scan_in scan_out leaf arrival}
set elements {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match spare_* [$inst getName]] } {
    # Spare flops stay off the chains
    continue
  } elseif { [string match SDFH* $master] } {
    set scan_input [$inst findITerm SI]
  } elseif { [string match DFFASRHQNx1_* $master] } {
    # Repair may have put buffers or inverters between the mux and the flop,
    # may have turned the mux into its inverting twin, and may have given the
    # flop another threshold voltage
    set path {}
    set mux [[driver_of [[$inst findITerm D] getNet]] getInst]
    lappend path [[$mux getMaster] getName]
    while { [regexp {^(BUF|INV|CKINV|HB)} [[$mux getMaster] getName]] } {
      set mux [[driver_of [[$mux findITerm A] getNet]] getInst]
      lappend path [[$mux getMaster] getName]
    }
    if { ![regexp {^AOI?22x} [[$mux getMaster] getName]] } {
      utl::error FLW 30 "Flop [$inst getName] has no scan mux; its D is driven through [join $path {, }]."
    }
    set scan_input [$mux findITerm A2]
  } else {
    continue
  }
  set clock [clock_of [$inst findITerm CLK]]
  if { ![dict exists $chains_by_clock $clock] } {
    utl::error FLW 31 "Flop [$inst getName] is clocked by '$clock', which has no chain."
  }
  set box [$inst getBBox]
  set clock_pin [$inst findITerm CLK]
  set arrival [dict get $arrivals [string map {\\ {}} [$inst getName]]/CLK]
  dict lappend elements $clock [list [$inst getName] \
    [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
    $scan_input [$inst findITerm QN] [[$clock_pin getNet] getName] $arrival]
}

proc split_even { items parts } {
  set count [llength $items]
  set groups {}
  for { set part 0 } { $part < $parts } { incr part } {
    lappend groups [lrange $items [expr { $part * $count / $parts }] [expr { ($part + 1) * $count / $parts - 1 }]]
  }
  return $groups
}

proc distance { item x y } {
  return [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
}

# The item nearest to a point, as its index
proc nearest { items x y } {
  set best 0
  set best_distance Inf
  set index 0
  foreach item $items {
    set d [distance $item $x $y]
    if { $d < $best_distance } {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return $best
}

# Tree nets above a leaf, from the leaf up: {net arrival ...}
proc ancestors { net } {
  set found {}
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set pin "[$inst getName]/[[$driver getMTerm] getName]"
    lappend found [$net getName] [get_property [get_pins $pin] arrival_min_rise]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $found
}

# Hold that a step from one leaf to another needs beyond that inside a leaf:
# the later capture clock, and the derates on both clock paths below the
# net that they share
proc step_cost { from to } {
  set shared [dict get $::leaf_arrival $from]
  dict for { net arrival } [dict get $::leaf_ancestors $to] {
    if { [dict exists $::leaf_ancestors $from $net] } {
      set shared $arrival
      break
    }
  }
  set launch [dict get $::leaf_arrival $from]
  set capture [dict get $::leaf_arrival $to]
  return [expr { $capture - $launch + $::clock_derate * ($capture + $launch - 2 * $shared) }]
}

# Leaf by leaf from the point (x, y). The next leaf is taken from those
# within the arrival window of the latest left, and among them the nearest
# whose step needs no more hold than one inside a leaf, or failing that the
# one that needs least.
proc leaf_order { items x y } {
  set leaves {}
  foreach item $items {
    dict lappend leaves [lindex $item 5] $item
  }
  foreach leaf [dict keys $leaves] {
    if { ![dict exists $::leaf_arrival $leaf] } {
      set net [[ord::get_db_block] findNet $leaf]
      set above [ancestors $net]
      dict set ::leaf_ancestors $leaf $above
      dict set ::leaf_arrival $leaf [lindex $above 1]
    }
  }
  set order {}
  set current ""
  while { [dict size $leaves] } {
    set latest [tcl::mathfunc::max {*}[lmap leaf [dict keys $leaves] { dict get $::leaf_arrival $leaf }]]
    set best ""
    set best_key {}
    dict for { leaf members } $leaves {
      if { [dict get $::leaf_arrival $leaf] < $latest - $::arrival_window } {
        continue
      }
      set cost [expr { $current eq "" ? 0 : [step_cost $current $leaf] }]
      set d [distance [lindex $members [nearest $members $x $y]] $x $y]
      set key [expr { $cost <= $::step_allowance ? [list 0 $d] : [list 1 $cost] }]
      if { $best eq "" || [lindex $key 0] < [lindex $best_key 0]
           || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1]) } {
        set best $leaf
        set best_key $key
      }
    }
    set members [dict get $leaves $best]
    dict unset leaves $best
    set current $best
    while { [llength $members] } {
      set index [nearest $members $x $y]
      set item [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend order $item
      set x [lindex $item 1]
      set y [lindex $item 2]
    }
  }
  return $order
}

proc remove_driver { net } {
  set driver [driver_of $net]
  if { $driver eq "NULL" } {
    return
  }
  set inst [$driver getInst]
  $driver disconnect
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if { [llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1 } {
      remove_driver $input
      odb::dbNet_destroy $input
    }
  }
}

proc output_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Chains
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length last]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for { clock plan } $chains_by_clock {
  lassign $plan first_chain slices rows
  if { ![dict exists $elements $clock] } {
    utl::error FLW 32 "No flop is clocked by $clock."
  }
  set chain $first_chain
  foreach slice [split_even [lsort -integer -index 1 [dict get $elements $clock]] $slices] {
    foreach group [split_even [lsort -integer -index 2 $slice] $rows] {
      set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
      lassign [lrange [$scan_in_port getFirstPinLocation] 1 2] port_x port_y
      set order [leaf_order $group $port_x $port_y]

      # A chain must not end on the first stage of a synchroniser
      set last [expr { [llength $order] - 1 }]
      for { set index $last } { $index >= 0 && [regexp $first_stage_pattern [lindex $order $index 0]] } { incr index -1 } {}
      if { $index < 0 } {
        utl::error FLW 33 "Chain $chain holds only synchroniser first stages."
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

      set net [$scan_in_port getNet]
      foreach element $order {
        [lindex $element 3] connect $net
        set net [output_net [lindex $element 4]]
      }
      set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
      remove_driver $port_net
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      set tail [lindex $order end]
      $buffer setLocation [lindex $tail 1] [lindex $tail 2]
      $buffer setPlacementStatus PLACED

      puts $report [format "%-6d %-9s %7d  %s" $chain $clock [llength $order] [lindex $tail 0]]
      incr chain
    }
  }
}
close $report
utl::info FLW 34 "Scan chains stitched; see scan_chains.txt."
