# Spare cell groups and revision tie pairs of a layout database (CHECK_ODB)

set group_base {SDFHx1 INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1
  AOI22x1 OAI22x1 AO22x1 XOR2xp5 BUFx4 BUFx2 HB1xp67}
set group_gate ICGx2
set gate_every 3
set cell_suffix _ASAP7_75t_L
set max_tie_loads 24
set area_range {1.0 2.0}
set reach_limit 20.0
set revision_reach 30.0
set fixed_states {FIRM LOCKED FIXED}

set failures 0
proc verdict { ok what } {
  if { $ok } {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}
proc finish {} {
  puts [expr { $::failures ? "spare check: $::failures failed" : "spare check: all passed" }]
  exit [expr { $::failures ? 1 : 0 }]
}

# Revision and groups that a metal change used
set revision_value 0x04
if { [info exists ::env(CHECK_REVISION)] } {
  set revision_value [string trim $::env(CHECK_REVISION)]
}
if { ![string is integer -strict $revision_value] || $revision_value < 0 || $revision_value > 255 } {
  verdict 0 "revision {$revision_value} of CHECK_REVISION read as a value of 0 to 255"
  finish
}
set revision_value [format 0x%02x $revision_value]
set used_groups {}
set used_listed 0
if { [info exists ::env(CHECK_USED_GROUPS)] && [string trim $::env(CHECK_USED_GROUPS)] ne "" } {
  set used_listed 1
  foreach word [split [string map {, " "} $::env(CHECK_USED_GROUPS)]] {
    if { $word eq "" } {
      continue
    }
    if { ![regexp {^\d+$} $word] } {
      verdict 0 "used groups {$::env(CHECK_USED_GROUPS)} of CHECK_USED_GROUPS read as group numbers"
      finish
    }
    if { [scan $word %d] ni $used_groups } {
      lappend used_groups [scan $word %d]
    }
  }
}

# Layout
set odb_file [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "" }]
if { $odb_file eq "" || ![file readable $odb_file] || [catch { read_db $odb_file }] || [ord::get_db_block] eq "NULL" } {
  verdict 0 "layout database [expr { $odb_file eq "" ? "(CHECK_ODB not set)" : $odb_file }] read"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { $value / double($::dbu) }]
}
proc net_name { iterm } {
  set net [$iterm getNet]
  return [expr { $net eq "NULL" ? "" : [$net getName] }]
}
# An output that reaches no pin or port, whether it has a net of its own or none
proc drives_nothing { iterm } {
  set net [$iterm getNet]
  return [expr { $net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) }]
}
proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# The first few offenders of an item, for its verdict line
proc first { faults } {
  if { [llength $faults] == 0 } {
    return ""
  }
  set shown [lrange $faults 0 2]
  if { [llength $faults] > 3 } {
    lappend shown "[expr { [llength $faults] - 3 }] more"
  }
  return " ([join $shown {, }])"
}

# A crash part way is a failure, never a silent pass
if { [catch {

# Spare cells by group and the revision tie pairs
set groups {}
set strays {}
set revision {}
set register_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^spare_(\d+)_(tie_high|tie_low|\d+)$} $name -> index role] } {
    dict set groups [scan $index %d] $role $inst
  } elseif { [string match spare_* $name] } {
    lappend strays $name
  } elseif { [regexp {^u_registers\.u_revision\.rev_bit\\?\[(\d+)\\?\]\.u_tie_(high|low)$} $name -> bit value] } {
    dict set revision $bit $value $inst
  } elseif { [string match u_registers.* $name] && ![[$inst getMaster] isBlock] } {
    lappend register_cells $inst
  }
}
set group_count [dict size $groups]

