# Skew schedule trimmed on the routed layout
#
# The tree and global-route stages place the macro clocks on estimated
# parasitics, and routing moved some pins up to 22 ps off their offset. Here
# the routed layout is extracted and each macro clock pin outside the aim is
# brought back by its own leaf buffer: a new size, a delay stage added in front
# of it, or the stage above it taken out by moving the leaf towards the driver
# of the net one level higher. The changed cells are legalised with the rest
# locked, their nets routed again, and the layout extracted again. Each edit
# is judged on that layout in the next round and undone if it did not help.
# The rounds end when every pin lies within the aim, a round changes nothing,
# or the rounds run out. Offsets count from the mean latency of
# the clk_core registers at the slow corner, as constraints/skew_schedule.tsv
# gives them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] schedule_procs.tcl]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Latencies as the schedule check reads them, without on-chip variation derates
unset_timing_derate

# Pins within the aim are left alone; a stage is added or taken out only
# where sizing the leaf leaves more than the second figure, or where sizing
# changes nothing
set aim 6.0
set tolerance 15.0
set restructure 10.0
set rounds 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef_file $::env(RESULTS_DIR)/5_4_clock_eco.spef
set drc_file $::env(REPORTS_DIR)/5_4_clock_eco_drc.rpt
set antenna_file $::env(REPORTS_DIR)/5_4_clock_eco_antennas.log
file delete -force $drc_file
set leaf_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set delay_cell BUFx2_ASAP7_75t_L

# Clock slew at a macro pin, at the typical corner, where sign-off bounds
# clock pins. The slow corner gave no stand-in for it (ratios of 1.06 to 1.5).
set slew_limit 60.0

proc extract_layout {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef_file
  read_spef $::spef_file
}

proc driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer { inst } {
  return [expr { $inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]] }]
}

# The leaf buffer that drives a macro clock pin alone
proc leaf_of { pin } {
  set net [get_nets -of_objects $pin]
  set leaf [driver_inst [$::block findNet [get_full_name $net]]]
  if { ![is_buffer $leaf] || [llength [[$::block findNet [get_full_name $net]] getITerms]] != 2 } {
    error "clock ECO: [get_full_name $pin] has no leaf buffer of its own"
  }
  return $leaf
}

# Late rising arrival at a clock pin, which at the slow corner is the worst
proc late_latency { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    error "clock ECO: no clock arrives at [get_full_name $pin]"
  }
  return [expr { [$path arrival] * 1e12 }]
}

# Mean latency of the clk_core registers that no schedule group holds
proc register_mean_late {} {
  set patterns {}
  set channel [open $::env(CFR_SKEW_SCHEDULE)]
  foreach line [split [read $channel] "\n"] {
    set fields [split $line "\t"]
    if { [llength $fields] == 4 && ![string match "#*" $line] && [lindex $fields 0] ne "group" } {
      lappend patterns {*}[lindex $fields 1]
    }
  }
  close $channel
  set values {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core" } {
      continue
    }
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    set name [get_full_name $pin]
    set scheduled 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set scheduled 1
        break
      }
    }
    if { !$scheduled } {
      lappend values [late_latency $pin]
    }
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc pin_error { pin } {
  return [expr { [late_latency $pin] - $::target }]
}

