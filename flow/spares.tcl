# Spare cell groups and the revision tie pairs
#
# Placed once the placement is legal, so that the groups cover the logic
# where it really lies, and the logic is legalised again around them. Every
# group is fixed and dont_touch, its inputs
# tied to its own tie cells and its outputs open. The grid, the mix and the
# reach are derived in the floorplan document, section "Spare cells".

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Group content
set ::spare_base {SDFHx1 INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1
  AOI22x1 OAI22x1 AO22x1 XOR2xp5 BUFx4 BUFx2 HB1xp67}
set ::spare_gated {ICGx2}
set ::spare_tie_low_first {SDFHx1 ICGx2 BUFx4 BUFx2 HB1xp67}
set ::spare_max_tie_loads 24
set grid_pitch 1.0
set cover_radius 17.0
set search_limit 40.0

proc spare_master { name } {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if { $master eq "NULL" } {
    error "spare cells: no master $name"
  }
  return $master
}

# Rows and fixed cells
# Rows are cut around the macros and their keep-outs, so a spot that lies in
# a row segment is clear of every macro. Taps are the only fixed cells then.
set ::spare_rows {}
set ::spare_row_height 0
set ::spare_site_width 0
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend ::spare_rows $y [list [$box xMin] [$box xMax] [$row getOrient]]
  set ::spare_row_height [expr { [$box yMax] - [$box yMin] }]
  set ::spare_site_width [[$row getSite] getWidth]
}
set ::spare_row_ys [lsort -integer [dict keys $::spare_rows]]
set ::spare_x_origin [[$spare_block getCoreArea] xMin]
set ::spare_taken {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
    set box [$inst getBBox]
    dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# A run of cells fits at (x, y) if one row segment holds it and nothing
# fixed overlaps it
proc spare_fits { x y width } {
  if { ![dict exists $::spare_rows $y] } {
    return ""
  }
  set orient ""
  foreach segment [dict get $::spare_rows $y] {
    lassign $segment low high row_orient
    if { $x >= $low && $x + $width <= $high } {
      set orient $row_orient
      break
    }
  }
  if { $orient eq "" } {
    return ""
  }
  if { [dict exists $::spare_taken $y] } {
    foreach span [dict get $::spare_taken $y] {
      lassign $span low high
      if { $x < $high && $x + $width > $low } {
        return ""
      }
    }
  }
  return $orient
}

# Places the rows of cells as one block whose centre is as near to (cx, cy)
# as the rows and fixed cells allow, searching outwards in rings of one row
# height; returns the block's centre
proc spare_place { cell_rows cx cy limit } {
  set widths {}
  set width 0
  foreach cells $cell_rows {
    set row_width 0
    foreach inst $cells {
      incr row_width [[$inst getMaster] getWidth]
    }
    lappend widths $row_width
    set width [expr { max($width, $row_width) }]
  }
  set count [llength $cell_rows]
  set height [expr { $count * $::spare_row_height }]
  set x0 [expr { int($cx - $width / 2) }]
  set y0 [expr { int($cy - $height / 2) }]
  set first_row [lsearch -sorted -integer -bisect $::spare_row_ys $y0]
  set step $::spare_row_height
  for { set ring 0 } { $ring <= $limit } { incr ring $step } {
    for { set dy [expr { -$ring }] } { $dy <= $ring } { incr dy $step } {
      set rest [expr { $ring - abs($dy) }]
      foreach dx [lsort -unique [list [expr { -$rest }] $rest]] {
        set x [expr { $x0 + $dx - $::spare_x_origin }]
        set x [expr { $::spare_x_origin + $x - ($x % $::spare_site_width) }]
        set index [expr { $first_row + $dy / $step }]
        if { $index < 0 || $index + $count > [llength $::spare_row_ys] } {
          continue
        }
        set ys [lrange $::spare_row_ys $index [expr { $index + $count - 1 }]]
        if { [lindex $ys end] - [lindex $ys 0] != ($count - 1) * $::spare_row_height } {
          continue
        }
        set orients {}
        foreach row_y $ys row_width $widths {
          set orient [spare_fits $x $row_y $row_width]
          if { $orient eq "" } {
            break
          }
          lappend orients $orient
        }
        if { [llength $orients] != $count } {
          continue
        }
        foreach cells $cell_rows row_y $ys orient $orients row_width $widths {
          set cell_x $x
          foreach inst $cells {
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            incr cell_x [[$inst getMaster] getWidth]
          }
          dict lappend ::spare_taken $row_y [list $x [expr { $x + $row_width }]]
        }
        return [list [expr { $x + $width / 2 }] [expr { [lindex $ys 0] + $height / 2 }]]
      }
    }
  }
  error "spare cells: no room within [expr { $limit / 1000.0 }] um of ([expr { $cx / 1000.0 }], [expr { $cy / 1000.0 }])"
}

# One group: its cells in two rows of about equal width, its tie cells, and
# each input tied, the flops', clock gate's, buffers' and delay cell's pins
# to the tie-low cell first
proc spare_group { index gated cx cy limit } {
  set block [ord::get_db_block]
  set names $::spare_base
  if { $gated } {
    set names [concat $names $::spare_gated]
  }
  set high [odb::dbInst_create $block [spare_master TIEHIx1] spare_${index}_tie_high]
  set low [odb::dbInst_create $block [spare_master TIELOx1] spare_${index}_tie_low]
  set high_net [odb::dbNet_create $block spare_${index}_high]
  set low_net [odb::dbNet_create $block spare_${index}_low]
  [$high findITerm H] connect $high_net
  [$low findITerm L] connect $low_net

  set cells {}
  set number 0
  foreach name $names {
    lappend cells [odb::dbInst_create $block [spare_master $name] spare_${index}_$number]
    incr number
  }

  set first {}
  set other {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set kind [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] ""]
        if { $kind in $::spare_tie_low_first } {
          lappend first $iterm
        } else {
          lappend other $iterm
        }
      }
    }
  }
  set pins [concat $first $other]
  set low_count [expr { ([llength $pins] + 1) / 2 }]
  if { $low_count > $::spare_max_tie_loads || [llength $pins] - $low_count > $::spare_max_tie_loads } {
    error "spare cells: [llength $pins] tied pins exceed two tie nets of $::spare_max_tie_loads"
  }
  foreach iterm [lrange $pins 0 [expr { $low_count - 1 }]] {
    $iterm connect $low_net
  }
  foreach iterm [lrange $pins $low_count end] {
    $iterm connect $high_net
  }
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1

  set all [concat [list $high $low] $cells]
  set half 0
  set total 0
  foreach inst $all {
    incr total [[$inst getMaster] getWidth]
  }
  set row_a {}
  set row_b {}
  foreach inst $all {
    if { $half < $total / 2 } {
      lappend row_a $inst
      incr half [[$inst getMaster] getWidth]
    } else {
      lappend row_b $inst
    }
  }
  return [spare_place [list $row_a $row_b] $cx $cy $limit]
}