# 1. groups
set complete {}
set faults {}
foreach name $strays {
  lappend faults "$name outside the naming"
}
foreach index [lsort -integer [dict keys $groups]] {
  set members [dict get $groups $index]
  set expected $group_base
  if { $index % $gate_every == 0 } {
    lappend expected $group_gate
  }
  set ok 1
  foreach role {tie_high tie_low} master {TIEHIx1 TIELOx1} pin {H L} net {high low} {
    if { ![dict exists $members $role] } {
      lappend faults "spare_${index}_$role missing"
      set ok 0
      continue
    }
    set inst [dict get $members $role]
    if { [[$inst getMaster] getName] ne "$master$cell_suffix" } {
      lappend faults "spare_${index}_$role is [[$inst getMaster] getName]"
      set ok 0
    }
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [net_name $iterm] ne "spare_${index}_$net" } {
      lappend faults "spare_${index}_$role does not drive spare_${index}_$net"
      set ok 0
    }
  }
  for { set number 0 } { $number < [llength $expected] } { incr number } {
    set master [lindex $expected $number]$cell_suffix
    if { ![dict exists $members $number] } {
      lappend faults "spare_${index}_$number missing"
      set ok 0
    } elseif { [[[dict get $members $number] getMaster] getName] ne $master } {
      lappend faults "spare_${index}_$number is [[[dict get $members $number] getMaster] getName], not $master"
      set ok 0
    }
  }
  set extra [expr { [dict size $members] - [llength $expected] - 2 }]
  if { $extra > 0 } {
    lappend faults "group $index has $extra cells beyond its mix"
    set ok 0
  }
  if { $ok } {
    lappend complete $index
  }
}
set numbered [expr { $group_count > 0 && [lindex [lsort -integer [dict keys $groups]] end] == $group_count - 1 }]
if { $group_count > 0 && !$numbered } {
  lappend faults "group numbers not 0 to [expr { $group_count - 1 }]"
}
verdict [expr { $group_count > 0 && $numbered && [llength $faults] == 0 && [llength $complete] == $group_count }] \
  "groups: $group_count groups, [llength $complete] complete with two tie cells, the [llength $group_base] base cells\
   and $group_gate in every group numbered a multiple of $gate_every[first $faults]"

# Used cells of each group
# A cell is used once an input leaves its group's tie nets or its output joins
# a net. Used cells of the groups in CHECK_USED_GROUPS are judged on their own
# below, and the ties, open outputs and chains judge the rest of each group.
set used_cells {}
dict for { index members } $groups {
  set own [list spare_${index}_high spare_${index}_low]
  dict for { role inst } $members {
    if { [string match tie_* $role] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ([$iterm isInputSignal] && [net_name $iterm] ni $own)
           || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL") } {
        dict set used_cells $index $role $inst
        break
      }
    }
  }
}
proc set_aside { index role } {
  return [expr { $index in $::used_groups && [dict exists $::used_cells $index $role] }]
}

# 1a. used groups, only where a metal change may have used some
if { $used_listed } {
  set count 0
  set faults {}
  set listing {}
  foreach index $used_groups {
    if { ![dict exists $groups $index] } {
      lappend faults "group $index not in the layout"
      continue
    }
    if { ![dict exists $used_cells $index] } {
      lappend faults "group $index has no used cell"
      continue
    }
    set own [list spare_${index}_high spare_${index}_low]
    foreach role [lsort -integer [dict keys [dict get $used_cells $index]]] {
      set inst [dict get $used_cells $index $role]
      incr count
      set pins {}
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
          continue
        }
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName] [expr { $net eq "NULL" ? "(no net)" : [$net getName] }]"
        if { [$iterm isInputSignal] } {
          if { $net eq "NULL" } {
            lappend faults "[pin_name $iterm] on no net"
          } elseif { [$net getName] in $own } {
            lappend faults "[pin_name $iterm] still on [$net getName]"
          } else {
            set driven [expr { [llength [$net getBTerms]] > 0 }]
            foreach other [$net getITerms] {
              if { [$other isOutputSignal] } {
                set driven 1
              }
            }
            if { !$driven } {
              lappend faults "[pin_name $iterm] on [$net getName], which nothing drives"
            }
          }
        } elseif { [drives_nothing $iterm] } {
          lappend faults "[pin_name $iterm] drives nothing"
        }
      }
      lappend listing "[$inst getName] [string map [list $cell_suffix ""] [[$inst getMaster] getName]]: [join $pins {, }]"
    }
  }
  verdict [expr { $count > 0 && [llength $faults] == 0 }] \
    "used groups: $count used cells in group[expr { [llength $used_groups] > 1 ? "s" : "" }] [join $used_groups {, }],\
     every input and output on a net of the logic, none on its group's tie nets[first $faults]"
  foreach line $listing {
    puts "      $line"
  }
}
set aside_count 0
foreach index $used_groups {
  if { [dict exists $used_cells $index] } {
    incr aside_count [dict size [dict get $used_cells $index]]
  }
}
set aside_text ""
if { $used_listed } {
  set aside_text ", apart from $aside_count used cells"
}