# Greatest slew at a pin at the typical corner
proc pin_slew { pin } {
  with_output_to_variable text [list report_slews -scenes typical -digits 3 $pin]
  set text [string map [list [get_full_name $pin] ""] $text]
  set values [regexp -all -inline {\d+\.\d+} $text]
  if { ![llength $values] } {
    error "clock ECO: no typical slew at [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$values]
}

# Every size of the leaf, timed; the nearest to the target within the slew
# limit stays. Returns the error that it leaves.
proc size_leaf { pin leaf } {
  set cell [get_cells [$leaf getName]]
  set choices {}
  foreach size $::leaf_sizes {
    replace_cell $cell $size
    if { [pin_slew $pin] <= $::slew_limit } {
      lappend choices [list [expr { abs([pin_error $pin]) }] $size]
    }
  }
  if { [llength $choices] } {
    replace_cell $cell [lindex [lsort -real -index 0 $choices] 0 1]
    return [pin_error $pin]
  }

  # No size meets the slew bound from where the leaf stands, so the fastest
  # edge is kept and the leaf is moved nearer the pin in a later edit
  foreach size $::leaf_sizes {
    replace_cell $cell $size
    lappend choices [list [pin_slew $pin] $size]
  }
  replace_cell $cell [lindex [lsort -real -index 0 $choices] 0 1]
  return [pin_error $pin]
}

# The leaf moved beside its macro pin, so that the tree net takes the long
# wire and the pin's own net is short enough for the slew bound
proc move_near { pin leaf } {
  set undo [list undo_near [$leaf getName] [microns [$leaf getLocation]]]
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  touch $leaf
  $leaf setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $leaf setPlacementStatus PLACED
  size_leaf $pin $leaf
  return [list "moved beside the pin, leaf [[$leaf getMaster] getName]" $undo]
}

proc undo_near { leaf_name location } {
  set leaf [$::block findInst $leaf_name]
  $leaf setLocation {*}[lmap value $location { expr { round($value * $::dbu) } }]
  touch $leaf
}

# Every net, instance and pin that an edit touched, for legalising and routing
proc touch { args } {
  foreach object $args {
    if { [string match *dbNet* $object] } {
      dict set ::touched_nets [$object getName] 1
    } else {
      dict set ::touched_insts [$object getName] 1
      foreach iterm [$object getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![string match *POWER* [$net getSigType]] && ![string match *GROUND* [$net getSigType]] } {
          dict set ::touched_nets [$net getName] 1
        }
      }
    }
  }
}

proc microns { point } {
  return [lmap value $point { expr { double($value) / $::dbu } }]
}

# Macro clock pins and clock gates below a tree net, through at most depth
# buffers
proc clock_neighbours { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [[$inst getMaster] isBlock] || [string match ICG* $master] } {
      set pin [get_pins -quiet $name]
      if { $pin ne "" && [sta::is_clock $pin] } {
        lappend found $pin
      }
    } elseif { $depth > 0 && [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend found {*}[clock_neighbours $output [expr { $depth - 1 }]]
      }
    }
  }
  return $found
}

# The pins that share the leaf's tree net or the net above it
proc neighbours_of { pin leaf } {
  set tree_net [[$leaf findITerm A] getNet]
  set upper [driver_inst $tree_net]
  set start $tree_net
  set depth 1
  if { [is_buffer $upper] } {
    set start [[$upper findITerm A] getNet]
    set depth 2
  }
  set own [get_full_name $pin]
  set snapshot {}
  foreach neighbour [lsort -unique [clock_neighbours $start $depth]] {
    set name [get_full_name $neighbour]
    if { $name ne $own } {
      dict set snapshot $name [late_latency $neighbour]
    }
  }
  return $snapshot
}

# A delay stage between the leaf and its tree net, beside the leaf, and the
# leaf sized again behind it with its slew checked
proc add_stage { pin leaf } {
  set tree_net [[$leaf findITerm A] getNet]
  set stage [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [$leaf getName]/A] \
    -location [microns [$leaf getLocation]] -buffer_name clock_delay -net_name clock_delay]
  set stage [$::block findInst [get_full_name $stage]]
  size_leaf $pin $leaf
  touch $leaf $stage
  return [list "delay stage [$stage getName] added, leaf [[$leaf getMaster] getName]" \
    [list undo_stage [$stage getName] [$leaf getName] [$tree_net getName]]]
}

proc undo_stage { stage_name leaf_name tree_name } {
  set stage [$::block findInst $stage_name]
  set leaf [$::block findInst $leaf_name]
  set tree_net [$::block findNet $tree_name]
  set stage_net [[$stage findITerm Y] getNet]
  [$leaf findITerm A] disconnect
  [$stage findITerm A] disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
  dict unset ::touched_insts $stage_name
  [$leaf findITerm A] connect $tree_net
  touch $leaf
}

