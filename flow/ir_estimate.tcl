# Static IR drop of a floorplan, fed at the bumps
#
# The memories draw their fixed powers (4 mW per fakeram_256x64 and 3 mW per
# fakeregfile_64x64 at 1.5 GHz). The logic draws in all what the timer
# computes at the typical corner for the SDC's clocks and its default
# activity, spread over the cells of a trial placement that is not kept. Bumps stand on a 20 um checkerboard of VDD
# and VSS over the whole die, so each net has a bump every 40 um along x and y,
# and each bump feeds the net's M9 straps under its 16 um pad. The same points
# are written as the feed points for sign-off.

set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set platform $flow_home/platforms/asap7
set out_dir $::env(OUT_DIR)
set supply 0.70
set bump_pitch 20.0
set pad_width 16.0
set macro_watts {fakeram_256x64 0.004 fakeregfile_64x64 0.003}

# Typical corner
foreach vt {LVT SLVT} {
  foreach part {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz
                OA_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib
                SIMPLE_%_TT_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $part]
  }
}
dict for { macro watts } $macro_watts {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance. They take M7's 0.401 ohm a
# square here, as sign-off does, which is 10.0 ohm/um at their 0.04 um width.
set_layer_rc -layer M8 -resistance 1.0025e-02 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 1.0025e-02 -capacitance 1.47e-01

# Trial placement
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density 0.68
  detailed_placement
  estimate_parasitics -placement
}

# Memory and logic powers
# The timer's own activity propagation sums the toggle rates through adder
# trees, which puts up to 0.1 mW on a single XOR and makes hot spots that no
# workload has. We keep its total for the logic but spread it over the cells
# in proportion to their area.
set macro_count 0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_watts $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
    incr macro_count
  } elseif { ![[$inst getMaster] isBlock] } {
    set logic_area [expr { $logic_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] }]
  }
}
report_power
set logic_watts 0.0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
    set logic_watts [expr { $logic_watts + [lindex $power 3] }]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set_pdnsim_inst_power -inst [$inst getName] \
      -power [expr { $logic_watts * [$master getWidth] * [$master getHeight] / $logic_area }]
  }
}

# Bumps and their feed points on the M9 straps
set dbu [$block getDbUnitsPerMicron]
set feeds {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend straps [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }] \
        [expr { ([$box xMax] - [$box xMin]) / double($dbu) }]]
    }
  }
  dict set strap_list $net_name $straps
}
set die [$block getDieArea]
set columns [expr { int(([$die dx] / double($dbu) - $pad_width) / $bump_pitch) + 1 }]
set rows [expr { int(([$die dy] / double($dbu) - $pad_width) / $bump_pitch) + 1 }]
set x0 [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu - ($columns - 1) * $bump_pitch / 2.0 }]
set y0 [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu - ($rows - 1) * $bump_pitch / 2.0 }]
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
        dict lappend feeds $net_name [list $x $bump_y $width]
      }
    }
  }
}

# Drop on each net
set summary [open $out_dir/ir_floorplan.txt w]
set toml [open $out_dir/power_sources.toml w]
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  set volts [expr { $net_name eq "VDD" ? $supply : 0.0 }]
  set sources $out_dir/ir_sources_$net_name.csv
  set channel [open $sources w]
  set points {}
  foreach feed [dict get $feeds $net_name] {
    lassign $feed x y width
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
    lappend points [format {["M9", %.3f, %.3f]} $x $y]
  }
  close $channel
  puts $toml "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"

  set voltages $out_dir/ir_voltage_$net_name.csv
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
  set worst 0.0
  set channel [open $voltages]
  gets $channel
  while { [gets $channel line] >= 0 } {
    set volts_here [lindex [split $line ,] end]
    if { [string is double -strict $volts_here] } {
      set worst [expr { max($worst, abs($volts_here - $volts)) }]
    }
  }
  close $channel
  set line [format "%s: worst static drop %.2f mV (%.2f %% of %.2f V), %d bumps, %d feed points, %d memories at fixed power, logic %.0f mW" \
    $net_name [expr { $worst * 1e3 }] [expr { 100.0 * $worst / $supply }] $supply \
    [dict get $bumps $net_name] [llength [dict get $feeds $net_name]] $macro_count [expr { $logic_watts * 1e3 }]]
  puts $line
  puts $summary $line
}
close $toml
close $summary
