# ECO 2 on the routed layout of release 1.3.1, in the metal layers alone
#
# The nets that the change taps come from flow/eco2_nets.py, which finds them
# by what they compute. Everything else is found here by query. No cell is
# added, removed, moved or resized: spare cells and the synchronisers' gates
# are rewired, and the changed nets are routed again. A database is written
# after every step.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_0_start.odb eco2_0_start.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(CFR_DERATES)
read_spef $::env(RESULTS_DIR)/eco2_0_start.spef
source $::env(CFR_ECO_NETS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef_file $::env(RESULTS_DIR)/eco2.spef
set drc_file $::env(REPORTS_DIR)/eco2_drc.rpt
set antenna_file $::env(REPORTS_DIR)/eco2_antennas.log
set edits_file $::env(REPORTS_DIR)/eco2_edits.rpt
file delete -force $drc_file

# A group's cells must lie within this reach of every net they join, as the
# floorplan document's section "Spare cells" derives it
set reach 20.0

# Hold at FF that the new clock sink and the scan links must keep
set hold_margin 5.0

proc extract_layout {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef_file
  read_spef $::spef_file
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    error "ECO 2: no instance $name"
  }
  return $inst
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net eq "NULL" } {
    error "ECO 2: no net $name"
  }
  return $net
}

proc pin { inst name } {
  set iterm [$inst findITerm $name]
  if { $iterm eq "NULL" } {
    error "ECO 2: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Nearest cell of a net from a point, leaving the given cells out
proc net_distance { net point {leave {}} } {
  set best 1e9
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$inst getName] in $leave } {
      continue
    }
    set best [expr { min($best, [distance $point [centre $inst]]) }]
  }
  return $best
}

proc is_signal { iterm } {
  return [expr { [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} }]
}

proc plain { name } {
  return [string map {\\ ""} $name]
}

proc sta_pin { iterm } {
  return [get_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Worst slack in ps over the endpoints among the pins, at one corner
proc worst_slack { pins side scene } {
  if { ![llength $pins] } {
    return 1e9
  }
  with_output_to_variable text [list report_checks -to $pins -path_delay $side -scenes $scene \
    -format end -group_path_count 100000 -endpoint_path_count 1 -digits 3 -no_line_splits]
  set worst 1e9
  foreach line [split $text "\n"] {
    if { [regexp {\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack] } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

# Latest arrival at a pin in ps, rise or fall, at one corner
proc arrival { pin scene side } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set values {}
  foreach {match early late} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend values [expr { $side eq "early" ? $early : $late }]
  }
  if { ![llength $values] } {
    error "ECO 2: no arrival at [get_full_name $pin]"
  }
  return [expr { $side eq "early" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values] }]
}

# Every pin edit, for the report
set edits {}
set removed_nets {}
set touched_nets {}
set touched_insts {}
set wire_before {}
proc touch { net } {
  if { $net ne "NULL" && ![dict exists $::touched_nets [$net getName]] } {
    dict set ::touched_nets [$net getName] $net
    dict set ::wire_before [$net getName] [wire_length $net]
  }
}

proc reconnect { iterm net } {
  set old [$iterm getNet]
  set old_name [expr { $old eq "NULL" ? "(open)" : [$old getName] }]
  set new_name [expr { $net eq "NULL" ? "(open)" : [$net getName] }]
  touch $old
  touch $net
  if { $old ne "NULL" } {
    $iterm disconnect
  }
  if { $net ne "NULL" } {
    $iterm connect $net
  }
  set inst [$iterm getInst]
  dict set ::touched_insts [$inst getName] $inst
  lappend ::edits [format "%-58s %-6s %-40s -> %s" [$inst getName] [[$iterm getMTerm] getName] $old_name $new_name]
}

proc new_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    error "ECO 2: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# dont_touch comes off what is rewired and goes back on afterwards
set untouched {}
proc free { object } {
  if { [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend ::untouched $object
  }
}

# ---------------------------------------------------------------------------
# The start: every cell's master, place and status, and each net's wire length

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] \
    {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc wire_length { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  return [expr { [$wire getLength] / double($::dbu) }]
}

# ---------------------------------------------------------------------------
# Objects by query

# Logic of the register block
set register_cells {}
foreach inst [$block getInsts] {
  if { [string match u_registers.* [$inst getName]] && ![string match u_registers.u_revision.* [$inst getName]] } {
    lappend register_cells $inst
  }
}
if { ![llength $register_cells] } {
  error "ECO 2: no cells of the register block"
}

# Spare groups: their cells by master, their tie cells, and whether each is
# still complete (every input on its own ties, every output open)
set groups {}
set group_ties {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_(\d+|tie_high|tie_low)$} [$inst getName] -> index part] } {
    if { $part eq "tie_high" || $part eq "tie_low" } {
      dict set group_ties $index $part $inst
    } else {
      dict lappend groups $index $inst
    }
  }
}
proc group_complete { index } {
  set ties [list [[pin [dict get $::group_ties $index tie_high] H] getNet] [[pin [dict get $::group_ties $index tie_low] L] getNet]]
  foreach inst [dict get $::groups $index] {
    foreach iterm [$inst getITerms] {
      if { ![is_signal $iterm] } {
        continue
      }
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && $net ni $ties } {
        return 0
      }
      if { [$iterm isOutputSignal] && $net ne "NULL" } {
        return 0
      }
    }
  }
  return 1
}
proc group_centre { index } {
  set xs {}
  set ys {}
  foreach inst [dict get $::groups $index] {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]]
}
proc group_cell { index master } {
  foreach inst [dict get $::groups $index] {
    if { [[$inst getMaster] getName] eq "${master}_ASAP7_75t_L" && ![dict exists $::used [$inst getName]] } {
      dict set ::used [$inst getName] $inst
      return $inst
    }
  }
  error "ECO 2: group $index has no free $master"
}
set used {}

