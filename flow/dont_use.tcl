# The floorplan step repairs timing before any stage has barred cells, which
# would let flops swap to SLVT or to cells without a scan twin
set_dont_use $::env(DONT_USE_CELLS)

# Revision tie cells
# The tie repair would give the used cell's load a new tie cell, and the
# dead-logic sweep would take the open ones, so both are kept as they stand.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "u_registers.u_revision.*" [$inst getName]] } {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$iterm isOutputSignal] } {
        $net setDoNotTouch 1
      }
    }
  }
}
