# Synthesis of cerredo_cfr for gatesyn: gatesyn tools/synth.tcl OUT_DIR SDC SOURCES...
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set top cerredo_cfr
set threads [expr { [info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4 }]
file mkdir $out_dir
set_thread_count $threads

# Libraries at the slow corner
# LVT comes first because it sets the units and is the base flavour. The
# memories have a typical view only, in ns and pF, so they are read last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x64 fakeregfile_64x64}
set libs {}
foreach vt {LVT SLVT} {
  foreach part {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz
                OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
                SIMPLE_%_SS_nldm_211120.lib.gz} {
    lappend libs $lib_dir/asap7sc7p5t_[string map [list % $vt] $part]
  }
}
foreach macro $macros {
  lappend libs $lib_dir/$macro.lib
}
read_liberty {*}$libs

# Cells kept out
# Every flop must have a scan twin (DFFHQN to SDFH after the floorplan), so the
# Q-output and negative-edge flops go, and flops stay LVT. Scan flops and clock
# gates come from the scan swap or the RTL only. The small drives follow the
# platform's own list.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* *DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Sources
# The macros' own simulation models may stand in the file list; the Liberty
# cell must win over them.
set boxes {}
foreach file $sources {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach macro $macros {
    if { [regexp "(^|\\n)\\s*module\\s+$macro\\M" $text] } {
      lappend boxes -blackbox $macro
    }
  }
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$sources

# Registers as written
# Registers keep the RTL's names and values, so that the sign-off rtl check
# and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

# Hierarchy
# Modules are optimised across their borders but keep their cells, so that
# every cell name in the flat netlist starts with its instance path.
set_keep_hierarchy -all -across

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build
# SLVT twins count 30 % larger than they are. At the default share (4 %)
# SLVT took 45 % of the cells, against a limit of 35 % that repair after
# placement must also keep; at 30 % it takes about 22 %.
set_layout_estimate -figures {leak_price 0.3}
synthesize -stages $out_dir/stages

# Results
write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv

# Area by unit and by band
# Cell names carry their instance path, so its first level is the unit and a
# band index anywhere in it is the band.
proc add { dict_name key value } {
  upvar $dict_name table
  dict set table $key [expr { [dict exists $table $key] ? [dict get $table $key] + $value : $value }]
}
set unit_area {}
set unit_count {}
set band_area {}
set band_count {}
set flavours {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set cell_area [get_property $cell area]
  set unit [expr { [regexp {^\\?([^./]+)[./]} $name -> first] ? $first : "(top)" }]
  add unit_area $unit $cell_area
  add unit_count $unit 1
  if { [regexp {_ASAP7_75t_(L|SL)$} [get_property $cell ref_name] -> flavour] } {
    add flavours $flavour 1
  }
  if { [regexp {band\W*(\d+)} $name -> band] } {
    add band_area "band $band" $cell_area
    add band_count "band $band" 1
  }
}
set channel [open $out_dir/units.txt w]
puts $channel [format "%-28s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $unit_area]] {
  puts $channel [format "%-28s %8d %12.1f" $unit [dict get $unit_count $unit] [dict get $unit_area $unit]]
}
puts $channel ""
puts $channel [format "%-28s %8s %12s" band cells area_um2]
foreach band [lsort [dict keys $band_area]] {
  puts $channel [format "%-28s %8d %12.1f" $band [dict get $band_count $band] [dict get $band_area $band]]
}
puts $channel ""
set lvt [expr { [dict exists $flavours L] ? [dict get $flavours L] : 0 }]
set slvt [expr { [dict exists $flavours SL] ? [dict get $flavours SL] : 0 }]
puts $channel [format "LVT %d cells, SLVT %d cells (%.1f %%)" $lvt $slvt [expr { 100.0 * $slvt / max(1, $lvt + $slvt) }]]
close $channel