# The nets of each role, as the netlist search found them. A role with
# several nets (buffered copies) takes the copy nearest the group.
proc role_nets { role } {
  set nets {}
  foreach name [dict get $::eco_nets $role] {
    lappend nets [find_net $name]
  }
  return $nets
}
proc nearest_net { role point } {
  set best ""
  set best_distance 1e9
  foreach net [role_nets $role] {
    set d [net_distance $net $point]
    if { $d < $best_distance } {
      set best $net
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

set status_register [find_inst $eco_status_register]
set status_term [find_net $eco_status_term]
set sticky_roles {address_0_to_3 address_not_0 address_4_to_7 address_bit1_low write_taken no_status_read reset_high}

# ---------------------------------------------------------------------------
# The group for WRITE_IGNORED: the complete group nearest the nets it joins,
# with all of them within its reach

set group_rows {}
set chosen ""
set chosen_sum 1e9
dict for {index cells} $groups {
  if { ![group_complete $index] } {
    continue
  }
  set point [group_centre $index]
  set reaches {}
  foreach role $sticky_roles {
    lappend reaches [lindex [nearest_net $role $point] 1]
  }
  lappend reaches [net_distance $status_term $point] [distance $point [centre $status_register]]
  set far [tcl::mathfunc::max {*}$reaches]
  set sum [tcl::mathfunc::max 0 [expr [join $reaches +]]]
  if { $far <= $reach } {
    lappend group_rows [list $index $far $sum]
    if { $sum < $chosen_sum } {
      set chosen $index
      set chosen_sum $sum
    }
  }
}
if { $chosen eq "" } {
  error "ECO 2: no complete spare group reaches every net of WRITE_IGNORED within $reach um"
}
set group_point [group_centre $chosen]
puts [format "ECO 2: %d complete groups reach every net of WRITE_IGNORED; group %s at (%.1f, %.1f), %.1f um of reach in all" \
  [llength $group_rows] $chosen {*}$group_point $chosen_sum]

set flop [group_cell $chosen SDFHx1]
set inverter [group_cell $chosen INVx2]
set nand [group_cell $chosen NAND2x1]
set nor [group_cell $chosen NOR2x1]
set aoi21 [group_cell $chosen AOI21x1]
set oai21 [group_cell $chosen OAI21x1]
set aoi22 [group_cell $chosen AOI22x1]
set flop_point [centre $flop]

# ---------------------------------------------------------------------------
# Leaf net of clk_reg for the flop: leaf nets of the clk_reg tree whose
# nearest sink lies within reach, chosen by the worst hold slack at FF of the
# registers that they clock, then by distance. The tree is followed through
# buffers and inverters only, so no leaf lies behind a clock gate.

proc clock_leaves { net } {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend leaves {*}[clock_leaves [$out getNet]]
        }
      }
    } elseif { [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK] } {
      incr sinks
    }
  }
  if { $sinks } {
    lappend leaves $net
  }
  return $leaves
}
set leaf_rows {}
set leaf ""
foreach net [clock_leaves [[$block findBTerm clk_reg] getNet]] {
  set d [net_distance $net $flop_point]
  if { $d > $reach } {
    continue
  }
  set ends {}
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
      set inst [$iterm getInst]
      foreach name {D SI} {
        if { [[$inst getMaster] findMTerm $name] ne "NULL" } {
          lappend ends [sta_pin [pin $inst $name]]
        }
      }
    }
  }
  set hold [worst_slack $ends min fast]
  lappend leaf_rows [list [$net getName] $loads $d $hold]
}
if { ![llength $leaf_rows] } {
  error "ECO 2: no clk_reg leaf net within $reach um of the group"
}
set leaf_rows [lsort -real -index 2 $leaf_rows]
set leaf_rows [lsort -real -decreasing -index 3 $leaf_rows]
set leaf [find_net [lindex $leaf_rows 0 0]]
foreach row $leaf_rows {
  puts [format "ECO 2: clk_reg leaf %-28s %3d loads, %5.1f um, hold at FF %7.1f ps" {*}$row]
}