# The leaf fed from the net above its tree buffer and moved towards that net's
# driver, so that the higher net's other loads do not take the whole long wire.
# The tree buffer goes if the leaf was its only load.
proc remove_stage { pin leaf } {
  set tree_net [[$leaf findITerm A] getNet]
  set upper [driver_inst $tree_net]
  if { ![is_buffer $upper] } {
    return ""
  }
  set upper_net [[$upper findITerm A] getNet]
  set driver [driver_inst $upper_net]
  if { ![is_buffer $driver] } {
    return ""
  }
  set stage_delay [expr { [late_latency [get_pins [$leaf getName]/A]] - [late_latency [get_pins [$upper getName]/A]] }]
  set undo [list undo_move [$leaf getName] [microns [$leaf getLocation]] [$tree_net getName] \
    [$upper getName] [[$upper getMaster] getName] [microns [$upper getLocation]]]
  touch $leaf $upper
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $upper_net
  # Halfway from that driver to the macro pin, since beside the driver the
  # leaf's own wire grew too long for the slew bound on run 21's layout
  set box [[sta::sta_to_db_pin $pin] getBBox]
  lassign [$driver getLocation] x y
  $leaf setLocation [expr { ($x + ([$box xMin] + [$box xMax]) / 2) / 2 }] [expr { ($y + ([$box yMin] + [$box yMax]) / 2) / 2 }]
  $leaf setPlacementStatus PLACED
  set note [format "moved halfway from %s on %s to the pin (stage of %.1f ps)" [$driver getName] [$upper_net getName] $stage_delay]
  if { [llength [$tree_net getITerms]] == 1 } {
    set name [$upper getName]
    set tree_name [$tree_net getName]
    [$upper findITerm A] disconnect
    odb::dbInst_destroy $upper
    odb::dbNet_destroy $tree_net
    dict unset ::touched_insts $name
    dict unset ::touched_nets $tree_name
    append note ", $name removed"
  }
  size_leaf $pin $leaf
  append note ", leaf [[$leaf getMaster] getName]"
  return [list $note $undo $stage_delay]
}

proc undo_move { leaf_name location tree_name upper_name upper_master upper_location } {
  set leaf [$::block findInst $leaf_name]
  set tree_net [$::block findNet $tree_name]
  touch $leaf
  [$leaf findITerm A] disconnect
  $leaf setLocation {*}[lmap value $location { expr { round($value * $::dbu) } }]
  if { $tree_net ne "NULL" && [driver_inst $tree_net] ne "NULL" } {
    [$leaf findITerm A] connect $tree_net
    touch $tree_net
    return
  }

  # The tree buffer was removed, so a new one of its size goes where it stood
  set feed [$::block findNet [dict get $::move_feeds $leaf_name]]
  [$leaf findITerm A] connect $feed
  set stage [insert_buffer -buffer_cell $upper_master -load_pins [get_pins $leaf_name/A] \
    -location $upper_location -buffer_name clock_restore -net_name clock_restore]
  touch [$::block findInst [get_full_name $stage]]
}

source [file join [file dirname [info script]] eco_route.tcl]

# Edits happen between these two. The rows are cleared of fillers and the
# global router follows the edits; then the changed cells are legalised with
# every other cell locked, their nets routed again and the rows filled.
proc begin_changes {} {
  remove_fillers
  global_route -start_incremental
}

proc close_changes {} {
  if { [dict size $::touched_insts] || [dict size $::touched_nets] } {
    route_changes
  } else {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
  }
}


