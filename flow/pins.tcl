# Pins by edge and interface
#
# West: the sequencer link in band order, band 0 at the north beside its
# columns, with valid and ready between bands 1 and 2, where they are nearest
# to the fill registers of all four bands. East: the DAC link, with its
# controls in the middle of the data. South: clk_core at the centre, the
# register port with clk_reg west of it, clk_dac at the east end beside the
# output strip, and one scan_in and scan_out pair per chain spread along the
# edge in chain order, since the chains are cut from the core west to east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_west [expr { [$core xMin] / double($dbu) }]
set core_east [expr { [$core xMax] / double($dbu) }]
set core_north [expr { [$core yMax] / double($dbu) }]
set die_west [expr { [$die xMin] / double($dbu) }]
set die_east [expr { [$die xMax] / double($dbu) }]
set die_south [expr { [$die yMin] / double($dbu) }]

proc bits { name first last } {
  set names {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc place_column { names layer x y_start pitch } {
  set y $y_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr { $y - $pitch }]
  }
}

proc place_row { names layer x_start y pitch } {
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
}

# West edge, sequencer link
set west [concat [bits seq_data 0 63] seq_valid seq_ready [bits seq_data 64 127]]
place_column $west M4 $die_west [expr { $core_north - 2.0 }] 1.2

# East edge, DAC link
set east [concat [bits dac_data 0 127] dac_valid dac_block dac_credit [bits dac_data 128 255]]
place_column $east M4 $die_east [expr { $core_north - 2.0 }] 0.64

# South edge, clocks and resets
set centre [expr { ($core_west + $core_east) / 2.0 }]
place_pin -pin_name clk_core -layer M5 -location [list $centre $die_south] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr { $centre - 2.0 }] $die_south] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr { $centre + 2.0 }] $die_south] -force_to_die_boundary
place_row {rst_dac_n clk_dac} M5 [expr { $core_east - 14.0 }] $die_south 2.0

# South edge, register port, west of the centre
set register [concat reg_req reg_write [bits reg_addr 0 4] [bits reg_wdata 0 31] \
  reg_ack [bits reg_rdata 0 31] clk_reg rst_reg_n]
set register_start [expr { $centre - 6.0 - 0.5 * ([llength $register] - 1) }]
place_row $register M5 $register_start $die_south 0.5

# South edge, scan
# Chains 0 to 23 lie west of the register port, 24 to 47 east of the centre,
# the clk_dac chain at the east end and the clk_reg chain beside its port.
proc place_scan_pair { chain x y } {
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 $x $y 1.0
}
set west_end [expr { $register_start - 4.0 }]
set step [expr { ($west_end - 2.0 - $core_west) / 24.0 }]
for { set chain 0 } { $chain < 24 } { incr chain } {
  place_scan_pair $chain [expr { $core_west + 2.0 + ($chain + 0.25) * $step }] $die_south
}
set east_start [expr { $centre + 6.0 }]
set step [expr { ($core_east - 18.0 - $east_start) / 24.0 }]
for { set chain 24 } { $chain < 48 } { incr chain } {
  place_scan_pair $chain [expr { $east_start + ($chain - 24 + 0.25) * $step }] $die_south
}
place_scan_pair 48 [expr { $core_east - 8.0 }] $die_south
place_scan_pair 49 [expr { $register_start - 2.5 }] $die_south

# Every signal port must have been placed here
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 10 "Port [$bterm getName] has no place in the pin plan."
  }
}