# 2. area share
set spare_area 0.0
set base_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] } {
    continue
  }
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [string match spare_* [$inst getName]] } {
    set spare_area [expr { $spare_area + $area }]
  } else {
    set base_area [expr { $base_area + $area }]
  }
}
set share [expr { $base_area > 0 ? 100.0 * $spare_area / $base_area : 0.0 }]
lassign $area_range least most
set text [format "area share: %.1f um2 of spares over %.1f um2 of standard cells without spares, taps, fill and end caps,\
   %.2f %% (%.0f to %.0f %%)" $spare_area $base_area $share $least $most]
if { $used_listed && $spare_area > 0 && $base_area > 0 } {
  puts "NOTE  $text, judged on the base layout since a metal change moves no cell"
} else {
  verdict [expr { $spare_area > 0 && $share >= $least && $share <= $most }] $text
}

# 3. reach, to the centre of each complete group's bounding box
set centres {}
foreach index $complete {
  if { $used_listed && [dict exists $used_cells $index] } {
    continue
  }
  set x0 {}
  foreach inst [dict values [dict get $groups $index]] {
    set box [$inst getBBox]
    if { $x0 eq "" } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  lappend centres $index [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]
}
set limit [expr { $reach_limit * $dbu }]
set logic 0
set beyond 0
set worst -1
set worst_cell ""
set worst_group ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [$master isBlock] || [$master getType] ne "CORE" || [string match spare_* $name]
       || [string match u_registers.u_revision.* $name] } {
    continue
  }
  incr logic
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set nearest -1
  set nearest_group ""
  foreach { index gx gy } $centres {
    set distance [expr { abs($gx - $x) + abs($gy - $y) }]
    if { $nearest < 0 || $distance < $nearest } {
      set nearest $distance
      set nearest_group $index
    }
  }
  if { $nearest < 0 || $nearest > $limit } {
    incr beyond
  }
  if { $nearest > $worst } {
    set worst $nearest
    set worst_cell $name
    set worst_group $nearest_group
  }
}
set worst_text "no complete group"
if { [llength $centres] } {
  set worst_text [format "worst %s at %.2f um from group %s" $worst_cell [um $worst] $worst_group]
}
if { $used_listed && $logic > 0 && [llength $centres] > 0 } {
  puts [format "NOTE  reach: %d complete groups remain unused, %d of %d logic cells within %.0f um of one, %s,\
    judged on the base layout since a metal change moves no cell" [expr { [llength $centres] / 3 }] \
    [expr { $logic - $beyond }] $logic $reach_limit $worst_text]
} else {
  verdict [expr { $logic > 0 && [llength $centres] > 0 && $beyond == 0 }] \
    [format "reach: %d of %d logic cells within %.0f um of a complete group, %s" \
       [expr { $logic - $beyond }] $logic $reach_limit $worst_text]
}

