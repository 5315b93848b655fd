# Static IR drop of the power grid, fed at the bumps, as sign-off counts it

if { [info commands psm::set_inst_power] eq "" } {
  error "the drop must be solved in OpenROAD, whose solver sign-off uses"
}

set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set platform $flow_home/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]
set limits [expr { [info exists ::env(LIMITS)] ? $::env(LIMITS) : "$root/signoff/cerredo_cfr.limits.toml" }]
set out_dir $::env(OUT_DIR)
set supply 0.70

# Memory figures of the limits file
set macro_watts {}
set channel [open $limits]
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts] } {
    dict set macro_watts $master [expr { $milliwatts * 1e-3 }]
  }
}
close $channel
if { [dict size $macro_watts] == 0 } {
  error "no macro_mw figures in $limits"
}

# Layout, a DEF or a database of OpenROAD's own
proc read_layout { platform macros } {
  if { [info exists ::env(DEF)] } {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL SRAM} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
      read_lef $platform/lef/$macro.lef
    }
    read_def $::env(DEF)
  } else {
    read_db $::env(ODB)
  }
}

if { ![info exists ::env(POWER_TABLE)] } {
  # Typical corner, every flavour that sign-off reads
  foreach vt {RVT LVT SLVT} {
    foreach part {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz
                  OA_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib
                  SIMPLE_%_TT_nldm_211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $part]
    }
  }
  foreach macro [dict keys $macro_watts] {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_layout $platform [dict keys $macro_watts]
  read_sdc $::env(SDC)
  set block [ord::get_db_block]

  # Trial placement
  set unplaced 0
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
  if { $unplaced > 0 } {
    global_placement -density 0.68
    detailed_placement
  }
  report_power

  # Timer's powers, the logic's spread by area
  # Each memory draws its Liberty power and, in the grid session, the limits
  # file's figure on top, as in sign-off. The logic's total is spread over the
  # cells by area, because the timer's activity propagation puts up to 0.1 mW
  # on single gates of the adder trees, a hot spot that no workload has.
  # LOGIC_MW replaces that total, and POWER_TABLE (sign-off's
  # power/instances.tsv) skips this session and gives every instance its
  # workload figure.
  set scene [sta::cmd_scene]
  set macro_list {}
  set logic_list {}
  set logic_total 0.0
  set logic_area 0.0
  foreach inst [$block getInsts] {
    set cell [sta::find_instance [$inst getName]]
    if { $cell eq "NULL" || [$cell liberty_cell] eq "NULL" } {
      continue
    }
    set master [$inst getMaster]
    set watts [lindex [sta::instance_power $cell $scene] 3]
    if { [dict exists $macro_watts [$master getName]] } {
      lappend macro_list $inst $watts
    } elseif { $watts > 0 } {
      set area [expr { double([$master getWidth]) * [$master getHeight] }]
      lappend logic_list $inst $area
      set logic_total [expr { $logic_total + $watts }]
      set logic_area [expr { $logic_area + $area }]
    }
  }
  set model "default activity spread by area"
  if { [info exists ::env(LOGIC_MW)] } {
    set logic_total [expr { $::env(LOGIC_MW) * 1e-3 }]
    set model "$::env(LOGIC_MW) mW spread by area"
  }
  set table [open $out_dir/ir_power.tsv w]
  puts $table "instance\tcell\ttotal_w"
  foreach { inst watts } $macro_list {
    puts $table [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $watts] \t]
  }
  foreach { inst area } $logic_list {
    puts $table [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
      [expr { $logic_total * $area / $logic_area }]] \t]
  }
  close $table

  # Grid in a session of its own
  # Once Liberty is read, the solver takes the layers' resistance from the
  # timer's RC settings, and it gave 1.8 to 7 times sign-off's drop on the
  # same grid. Sign-off's own session reads no Liberty.
  set ::env(POWER_TABLE) $out_dir/ir_power.tsv
  set ::env(POWER_MODEL) $model
  if { $unplaced > 0 } {
    write_db $out_dir/ir_trial.odb
    set ::env(ODB) $out_dir/ir_trial.odb
    unset -nocomplain ::env(DEF)
  }
  exec [info nameofexecutable] -no_splash -threads [ord::thread_count] -exit [info script] >@ stdout 2>@ stderr
  exit
}

read_layout $platform [dict keys $macro_watts]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet and cut resistances
# The platform's RC file gives ohms per micron at each layer's minimum width
# and ohms per cut. The solver wants ohms per square, so each figure is
# multiplied by the width. M8 and M9 have no figure and take M7's 0.401 ohm a
# square, as sign-off does. The file itself is not sourced, since the solver
# would then take its per-micron figures instead.
set channel [open $platform/setRC.tcl]
while { [gets $channel line] >= 0 } {
  if { [regexp {set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name kilohms] } {
    set layer [$tech findLayer $name]
    $layer setResistance [expr { $kilohms * 1e3 * [$layer getWidth] / double($dbu) }]
  } elseif { [regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> name kilohms] } {
    [$tech findLayer $name] setResistance [expr { $kilohms * 1e3 }]
  }
}
close $channel
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  if { [[$tech findLayer $name] getResistance] <= 0 } {
    error "no resistance for $name"
  }
}

