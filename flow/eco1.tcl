# ECO 1 on the routed layout of release 1.1: clip counts and the ID revision
#
# The edits come from flow/eco_cones.py, which compares the release's
# synthesis with the patched one. A database is written after every step.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_0_start.odb eco1_0_start.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(CFR_DERATES)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef_file $::env(RESULTS_DIR)/eco1.spef
set drc_file $::env(REPORTS_DIR)/eco1_drc.rpt
set antenna_file $::env(REPORTS_DIR)/eco1_antennas.log
file delete -force $drc_file
set figures {}

proc extract_layout {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef_file
  read_spef $::spef_file
}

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

proc master_of { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "ECO: library cell $name is missing"
  }
  return $master
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "ECO: instance $name is not in the database"
  }
  return $inst
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Every net and instance that an edit touched, for legalising and routing
set touched_insts {}
set touched_nets {}
proc touch_net { net } {
  dict set ::touched_nets [$net getName] 1
}
proc touch_inst { inst } {
  dict set ::touched_insts [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      touch_net $net
    }
  }
}
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] hold_buffers.tcl]

# ---------------------------------------------------------------------------
# Cones
# A reference names a net of the patched netlist: new:NAME is created here,
# net:NAME is a net of the layout with the same function, pin:INSTANCE/PIN
# the net on a register or memory pin of the layout, and port:NAME the net of
# an input port, behind its input buffer if it has one.

set new_cells {}
set new_registers {}
set register_clocks {}
set rewired_nets {}
set clock_siblings {}

proc eco_net { ref } {
  switch -glob -- $ref {
    new:* {
      set name [string range $ref 4 end]
      set net [$::block findNet $name]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    pin:* {
      set path [string range $ref 4 end]
      set slash [string last / $path]
      set inst [find_inst [string range $path 0 [expr { $slash - 1 }]]]
      set net [[$inst findITerm [string range $path [expr { $slash + 1 }] end]] getNet]
      if { $net eq "NULL" } {
        error "ECO: $path has no net"
      }
      return $net
    }
    net:* {
      set net [$::block findNet [string range $ref 4 end]]
      if { $net eq "NULL" } {
        error "ECO: net [string range $ref 4 end] is not in the database"
      }
      return $net
    }
    port:* {
      set net [[$::block findBTerm [string range $ref 5 end]] getNet]
      set loads [$net getITerms]
      if { [llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]] } {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  error "ECO: unknown reference $ref"
}

proc eco_gate { name master connections } {
  set inst [odb::dbInst_create $::block [master_of $master] $name]
  foreach {pin ref} $connections {
    [$inst findITerm $pin] connect [eco_net $ref]
  }
  dict set ::new_cells $name $inst
}

# Registers become scan flops, as the scan swap makes them in the flow
proc eco_register { name master connections clock } {
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_L$} $master -> drive] } {
    set master SDFHx${drive}_ASAP7_75t_L
  } elseif { ![string match ICG* $master] } {
    error "ECO: no scan twin for $master of $name"
  }
  # Brackets in a register's name are escaped, as the netlist reader stores them
  set stored [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $::block [master_of $master] $stored]
  foreach {pin ref} $connections {
    [$inst findITerm $pin] connect [eco_net $ref]
  }
  dict set ::new_cells $stored $inst
  dict set ::new_registers $stored $inst
  dict set ::register_clocks $stored $clock
}

proc eco_rewire { name connections } {
  set inst [find_inst $name]
  foreach {pin ref} $connections {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $ref]
    touch_net [$iterm getNet]
    if { $old ne "NULL" } {
      dict set ::rewired_nets [$old getName] $old
    }
  }
}

proc eco_clock_siblings { source names } {
  dict set ::clock_siblings $source $names
}

set cells_before [llength [$block getInsts]]
remove_fillers
global_route -start_incremental
source $::env(CFR_ECO_EDITS)
foreach inst [dict values $new_cells] {
  touch_inst $inst
}