# ---------------------------------------------------------------------------
# Scan link for the flop: the link of a clk_reg chain, from one register's
# output straight to the next register's SI, that passes nearest the flop

set leaf_names {}
foreach row $leaf_rows {
  lappend leaf_names [lindex $row 0]
}
set link ""
set link_distance 1e9
foreach inst $register_cells {
  set si [$inst findITerm SI]
  if { $si eq "NULL" || [$si getNet] eq "NULL" } {
    continue
  }
  set clock [[pin $inst CLK] getNet]
  if { $clock eq "NULL" || ![string match *clk_reg* [$clock getName]] } {
    continue
  }
  set driver [[$si getNet] getFirstOutput]
  if { $driver eq "NULL" || [[$driver getMTerm] getName] ne "QN" } {
    continue
  }
  set previous [$driver getInst]
  set d [expr { [distance $flop_point [centre $inst]] + [distance $flop_point [centre $previous]] }]
  if { $d < $link_distance } {
    set link [list $previous $inst]
    set link_distance $d
  }
}
if { $link eq "" } {
  error "ECO 2: no clk_reg scan link in the register block"
}
lassign $link chain_before chain_after
set chain_net [[pin $chain_after SI] getNet]
set enable_net [[pin $chain_after SE] getNet]
puts [format "ECO 2: scan link %s -> %s, %.1f um from the flop both ways" [$chain_before getName] [$chain_after getName] $link_distance]

# ---------------------------------------------------------------------------
# Figures before the change

set before_hold [worst_slack [list [sta_pin [pin $chain_after SI]]] min fast]
set before_status_setup [arrival [sta_pin [pin $status_register D]] slow late]
set leaf_sink ""
foreach iterm [$leaf getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" } {
    set leaf_sink $iterm
    break
  }
}
set before_leaf_fast [arrival [sta_pin $leaf_sink] fast early]
set before_leaf_slow [arrival [sta_pin $leaf_sink] slow late]
set before_setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
set before_hold_ws [expr { [sta::worst_slack_cmd min] * 1e12 }]

global_route -start_incremental

# ---------------------------------------------------------------------------
# Synchronisers of ENGINE_BUSY and BLOCKS: the reset input of each D gate
# joins the gate's data net, which gives the gate's function with the reset
# released

foreach entry $eco_sync_gates {
  lassign $entry gate_name reset_pin data_pin register_name
  set gate [find_inst $gate_name]
  free $gate
  reconnect [pin $gate $reset_pin] [[pin $gate $data_pin] getNet]
}

# ---------------------------------------------------------------------------
# Revision 0x03: bit 0's net moves from its tie-low cell to its tie-high cell

set revision_low [find_inst {u_registers.u_revision.rev_bit[0].u_tie_low}]
set revision_high [find_inst {u_registers.u_revision.rev_bit[0].u_tie_high}]
# The open cell's output has a net of its own with no load. That net goes
# with the tie-high cell's output, and the tie-low cell gets one of the same
# kind, as synthesis names it for the open cells of the other bits.
set revision_net [[pin $revision_low L] getNet]
set open_net [[pin $revision_high H] getNet]
if { $revision_net eq "NULL" || ($open_net ne "NULL" && [llength [$open_net getITerms]] != 1) } {
  error "ECO 2: revision bit 0 is not on its tie-low cell with the tie-high cell open"
}
foreach object [list $revision_low $revision_high $revision_net] {
  free $object
}
reconnect [pin $revision_low L] NULL
if { $open_net ne "NULL" } {
  $open_net setDoNotTouch 0
  reconnect [pin $revision_high H] NULL
  dict unset touched_nets [$open_net getName]
  dict unset wire_before [$open_net getName]
  lappend removed_nets [$open_net getName]
  odb::dbNet_destroy $open_net
}
reconnect [pin $revision_high H] $revision_net
set low_open_net [new_net {u_registers.u_revision.rev_bit\[0\].low}]
reconnect [pin $revision_low L] $low_open_net
$low_open_net setDoNotTouch 1

