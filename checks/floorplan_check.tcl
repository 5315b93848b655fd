# Placed design against the floorplan and scan targets
# CHECK_DEF=placed.def CHECK_CONFIG=flow/config.mk openroad -exit checks/floorplan_check.tcl

set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set platform $flow_home/platforms/asap7

# Targets
set aspect_target 1.6
set aspect_tolerance 0.05
set utilisation_range {60.0 72.0}
set top_routing_layer M7
set buffer_count 32
set history_count 8
set chain_clocks {}
for { set chain 0 } { $chain < 48 } { incr chain } {
  lappend chain_clocks clk_core
}
lappend chain_clocks clk_dac clk_reg
set chain_spread 1.1
set scan_en_fanout 100
set first_stage_pattern {first_stage}

set failures 0
proc verdict { ok what } {
  if { $ok } {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

# Settings: the last plain assignment of each variable
set settings {}
set channel [open $config_file]
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $channel
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    verdict 0 "setting $name is given"
    return ""
  }
  return [dict get $::settings $name]
}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# Routing layers
set layer_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
verdict [expr { [setting MAX_ROUTING_LAYER] eq $top_routing_layer }] \
  "MAX_ROUTING_LAYER is $top_routing_layer ([setting MAX_ROUTING_LAYER])"
set low [$tech findLayer [setting MIN_ROUTING_LAYER]]
verdict [expr { $low ne "NULL" && [$low getRoutingLevel] < $layer_level }] \
  "MIN_ROUTING_LAYER lies below $top_routing_layer ([setting MIN_ROUTING_LAYER])"
set high_wires 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $layer_level } {
      incr high_wires
    }
  }
}
verdict [expr { $high_wires == 0 }] "no signal wire above $top_routing_layer ($high_wires found)"

# Outline and utilisation
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr { $width / $height }]
verdict [expr { abs($aspect - $aspect_target) <= $aspect_tolerance }] \
  [format "core %.2f x %.2f um, aspect %.3f, long side east-west" $width $height $aspect]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set master [$inst getMaster]
  if { [$master getType] ni {CORE_SPACER} && ![string match FILLER* [$master getName]] } {
    set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
verdict [expr { $unplaced == 0 }] "every instance is placed ($unplaced not)"
set utilisation [expr { 100.0 * $used / ($width * $height) }]
lassign $utilisation_range least most
verdict [expr { $utilisation >= $least && $utilisation <= $most }] \
  [format "utilisation %.1f %% within %.0f to %.0f %%" $utilisation $least $most]

# Macros by master and instance path
set buffers {}
set histories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "fakeram_256x64" } {
    lappend buffers $inst
  } elseif { $master eq "fakeregfile_64x64" } {
    lappend histories $inst
  }
}
verdict [expr { [llength $buffers] == $buffer_count && [llength $histories] == $history_count }] \
  "[llength $buffers] fakeram_256x64 and [llength $histories] fakeregfile_64x64"
set macros [concat $buffers $histories]

proc band_of { inst } {
  if { [regexp {band\W*(\d+)} [$inst getName] -> band] } {
    return $band
  }
  return -1
}

# Pins of every buffer macro face its band's channel, the middle of the band's
# two columns, and the history macros stand in that channel. The pins lie on
# the west edge of an unmirrored macro.
set band_boxes {}
foreach inst $buffers {
  set box [$inst getBBox]
  dict lappend band_boxes [band_of $inst] [list [um [$box xMin]] [um [$box xMax]]]
}
set facing 0
set fixed 0
set inside 0
set on_track 0
set flush 0
set m4 [$tech findLayer M4]
set track_grid [$block findTrackGrid $m4]
set track_lines [$track_grid getGridY]
set track_origin [lindex $track_lines 0]
set track_step [expr { [lindex $track_lines 1] - $track_origin }]
foreach inst $macros {
  set band [band_of $inst]
  set box [$inst getBBox]
  if { [dict exists $band_boxes $band] } {
    set edges [concat {*}[dict get $band_boxes $band]]
    set centre [expr { ([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2.0 }]
    set pins_east [expr { [$inst getOrient] eq "MY" }]
    set in_channel [expr { [um [$box xMin]] < $centre && [um [$box xMax]] > $centre }]
    if { [$inst getOrient] ni {R0 MY} } {
      puts "      [$inst getName] is turned ([$inst getOrient])"
    } elseif { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
      if { $in_channel } {
        incr facing
      } else {
        puts "      [$inst getName] stands outside the band $band channel at [format %.2f $centre] um"
      }
    } elseif { ($pins_east && [um [$box xMax]] <= $centre) || (!$pins_east && [um [$box xMin]] >= $centre) } {
      incr facing
    } else {
      puts "      [$inst getName] ([$inst getOrient]) faces away from the band $band channel at [format %.2f $centre] um"
    }
  }
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    incr fixed
  }
  if { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] } {
    incr inside
  }
  set pins 0
  set aligned 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    incr pins
    set pin_box [$iterm getBBox]
    set centre_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    if { ($centre_y - $track_origin) % $track_step == 0 } {
      incr aligned
    }
  }
  if { $pins == $aligned } {
    incr on_track
  } else {
    puts "      [$inst getName] has [expr { $pins - $aligned }] pins off the M4 tracks"
  }
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    set top_gap [um [expr { [$core yMax] - [$box yMax] }]]
    # Stacked from the north edge: the k-th macro of a column lies k macro
    # heights down, with at most 0.2 um between neighbours (the stack gap
    # keeps the abutted pin shapes of neighbours apart for the router).
    foreach k {0 1 2 3} {
      if { $top_gap >= $k * 42.0 - 0.05 && $top_gap <= $k * 42.2 + 0.05 } {
        incr flush
        break
      }
    }
  }
}
set macro_count [llength $macros]
verdict [expr { $facing == $macro_count }] \
  "$facing of $macro_count macros unturned, buffers with their pins to their band channel, history macros in it"
