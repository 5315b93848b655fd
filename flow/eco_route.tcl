# Routing of an edit on the routed layout
#
# The caller lists what it changed in ::touched_insts and ::touched_nets and
# names ::drc_file and ::antenna_file. The changed cells are legalised with
# every other cell locked, their nets routed again, and the rows filled.

proc route_changes {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if { ![dict exists $::touched_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::drc_file -droute_end_iter 64 -verbose 1
  if { [check_antennas -report_file $::antenna_file] } {
    repair_antennas
    detailed_route -output_drc $::drc_file -droute_end_iter 64 -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}
