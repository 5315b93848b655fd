# Macro columns and history macros, found by master and instance path
#
# West to east: input strip, band 0, band 1, centre channel, band 2, band 3,
# output strip. A band is two columns of four fakeram_256x64 that face each
# other across the band's own channel, half 0 of every set in the west column
# (mirrored, so that its pins face east) and half 1 in the east column. Set s
# stands in row s, counted from the north edge of the core, so that both
# halves of a set sit at the same height. The band's two history macros stand
# in the middle of its channel, against the north edge. Back-to-back columns
# of neighbouring bands abut.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / double($dbu) }]
set core_east [expr { [$core xMax] / double($dbu) }]
set core_north [expr { [$core yMax] / double($dbu) }]

proc path_index { name field } {
  if { ![regexp "${field}\\W*(\\d+)" $name -> index] } {
    utl::error FLW 1 "Macro $name has no $field index in its instance path."
  }
  return $index
}

# Macros by query
set buffers {}
set histories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq "fakeram_256x64" } {
    set key [list [path_index $name band] [path_index $name set] [path_index $name half]]
    if { [dict exists $buffers $key] } {
      utl::error FLW 2 "Macros [dict get $buffers $key] and $name have the same band, set and half."
    }
    dict set buffers $key $name
  } elseif { $master eq "fakeregfile_64x64" } {
    set key [list [path_index $name band] [path_index $name hist]]
    if { [dict exists $histories $key] } {
      utl::error FLW 3 "Macros [dict get $histories $key] and $name have the same band and history index."
    }
    dict set histories $key $name
  }
}
if { [dict size $buffers] != 32 || [dict size $histories] != 8 } {
  utl::error FLW 4 "Expected 32 buffer and 8 history macros, found [dict size $buffers] and [dict size $histories]."
}

# Strips and channels
# The width beside the eight columns goes, after the keep-outs at each macro
# wall and the history macros, to the logic of each region in proportion to
# its synthesised area. A band's two history macros and their keep-outs take
# 12.36 x 60.5 um, which is 4.4 um of channel width over the 168 um column.
# The input strip holds only the link's registers, so it keeps 6 um of rows.
# Cells of other units, such as the register port, go to the south strip.
set ram_width 16.72
set ram_height 42.0
set history_width 8.36
set history_height 28.0
set keep_out $::env(MACRO_ROWS_HALO_X)
set history_share 4.4
set input_rows 6.0
set centre_units {^(u_engine|u_engine_control|u_set_control|u_drain_control|u_settings)[./]}
set output_units {^(u_output_fifo|u_dac_link|u_buffers)[./]}
set logic {band0 0.0 band1 0.0 band2 0.0 band3 0.0 centre 0.0 output 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {band\W*(\d+)} $name -> band] } {
    set region band$band
  } elseif { [regexp $centre_units $name] } {
    set region centre
  } elseif { [regexp $output_units $name] } {
    set region output
  } else {
    continue
  }
  dict set logic $region [expr { [dict get $logic $region] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
set total [tcl::mathop::+ {*}[dict values $logic]]
set spare [expr { $core_east - $core_west - 8 * $ram_width - 12 * $keep_out - 4 * $history_share - $input_rows }]
set widths {}
dict for { region area } $logic {
  set rows [expr { $spare * $area / $total }]
  set walls [expr { $region eq "output" ? 1 : 2 }]
  set extra [expr { [string match band* $region] ? $history_share : 0.0 }]
  dict set widths $region [expr { $rows + $walls * $keep_out + $extra }]
  utl::info FLW 7 [format "%-6s %8.1f um2 of cells, %6.2f um wide" $region $area [dict get $widths $region]]
}
set input_strip [expr { $input_rows + $keep_out }]

# The macro pins lie on the M4 tracks when a macro's y is a multiple of the
# 0.048 um track pitch. Each y is rounded down to one, so that no macro
# passes the north edge of the core. The history macros keep two rows apart.
proc on_track { y } {
  return [expr { floor($y / 0.048 + 1e-6) * 0.048 }]
}
set history_gap 0.54

# Stacked memories stand two M4 tracks apart. Abutted, the lowest read-data
# pin of the upper one lies 48 nm from the lower one's M4 obstruction, where
# the router's spacing rule asks for 72 nm.
set stack_gap 0.096

# Columns
set x [expr { $core_west + $input_strip }]
for { set band 0 } { $band < 4 } { incr band } {
  if { $band == 2 } {
    set x [expr { $x + [dict get $widths centre] }]
  }
  set band_channel [dict get $widths band$band]
  set west_column $x
  set east_column [expr { $x + $ram_width + $band_channel }]
  for { set row 0 } { $row < 4 } { incr row } {
    set y [on_track [expr { $core_north - ($row + 1) * $ram_height - $row * $stack_gap }]]
    place_macro -macro_name [dict get $buffers [list $band $row 0]] \
      -location [list $west_column $y] -orientation MY
    place_macro -macro_name [dict get $buffers [list $band $row 1]] \
      -location [list $east_column $y] -orientation R0
  }

  set history_x [expr { $west_column + $ram_width + ($band_channel - $history_width) / 2 }]
  place_macro -macro_name [dict get $histories [list $band 0]] \
    -location [list $history_x [on_track [expr { $core_north - $history_height }]]] -orientation R0
  place_macro -macro_name [dict get $histories [list $band 1]] \
    -location [list $history_x [on_track [expr { $core_north - 2 * $history_height - $history_gap }]]] -orientation MY

  set x [expr { $east_column + $ram_width }]
}

set output_strip [expr { $core_east - $x }]
if { $output_strip < 0.9 * [dict get $widths output] } {
  utl::error FLW 5 "The output strip is [format %.2f $output_strip] um wide; the strips and channels do not fit the core."
}
utl::info FLW 6 "Macros placed; output strip [format %.2f $output_strip] um wide."
