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

proc layout_net { ref } {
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

# A net of the layout that gains loads and has little setup slack in the
# start layout gives them through a buffer beside its driver, so that the new
# loads do not slow the paths it already times
set tap_slack 60.0
set tapped {}
set taps {}
set tap_position {}
proc eco_net { ref } {
  set net [layout_net $ref]
  if { [string match new:* $ref] || ![dict exists $::tapped $ref] } {
    return $net
  }
  if { ![dict exists $::taps $ref] } {
    set name eco1_tap[dict size $::taps]
    set buffer [odb::dbInst_create $::block [master_of BUFx2_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $::block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    dict set ::taps $ref $output
    dict set ::new_cells $name $buffer
    dict set ::tap_position $name [dict get $::tapped $ref]
  }
  return [dict get $::taps $ref]
}

proc driver_place { net } {
  set driver [driver_of $net]
  if { $driver ne "NULL" } {
    return [list [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] [centre [$driver getInst]]]
  }
  foreach bterm [$net getBTerms] {
    lassign [lrange [$bterm getFirstPinLocation] 1 2] x y
    return [list [get_ports [$bterm getName]] [list $x $y]]
  }
  return {}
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
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
remove_fillers
global_route -start_incremental
# Nets of the layout that the edits load, timed on the start layout's
# parasitics
read_spef $::env(RESULTS_DIR)/eco1_0_start.spef
set channel [open $::env(CFR_ECO_EDITS)]
set edits [read $channel]
close $channel
foreach ref [lsort -unique [regexp -all -inline {(?:pin|net|port):[^\s\}]+} $edits]] {
  # Clock sources name cells that do not exist yet
  if { [catch { layout_net $ref } net] } {
    continue
  }
  set place [driver_place $net]
  if { ![llength $place] } {
    continue
  }
  lassign $place pin centre
  set slack [get_property $pin slack_max]
  if { [string is double -strict $slack] && $slack < $tap_slack } {
    dict set tapped $ref $centre
  }
}
puts "ECO cones: [dict size $tapped] nets of the layout with less than $tap_slack ps of setup slack are tapped"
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
dict set figures taps [dict size $taps]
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
  if { [dict exists $tap_position $name] } {
    dict set position $name [dict get $tap_position $name]
  } else {
    dict set position $name [list $start_x $start_y]
  }
}
for { set round 0 } { $round < 20 } { incr round } {
  dict for {name inst} $new_cells {
    if { [dict exists $tap_position $name] } {
      continue
    }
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
# The new registers get leaf buffers of their own, so that the leaves of the
# tree keep their loads and the latency of the sinks they already have. The
# registers of one clock source (the port, or an existing clock gate, as the
# patched netlist clocks them) are taken in groups of at most 18 by position,
# each behind a buffer of the tree's usual leaf size. The buffers of a source
# take the tree net, one to four levels above the leaf of the nearest flop on
# that source, at which the mean latency of their registers comes closest to
# that source's mean. A new clock gate is placed in the tree the same way, with
# its registers behind leaf buffers under it. Sources with fewer than six new
# registers join the leaf of the nearest flop instead, and leaves that clock
# a memory, whose schedule gives them an offset, are passed over. Latencies
# are timed at the slow corner on estimated wires.

set group_size 18
set few 6
set clock_buffer BUFx6f_ASAP7_75t_L
set clock_buffers 0
set clock_figures {}

proc memory_leaf { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

proc nearest_sibling { x y names } {
  set best NULL
  set best_distance 1e18
  foreach name $names {
    set other [$::block findInst $name]
    if { $other eq "NULL" || [memory_leaf [[$other findITerm CLK] getNet]] } {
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

proc centroid { insts } {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $insts] }] [expr { $sum_y / [llength $insts] }]]
}

# Leaf buffers for registers, each group of them behind one buffer whose
# input is left on the net given; returns the buffers
proc leaf_buffers { registers input } {
  set sorted [lsort -command {apply {{a b} {
    expr { [lindex [centre $a] 0] - [lindex [centre $b] 0] }
  }}} $registers]
  set groups [expr { ([llength $sorted] + $::group_size - 1) / $::group_size }]
  set per_group [expr { ([llength $sorted] + $groups - 1) / $groups }]
  set buffers {}
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $sorted [expr { $group * $per_group }] [expr { ($group + 1) * $per_group - 1 }]]
    set name eco1_clockbuf$::clock_buffers
    incr ::clock_buffers
    set buffer [odb::dbInst_create $::block [master_of $::clock_buffer] $name]
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    foreach register $members {
      [$register findITerm CLK] connect $net
    }
    $buffer setLocation {*}[centroid $members]
    $buffer setPlacementStatus PLACED
    touch_inst $buffer
    touch_net $net
    lappend buffers $buffer
  }
  return $buffers
}

# Places the given input pins in the tree. Near the new registers the tree is
# made of weak delay buffers that a few pins and a wire slow by 10 to 45 ps,
# so the pins are fed by a buffer of their own beside a tree net, which then
# sees one input pin and a short wire. The nets are tried by climbing from the
# leaves of the five flops nearest to the registers, up to eight levels, and a
# net qualifies where the sinks of the leaf below it move by at most 3 ps.
# The new registers mostly capture paths of their own logic, so a latency a
# little after the source's mean costs nothing, and one before it takes time
# from those paths: the earliest net from 5 ps before to 30 ps after the mean
# is taken, or else the latest early one with delay buffers added until the
# latency is inside that window. Returns the error.
set delay_buffer BUFx4_ASAP7_75t_L
set delay_buffers 0

proc place_in_tree { label pins registers names reference } {
  lassign [centroid $registers] x y
  set ranked {}
  foreach name $names {
    set other [$::block findInst $name]
    if { $other eq "NULL" } {
      continue
    }
    lassign [centre $other] other_x other_y
    lappend ranked [list [expr { abs($other_x - $x) + abs($other_y - $y) }] $other]
  }
  set leaves {}
  foreach entry [lsort -real -index 0 $ranked] {
    set leaf [[[lindex $entry 1] findITerm CLK] getNet]
    if { ![memory_leaf $leaf] && [lsearch -exact $leaves $leaf] < 0 } {
      lappend leaves $leaf
    }
    if { [llength $leaves] >= 5 } {
      break
    }
  }
  set clock_pins [lmap register $registers { $register findITerm CLK }]
  foreach pin $pins {
    $pin disconnect
  }
  estimate_parasitics -placement
  set before {}
  foreach leaf $leaves {
    dict set before [$leaf getName] [mean_latency [sink_pins $leaf]]
  }

  # A feed buffer beside the tree net's driver, so that the net itself sees
  # one input pin and a short wire, and the buffer drives the wire to the pins
  set feed [odb::dbInst_create $::block [master_of $::delay_buffer] eco1_delay$::delay_buffers]
  set feed_net [odb::dbNet_create $::block eco1_delay${::delay_buffers}_out]
  incr ::delay_buffers
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  foreach pin $pins {
    $pin connect $feed_net
  }
  $feed setPlacementStatus PLACED
  touch_inst $feed

  # Every net above the leaves at which their sinks stay put, with the
  # registers' latency there
  set found {}
  set tried {}
  foreach leaf $leaves {
    set net $leaf
    for { set level 0 } { $level < 8 } { incr level } {
      set driver [driver_of $net]
      if { $driver eq "NULL" || ![is_repeater [$driver getInst]] } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if { [dict exists $tried [$net getName]] } {
        continue
      }
      dict set tried [$net getName] 1
      [$feed findITerm A] disconnect
      [$feed findITerm A] connect $net
      $feed setLocation {*}[centre [$driver getInst]]
      estimate_parasitics -placement
      set moved [expr { [mean_latency [sink_pins $leaf]] - [dict get $before [$leaf getName]] }]
      set error [expr { [mean_latency $clock_pins] - $reference }]
      puts [format "ECO clock: %s on %s, %+.1f ps from the mean, the sinks of %s moved %+.1f ps" \
        $label [$net getName] $error [$leaf getName] $moved]
      if { abs($moved) <= 3.0 } {
        lappend found [list $error $net [centre [$driver getInst]]]
      }
    }
  }
  if { ![llength $found] } {
    error "ECO: no tree net near $label keeps the sinks below it within 3 ps"
  }
  set inside [lmap entry $found { expr { [lindex $entry 0] >= -5.0 && [lindex $entry 0] <= 30.0 ? $entry : [continue] } }]
  set early [lmap entry $found { expr { [lindex $entry 0] < -5.0 ? $entry : [continue] } }]
  if { [llength $inside] } {
    lassign [lindex [lsort -real -index 0 $inside] 0] error best place
  } elseif { [llength $early] } {
    lassign [lindex [lsort -real -decreasing -index 0 $early] 0] error best place
  } else {
    lassign [lindex [lsort -real -index 0 $found] 0] error best place
  }
  [$feed findITerm A] disconnect
  [$feed findITerm A] connect $best
  $feed setLocation {*}$place
  touch_net $best

  # Delay buffers between the feed and the pins while the latency is early
  set pin_insts [lmap pin $pins { $pin getInst }]
  set chain 1
  while { $error < -5.0 && $chain < 8 } {
    set buffer [odb::dbInst_create $::block [master_of $::delay_buffer] eco1_delay$::delay_buffers]
    set net [odb::dbNet_create $::block eco1_delay${::delay_buffers}_out]
    incr ::delay_buffers
    incr chain
    $net setSigType CLOCK
    set feed [[lindex $pins 0] getNet]
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[centroid $pin_insts]
    $buffer setPlacementStatus PLACED
    touch_inst $buffer
    estimate_parasitics -placement
    set error [expr { [mean_latency $clock_pins] - $reference }]
  }
  puts [format "ECO clock: %s on %s through %d buffers, %+.1f ps from the mean" \
    $label [$best getName] $chain $error]
  return $error
}

# Registers by clock source
set gated {}
set by_source {}
dict for {name inst} $new_registers {
  set source [dict get $register_clocks $name]
  set gate_name [string map {[ \\[ ] \\]} [string range $source 4 end-5]]
  if { [string match pin:*/GCLK $source] && [dict exists $new_registers $gate_name] } {
    dict lappend gated $gate_name $inst
  } else {
    if { ![dict exists $clock_siblings $source] } {
      error "ECO: no register of the layout on the clock of $name ($source)"
    }
    dict lappend by_source $source $inst
  }
}

# Sources with few new registers: the nearest flop's leaf
dict for {source registers} $by_source {
  if { [llength $registers] >= $few } {
    continue
  }
  foreach register $registers {
    set sibling [nearest_sibling {*}[centre $register] [dict get $clock_siblings $source]]
    if { $sibling eq "NULL" } {
      error "ECO: no flop of the layout on $source"
    }
    set net [[$sibling findITerm CLK] getNet]
    [$register findITerm CLK] connect $net
    touch_net $net
  }
  puts "ECO clock: [llength $registers] registers on leaves of $source"
}

# Every other source and every new clock gate: a branch of its own
estimate_parasitics -placement
dict for {source registers} $by_source {
  if { [llength $registers] < $few } {
    continue
  }
  set flops {}
  set gates {}
  foreach register $registers {
    if { [string match ICG* [[$register getMaster] getName]] } {
      lappend gates $register
    } else {
      lappend flops $register
    }
  }
  set names [dict get $clock_siblings $source]
  set sample {}
  set step [expr { max(1, [llength $names] / 2000) }]
  for { set index 0 } { $index < [llength $names] } { incr index $step } {
    set other [$block findInst [lindex $names $index]]
    if { $other ne "NULL" && ![memory_leaf [[$other findITerm CLK] getNet]] } {
      lappend sample [$other findITerm CLK]
    }
  }
  set reference [mean_latency $sample]
  set leaf [[[nearest_sibling {*}[centroid $registers] $names] findITerm CLK] getNet]
  if { [llength $flops] } {
    set buffers [leaf_buffers $flops $leaf]
    set error [place_in_tree "[llength $flops] registers of $source" \
      [lmap buffer $buffers { $buffer findITerm A }] $flops $names $reference]
    dict set clock_figures $source [format %.1f $error]
  }
  foreach gate $gates {
    set gate_name [$gate getName]
    set gated_registers [dict get $gated $gate_name]
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    leaf_buffers $gated_registers $gated_net
    $gate setLocation {*}[centroid $gated_registers]
    touch_inst $gate
    touch_net $gated_net
    set error [place_in_tree "$gate_name ([llength $gated_registers] registers)" \
      [list [$gate findITerm CLK]] $gated_registers $names $reference]
    dict set clock_figures $gate_name [format %.1f $error]
  }
}
dict set figures clock_buffers $clock_buffers
dict set figures delay_buffers $delay_buffers
puts "ECO clock: $clock_buffers leaf buffers; mean latency off the source's mean: $clock_figures"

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

# Scan enable from the nearest scan flop of the layout, whose net is a leaf of
# the scan enable tree
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_registers [$inst getName]] } {
    lappend scan_flops [list {*}[centre $inst] $inst]
  }
}
proc scan_enable_near { flop } {
  lassign [centre $flop] x y
  set best_distance 1e18
  foreach entry $::scan_flops {
    lassign $entry other_x other_y other
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $other
    }
  }
  return [[$best findITerm SE] getNet]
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
  [$flop findITerm SE] connect [scan_enable_near $flop]
  $scan_input connect $next_input
  foreach net [list $scan_net $flop_input $next_input $flop_output [[$flop findITerm SE] getNet]] {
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

# Chain report in the stitch step's form, for the scan flush to check against
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length last]
for { set index 0 } { $index < $chain_count } { incr index } {
  set elements [dict get $chains $index]
  puts $report [format "%-6d %-9s %7d  %s" $index [dict get $chain_clock $index] [llength $elements] \
    [[lindex $elements end] getName]]
}
close $report
puts [format "ECO scan: %d flops stitched, %d buffers at the ends of long scan wires, farthest %.1f um" \
  $stitched $scan_buffers $farthest]