# Memory and logic powers
set column {}
set workload [dict create]
set channel [open $::env(POWER_TABLE)]
foreach name [split [gets $channel] \t] {
  dict set column $name [dict size $column]
}
foreach name {instance cell total_w} {
  if { ![dict exists $column $name] } {
    error "$::env(POWER_TABLE) has no column $name"
  }
}
while { [gets $channel line] >= 0 } {
  set fields [split $line \t]
  dict set workload [lindex $fields [dict get $column instance]] [lindex $fields [dict get $column total_w]]
}
close $channel
set scene [sta::cmd_scene]
set macro_count 0
set macro_total 0.0
set logic_total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { ![dict exists $workload $name] } {
    continue
  }
  set watts [dict get $workload $name]
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_watts $master] } {
    set watts [expr { $watts + [dict get $macro_watts $master] }]
    set macro_total [expr { $macro_total + $watts }]
    incr macro_count
  } else {
    set logic_total [expr { $logic_total + $watts }]
  }
  psm::set_inst_power $inst $scene $watts
}
if { $macro_count == 0 } {
  error "$::env(POWER_TABLE) names none of the memories"
}
set model [expr { [info exists ::env(POWER_MODEL)] ? $::env(POWER_MODEL) : "workload of $::env(POWER_TABLE)" }]
set power_line [format "memories %.1f mW (%d), logic %.1f mW (%s)" \
  [expr { $macro_total * 1e3 }] $macro_count [expr { $logic_total * 1e3 }] $model]
puts $power_line

# Bumps and their feed points on the M9 straps
# Bumps stand on a 20 um checkerboard of VDD and VSS centred on the die, so
# each net has a bump every 40 um along x and y, and each bump feeds the
# net's M9 straps under its 16 um pad. SOURCES (a sign-off configuration)
# replaces them with the feed points listed there.
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend straps [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }] \
        [expr { ([$box xMax] - [$box xMin]) / double($dbu) }]]
    }
  }
  dict set strap_list $net_name [lsort -unique $straps]
}
set bump_pitch 20.0
set pad_width 16.0
set die [$block getDieArea]
set columns [expr { int(([$die dx] / double($dbu) - $pad_width) / $bump_pitch) + 1 }]
set rows [expr { int(([$die dy] / double($dbu) - $pad_width) / $bump_pitch) + 1 }]
set x0 [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu - ($columns - 1) * $bump_pitch / 2.0 }]
set y0 [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu - ($rows - 1) * $bump_pitch / 2.0 }]
set feeds {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    set net_name [expr { ($column + $row) % 2 ? "VSS" : "VDD" }]
    set bump_x [expr { $x0 + $column * $bump_pitch }]
    set bump_y [expr { $y0 + $row * $bump_pitch }]
    dict incr bumps $net_name
    foreach strap [dict get $strap_list $net_name] {
      lassign $strap x low high width
      if { abs($x - $bump_x) <= ($pad_width - $width) / 2.0 && $bump_y > $low && $bump_y < $high } {
        dict lappend feeds $net_name [list $x $bump_y]
      }
    }
  }
}
set toml [open $out_dir/power_sources.toml w]
puts $toml "# Feed points at the bumps of this die, written by flow/ir_estimate.tcl"
puts $toml "\[power\]"
dict for { net_name points } $feeds {
  set lines [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }]
  puts $toml "sources.$net_name = \[\n  [join $lines ",\n  "],\n\]"
}
close $toml

if { [info exists ::env(SOURCES)] } {
  set feeds {VDD {} VSS {}}
  set channel [open $::env(SOURCES)]
  set net_name ""
  while { [gets $channel line] >= 0 } {
    if { [regexp {^sources\.(\S+)\s*=} $line -> net_name] } {
      continue
    }
    if { [regexp {^\]} $line] } {
      set net_name ""
    } elseif { $net_name ne "" && [regexp {\["M9",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> x y] } {
      dict lappend feeds $net_name [list $x $y]
    }
  }
  close $channel
  set feed_origin $::env(SOURCES)
} else {
  set feed_origin "bumps on this die"
}

# Drop on each net
# The net's own block pins become plain wires, and a 1.6 um square pin on M9
# at each feed point becomes its only pin, so the solver feeds it there alone.
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr { $net_name eq "VDD" ? $supply : 0.0 }]
}
set pad_half [expr { round(0.8 * $dbu) }]
set summary [open $out_dir/ir_floorplan.txt w]
puts $summary $power_line
foreach net_name {VDD VSS} {
  set volts [expr { $net_name eq "VDD" ? $supply : 0.0 }]
  set net [$block findNet $net_name]
  set points [dict get $feeds $net_name]
  if { [llength $points] == 0 } {
    error "no feed points for $net_name"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if { $port eq "" } {
    set port [odb::dbBTerm_create $net $net_name]
  }
  set pin [odb::dbBPin_create $port]
  foreach point $points {
    lassign $point x y
    set x [expr { round($x * $dbu) }]
    set y [expr { round($y * $dbu) }]
    odb::dbBox_create $pin [$tech findLayer M9] [expr { $x - $pad_half }] [expr { $y - $pad_half }] \
      [expr { $x + $pad_half }] [expr { $y + $pad_half }]
  }
  $pin setPlacementStatus FIRM

  set voltages $out_dir/ir_voltage_$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltages
  set worst 0.0
  set worst_inst ""
  set channel [open $voltages]
  gets $channel
  while { [gets $channel line] >= 0 } {
    set fields [split $line ,]
    set volts_here [lindex $fields end]
    if { [string is double -strict $volts_here] && abs($volts_here - $volts) > $worst } {
      set worst [expr { abs($volts_here - $volts) }]
      set worst_inst [string map {\\ {}} [lindex $fields 0]]
    }
  }
  close $channel
  if { $worst_inst eq "" } {
    error "no instance voltages in $voltages"
  }
  set line [format "%s: worst static drop %.2f mV (%.2f %% of %.2f V) at %s, %d bumps, %d feed points from %s" \
    $net_name [expr { $worst * 1e3 }] [expr { 100.0 * $worst / $supply }] $supply $worst_inst \
    [dict get $bumps $net_name] [llength $points] $feed_origin]
  puts $line
  puts $summary $line
}
close $summary
