# Skew schedule trimmed on the routed layout
#
# The tree and global-route stages place the macro clocks on estimated
# parasitics, and routing moved some pins up to 22 ps off their offset. Here
# the routed layout is extracted and each macro clock pin outside the aim is
# brought back by its own leaf buffer: a new size, a delay stage added in front
# of it, or the stage above it taken out by feeding the leaf from the net one
# level higher. The changed cells are legalised with the rest locked, their
# nets routed again, and the layout extracted again, until every pin lies
# within the aim or the rounds run out. Offsets count from the mean latency of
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
# where sizing the leaf leaves more than the second figure
set aim 6.0
set restructure 10.0
set rounds 8
set block [ord::get_db_block]
set spef_file $::env(RESULTS_DIR)/5_4_clock_eco.spef
set drc_file $::env(REPORTS_DIR)/5_4_clock_eco_drc.rpt
file delete -force $drc_file
set leaf_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set delay_cell BUFx2_ASAP7_75t_L

# Clock slew at a macro pin, at the slow corner. Sign-off bounds it at 60 ps
# at the typical corner, and the slow corner's slews run 1.3 to 1.5 times the
# typical ones on these nets, so 72 ps here stays inside it.
set slew_limit 72.0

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

proc pin_slew { pin } {
  return [get_property $pin slew_max]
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
  if { ![llength $choices] } {
    error "clock ECO: no leaf size drives [get_full_name $pin] within $::slew_limit ps"
  }
  replace_cell $cell [lindex [lsort -real -index 0 $choices] 0 1]
  return [pin_error $pin]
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

# A delay stage between the leaf and its tree net, beside the leaf
proc add_stage { pin leaf } {
  set input [$leaf findITerm A]
  lassign [$leaf getLocation] x y
  set dbu [$::block getDbUnitsPerMicron]
  set stage [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [$leaf getName]/A] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name clock_delay -net_name clock_delay]
  set stage [$::block findInst [get_full_name $stage]]
  touch $leaf $stage
  return "delay stage [$stage getName] added"
}

# The leaf fed from the net above its tree buffer; the buffer goes if the
# leaf was its only load
proc remove_stage { pin leaf error } {
  set tree_net [[$leaf findITerm A] getNet]
  set upper [driver_inst $tree_net]
  if { ![is_buffer $upper] } {
    return ""
  }
  set upper_net [[$upper findITerm A] getNet]
  if { ![is_buffer [driver_inst $upper_net]] } {
    return ""
  }

  # The stage's delay at the slow corner. Taking it out may overshoot by as
  # much as sizing the leaf and a delay stage can give back in later rounds.
  set stage_delay [expr { [late_latency [get_pins [$leaf getName]/A]] - [late_latency [get_pins [$upper getName]/A]] }]
  if { $stage_delay > 2 * $error + $::restructure } {
    return ""
  }
  touch $leaf $upper
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $upper_net
  set note [format "fed from %s (stage of %.1f ps)" [$upper_net getName] $stage_delay]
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
  return $note
}

# Edits happen between these two. The rows are cleared of fillers and the
# global router follows the edits; then the changed cells are legalised with
# every other cell locked, their nets routed again and the rows filled.
proc begin_changes {} {
  remove_fillers
  global_route -start_incremental
}

proc route_changes {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if { ![dict exists $::touched_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::drc_file -droute_end_iter 64 -verbose 1
  if { [check_antennas -report_file $::env(REPORTS_DIR)/5_4_clock_eco_antennas.log] } {
    repair_antennas
    detailed_route -output_drc $::drc_file -droute_end_iter 64 -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}

set macro_pins [get_pins -hierarchical -filter "direction == input" *u_macro/*clk]
set offset [schedule_offset "macro clock pins"]
for { set round 1 } { $round <= $rounds } { incr round } {
  extract_layout
  set mean [register_mean_late]
  set target [expr { $mean + $offset }]
  set outside {}
  foreach pin $macro_pins {
    if { abs([pin_error $pin]) > $aim } {
      lappend outside $pin
    }
  }
  puts [format "clock ECO round %d: register mean %.1f ps, target %.1f ps, %d of %d pins outside %.0f ps" \
    $round $mean $target [llength $outside] [llength $macro_pins] $aim]
  if { ![llength $outside] || $round == $rounds } {
    break
  }

  set touched_insts {}
  set touched_nets {}
  begin_changes
  foreach pin $outside {
    set leaf [leaf_of $pin]
    set before [pin_error $pin]
    set error [size_leaf $pin $leaf]
    set note [format "sized %s (%+.1f ps)" [[$leaf getMaster] getName] $error]
    if { $error > $restructure } {
      set removed [remove_stage $pin $leaf $error]
      if { $removed ne "" } {
        set note $removed
      }
    } elseif { $error < -$restructure } {
      set note [add_stage $pin $leaf]
    }
    touch $leaf
    puts [format "  %s: %+.1f ps, %s" [get_full_name $pin] $before $note]
  }
  route_changes
}

# Schedule as routed, before the hold step reads the derates again
set worst 0.0
foreach pin $macro_pins {
  set worst [expr { max($worst, abs([pin_error $pin])) }]
  puts [format "  %s: %.1f ps, %+.1f ps from the target, slew %.1f ps, leaf %s" [get_full_name $pin] \
    [late_latency $pin] [pin_error $pin] [pin_slew $pin] [[[leaf_of $pin] getMaster] getName]]
}

# Hold on the extracted layout
# A macro clock brought later can take the hold margin of its inputs where
# the launching register is early itself. The tree stage gave the memory
# inputs 20 ps of extra hold margin for what routing would change; the
# layout is routed and extracted now, so those pins go back to the clock's
# own uncertainty, the derates are read again, and hold is repaired to a
# margin of 5 ps, which covers the difference from sign-off's extraction.
# Setup is repaired to 3 ps first, for the paths that the derates, now read
# again, show short.
source $::env(CFR_DERATES)
unset_clock_uncertainty -setup -hold [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
set_dont_use $::env(DONT_USE_CELLS)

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

# Setup first, since the hold repair keeps whatever setup slack it finds
set setup_before [expr { [sta::worst_slack_cmd max] * 1e12 }]
set hold_before [expr { [sta::worst_slack_cmd min] * 1e12 }]
set setup_cells [repair_routed -setup -setup_margin 3]
set hold_cells [repair_routed -hold -hold_margin 5]
set hold_after [expr { [sta::worst_slack_cmd min] * 1e12 }]
set setup_after [expr { [sta::worst_slack_cmd max] * 1e12 }]
puts [format "clock ECO repair: setup %.2f to %.2f ps (%d cells), hold %.2f to %.2f ps (%d cells)" \
  $setup_before $setup_after $setup_cells $hold_before $hold_after $hold_cells]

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
puts $channel [format "{\"clock_eco__route__drc_errors\": %d, \"clock_eco__antenna__violating__nets\": %d, \"clock_eco__rounds\": %d, \"clock_eco__outside__pins\": %d, \"clock_eco__worst__error\": %.2f, \"clock_eco__setup__cells\": %d, \"clock_eco__hold__cells\": %d, \"clock_eco__hold__ws\": %.2f, \"clock_eco__setup__ws\": %.2f}" \
  $violations $antennas $round [llength $outside] $worst $setup_cells $hold_cells $hold_after $setup_after]
close $channel

if { ![design_is_routed] } {
  error "clock ECO: nets are left without wires"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_clock_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_clock_eco.sdc