# 4. ties
set tied 0
set tie_nets 0
set most_loads 0
set faults {}
dict for { index members } $groups {
  set own [list spare_${index}_high spare_${index}_low]
  dict for { role inst } $members {
    if { [string match tie_* $role] || [set_aside $index $role] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [net_name $iterm] in $own } {
        incr tied
      } else {
        lappend faults "[pin_name $iterm] on [expr { [net_name $iterm] eq "" ? "no net" : [net_name $iterm] }]"
      }
    }
  }
  foreach net_name $own role {tie_high tie_low} {
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      lappend faults "no net $net_name"
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        lappend drivers [$inst getName]
      } elseif { [$iterm isInputSignal] } {
        incr loads
        if { ![regexp "^spare_${index}_\\d+\$" [$inst getName]] } {
          lappend faults "$net_name drives [pin_name $iterm]"
        }
      }
    }
    if { $drivers ne [list spare_${index}_$role] } {
      lappend faults "$net_name driven by {$drivers}"
    }
    if { [llength [$net getBTerms]] > 0 } {
      lappend faults "$net_name reaches a port"
    }
    if { $loads > $max_tie_loads } {
      lappend faults "$net_name has $loads loads"
    }
    set most_loads [expr { max($most_loads, $loads) }]
    incr tie_nets
  }
}
verdict [expr { $group_count > 0 && [llength $faults] == 0 }] \
  "ties: $tied spare inputs on their own group's tie nets, $tie_nets tie nets driven by their own tie cell alone,\
   at most $most_loads loads ($max_tie_loads allowed), all spare cells of the group$aside_text[first $faults]"

# 5. outputs open
set outputs 0
set faults {}
dict for { index members } $groups {
  dict for { role inst } $members {
    if { [string match tie_* $role] || [set_aside $index $role] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        incr outputs
        if { [$iterm getNet] ne "NULL" } {
          lappend faults "[pin_name $iterm] on [net_name $iterm]"
        }
      }
    }
  }
}
verdict [expr { $outputs > 0 && [llength $faults] == 0 }] \
  "outputs open: [expr { $outputs - [llength $faults] }] of $outputs spare cell outputs without a net$aside_text[first $faults]"

# 6. fixed and dont_touch
set cells 0
set held 0
set faults {}
dict for { index members } $groups {
  dict for { role inst } $members {
    incr cells
    set status [$inst getPlacementStatus]
    if { $status ni $fixed_states || ![$inst isDoNotTouch] } {
      lappend faults "[$inst getName] $status[expr { [$inst isDoNotTouch] ? "" : " not dont_touch" }]"
    } else {
      incr held
    }
  }
  foreach net_name [list spare_${index}_high spare_${index}_low] {
    set net [$block findNet $net_name]
    if { $net ne "NULL" && ![$net isDoNotTouch] } {
      lappend faults "$net_name not dont_touch"
    }
  }
}
verdict [expr { $cells > 0 && [llength $faults] == 0 }] \
  "fixed and dont_touch: $held of $cells spare cells fixed and dont_touch, and their tie nets dont_touch[first $faults]"

# 7. chains as designed
set flops 0
set gates 0
set faults {}
dict for { index members } $groups {
  set own [list spare_${index}_high spare_${index}_low]
  dict for { role inst } $members {
    if { [set_aside $index $role] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      set pins {CLK SE SI D}
      incr flops
    } elseif { [string match ICG* $master] } {
      set pins {CLK SE ENA}
      incr gates
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if { $iterm eq "NULL" || [net_name $iterm] ni $own } {
        lappend faults "[$inst getName]/$pin off its tie nets"
      }
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend faults "[pin_name $iterm] drives [net_name $iterm]"
      }
    }
  }
}
verdict [expr { $flops > 0 && [llength $faults] == 0 }] \
  "chains as designed: $flops spare flops and $gates spare clock gates on no chain, CLK, SE, SI and D or ENA\
   on their own tie nets, outputs open$aside_text[first $faults]"