# ---------------------------------------------------------------------------
# WRITE_IGNORED on the group's cells
#
#   clear_or_reset  = NAND2(no_status_read, reset_high)
#   hold            = NOR2(flop QN, clear_or_reset)         the bit, kept
#   ignored_address = AOI22(address 0..3, not 0, 4..7, bit 1 low)
#   next_n          = AOI21(write_taken, ignored_address, hold)
#   flop D          = INV(next_n)
#   status bit      = OAI21(no_status_read, flop QN, old term)
#
# The flop keeps the bit itself (QN is its complement), the reset is the
# NAND2 on D, and the STATUS read both returns it through the OAI21 and clears
# it through the NAND2.

foreach inst [list $flop $inverter $nand $nor $aoi21 $oai21 $aoi22] {
  free $inst
  foreach iterm [$inst getITerms] {
    if { [is_signal $iterm] && [$iterm getNet] ne "NULL" } {
      free [$iterm getNet]
    }
  }
}
foreach role $sticky_roles {
  dict set tap $role [lindex [nearest_net $role $group_point] 0]
}
set no_status_read [dict get $tap no_status_read]

set write_ignored_n [new_net eco2_write_ignored_n]
set clear_or_reset [new_net eco2_clear_or_reset]
set hold_net [new_net eco2_write_ignored_kept]
set ignored_address [new_net eco2_ignored_address]
set next_n [new_net eco2_write_ignored_next_n]
set next [new_net eco2_write_ignored_next]
set status_bit [new_net eco2_status_bit2]

reconnect [pin $nand A] $no_status_read
reconnect [pin $nand B] [dict get $tap reset_high]
reconnect [pin $nand Y] $clear_or_reset
reconnect [pin $nor A] $write_ignored_n
reconnect [pin $nor B] $clear_or_reset
reconnect [pin $nor Y] $hold_net
reconnect [pin $aoi22 A1] [dict get $tap address_0_to_3]
reconnect [pin $aoi22 A2] [dict get $tap address_not_0]
reconnect [pin $aoi22 B1] [dict get $tap address_4_to_7]
reconnect [pin $aoi22 B2] [dict get $tap address_bit1_low]
reconnect [pin $aoi22 Y] $ignored_address
reconnect [pin $aoi21 A1] [dict get $tap write_taken]
reconnect [pin $aoi21 A2] $ignored_address
reconnect [pin $aoi21 B] $hold_net
reconnect [pin $aoi21 Y] $next_n
reconnect [pin $inverter A] $next_n
reconnect [pin $inverter Y] $next
reconnect [pin $flop D] $next
reconnect [pin $flop CLK] $leaf
reconnect [pin $flop SE] $enable_net
reconnect [pin $flop SI] $chain_net
reconnect [pin $flop QN] $write_ignored_n
reconnect [pin $chain_after SI] $write_ignored_n
reconnect [pin $oai21 A1] $no_status_read
reconnect [pin $oai21 A2] $write_ignored_n
reconnect [pin $oai21 B] $status_term
reconnect [pin $oai21 Y] $status_bit
reconnect [pin $status_register D] $status_bit