verdict [expr { $fixed == $macro_count }] "$fixed of $macro_count macros are fixed"
verdict [expr { $inside == $macro_count }] "$inside of $macro_count macros lie inside the core"
verdict [expr { $on_track == $macro_count }] "$on_track of $macro_count macros have their pins on the M4 tracks"
verdict [expr { $flush == [llength $buffers] }] "$flush of [llength $buffers] buffer macros stacked in columns from the north edge"

set overlaps 0
for { set i 0 } { $i < $macro_count } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < $macro_count } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      incr overlaps
    }
  }
}
verdict [expr { $overlaps == 0 }] "macros do not overlap ($overlaps pairs do)"

# Keep-outs: no standard cell within the row halo of a macro
set halo_x [expr { round([setting MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([setting MACRO_ROWS_HALO_Y] * $dbu) }]
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
    [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      if { $intruders < 5 } {
        puts "      [$inst getName] lies in a macro keep-out"
      }
      incr intruders
      break
    }
  }
}
verdict [expr { [setting MACRO_ROWS_HALO_X] > 0 && [setting MACRO_ROWS_HALO_Y] > 0 }] \
  "macro keep-outs of [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um"
verdict [expr { $intruders == 0 }] "no cell in a macro keep-out ($intruders found)"

# Pin sides
set core_centre [expr { ([$core xMin] + [$core xMax]) / 2 }]
set wrong_side {}
set high_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if { [[$pin_box getTechLayer] getRoutingLevel] > $layer_level } {
        incr high_pins
      }
    }
  }
  if { [string match seq_* $name] } {
    set ok [expr { [$box xMin] == [$die xMin] }]
  } elseif { [string match dac_* $name] } {
    set ok [expr { [$box xMax] == [$die xMax] }]
  } else {
    set ok [expr { [$box yMin] == [$die yMin] }]
  }
  if { !$ok } {
    lappend wrong_side $name
  }
  set pin_y($name) [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set pin_x($name) [expr { ([$box xMin] + [$box xMax]) / 2 }]
}
verdict [expr { [llength $wrong_side] == 0 }] "seq_ west, dac_ east, all others south ([lrange $wrong_side 0 4])"
verdict [expr { $high_pins == 0 }] "no pin above $top_routing_layer ($high_pins found)"
verdict [expr { [info exists pin_x(clk_core)] && abs($pin_x(clk_core) - $core_centre) <= 2 * $dbu }] \
  "clk_core within 2 um of the south centre"
set ordered 1
for { set band 0 } { $band < 3 } { incr band } {
  set this {}
  set next {}
  for { set bit 0 } { $bit < 32 } { incr bit } {
    lappend this $pin_y(seq_data\[[expr { 32 * $band + $bit }]\])
    lappend next $pin_y(seq_data\[[expr { 32 * ($band + 1) + $bit }]\])
  }
  if { [tcl::mathfunc::min {*}$this] <= [tcl::mathfunc::max {*}$next] } {
    set ordered 0
  }
}
verdict $ordered "sequencer link pins in band order, band 0 at the north"

