# The tree stage's clock_tree_synthesis again on a placed database, with the spares kept, removed or unfixed, writing nothing: TRIAL_RESULTS=.../results/asap7/cerredo_cfr/base TRIAL_SPARES=keep|remove|unfix, run in the layout tool of tools/flow.mk (PNR) on 2 threads

set platform /opt/orfs/flow/platforms/asap7
set libraries $platform/lib/NLDM
set results $::env(TRIAL_RESULTS)
set spares [expr { [info exists ::env(TRIAL_SPARES)] ? $::env(TRIAL_SPARES) : "keep" }]

# Libraries as the tree stage reads them
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $libraries/asap7sc7p5t_[format $family $vt $tag]
    }
  }
  read_liberty -corner $corner $libraries/fakeram_256x64.lib
  read_liberty -corner $corner $libraries/fakeregfile_64x64.lib
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $platform/setRC.tcl

# Spare groups and their tie cells
set block [ord::get_db_block]
set touched 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    incr touched
    if { $spares eq "remove" } {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" } {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
    } elseif { $spares eq "unfix" } {
      $inst setDoNotTouch 0
      $inst setPlacementStatus PLACED
    }
  }
}
puts "trial: spares $spares ($touched cells)"

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDFL*_ASAP7_75t_* ICG*_ASAP7_75t_*
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