# Nothing of the change may float: every signal pin of a used cell is on a net
foreach inst [dict values $used] {
  foreach iterm [$inst getITerms] {
    if { [is_signal $iterm] && [$iterm getNet] eq "NULL" } {
      error "ECO 2: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

foreach object $untouched {
  catch { $object setDoNotTouch 1 }
}
foreach inst [dict values $used] {
  $inst setDoNotTouch 1
}
orfs_write_db $::env(RESULTS_DIR)/eco2_1_edits.odb

# ---------------------------------------------------------------------------
# Routing of the changed nets

foreach net [dict values $touched_nets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
set antenna_nets [check_antennas -report_file $antenna_file]
if { $antenna_nets } {
  error "ECO 2: $antenna_nets nets break the antenna rules after routing, which a metal-only change cannot repair with diodes"
}
orfs_write_db $::env(RESULTS_DIR)/eco2_2_route.odb

# ---------------------------------------------------------------------------
# The base layers: the same cells in the same places

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    lappend changed "added $name"
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] [$inst getPlacementStatus]]
  if { $now ne [dict get $start_cells $name] } {
    lappend changed "changed $name: [dict get $start_cells $name] -> $now"
  }
}
if { [llength [$block getInsts]] != [dict size $start_cells] } {
  lappend changed "cell count [dict size $start_cells] -> [llength [$block getInsts]]"
}
if { [llength $changed] } {
  error "ECO 2: cells changed: [join [lrange $changed 0 9] {; }]"
}

# ---------------------------------------------------------------------------
# Timing on the extracted layout

extract_layout
set after_hold [worst_slack [list [sta_pin [pin $chain_after SI]]] min fast]
set flop_hold [worst_slack [list [sta_pin [pin $flop D]] [sta_pin [pin $flop SI]]] min fast]
set leaf_hold [worst_slack [lmap iterm [$leaf getITerms] {
  if { ![$iterm isInputSignal] } { continue }
  set inst [$iterm getInst]
  if { [[$inst getMaster] findMTerm SI] eq "NULL" } { continue }
  sta_pin [pin $inst SI]
}] min fast]
set after_status_setup [arrival [sta_pin [pin $status_register D]] slow late]
set after_leaf_fast [arrival [sta_pin $leaf_sink] fast early]
set after_leaf_slow [arrival [sta_pin $leaf_sink] slow late]
set flop_clock_fast [arrival [sta_pin [pin $flop CLK]] fast early]
set setup_ws [expr { [sta::worst_slack_cmd max] * 1e12 }]
set hold_ws [expr { [sta::worst_slack_cmd min] * 1e12 }]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -to [sta_pin [pin $status_register D]] -path_delay max -scenes slow -fields {cap slew} -digits 1
report_checks -to [sta_pin [pin $flop D]] -path_delay min -scenes fast -fields {cap slew} -digits 1
report_checks -to [sta_pin [pin $chain_after SI]] -path_delay min -scenes fast -fields {cap slew} -digits 1

set before_wire 0.0
set after_wire 0.0
set wire_gained 0.0
set wire_lost 0.0
dict for {name net} $touched_nets {
  set before [dict get $wire_before $name]
  set after [wire_length $net]
  set before_wire [expr { $before_wire + $before }]
  set after_wire [expr { $after_wire + $after }]
  if { $after > $before } {
    set wire_gained [expr { $wire_gained + $after - $before }]
  } else {
    set wire_lost [expr { $wire_lost + $before - $after }]
  }
}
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

# ---------------------------------------------------------------------------
# Report of the edits and the figures

set channel [open $edits_file w]
puts $channel "ECO 2 on release 1.3.1's routed layout: pin edits, cells used and timing"
puts $channel ""
puts $channel "Complete groups that reach every net of WRITE_IGNORED (index, farthest net um, sum um):"
foreach row [lsort -real -index 2 $group_rows] {
  puts $channel [format "  group %-4s %5.1f %6.1f" {*}$row]
}
puts $channel [format "Group used: %s at (%.2f, %.2f) um" $chosen {*}$group_point]
puts $channel "Cells used: [lsort [dict keys $used]]"
puts $channel "clk_reg leaves within reach of the flop (net, loads, um, worst hold at FF ps):"
foreach row $leaf_rows {
  puts $channel [format "  %-28s %3d %5.1f %7.1f" {*}$row]
}
puts $channel "Leaf used: [$leaf getName]"
puts $channel "Scan link: [$chain_before getName] -> [$chain_after getName], now through [$flop getName]"
puts $channel "Scan enable net: [$enable_net getName]"
puts $channel ""
puts $channel "Pin edits ([llength $edits]):"
foreach edit $edits {
  puts $channel "  $edit"
}
puts $channel "Nets removed, left without pins: $removed_nets"
puts $channel ""
puts $channel [format "Nets touched: %d, wire %.1f um before and %.1f um after the change (%+.1f um: %.1f um more on the nets that gained wire, %.1f um less on those that lost it)" \
  [dict size $touched_nets] $before_wire $after_wire [expr { $after_wire - $before_wire }] $wire_gained $wire_lost]
puts $channel [format "Leaf clock at a sink, FF early: %.1f -> %.1f ps (%+.1f); SS late: %.1f -> %.1f ps (%+.1f); new flop's clock at FF %.1f ps" \
  $before_leaf_fast $after_leaf_fast [expr { $after_leaf_fast - $before_leaf_fast }] \
  $before_leaf_slow $after_leaf_slow [expr { $after_leaf_slow - $before_leaf_slow }] $flop_clock_fast]
puts $channel [format "STATUS bit 2 data at SS, latest arrival: %.1f -> %.1f ps (%+.1f)" \
  $before_status_setup $after_status_setup [expr { $after_status_setup - $before_status_setup }]]
puts $channel [format "Hold at FF: scan link end %.1f -> %.1f ps, new flop %.1f ps, leaf's scan inputs %.1f ps" \
  $before_hold $after_hold $flop_hold $leaf_hold]
puts $channel [format "Worst slack of the func constraints: setup %.2f -> %.2f ps at SS, hold %.2f -> %.2f ps at FF" \
  $before_setup $setup_ws $before_hold_ws $hold_ws]
puts $channel "Router DRC violations: $violations"
close $channel
puts [read [open $edits_file]]

# The scan chain that the flop joined: its stitch report row, one element
# longer, is followed from the flop to its scan output, through scan inputs,
# the scan multiplexers of the reset registers and buffers
proc chain_next { net } {
  set scan {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    set outputs {}
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
        lappend outputs [$out getNet]
      }
    }
    if { $pin_name eq "SI" || [string match *_scan_mux [$inst getName]]
         || ($pin_name eq "D" && [string match DFFASRHQN* $master]) } {
      lappend scan {*}$outputs
    } elseif { [regexp {^(BUF|HB)} $master] } {
      lappend buffers {*}$outputs
    }
  }
  return [concat $scan $buffers]
}
proc chain_output { start } {
  set stack [list $start]
  set seen {}
  while { [llength $stack] } {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [dict size $seen] > 200000 } {
      break
    }
    foreach bterm [$net getBTerms] {
      if { [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> number] } {
        return $number
      }
    }
    lappend stack {*}[lreverse [chain_next $net]]
  }
  error "ECO 2: the scan chain from [$start getName] reaches no scan output"
}
set chain_number [chain_output $write_ignored_n]
set report_in [open $::env(CFR_SCAN_REPORT)]
set rows [split [string trimright [read $report_in] "\n"] "\n"]
close $report_in
set report_out [open $::env(REPORTS_DIR)/scan_chains.txt w]
set found 0
foreach row $rows {
  if { [regexp {^(\d+)(\s+)(\S+)(\s+)(\d+)(\s+.*)$} $row -> number gap1 clock gap2 length rest] && $number == $chain_number } {
    set row [format "%s%s%s%s%*d%s" $number $gap1 $clock $gap2 [string length $length] [expr { $length + 1 }] $rest]
    set found 1
  }
  puts $report_out $row
}
close $report_out
if { !$found } {
  error "ECO 2: chain $chain_number is not in the stitch report"
}
puts "ECO 2: the flop joined scan chain $chain_number"

