# Hold chains of the sequencer inputs trimmed on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_clock_eco.odb 5_4_clock_eco.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(CFR_DERATES)
set_dont_use $::env(DONT_USE_CELLS)

# Hold at FF is kept at 6 ps or more on every sequencer input. 5 ps covers
# the difference between this extraction and sign-off's, as in the clock
# ECO's hold repair. The other 1 ps is there because these constraints keep
# the reference register chosen at the tree stage, which reads every
# sequencer input 0.5 ps later at FF than the register that sign-off picks.
set margin 6.0

# An estimated tap must leave this much more, for the load that moves with it
set guard 0.5

set block [ord::get_db_block]
set spef_file $::env(RESULTS_DIR)/5_5_port_hold.spef
set drc_file $::env(REPORTS_DIR)/5_5_port_hold_drc.rpt
set antenna_file $::env(REPORTS_DIR)/5_5_port_hold_antennas.log
file delete -force $drc_file
set port_names {}
foreach port [get_ports {seq_data[*] seq_valid}] {
  lappend port_names [get_full_name $port]
}
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}

proc extract_layout {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef_file
  read_spef $::spef_file
}

proc plain { name } {
  return [string map {\\ ""} $name]
}

# Slack of each endpoint among the pins, at one corner, in ps
proc endpoint_slacks { pins side scene } {
  with_output_to_variable text [list report_checks -to $pins -path_delay $side -scenes $scene \
    -format end -group_path_count 100000 -endpoint_path_count 1 -digits 3 -no_line_splits]
  set slacks {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)(\s+\(\S+\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> pin cell slack] } {
      set pin [plain $pin]
      if { ![dict exists $slacks $pin] || $slack < [dict get $slacks $pin] } {
        dict set slacks $pin $slack
      }
    }
  }
  return $slacks
}

proc worst_of { slacks } {
  if { ![dict size $slacks] } {
    return 1e9
  }
  return [tcl::mathfunc::min {*}[dict values $slacks]]
}

# Worst setup at SS and hold at FF over the given endpoint pins
proc window { pins } {
  return [list [worst_of [endpoint_slacks $pins max slow]] [worst_of [endpoint_slacks $pins min fast]]]
}

# Earliest arrival at a pin at FF, rise or fall
proc early_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  set arrivals {}
  foreach {match early} [regexp -all -inline {[rf] ([-0-9.]+):} $text] {
    lappend arrivals $early
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# The trees hold a few HB1xp67 cells from synthesis and placement repair
proc is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match HB* $master] }]
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Every load of a port's buffer tree, with the nets from the port to it
proc tree_loads { net path } {
  lappend path $net
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      lappend loads {*}[tree_loads [[output_of $inst] getNet] $path]
    } else {
      lappend loads [list $iterm $path]
    }
  }
  return $loads
}

proc hold_cells { port } {
  set count 0
  set nets {}
  foreach load [tree_loads [[$::block findBTerm $port] getNet] {}] {
    foreach net [lindex $load 1] {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [string match hold* [[$driver getInst] getName]] } {
      incr count
    }
  }
  return $count
}

proc sta_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc port_ends { port } {
  return [get_fanout -from [get_ports $port] -endpoints_only]
}

# Setup at SS, hold at FF and hold cells of every port
proc port_table {} {
  set table {}
  set all_ends {}
  foreach port $::port_names {
    dict set ends_of $port [port_ends $port]
    lappend all_ends {*}[dict get $ends_of $port]
  }
  set setup [endpoint_slacks $all_ends max slow]
  set hold [endpoint_slacks $all_ends min fast]
  foreach port $::port_names {
    set setups {}
    set holds {}
    foreach pin [dict get $ends_of $port] {
      set name [plain [get_full_name $pin]]
      lappend setups [dict get $setup $name]
      lappend holds [dict get $hold $name]
    }
    if { [llength $setups] } {
      dict set table $port [list [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds] [hold_cells $port]]
    }
  }
  return $table
}