# Chains, traced from scan_in to scan_out through buffers and inverters
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
proc clock_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_repeater $inst] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# Input pins reached from a net through buffers and inverters
proc repeated_loads { net } {
  set loads {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [is_repeater [$iterm getInst]] } {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
# The scan inputs and the scan output reached from a net: {element ...} or {port name}
proc scan_loads { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI" } {
        lappend found [list element $inst]
      } elseif { [regexp {^AOI?22x} [[$inst getMaster] getName]] && $pin in {A1 A2}
                 && [clock_of [$inst findITerm [expr { $pin eq "A1" ? "A2" : "A1" }]]] eq "scan_en" } {
        # The scan multiplexer of an element without a scan twin selects
        # one A input when the other, driven from the scan_en tree, is high.
        # Repair may swap the two, which are equal.
        foreach load [repeated_loads [[$inst findITerm Y] getNet]] {
          if { [[$load getMTerm] getName] eq "D" } {
            lappend found [list element [$load getInst]]
          }
        }
      } elseif { [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Spare flops and clock gates are tied off and stand on no chain, so they are
# left out by name here and held by the spare check instead
set elements 0
set spare_elements 0
foreach inst [$block getInsts] {
  if { [regexp {^(SDFH|DFFASRHQN)} [[$inst getMaster] getName]] } {
    if { [string match spare_* [$inst getName]] } {
      incr spare_elements
    } else {
      incr elements
    }
  }
}
set chained 0
set lengths {}
set chain_faults 0
set seen [dict create]
for { set chain 0 } { $chain < [llength $chain_clocks] } { incr chain } {
  set expected [lindex $chain_clocks $chain]
  set start [$block findBTerm "scan_in\[$chain\]"]
  if { $start eq "NULL" || [$start getNet] eq "NULL" } {
    verdict 0 "chain $chain has a scan_in port"
    continue
  }
  set net [$start getNet]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  while { $length <= $elements } {
    set loads [scan_loads $net]
    set next [lsearch -inline -index 0 $loads element]
    if { $next eq "" } {
      # A last element that also drives a functional output reaches that
      # port as well, so the scan output is looked for among all of them.
      set ended [expr { [list port "scan_out\[$chain\]"] in $loads }]
      break
    }
    set inst [lindex $next 1]
    if { [dict exists $seen [$inst getName]] } {
      break
    }
    dict set seen [$inst getName] $chain
    dict set clocks [clock_of [$inst findITerm CLK]] 1
    set last [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      break
    }
  }
  set clock_list [dict keys $clocks]
  if { !$ended || $clock_list ne [list $expected] || [regexp $first_stage_pattern $last] } {
    puts "      chain $chain: $length elements, clocks {$clock_list} (expected $expected), ends at scan_out: $ended, last $last"
    incr chain_faults
  }
  incr chained $length
  if { $expected eq "clk_core" } {
    lappend lengths $length
  }
}
verdict [expr { $chain_faults == 0 }] \
  "[llength $chain_clocks] chains from scan_in to scan_out, one clock each, none ending on a synchroniser's first stage"
verdict [expr { $chained == $elements }] \
  "$chained of $elements scan elements on a chain, without the $spare_elements spare flops (spare_*)"
if { [llength $lengths] } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict [expr { $shortest > 0 && $longest <= $chain_spread * $shortest }] \
    "clk_core chains of $shortest to $longest elements"
}

# scan_en reaches every scan enable through a buffer tree
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set enables 0
set widest 0
while { [llength $tree_nets] } {
  set tree_nets [lassign $tree_nets net]
  set widest [expr { max($widest, [llength [$net getITerms]]) }]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_repeater $inst] } {
      lappend tree_nets [[$inst findITerm Y] getNet]
    } elseif { [[$iterm getMTerm] getName] eq "SE" || ([regexp {^AOI?22x} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A1 A2}) } {
      incr enables
    }
  }
}
# Scan flops, clock gates, and the scan mux of each asynchronous-reset flop
set scan_enables 0
set spare_enables 0
foreach inst [$block getInsts] {
  if { [regexp {^(SDFH|ICG|DFFASRHQN)} [[$inst getMaster] getName]] } {
    if { [string match spare_* [$inst getName]] } {
      incr spare_enables
    } else {
      incr scan_enables
    }
  }
}
verdict [expr { $enables == $scan_enables }] \
  "scan_en reaches $enables of $scan_enables scan enables, without the $spare_enables spare flops and clock gates (spare_*)"
verdict [expr { $widest <= $scan_en_fanout }] "scan_en tree fans out to at most $widest loads a net"

puts [expr { $failures ? "floorplan check: $failures failed" : "floorplan check: all passed" }]
exit [expr { $failures ? 1 : 0 }]
