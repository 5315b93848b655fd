# Hold buffer share, Vt mix and outline of the layout
# openroad -no_splash -exit checks/area_targets.tcl

proc from_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set results build/flow/results/asap7/cerredo_cfr/base
set def_file [from_env CHECK_DEF $results/6_final.def]
set floorplan_file [from_env CHECK_FLOORPLAN_DEF $results/2_floorplan.def]
set flow_home [from_env FLOW_HOME /opt/orfs/flow]
set platform $flow_home/platforms/asap7

# Targets
# Hold buffers: the specification allows 7 %, releases from 1.2 on aim at 3 %
set hold_limit [from_env LIMIT_HOLD_PCT 3]
set slvt_limit [from_env LIMIT_SLVT_PCT 35]
set aspect_range [from_env LIMIT_ASPECT {1.55 1.65}]
set utilisation_range [from_env LIMIT_UTILISATION_PCT {60 64}]

# The hold repair names every buffer it inserts hold<N>
set hold_pattern {^hold[0-9]+$}
# Fill, decap and tap cells (endcaps are tap cells here) are no standard-cell area
set left_out_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

set failures 0
proc verdict { ok what } {
  if { $ok } {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

foreach file [list $def_file $floorplan_file] {
  if { ![file readable $file] } {
    puts "FAIL  $file cannot be read"
    puts "area targets: not run"
    exit 1
  }
}

set start [clock seconds]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

proc square_um { width height } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double($width) * $height / $dbu / $dbu }]
}

# Standard-cell, macro and left-out area of the block that is loaded
proc areas {} {
  set cells 0
  set cell_area 0.0
  set spare_area 0.0
  set macro_area 0.0
  set slvt 0
  set slvt_area 0.0
  set hold 0
  set hold_area 0.0
  set left_out {}
  set hold_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [square_um [$master getWidth] [$master getHeight]]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    if { [$master getType] in $::left_out_types } {
      dict incr left_out $name
      continue
    }
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match spare_* [$inst getName]] } {
      set spare_area [expr { $spare_area + $area }]
    }
    if { [string match *_SL $name] } {
      incr slvt
      set slvt_area [expr { $slvt_area + $area }]
    }
    if { [regexp $::hold_pattern [$inst getName]] } {
      incr hold
      set hold_area [expr { $hold_area + $area }]
      dict incr hold_masters $name
    }
  }
  return [dict create cells $cells cell_area $cell_area spare_area $spare_area macro_area $macro_area slvt $slvt \
    slvt_area $slvt_area hold $hold hold_area $hold_area left_out $left_out hold_masters $hold_masters]
}

proc row_area {} {
  set total 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set total [expr { $total + [square_um [$box dx] [$box dy]] }]
  }
  return $total
}

# Outline on the floorplan
read_def $floorplan_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# A rectilinear die lists more than two corners in DIEAREA
set channel [open $floorplan_file]
set die_corners 0
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*DIEAREA\s+(.*);} $line -> points] } {
    set die_corners [regexp -all {\(} $points]
    break
  }
}
close $channel
verdict [expr { $die_corners == 2 }] "die is a rectangle ($die_corners corners in DIEAREA)"

set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]
set die_aspect [expr { $die_width / $die_height }]
set core_aspect [expr { $core_width / $core_height }]
lassign $aspect_range least most
verdict [expr { $die_aspect >= $least && $die_aspect <= $most }] [format \
  "die %.3f x %.3f um, %.3f:1 with the long side east-west, within %s to %s" \
  $die_width $die_height $die_aspect $least $most]
puts [format "      core %.3f x %.3f um at (%.3f, %.3f), %.3f:1" $core_width $core_height \
  [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] $core_aspect]

# The flow's CORE_UTILIZATION counts every instance, macros included, over the
# core. Taps are left out because they are placed after the core is sized. The
# scan flops, tie cells and spare cells also arrive after sizing, but they are
# counted, because placement has to hold them; the spares are taken from the
# routed layout below.
set floorplan [areas]
set start_core [square_um [$core dx] [$core dy]]
set rows [row_area]

# Hold buffers and Vt mix on the routed layout
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $def_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set final [areas]
set cell_area [dict get $final cell_area]
set cells [dict get $final cells]
puts "      left out as fill, decap or tap cells:"
dict for {name count} [dict get $final left_out] {
  puts [format "      %8d  %s" $count $name]
}
puts [format "      standard cells: %d, %.0f um2" $cells $cell_area]

set hold_share [expr { $cell_area > 0 ? 100.0 * [dict get $final hold_area] / $cell_area : 100.0 }]
puts "      hold buffers are the instances named hold<N>:\
  [join [lmap {name count} [dict get $final hold_masters] { string cat "$count $name" }] {, }]"
verdict [expr { [dict get $final hold] > 0 }] "the hold repair's buffers are found by name ([dict get $final hold])"
verdict [expr { $cells > 0 && $hold_share < $hold_limit }] [format \
  "hold buffers under %s %% of standard-cell area: %d cells, %.0f um2, %.2f %%" \
  $hold_limit [dict get $final hold] [dict get $final hold_area] $hold_share]

set slvt_share [expr { $cells > 0 ? 100.0 * [dict get $final slvt] / $cells : 100.0 }]
verdict [expr { $cells > 0 && $slvt_share <= $slvt_limit }] [format \
  "SLVT at most %s %% of cells: %d of %d, %.2f %% (%.2f %% of the area)" \
  $slvt_limit [dict get $final slvt] $cells $slvt_share \
  [expr { $cell_area > 0 ? 100.0 * [dict get $final slvt_area] / $cell_area : 0 }]]

set spare_area [dict get $final spare_area]
set start_cells [expr { [dict get $floorplan cell_area] + $spare_area }]
set utilisation [expr { 100.0 * ($start_cells + [dict get $floorplan macro_area]) / $start_core }]
lassign $utilisation_range least most
verdict [expr { $spare_area > 0 && $utilisation >= $least && $utilisation <= $most }] [format \
  "starting utilisation %.1f %% within %s to %s %%: %.0f um2 of cells with %.0f um2 of spares and %.0f um2 of macros in %.0f um2 of core" \
  $utilisation $least $most $start_cells $spare_area [dict get $floorplan macro_area] $start_core]
puts [format "      cells over the rows (core less macros and keep-outs): %.0f of %.0f um2, %.1f %%" \
  $start_cells $rows [expr { 100.0 * $start_cells / $rows }]]

set core_area [square_um [$core dx] [$core dy]]
puts [format "      final utilisation %.1f %% (cells and macros over the core), cells over the rows %.1f %%" \
  [expr { 100.0 * ($cell_area + [dict get $final macro_area]) / $core_area }] \
  [expr { 100.0 * $cell_area / [row_area] }]]

puts "      run time [expr { [clock seconds] - $start }] s"
puts [expr { $failures ? "area targets: $failures failed" : "area targets: all passed" }]
exit [expr { $failures ? 1 : 0 }]