# Each edit is judged on the routed layout in the next round. One that leaves
# its pin further off, or pushes a neighbour out of the aim, is undone and not
# tried again on that pin. A clock gate counts as pushed when its arrival
# moved by more than the aim.
proc judge_edits {} {
  set undo_list {}
  foreach edit $::edits {
    lassign $edit name kind before estimate snapshot undo slew_before
    set pin [get_pins $name]
    set after [pin_error $pin]
    set slew_after [pin_slew $pin]
    set pushed {}
    set pushed_worst 0.0
    dict for {neighbour latency} $snapshot {
      set now [late_latency [get_pins $neighbour]]
      if { [string match *u_macro/* $neighbour] } {
        set was [expr { $latency - $::target }]
        set is [expr { $now - $::target }]
        if { abs($was) <= $::aim && abs($is) > $::aim } {
          lappend pushed [format "%s %+.1f to %+.1f ps" $neighbour $was $is]
          set pushed_worst [expr { max($pushed_worst, abs($is)) }]
        }
      } elseif { abs($now - $latency) > $::aim } {
        lappend pushed [format "%s moved %+.1f ps" $neighbour [expr { $now - $latency }]]
        set pushed_worst 1e9
      }
    }

    # A pin beyond the target's 15 ps keeps an edit that brings it inside,
    # even where a macro neighbour leaves the aim, as long as that neighbour
    # stays within the target too
    if { [llength $pushed] && abs($before) > $::tolerance && abs($after) <= $::tolerance
         && $pushed_worst <= $::tolerance } {
      set pushed {}
    }

    # So does an edit that lowers the largest error of its pin and the macro
    # neighbours that it pushes. Flow run 32 left a pin 14.0 ps off, because
    # two edits that brought it within 5 ps each pushed a neighbour from 4.5
    # or 5.9 ps to 6.5 ps and were undone.
    if { [llength $pushed] && $pushed_worst < 1e9 && max(abs($after), $pushed_worst) < abs($before) } {
      set pushed {}
    }
    if { $kind eq "near" } {
      set worse [expr { $slew_after >= $slew_before || $slew_after > $::slew_limit }]
    } else {
      set worse [expr { abs($after) > abs($before) + 0.05 || ($slew_after > $::slew_limit && $slew_after > $slew_before) }]
    }
    set verdict kept
    if { $worse || [llength $pushed] } {
      set verdict undone
      lappend undo_list $name $kind $undo
      incr ::pushed_out [llength $pushed]
    }
    puts [format "  %s: %s %+.1f to %+.1f ps, gain estimated %.1f, achieved %.1f ps, slew %.1f to %.1f ps, %s" \
      $name $kind $before $after $estimate [expr { $before - $after }] $slew_before $slew_after $verdict]
    foreach entry $pushed {
      puts "    pushed out: $entry"
    }
  }

  # Undone only once every edit is judged, since an undo leaves its nets
  # without parasitics until the next extraction
  set undone {}
  foreach {name kind undo} $undo_list {
    if { $kind ne "near" } {
      dict lappend ::tried $name $kind
    }
    eval $undo
    touch [leaf_of [get_pins $name]]
    lappend undone $name
  }
  return $undone
}

set macro_pins [get_pins -hierarchical -filter "direction == input" *u_macro/*clk]
set offset [schedule_offset "macro clock pins"]
set edits {}
set tried {}
set move_feeds {}
set pushed_out 0
set undone_total 0
for { set round 1 } { $round <= $rounds } { incr round } {
  extract_layout
  set mean [register_mean_late]
  set target [expr { $mean + $offset }]
  set touched_insts {}
  set touched_nets {}
  set changes 0
  set open 0
  if { [llength $edits] } {
    begin_changes
    set open 1
    set undone [judge_edits]
    incr changes [llength $undone]
    incr undone_total [llength $undone]
  } else {
    set undone {}
  }
  set edits {}

  # Pins whose edit was just undone wait for the next extraction
  set outside {}
  set slow_edges {}
  foreach pin $macro_pins {
    if { [get_full_name $pin] in $undone } {
      continue
    }
    if { abs([pin_error $pin]) > $aim } {
      lappend outside $pin
    } elseif { [pin_slew $pin] > $slew_limit } {
      lappend slow_edges $pin
    }
  }
  puts [format "clock ECO round %d: register mean %.1f ps, target %.1f ps, %d of %d pins outside %.0f ps, %d more above %.0f ps of typical slew" \
    $round $mean $target [llength $outside] [llength $macro_pins] $aim [llength $slow_edges] $slew_limit]
  if { $round == $rounds || (![llength $outside] && ![llength $slow_edges] && !$changes) } {
    if { $open } {
      close_changes
      extract_layout
    }
    break
  }
  if { !$open } {
    begin_changes
  }

  # Structural edits only while two rounds are left, one to judge them and
  # one to route an undo
  set late_round [expr { $round > $rounds - 2 }]
  foreach pin [concat $outside $slow_edges] {
    set name [get_full_name $pin]
    set kinds [expr { [dict exists $tried $name] ? [dict get $tried $name] : {} }]
    set leaf [leaf_of $pin]
    set before [pin_error $pin]
    set slew_before [pin_slew $pin]
    set master [[$leaf getMaster] getName]
    set snapshot [neighbours_of $pin $leaf]
    if { $pin in $slow_edges || ($slew_before > $slew_limit && "near" ni $kinds) } {
      if { "near" in $kinds || $late_round } {
        puts [format "  %s: %+.1f ps, slew %.1f ps, no edit left" $name $before $slew_before]
        continue
      }
      lassign [move_near $pin $leaf] note undo
      dict lappend tried $name near
      lappend edits [list $name near $before 0.0 $snapshot "replace_cell [$leaf getName] $master; $undo" $slew_before]
      incr changes
      puts [format "  %s: %+.1f ps, slew %.1f ps, %s" $name $before $slew_before $note]
      continue
    }
    if { "size" in $kinds } {
      set error $before
    } else {
      set error [size_leaf $pin $leaf]
    }
    set sized [expr { [[$leaf getMaster] getName] ne $master }]
    set threshold [expr { $sized ? $restructure : $aim }]
    set edit ""
    if { $error > $threshold && !$late_round && "move" ni $kinds } {
      set result [remove_stage $pin $leaf]
      if { $result ne "" } {
        lassign $result note undo estimate
        dict set move_feeds [$leaf getName] [[[$leaf findITerm A] getNet] getName]
        set edit [list $name move $before $estimate $snapshot "replace_cell [$leaf getName] $master; $undo" $slew_before]
      }
    } elseif { $error < -$threshold && !$late_round && "stage" ni $kinds } {
      lassign [add_stage $pin $leaf] note undo
      set edit [list $name stage $before [expr { $before - [pin_error $pin] }] $snapshot \
        "$undo; replace_cell [$leaf getName] $master" $slew_before]
    }
    if { $edit eq "" && $sized } {
      touch $leaf
      set note "sized [[$leaf getMaster] getName]"
      set edit [list $name size $before [expr { $before - $error }] $snapshot "replace_cell [$leaf getName] $master" $slew_before]
    }
    if { $edit eq "" } {
      puts [format "  %s: %+.1f ps, no edit left" $name $before]
      continue
    }
    lappend edits $edit
    incr changes
    puts [format "  %s: %+.1f ps, %s" $name $before $note]
  }
  puts "clock ECO round $round: $changes cells changed"
  close_changes
  if { !$changes } {
    break
  }
}

# Hold on the extracted layout
# A macro clock brought later can take the hold margin of its inputs where
# the launching register is early itself. The tree stage gave the memory
# inputs 20 ps of extra hold margin for what routing would change; the
# layout is routed and extracted now, so those pins go back to the clock's
# own uncertainty and the derates are read again. Setup is repaired first,
# to 8 ps: sign-off read the sequencer inputs up to 1.4 ps lower than the
# flow, and the layout must keep at least the +4.8 ps of the release before.
source [file join [file dirname [info script]] hold_buffers.tcl]
source $::env(CFR_DERATES)
unset_clock_uncertainty -setup -hold [memory_clock_pins]
set_dont_use $::env(DONT_USE_CELLS)

# The repairs may not touch the tree that the rounds above have trimmed
set clock_cells {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    set driver [driver_inst $net]
    if { $driver ne "NULL" && ![[$driver getMaster] isBlock] } {
      lappend clock_cells [get_cells [$driver getName]]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
puts "clock ECO: [llength $clock_cells] clock cells kept as they are during the repairs"
set_dont_touch $clock_cells

# One repair on the extracted layout, then the changed cells legalised and
# routed; returns the number of cells added or resized
proc repair_routed { args } {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  begin_changes
  repair_timing {*}$args
  set ::touched_insts {}
  set ::touched_nets {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
      touch $inst
    }
  }
  route_changes
  extract_layout
  return [dict size $::touched_insts]
}

# Hold margin of the routed layout, which covers the difference from
# sign-off's own extraction; derived in the clocking document under hold
# margins. Only the ends that miss it are repaired.
set hold_margin 5

set setup_before [expr { [sta::worst_slack_cmd max] * 1e12 }]
set hold_before [expr { [sta::worst_slack_cmd min] * 1e12 }]
set hold_buffers_before [report_hold_buffers "before the clock ECO's repair"]
set setup_cells [repair_routed -setup -setup_margin 8 -skip_last_gasp]
set hold_cells [repair_routed -hold -hold_margin $hold_margin -hold_missed_only]
set hold_after [expr { [sta::worst_slack_cmd min] * 1e12 }]
set setup_after [expr { [sta::worst_slack_cmd max] * 1e12 }]
lassign [hold_buffers] hold_buffers hold_area hold_share
report_hold_buffers "after the clock ECO's repair"
puts [format "clock ECO repair: setup %.2f to %.2f ps (%d cells), hold %.2f to %.2f ps (%d cells, %d hold buffers added)" \
  $setup_before $setup_after $setup_cells $hold_before $hold_after $hold_cells \
  [expr { $hold_buffers - $hold_buffers_before }]]
unset_dont_touch $clock_cells

# Schedule and slew as handed on, after the repairs and without derates
unset_timing_derate
set mean [register_mean_late]
set target [expr { $mean + $offset }]
set worst 0.0
set outside 0
set worst_slew 0.0
set over_slew {}
puts [format "clock ECO result: register mean %.1f ps, target %.1f ps" $mean $target]
foreach pin $macro_pins {
  set error [pin_error $pin]
  set slew [pin_slew $pin]
  set worst [expr { max($worst, abs($error)) }]
  set worst_slew [expr { max($worst_slew, $slew) }]
  if { abs($error) > $aim } {
    incr outside
  }
  if { $slew > $slew_limit } {
    lappend over_slew [get_full_name $pin]
  }
  puts [format "  %s: %.1f ps, %+.1f ps from the target, typical slew %.1f ps, leaf %s" [get_full_name $pin] \
    [late_latency $pin] $error $slew [[[leaf_of $pin] getMaster] getName]]
}

# Router violations and antennas of the last round, for the route judgement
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
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_clock_eco_antennas.log]
set channel [open $::env(LOG_DIR)/5_4_clock_eco.json w]
puts $channel [format "{\"clock_eco__route__drc_errors\": %d, \"clock_eco__antenna__violating__nets\": %d, \"clock_eco__rounds\": %d, \"clock_eco__outside__pins\": %d, \"clock_eco__worst__error\": %.2f, \"clock_eco__worst__typical_slew\": %.2f, \"clock_eco__slew__pins_over\": %d, \"clock_eco__edits__undone\": %d, \"clock_eco__neighbours__pushed\": %d, \"clock_eco__setup__cells\": %d, \"clock_eco__hold__cells\": %d, \"clock_eco__hold__buffers__added\": %d, \"clock_eco__hold__buffers\": %d, \"clock_eco__hold__buffer_share\": %.2f, \"clock_eco__hold__ws\": %.2f, \"clock_eco__setup__ws\": %.2f}" \
  $violations $antennas $round $outside $worst $worst_slew [llength $over_slew] $undone_total $pushed_out $setup_cells $hold_cells \
  [expr { $hold_buffers - $hold_buffers_before }] $hold_buffers $hold_share $hold_after $setup_after]
close $channel

foreach name $over_slew {
  puts "clock ECO: typical slew above $slew_limit ps at $name"
}
if { ![design_is_routed] } {
  error "clock ECO: nets are left without wires"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_clock_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_clock_eco.sdc