# 8. revision ties
set register_x 0.0
set register_y 0.0
foreach inst $register_cells {
  set box [$inst getBBox]
  set register_x [expr { $register_x + ([$box xMin] + [$box xMax]) / 2.0 }]
  set register_y [expr { $register_y + ([$box yMin] + [$box yMax]) / 2.0 }]
}
if { [llength $register_cells] } {
  set register_x [expr { $register_x / [llength $register_cells] }]
  set register_y [expr { $register_y / [llength $register_cells] }]
}
set pairs 0
set value 0
set readable 1
set farthest 0.0
set faults {}
foreach bit [dict keys $revision] {
  if { $bit > 7 } {
    lappend faults "revision bit $bit beyond the eight"
  }
}
for { set bit 0 } { $bit < 8 } { incr bit } {
  if { ![dict exists $revision $bit high] || ![dict exists $revision $bit low] } {
    lappend faults "bit $bit has no tie pair"
    continue
  }
  set high [dict get $revision $bit high]
  set low [dict get $revision $bit low]
  set ok 1
  foreach inst [list $high $low] master {TIEHIx1 TIELOx1} {
    if { [[$inst getMaster] getName] ne "$master$cell_suffix" } {
      lappend faults "[$inst getName] is [[$inst getMaster] getName]"
      set ok 0
    }
    if { [$inst getPlacementStatus] ni $fixed_states || ![$inst isDoNotTouch] } {
      lappend faults "[$inst getName] [$inst getPlacementStatus][expr { [$inst isDoNotTouch] ? "" : " not dont_touch" }]"
      set ok 0
    }
  }
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  if { [$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin]) } {
    lappend faults "bit $bit pair not abutted in one row"
    set ok 0
  }

  # The bit's value decides which cell drives and which is left open
  set set_bit [expr { ($revision_value >> $bit) & 1 }]
  set used [expr { $set_bit ? $high : $low }]
  set spare [expr { $set_bit ? $low : $high }]
  set used_pin [$used findITerm [expr { $set_bit ? "H" : "L" }]]
  set spare_pin [$spare findITerm [expr { $set_bit ? "L" : "H" }]]
  if { $spare_pin eq "NULL" || ![drives_nothing $spare_pin] } {
    lappend faults "[$spare getName] output not open"
    set ok 0
  }
  set net [expr { $used_pin eq "NULL" ? "NULL" : [$used_pin getNet] }]
  set loads 0
  if { $net eq "NULL" || [drives_nothing $used_pin] } {
    lappend faults "[$used getName] drives nothing"
    set ok 0
  } else {
    foreach iterm [$net getITerms] {
      if { $iterm eq $used_pin } {
        continue
      }
      set name [[$iterm getInst] getName]
      if { [$iterm isInputSignal] && [string match u_registers.* $name] && ![string match u_registers.u_revision.* $name] } {
        incr loads
      } else {
        lappend faults "[$net getName] of bit $bit reaches [pin_name $iterm]"
        set ok 0
      }
    }
    if { $loads == 0 || [llength [$net getBTerms]] > 0 } {
      lappend faults "[$net getName] of bit $bit has $loads register loads and [llength [$net getBTerms]] ports"
      set ok 0
    }
  }
  set high_pin [$high findITerm H]
  set low_pin [$low findITerm L]
  set high_open [expr { $high_pin eq "NULL" || [drives_nothing $high_pin] }]
  set low_open [expr { $low_pin eq "NULL" || [drives_nothing $low_pin] }]
  if { !$high_open && $low_open } {
    set value [expr { $value | (1 << $bit) }]
  } elseif { $high_open == $low_open } {
    set readable 0
  }

  set pair_x [expr { (min([$high_box xMin], [$low_box xMin]) + max([$high_box xMax], [$low_box xMax])) / 2.0 }]
  set pair_y [expr { (min([$high_box yMin], [$low_box yMin]) + max([$high_box yMax], [$low_box yMax])) / 2.0 }]
  set distance [um [expr { abs($pair_x - $register_x) + abs($pair_y - $register_y) }]]
  set farthest [expr { max($farthest, $distance) }]
  if { [llength $register_cells] == 0 || $distance > $revision_reach } {
    lappend faults [format "bit %d pair %.2f um from the register block" $bit $distance]
    set ok 0
  }
  if { $ok } {
    incr pairs
  }
}
set reading "no value"
if { $readable } {
  set reading [format 0x%02x $value]
}
verdict [expr { $pairs == 8 && [llength $faults] == 0 }] \
  [format "revision ties: %d of 8 pairs fixed, dont_touch, abutted in one row, reading %s (%s) with the\
   other cell open, at most %.2f um from the register block's centre (%.2f, %.2f) within %.0f um%s" \
     $pairs $reading $revision_value $farthest [um $register_x] [um $register_y] $revision_reach [first $faults]]

} message] } {
  verdict 0 "check ran to its end ($message)"
}

finish