# Worst slack of every path group other than the sequencer inputs
proc other_groups {} {
  set result {}
  foreach side {max min} scene {slow fast} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene \
      -format end -group_path_count 1 -digits 3 -no_line_splits]
    set group ""
    foreach line [split $text "\n"] {
      regexp {^\S+ group (.+\S)\s*$} $line -> group
      if { $group ne "sequencer_inputs" && [regexp {\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack] } {
        dict set result "$group $side $scene" $slack
      }
    }
  }
  return $result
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
proc route_touched {} {
  route_changes
  set ::touched_insts {}
  set ::touched_nets {}
}

# Starting point
extract_layout
group_path -name sequencer_inputs -from [get_ports $port_names]
set before [port_table]
set groups_before [other_groups]
set cells_before 0
dict for {port row} $before {
  incr cells_before [lindex $row 2]
}
puts [format "port hold: %d ports, %d hold cells, setup at SS %.2f ps, hold at FF %.2f ps" \
  [dict size $before] $cells_before [worst_of [dict map {k v} $before {lindex $v 0}]] \
  [worst_of [dict map {k v} $before {lindex $v 1}]]]

# Taps
# Every register input moves to the earliest net of its chain where the
# estimated FF hold still meets the margin with the guard. The estimate
# subtracts the early arrival at the next load along the chain from that at
# the register pin. Registers are visited from the most hold to spare, so a
# register that stays at the end of its chain is seen last.
remove_fillers
global_route -start_incremental
set fast_hold [endpoint_slacks [concat {*}[lmap port $port_names {port_ends $port}]] min fast]
set taps 0
set moves {}
foreach port $port_names {
  foreach load [tree_loads [[$block findBTerm $port] getNet] {}] {
    lassign $load iterm path
    set name [plain [get_full_name [sta_pin $iterm]]]
    if { ![dict exists $fast_hold $name] || [llength $path] < 2 } {
      continue
    }
    lappend moves [list [dict get $fast_hold $name] [early_arrival [sta_pin $iterm]] $iterm $path]
  }
}
foreach move [lsort -real -decreasing -index 0 $moves] {
  lassign $move hold arrival iterm path
  set current [lindex $path end]
  for { set index 0 } { $index < [llength $path] - 1 } { incr index } {
    set net [lindex $path $index]
    set next [[[lindex $path [expr { $index + 1 }]] getFirstOutput] getInst]
    set at [early_arrival [get_pins [$next getName]/A]]
    if { $hold - ($arrival - $at) >= $margin + $guard } {
      $iterm disconnect
      $iterm connect $net
      touch_net $net
      touch_net $current
      incr taps
      break
    }
  }
}

# Buffers of the trees that are left without loads go, from the end back
set removed 0
set removed_hold 0
set found 1
while { $found } {
  set found 0
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [llength [$net getITerms]] != 1 } {
      continue
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    touch_net $input
    if { [string match hold* [$inst getName]] } {
      incr removed_hold
    }
    foreach pin [$inst getITerms] {
      $pin disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr removed
    set found 1
  }
}
puts "port hold: $taps register inputs tapped earlier, $removed buffers removed ($removed_hold hold cells)"
route_touched
extract_layout