# Logic cells, counted in bins of the candidate grid
set grid [expr { int($grid_pitch * $spare_dbu) }]
set core [$spare_block getCoreArea]
set x_low [$core xMin]
set y_low [$core yMin]
set logic {}
set bins {}
set register_x 0.0
set register_y 0.0
set register_count 0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend logic [list $x $y]
  dict set bins "[expr { ($x - $x_low) / $grid }],[expr { ($y - $y_low) / $grid }]" 1
  if { [string match "u_registers.*" [$inst getName]] && ![string match "u_registers.u_revision.*" [$inst getName]] } {
    set register_x [expr { $register_x + $x }]
    set register_y [expr { $register_y + $y }]
    incr register_count
  }
}

# The pins of the ports and of the macros count as logic too, since the
# repairs after the tree put their buffers there
foreach bterm [$spare_block getBTerms] {
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1) }]
  dict set bins "[expr { ($x - $x_low) / $grid }],[expr { ($y - $y_low) / $grid }]" 1
}
foreach inst [$spare_block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      dict set bins "[expr { ($x - $x_low) / $grid }],[expr { ($y - $y_low) / $grid }]" 1
    }
  }
}

# Cover
# Every bin that holds logic is a candidate place. Each step takes the place
# whose diamond of the cover radius holds the most bins of logic not yet
# covered (greedy set cover, with gains recomputed only for the place on top).
# Counting bins rather than cells keeps the diamonds from crowding the dense
# regions and leaving slivers between them.
set reach [expr { int(round($cover_radius / $grid_pitch)) }]
set diamond {}
for { set dx [expr { -$reach }] } { $dx <= $reach } { incr dx } {
  set rest [expr { $reach - abs($dx) }]
  for { set dy [expr { -$rest }] } { $dy <= $rest } { incr dy } {
    lappend diamond $dx $dy
  }
}
proc cover_gain { remaining key diamond } {
  lassign [split $key ,] bx by
  set gain 0
  foreach { dx dy } $diamond {
    set other "[expr { $bx + $dx }],[expr { $by + $dy }]"
    if { [dict exists $remaining $other] } {
      incr gain [dict get $remaining $other]
    }
  }
  return $gain
}
set remaining $bins
set queue {}
dict for { key count } $bins {
  lappend queue [list [cover_gain $remaining $key $diamond] $key]
}
set queue [lsort -integer -index 0 $queue]
set places {}
while { [dict size $remaining] > 0 } {
  lassign [lindex $queue end] stored key
  set queue [lrange $queue 0 end-1]
  set gain [cover_gain $remaining $key $diamond]
  if { $gain == 0 } {
    continue
  }
  if { [llength $queue] > 0 && $gain < [lindex $queue end 0] } {
    set at [lsearch -integer -index 0 -sorted -bisect $queue $gain]
    set queue [linsert $queue [expr { $at + 1 }] [list $gain $key]]
    continue
  }
  lappend places $key
  lassign [split $key ,] bx by
  foreach { dx dy } $diamond {
    dict unset remaining "[expr { $bx + $dx }],[expr { $by + $dy }]"
  }
}