# Gates that drive nothing any more go, from the old data inputs back
set removed {}
set nets [dict keys $rewired_nets]
while { [llength $nets] } {
  set nets [lassign $nets name]
  set net [$block findNet $name]
  if { $net eq "NULL" || [llength [$net getBTerms]] } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  set driver [driver_of $net]
  if { $loads || $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if { [$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL" } {
      lappend nets [$input getName]
      touch_net $input
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "ECO cones: [dict size $new_cells] cells added ([dict size $new_registers] registers), [llength $removed] dead cells removed"
dict set figures cells_added [dict size $new_cells]
dict set figures registers_added [dict size $new_registers]
dict set figures cells_removed [llength $removed]
set channel [open $::env(REPORTS_DIR)/eco1_removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel
orfs_write_db $::env(RESULTS_DIR)/eco1_1_cones.odb

# ---------------------------------------------------------------------------
# Placement
# Each new cell starts at the mean of the cells it connects to, new cells
# following their neighbours over a few rounds. Nets with many pins (clocks,
# scan enable) are left out of the mean. Then only the new cells are
# legalised.

proc neighbours { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] ne $inst } {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set anchor_x 0
set anchor_y 0
set anchors 0
dict for {name inst} $new_cells {
  foreach other [neighbours $inst] {
    if { ![dict exists $new_cells [$other getName]] } {
      lassign [centre $other] x y
      set anchor_x [expr { $anchor_x + $x }]
      set anchor_y [expr { $anchor_y + $y }]
      incr anchors
    }
  }
}
set start_x [expr { $anchor_x / max($anchors, 1) }]
set start_y [expr { $anchor_y / max($anchors, 1) }]
dict for {name inst} $new_cells {
  dict set position $name [list $start_x $start_y]
}
for { set round 0 } { $round < 20 } { incr round } {
  dict for {name inst} $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      set other_name [$other getName]
      if { [dict exists $position $other_name] } {
        lassign [dict get $position $other_name] x y
      } else {
        lassign [centre $other] x y
      }
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
    if { $count } {
      dict set position $name [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
dict for {name inst} $new_cells {
  lassign [dict get $position $name] x y
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved_most 0.0
dict for {name inst} $new_cells {
  lassign [dict get $position $name] x y
  lassign [centre $inst] placed_x placed_y
  set moved_most [expr { max($moved_most, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)) }]
}
puts [format "ECO placement: new cells legalised at most %.1f um from their mean position" $moved_most]
orfs_write_db $::env(RESULTS_DIR)/eco1_2_place.odb

# ---------------------------------------------------------------------------
# Clock
# A register behind a new clock gate takes that gate's output. Every other new
# register takes the leaf net of the nearest register that the patched
# netlist clocks from the same source, so that it joins the tree below the
# same gates as its neighbours. Leaves that clock a memory carry the skew
# schedule's offset and are passed over, and no leaf takes more than
# four new clock pins, to keep its delay for the sinks it already has. A new
# clock gate takes the net one level above such a leaf, so that the gate
# stands in for a leaf buffer and its registers keep the tree's latency.

set leaf_cap 4
set added_on_leaf {}
set first_leaf {}

proc memory_leaf { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

proc nearest_sibling { inst names } {
  lassign [centre $inst] x y
  set best NULL
  set best_distance 1e18
  foreach name $names {
    set other [$::block findInst $name]
    if { $other eq "NULL" } {
      continue
    }
    set leaf [[$other findITerm CLK] getNet]
    if { [memory_leaf $leaf] || ([dict exists $::added_on_leaf [$leaf getName]]
                                 && [dict get $::added_on_leaf [$leaf getName]] >= $::leaf_cap) } {
      continue
    }
    lassign [centre $other] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set hung 0
dict for {name inst} $new_registers {
  set source [dict get $register_clocks $name]
  set clock_pin [$inst findITerm CLK]
  set gate_name [string map {[ \\[ ] \\]} [string range $source 4 end-5]]
  if { [string match pin:*/GCLK $source] && [dict exists $new_registers $gate_name] } {
    set gate [dict get $new_registers $gate_name]
    set net [[$gate findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block ${name}_clock]
      [$gate findITerm GCLK] connect $net
    }
  } else {
    if { ![dict exists $clock_siblings $source] } {
      error "ECO: no register of the layout on the clock of $name ($source)"
    }
    set sibling [nearest_sibling $inst [dict get $clock_siblings $source]]
    if { $sibling eq "NULL" } {
      error "ECO: no register of the layout on the clock of $name ($source)"
    }
    set net [[$sibling findITerm CLK] getNet]
    dict incr added_on_leaf [$net getName]
    dict set first_leaf $name $net
    set leaf_driver [driver_of $net]
    if { [string match ICG* [[$inst getMaster] getName]] && $leaf_driver ne "NULL"
         && [is_repeater [$leaf_driver getInst]] } {
      set net [[[$leaf_driver getInst] findITerm A] getNet]
    }
  }
  $clock_pin connect $net
  $net setSigType CLOCK
  touch_net $net
  incr hung
}
puts "ECO clock: $hung clock pins joined to the tree, on [dict size $added_on_leaf] leaves"

# Branch of a new clock gate
# The gate drives leaf buffers of the tree's usual size, each for a group of
# at most 18 of its registers taken by position. The gate then takes the
# tree net, from one to four levels above the leaf where it was first hung,
# at which the mean latency of its registers comes closest to that of the
# leaf's own registers. Latencies are timed at the slow corner on estimated
# wires.
set group_size 18
set clock_buffer BUFx6f_ASAP7_75t_L
set clock_buffers 0

proc late_latency { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    error "ECO: no clock arrives at [get_full_name $pin]"
  }
  return [expr { [$path arrival] * 1e12 }]
}

proc mean_latency { iterms } {
  if { ![llength $iterms] } {
    error "ECO: no clock pins to time"
  }
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [late_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] }]
  }
  return [expr { $sum / [llength $iterms] }]
}

proc sink_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]] } {
      lappend pins $iterm
    }
  }
  return $pins
}

dict for {name gate} $new_registers {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lsort -command {apply {{a b} {
    expr { [lindex [centre [$a getInst]] 0] - [lindex [centre [$b getInst]] 0] }
  }}} [sink_pins $gated]]
  set groups [expr { ([llength $sinks] + $group_size - 1) / $group_size }]
  set per_group [expr { ([llength $sinks] + $groups - 1) / $groups }]
  set gated_sinks $sinks
  $gated setSigType CLOCK
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $sinks [expr { $group * $per_group }] [expr { ($group + 1) * $per_group - 1 }]]
    set buffer_name eco1_clockbuf$clock_buffers
    incr clock_buffers
    set buffer [odb::dbInst_create $block [master_of $clock_buffer] $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $buffer setPlacementStatus PLACED
    touch_inst $buffer
    touch_net $net
  }
  touch_net $gated
  set clock_pin [$gate findITerm CLK]
  set leaf [dict get $first_leaf $name]
  set reference_pins [sink_pins $leaf]
  set candidates {}
  set net $leaf
  for { set level 0 } { $level < 4 } { incr level } {
    set driver [driver_of $net]
    if { $driver eq "NULL" || ![is_repeater [$driver getInst]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend candidates $net
  }
  estimate_parasitics -placement
  set reference [mean_latency $reference_pins]
  set best_error 1e9
  foreach candidate $candidates {
    $clock_pin disconnect
    $clock_pin connect $candidate
    estimate_parasitics -placement
    set error [expr { [mean_latency $gated_sinks] - $reference }]
    puts [format "ECO clock: %s on %s, its registers %+.1f ps from the leaf's" $name [$candidate getName] $error]
    if { abs($error) < abs($best_error) } {
      set best_error $error
      set best $candidate
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  touch_net $best
  dict set figures clock_gate_offset [format %.1f $best_error]
}
dict set figures clock_buffers $clock_buffers

# ---------------------------------------------------------------------------
# Scan
# The chains are traced from their ports. Each new flop goes into a chain of
# its own clock, ahead of the element of that chain nearest to it. A
# clk_core flop goes into one of the shortest clk_core chains, so that those
# chains stay within one element of each other.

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

# The next scan elements reached from a net: scan flops, or the flop behind
# a scan multiplexer, or an output port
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
      } elseif { [regexp {^AOI?22x} [[$inst getMaster] getName]] && $pin eq "A2"
                 && [string match *_scan_mux [$inst getName]] } {
        set data [[$inst findITerm Y] getNet]
        foreach load [$data getITerms] {
          if { [[$load getMTerm] getName] eq "D" } {
            lappend found [list element [$load getInst]]
          }
        }
      } elseif { [is_repeater $inst] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc trace_chain { index } {
  set elements {}
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  for { set step 0 } { $step < 100000 } { incr step } {
    # A flop that also drives a functional output reaches that port too
    set found [scan_loads $net]
    set next [lsearch -all -inline -index 0 $found element]
    if { [llength $next] > 1 } {
      error "ECO: chain $index forks after [llength $elements] elements"
    }
    if { ![llength $next] } {
      if { [list port "scan_out\[$index\]"] ni $found } {
        error "ECO: chain $index ends after [llength $elements] elements without its scan output"
      }
      return $elements
    }
    set item [lindex $next 0 1]
    lappend elements $item
    set net [[$item findITerm QN] getNet]
  }
  error "ECO: chain $index does not end"
}

set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] ne "NULL" } {
  incr chain_count
}
set chains {}
set chain_clock {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set elements [trace_chain $index]
  dict set chains $index $elements
  dict set chain_clock $index [clock_of [[lindex $elements 0] findITerm CLK]]
}

proc chain_lengths { clock } {
  set lengths {}
  dict for {index elements} $::chains {
    if { [dict get $::chain_clock $index] eq $clock } {
      dict set lengths $index [llength $elements]
    }
  }
  return $lengths
}

proc describe_chains { when } {
  foreach clock [lsort -unique [dict values $::chain_clock]] {
    set lengths [dict values [chain_lengths $clock]]
    puts [format "ECO scan %s: %d %s chains of %d to %d" $when [llength $lengths] $clock \
      [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
  }
}
describe_chains "before"

# A new flop far from its place in a chain is joined through a buffer at each
# end of the long wire, so that the wire loads neither the functional output
# of the flop before it nor that of the new flop.
set scan_reach [expr { 20 * $dbu }]
set scan_buffers 0
proc scan_buffer { net near } {
  set name eco1_scan$::scan_buffers
  incr ::scan_buffers
  set buffer [odb::dbInst_create $::block [master_of BUFx2_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $::block ${name}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
  $buffer setPlacementStatus PLACED
  touch_inst $buffer
  return $output
}

set stitched 0
set farthest 0.0
foreach name [lsort [dict keys $new_registers]] {
  set flop [dict get $new_registers $name]
  if { ![string match SDFH* [[$flop getMaster] getName]] } {
    continue
  }
  set clock [clock_of [$flop findITerm CLK]]
  set lengths [chain_lengths $clock]
  if { ![dict size $lengths] } {
    error "ECO: no chain on $clock for $name"
  }
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  lassign [centre $flop] x y
  set best_distance 1e18
  foreach index [dict keys $lengths] {
    if { [dict get $lengths $index] != $shortest } {
      continue
    }
    set position 0
    foreach element [dict get $chains $index] {
      if { [string match SDFH* [[$element getMaster] getName]] } {
        lassign [centre $element] element_x element_y
        set distance [expr { abs($element_x - $x) + abs($element_y - $y) }]
        if { $distance < $best_distance } {
          set best_distance $distance
          set best_chain $index
          set best_position $position
        }
      }
      incr position
    }
  }
  set next [lindex [dict get $chains $best_chain] $best_position]
  set scan_input [$next findITerm SI]
  set scan_net [$scan_input getNet]
  $scan_input disconnect
  set flop_output [[$flop findITerm QN] getNet]
  if { $best_distance > $scan_reach } {
    set flop_input [scan_buffer $scan_net $next]
    set next_input [scan_buffer $flop_output $flop]
  } else {
    set flop_input $scan_net
    set next_input $flop_output
  }
  [$flop findITerm SI] connect $flop_input
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  $scan_input connect $next_input
  foreach net [list $scan_net $flop_input $next_input $flop_output [[$next findITerm SE] getNet]] {
    touch_net $net
  }
  set farthest [expr { max($farthest, $best_distance / double($dbu)) }]
  dict set chains $best_chain [linsert [dict get $chains $best_chain] $best_position $flop]
  incr stitched
}
for { set index 0 } { $index < $chain_count } { incr index } {
  if { [llength [trace_chain $index]] != [llength [dict get $chains $index]] } {
    error "ECO: chain $index does not trace as stitched"
  }
}
describe_chains "after"
puts [format "ECO scan: %d flops stitched, %d buffers at the ends of long scan wires, farthest %.1f um" \
  $stitched $scan_buffers $farthest]
dict set figures flops_stitched $stitched
dict set figures scan_buffers $scan_buffers
orfs_write_db $::env(RESULTS_DIR)/eco1_3_scan.odb

# ---------------------------------------------------------------------------
# Routing of every changed net
set nets_rerouted [dict size $touched_nets]
route_changes
set touched_insts {}
set touched_nets {}
extract_layout
orfs_write_db $::env(RESULTS_DIR)/eco1_4_route.odb

# ---------------------------------------------------------------------------
# Repair
# The release's derived margins: setup 8 ps and hold 5 ps on the extracted
# layout, only at the ends that miss them. The clock tree is kept as it is.

proc clock_driver { net } {
  set driver [driver_of $net]
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } {
    return ""
  }
  return [[$driver getInst] getName]
}
set clock_cells {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    set name [clock_driver $net]
    if { $name ne "" } {
      lappend clock_cells [get_cells $name]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
set_dont_touch $clock_cells

proc repair_routed { args } {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing {*}$args
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
      touch_inst $inst
    }
  }
  set count [dict size $::touched_insts]
  set ::nets_rerouted [expr { $::nets_rerouted + [dict size $::touched_nets] }]
  route_changes
  set ::touched_insts {}
  set ::touched_nets {}
  extract_layout
  return $count
}

# The ends that miss before the repair, for the run record
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 2 -fields {fanout cap slew} -digits 1
set setup_before [expr { [sta::worst_slack_cmd max] * 1e12 }]
set hold_before [expr { [sta::worst_slack_cmd min] * 1e12 }]
set hold_buffers_before [report_hold_buffers "before the ECO's repair"]
set setup_cells [repair_routed -setup -setup_margin 8 -skip_last_gasp]
set hold_cells [repair_routed -hold -hold_margin 5 -hold_missed_only]
set setup_after [expr { [sta::worst_slack_cmd max] * 1e12 }]
set hold_after [expr { [sta::worst_slack_cmd min] * 1e12 }]
lassign [hold_buffers] hold_buffers hold_area hold_share
report_hold_buffers "after the ECO's repair"
unset_dont_touch $clock_cells
puts [format "ECO repair: setup %.2f to %.2f ps (%d cells), hold %.2f to %.2f ps (%d cells)" \
  $setup_before $setup_after $setup_cells $hold_before $hold_after $hold_cells]

# ---------------------------------------------------------------------------
# Figures and the filled database for the final report
set violations 0
if { [file exists $drc_file] } {
  set channel [open $drc_file]
  foreach line [split [read $channel] "\n"] {
    if { [string match "violation type:*" $line] } {
      incr violations
    }
  }
  close $channel
}
dict set figures nets_rerouted $nets_rerouted
dict set figures setup_cells $setup_cells
dict set figures hold_cells $hold_cells
dict set figures hold_buffers $hold_buffers
dict set figures hold_buffer_share [format %.2f $hold_share]
dict set figures setup_ws [format %.2f $setup_after]
dict set figures hold_ws [format %.2f $hold_after]
dict set figures route_drc_errors $violations
dict set figures antenna_violating_nets [check_antennas -report_file $antenna_file]
dict set figures cells [expr { [llength [$block getInsts]] }]
set channel [open $::env(LOG_DIR)/eco1.json w]
puts $channel "{[join [lmap {key value} $figures {format {"eco1__%s": %s} $key $value}] {, }]}"
close $channel
puts "ECO figures: $figures"

if { ![design_is_routed] } {
  error "ECO: nets are left without wires"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
