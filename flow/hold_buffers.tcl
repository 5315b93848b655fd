# Hold buffers of the layout, counted as checks/area_targets.tcl counts them

proc hold_buffers {} {
  set left_out_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                      ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in $left_out_types } {
      continue
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {^hold[0-9]+$} [$inst getName]] } {
      incr hold
      set hold_area [expr { $hold_area + $area }]
    }
  }
  return [list $hold $hold_area [expr { 100.0 * $hold_area / $cell_area }]]
}

proc report_hold_buffers { when } {
  lassign [hold_buffers] count area share
  puts [format "hold buffers %s: %d cells, %.1f um2, %.2f %% of standard-cell area" $when $count $area $share]
  return $count
}