# Places that the others cover between them are dropped, the latest first
set covered {}
foreach key $places {
  lassign [split $key ,] bx by
  foreach { dx dy } $diamond {
    dict incr covered "[expr { $bx + $dx }],[expr { $by + $dy }]"
  }
}
set kept {}
foreach key [lreverse $places] {
  lassign [split $key ,] bx by
  set needed 0
  foreach { dx dy } $diamond {
    set other "[expr { $bx + $dx }],[expr { $by + $dy }]"
    if { [dict exists $bins $other] && [dict get $covered $other] == 1 } {
      set needed 1
      break
    }
  }
  if { $needed } {
    lappend kept $key
  } else {
    foreach { dx dy } $diamond {
      dict incr covered "[expr { $bx + $dx }],[expr { $by + $dy }]" -1
    }
  }
}
set places [lreverse $kept]

# Groups, in the order the cover took their places, every third one with
# the clock gate
set limit [expr { int($search_limit * $spare_dbu) }]
set groups {}
set index 0
foreach key $places {
  lassign [split $key ,] bx by
  set x [expr { $x_low + $bx * $grid + $grid / 2 }]
  set y [expr { $y_low + $by * $grid + $grid / 2 }]
  lappend groups [spare_group $index [expr { $index % 3 == 0 }] $x $y $limit]
  incr index
}

# Reach of the placed groups
set farthest 0
foreach point $logic {
  lassign $point x y
  set nearest -1
  foreach centre $groups {
    lassign $centre gx gy
    set distance [expr { abs($gx - $x) + abs($gy - $y) }]
    if { $nearest < 0 || $distance < $nearest } {
      set nearest $distance
    }
  }
  set farthest [expr { max($farthest, $nearest) }]
}

# Revision tie pairs
# Each pair stands in one row, the high cell beside the low one, at the
# centre of the register block's cells.
if { $register_count == 0 } {
  error "spare cells: no cells of the register block"
}
set register_x [expr { int($register_x / $register_count) }]
set register_y [expr { int($register_y / $register_count) }]
set pairs 0
set revision {}
foreach inst [$spare_block getInsts] {
  if { [regexp {^u_registers\.u_revision\.rev_bit\\?\[(\d)\\?\]\.u_tie_(high|low)$} [$inst getName] -> bit value] } {
    dict set revision $bit $value $inst
  }
}
for { set bit 0 } { $bit < 8 } { incr bit } {
  if { ![dict exists $revision $bit high] || ![dict exists $revision $bit low] } {
    error "spare cells: revision bit $bit has no tie pair"
  }
  spare_place [list [list [dict get $revision $bit high] [dict get $revision $bit low]]] $register_x $register_y $limit
  incr pairs
}

global_connect

# Figures
set spare_area 0.0
set cell_area 0.0
set spare_cells 0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [string match spare_* [$inst getName]] } {
    set spare_area [expr { $spare_area + $area }]
    incr spare_cells
  }
}
set share [expr { 100.0 * $spare_area / ($cell_area - $spare_area) }]
puts [format "spare cells: %d groups, %d cells, %.1f um2, %.2f %% of %.1f um2 of logic; logic at most %.1f um from a group; %d revision tie pairs" \
  $index $spare_cells $spare_area $share [expr { $cell_area - $spare_area }] [expr { $farthest / double($spare_dbu) }] $pairs]
if { $share < 1.0 || $share > 2.0 } {
  error "spare cells: area share [format %.2f $share] % outside 1 to 2 %"
}

# Logic legalised around the groups
detailed_placement
optimize_mirroring
check_placement -verbose