set figures [list cells_used [dict size $used] pin_edits [llength $edits] nets_touched [dict size $touched_nets] \
  wire_added [format %.1f [expr { $after_wire - $before_wire }]] wire_gained [format %.1f $wire_gained] \
  wire_lost [format %.1f $wire_lost] scan_chain $chain_number \
  leaf_delay_ff [format %.1f [expr { $after_leaf_fast - $before_leaf_fast }]] \
  status_path_ss [format %.1f [expr { $after_status_setup - $before_status_setup }]] \
  setup_ws [format %.2f $setup_ws] hold_ws [format %.2f $hold_ws] \
  route_drc_errors $violations antenna_violating_nets $antenna_nets]
# The register that the spare flop holds, for the proof's pairing
set channel [open $::env(RESULTS_DIR)/eco2_registers.txt w]
puts $channel "[$flop getName] u_registers/write_ignored"
close $channel

set channel [open $::env(LOG_DIR)/eco2.json w]
puts $channel "{[join [lmap {key value} $figures {format {"eco2__%s": %s} $key $value}] {, }]}"
close $channel

foreach {name value} [list after_hold $after_hold flop_hold $flop_hold] {
  if { $value < $hold_margin } {
    error "ECO 2: hold at FF $name is [format %.1f $value] ps, under the $hold_margin ps margin"
  }
}
if { $violations } {
  error "ECO 2: $violations router DRC violations"
}
if { ![design_is_routed] } {
  error "ECO 2: nets are left without wires"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
