# Damages a copy of a layout database (DAMAGE_ODB) for the spare check to find

read_db $::env(DAMAGE_ODB)
set block [ord::get_db_block]

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "spare damage: no instance $name"
  }
  return $inst
}

# Pins of dont_touch cells and nets cannot be moved, so the marks are lifted
# for the move and set again afterwards, to leave only the intended fault
proc move_pin { iterm net } {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  foreach each [list $old $net] {
    if { $each ne "NULL" } {
      set marked($each) [$each isDoNotTouch]
      $each setDoNotTouch 0
    }
  }
  if { $old ne "NULL" } {
    $iterm disconnect
  }
  if { $net ne "NULL" } {
    $iterm connect $net
  }
  foreach each [array names marked] {
    $each setDoNotTouch $marked($each)
  }
  $inst setDoNotTouch 1
}

# On a layout that used spare cells, DAMAGE_USED_PIN (such as spare_157_3/B)
# names one input of a used cell to put back on its group's tie-low net, as a
# half-rewired cell, and that is the only damage
if { [info exists ::env(DAMAGE_USED_PIN)] } {
  if { ![regexp {^(spare_(\d+)_\d+)/(\w+)$} $::env(DAMAGE_USED_PIN) -> name group pin] } {
    error "spare damage: $::env(DAMAGE_USED_PIN) is not a spare cell's pin"
  }
  set input [[find_inst $name] findITerm $pin]
  set tie_net [$block findNet spare_${group}_low]
  if { $input eq "NULL" || ![$input isInputSignal] || $tie_net eq "NULL" } {
    error "spare damage: no input $::env(DAMAGE_USED_PIN) or no net spare_${group}_low"
  }
  set old [$input getNet]
  if { $old eq "NULL" || [$old getName] in [list spare_${group}_high spare_${group}_low] } {
    error "spare damage: $::env(DAMAGE_USED_PIN) is not a used input"
  }
  move_pin $input $tie_net
  puts "spare damage: $::env(DAMAGE_USED_PIN) moved from [$old getName] to spare_${group}_low"
  write_db $::env(DAMAGE_ODB)
  exit
}

# One spare cell unfixed and free to be touched
set loose [find_inst spare_1_3]
$loose setPlacementStatus PLACED
$loose setDoNotTouch 0
puts "spare damage: [$loose getName] placed and not dont_touch"

# One spare input on a net of the logic
set logic_net NULL
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set logic_net [$iterm getNet]
      break
    }
  }
  if { $logic_net ne "NULL" } {
    break
  }
}
if { $logic_net eq "NULL" } {
  error "spare damage: no net of the logic"
}
set input [[find_inst spare_2_3] findITerm A]
move_pin $input $logic_net
puts "spare damage: spare_2_3/A moved to [$logic_net getName]"

# Revision bit 3 driven by its high cell instead of its low one
set low [find_inst {u_registers.u_revision.rev_bit\[3\].u_tie_low}]
set high [find_inst {u_registers.u_revision.rev_bit\[3\].u_tie_high}]
set bit_net [[$low findITerm L] getNet]
if { $bit_net eq "NULL" } {
  error "spare damage: revision bit 3 has no net"
}
move_pin [$low findITerm L] NULL
move_pin [$high findITerm H] $bit_net
puts "spare damage: [$bit_net getName] moved from [$low getName] to [$high getName]"

write_db $::env(DAMAGE_ODB)
