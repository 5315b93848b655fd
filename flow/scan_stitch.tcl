# Scan stitch by location, after global placement
#
# Each clock has its own chains: clk_core chains 0 to 47, clk_dac chain 48 and
# clk_reg chain 49. The clk_core flops are cut into eight slices west to east
# and each slice into six groups south to north, all of equal count, so that
# chain numbers rise from west to east like the scan pins. Within a group the
# chain runs north through its west half and back south through its east half,
# row by row, so that both of its ends lie near the south edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains_by_clock {clk_core {0 8 6} clk_dac {48 1 1} clk_reg {49 1 1}}
set first_stage_pattern {first_stage}
set row_height [expr { round(5.4 * $dbu) }]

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

# Scan elements: {name x y scan_in scan_out}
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
  dict lappend elements $clock [list [$inst getName] \
    [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
    $scan_input [$inst findITerm QN]]
}

proc split_even { items parts } {
  set count [llength $items]
  set groups {}
  for { set part 0 } { $part < $parts } { incr part } {
    lappend groups [lrange $items [expr { $part * $count / $parts }] [expr { ($part + 1) * $count / $parts - 1 }]]
  }
  return $groups
}

# Serpentine through rows of one half, north or south
proc serpentine { items row_height northward } {
  set rows {}
  foreach item $items {
    dict lappend rows [expr { [lindex $item 2] / $row_height }] $item
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [expr { $northward ? "-increasing" : "-decreasing" }] [dict keys $rows]] {
    lappend order {*}[lsort -integer [expr { $eastward ? "-increasing" : "-decreasing" }] -index 1 [dict get $rows $row]]
    set eastward [expr { !$eastward }]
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
      set halves [split_even [lsort -integer -index 1 $group] 2]
      set order [concat [serpentine [lindex $halves 0] $row_height 1] [serpentine [lindex $halves 1] $row_height 0]]

      # A chain must not end on the first stage of a synchroniser
      set last [expr { [llength $order] - 1 }]
      for { set index $last } { $index >= 0 && [regexp $first_stage_pattern [lindex $order $index 0]] } { incr index -1 } {}
      if { $index < 0 } {
        utl::error FLW 33 "Chain $chain holds only synchroniser first stages."
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
