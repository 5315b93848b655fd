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

# Leaves whose clocks arrive within this many picoseconds of each other are
# taken as one arrival. The step tolerance is kept well under the clock to Q of
# a scan flop at the fast corner, which the hold margin and uncertainty use up.
set arrival_step [expr { [info exists ::env(CFR_SCAN_ARRIVAL_STEP)] ? $::env(CFR_SCAN_ARRIVAL_STEP) : 2.0 }]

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
  if { [string match SDFH* $master] } {
    set scan_input [$inst findITerm SI]
  } elseif { $master eq "DFFASRHQNx1_ASAP7_75t_L" } {
    # Repair may have put buffers or inverters between the mux and the flop,
    # and may have turned the mux into its inverting twin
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

# Leaf by leaf, latest clock first, from the point (x, y)
proc leaf_order { items x y arrival_step } {
  set leaves {}
  foreach item $items {
    dict lappend leaves [lindex $item 5] $item
  }
  set classes {}
  dict for { leaf members } $leaves {
    set total 0.0
    foreach member $members {
      set total [expr { $total + [lindex $member 6] }]
    }
    set class [expr { int(floor($total / [llength $members] / $arrival_step)) }]
    dict lappend classes $class $members
  }
  set order {}
  foreach class [lsort -integer -decreasing [dict keys $classes]] {
    set pending [dict get $classes $class]
    while { [llength $pending] } {
      # Next leaf: the one with the flop nearest to the last
      set best 0
      set best_distance Inf
      set index 0
      foreach members $pending {
        set d [distance [lindex $members [nearest $members $x $y]] $x $y]
        if { $d < $best_distance } {
          set best $index
          set best_distance $d
        }
        incr index
      }
      set members [lindex $pending $best]
      set pending [lreplace $pending $best $best]
      while { [llength $members] } {
        set index [nearest $members $x $y]
        set item [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend order $item
        set x [lindex $item 1]
        set y [lindex $item 2]
      }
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
puts $report [format "%-6s %-9s %7s %7s  %s" chain clock length leaves last]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_out_buffers {}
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
      set order [leaf_order $group $port_x $port_y $arrival_step]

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
      lappend scan_out_buffers $buffer

      set leaf_steps 0
      for { set index 1 } { $index < [llength $order] } { incr index } {
        if { [lindex $order $index 5] ne [lindex $order [expr { $index - 1 }] 5] } {
          incr leaf_steps
        }
      }
      puts $report [format "%-6d %-9s %7d %7d  %s" $chain $clock [llength $order] [expr { $leaf_steps + 1 }] [lindex $tail 0]]
      incr chain
    }
  }
}
close $report
utl::info FLW 34 "Scan chains stitched; see scan_chains.txt."