# Sizes
# The last buffer before each register input is tried at every smaller size
# and timed at both corners on every register of its port, since its input
# pin loads the net that the other taps share. The size with the best setup
# at SS that keeps hold at FF at the margin and the guard stays. Where none
# does, the one with the most hold stays.
remove_fillers
global_route -start_incremental
set resized 0
foreach port $port_names {
  set ends [port_ends $port]
  set lasts {}
  foreach load [tree_loads [[$block findBTerm $port] getNet] {}] {
    set driver [[lindex $load 1 end] getFirstOutput]
    if { $driver ne "NULL" && [is_buffer [$driver getInst]] } {
      dict set lasts [[$driver getInst] getName] [$driver getInst]
    }
  }
  dict for {name inst} $lasts {
    set cell [get_cells $name]
    set original [[$inst getMaster] getName]
    set choices {}
    foreach size [concat $original [lsearch -all -inline -exact -not $sizes $original]] {
      replace_cell $cell $size
      lappend choices [list $size {*}[window $ends]]
    }
    set passing {}
    foreach choice $choices {
      if { [lindex $choice 2] >= $margin + $guard } {
        lappend passing $choice
      }
    }
    if { [llength $passing] } {
      set best [lindex [lsort -real -decreasing -index 1 $passing] 0 0]
    } else {
      set best [lindex [lsort -real -decreasing -index 2 $choices] 0 0]
    }
    replace_cell $cell $best
    if { $best ne $original } {
      touch_inst $inst
      incr resized
    }
  }
}
puts "port hold: $resized buffers resized"
route_touched
extract_layout

# Registers left short of the margin get hold buffers back from the repair.
# The repair takes every end under the margin, and the clock ECO leaves the
# rest of the design with more than that (9.9 ps on flow run 26).
set short {}
dict for {name slack} [endpoint_slacks [concat {*}[lmap port $port_names {port_ends $port}]] min fast] {
  if { $slack < $margin } {
    lappend short $name
  }
}
if { [llength $short] } {
  puts "port hold: [llength $short] register inputs short of $margin ps: $short"
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_last_gasp
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
      touch_inst $inst
    }
  }
  route_touched
  extract_layout
}

# Before and after, per port and for the other groups
set after [port_table]
set groups_after [other_groups]
set cells_after 0
set report [open $::env(REPORTS_DIR)/5_5_port_hold.rpt w]
puts $report [format "%-14s %9s %9s %9s %9s %6s %6s" port "setup SS" after "hold FF" after cells after]
dict for {port row} $before {
  lassign $row setup hold cells
  lassign [dict get $after $port] setup_after hold_after cells_now
  incr cells_after $cells_now
  puts $report [format "%-14s %+9.2f %+9.2f %+9.2f %+9.2f %6d %6d" $port $setup $setup_after $hold $hold_after $cells $cells_now]
}
puts $report ""
set worse 0
dict for {key slack} $groups_before {
  set now [expr { [dict exists $groups_after $key] ? [dict get $groups_after $key] : 1e9 }]
  puts $report [format "group %-24s %+9.2f %+9.2f" $key $slack $now]
  if { $now < $slack - 0.01 } {
    incr worse
  }
}
close $report

set setup_worst [worst_of [dict map {k v} $after {lindex $v 0}]]
set hold_worst [worst_of [dict map {k v} $after {lindex $v 1}]]
puts [format "port hold: %d to %d hold cells, setup at SS %.2f ps, hold at FF %.2f ps, %d other groups worse" \
  $cells_before $cells_after $setup_worst $hold_worst $worse]

# Router violations and antennas of the last routing, for the route judgement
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
set antennas [check_antennas -report_file $antenna_file]
set channel [open $::env(LOG_DIR)/5_5_port_hold.json w]
puts $channel [format "{\"port_hold__route__drc_errors\": %d, \"port_hold__antenna__violating__nets\": %d, \"port_hold__hold__cells\": %d, \"port_hold__setup__ws\": %.2f, \"port_hold__hold__ws\": %.2f, \"port_hold__worse__groups\": %d}" \
  $violations $antennas $cells_after $setup_worst $hold_worst $worse]
close $channel

if { $hold_worst < $margin } {
  error "port hold: hold at FF is $hold_worst ps on the sequencer inputs, under $margin ps"
}
if { $worse } {
  error "port hold: $worse other path groups got worse"
}
if { ![design_is_routed] } {
  error "port hold: nets are left without wires"
}
report_hold_buffers "after the sequencer hold step"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_4_clock_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/5_4_clock_eco.sdc $::env(RESULTS_DIR)/6_final.sdc