dict set figures flops_stitched $stitched
dict set figures scan_buffers $scan_buffers
orfs_write_db $::env(RESULTS_DIR)/eco1_3_scan.odb

# ---------------------------------------------------------------------------
# Slew and capacitance of the changed nets, on estimated wires. Every other
# net and every cell of the start is dont_touch here, so the repair buffers
# the changed nets and sizes only new cells, and no start cell moves.
set untouched {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]] } {
    lappend untouched $net
  }
}
foreach net $untouched {
  $net setDoNotTouch 1
}
# The repair may legalise what it inserts, so the start cells are locked too
set start_cells {}
set start_placed {}
foreach inst [$block getInsts] {
  if { ![dict exists $touched_insts [$inst getName]] } {
    lappend start_cells $inst
    $inst setDoNotTouch 1
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend start_placed $inst
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach net $untouched {
  $net setDoNotTouch 0
}
foreach inst $start_cells {
  $inst setDoNotTouch 0
}
foreach inst $start_placed {
  $inst setPlacementStatus PLACED
}
set design_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    touch_inst $inst
    incr design_cells
  }
}
puts "ECO electrical repair: $design_cells cells added or resized"
dict set figures design_cells $design_cells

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

# The cells of the start are dont_touch in the repairs as well, so that the
# repair buffers and sizes the ECO's own cells and no start cell moves
proc repair_routed { args } {
  remove_fillers
  global_route -start_incremental
  set masters {}
  set kept {}
  set placed {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if { [dict exists $::start_names [$inst getName]] } {
      $inst setDoNotTouch 1
      lappend kept $inst
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
      }
    }
  }
  repair_timing {*}$args
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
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
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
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
