# Hand-off views of the routed block, one corner and one mode a session

set design cerredo_cfr
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS)
set out_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)/$corner-$mode
file mkdir $out_dir $work_dir

foreach view $views {
  if { $view ni {liberty lef sdc} } {
    error "unknown view $view, expected liberty, lef or sdc"
  }
}

# A view left over from an earlier run must never pass for a new one
proc write_view { file args } {
  file delete -force $file
  {*}$args $file
  if { ![file exists $file] || [file size $file] == 0 } {
    error "$file was not written"
  }
  puts "wrote $file ([file size $file] bytes)"
}

# Libraries of the corner
# Each corner is written in a session of its own. With both corners loaded,
# the fast model got the slow corner's minimum periods (659 ps in place of
# 394 on clk_core), and a fast model with slow clock-to-output times would
# hide hold misses at the top level.
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}

# Routed layout and parasitics
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Constraints without driving cells
# A timing model can count the driving cell into every arc, the clock pin's
# included, so the constraints are read from a copy without set_driving_cell
# commands. Those are put back before the SDC is written, since they are part
# of the block's budgets. The copy keeps the files side by side, because the
# mode file sources its neighbours by path.
set sdc_file $::env(VIEWS_SDC)
set sdc_copy $work_dir/sdc
set drivers_file $work_dir/drivers.sdc
file delete -force $sdc_copy
file mkdir $sdc_copy
set drivers [open $drivers_file w]
set removed 0
foreach file [glob [file dirname $sdc_file]/*.sdc] {
  set source [open $file]
  set copy [open $sdc_copy/[file tail $file] w]
  set continued 0
  while { [gets $source line] >= 0 } {
    if { $continued || [regexp {^\s*set_driving_cell\s} $line] } {
      puts $drivers $line
      puts $copy "# $line"
      set continued [string match {*\\} $line]
      incr removed
    } else {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
close $drivers
puts "set_driving_cell lines set aside: $removed"

# Port budgets count from the mean arrival of the routed tree
set ::clock_tree_built 1
read_sdc $sdc_copy/[file tail $sdc_file]

# Timing model
if { "liberty" in $views } {
  write_view $out_dir/${design}_$corner.lib \
    write_timing_model -library_name ${design}_$corner -cell_name $design
}

# Abstract
if { "lef" in $views } {
  write_view $out_dir/$design.lef write_abstract_lef -bloat_occupied_layers
}

# Constraints as timed
if { "sdc" in $views } {
  source $drivers_file
  set timed_sdc $work_dir/${design}_$mode.sdc
  write_view $timed_sdc write_sdc -no_timestamp
  set sdc_out $out_dir/${design}_$mode.sdc
  file delete -force $sdc_out
  set target [open $sdc_out w]
  set header "# $design $mode mode as timed on the routed block at the $corner"
  append header " corner, with each port delay referenced to the register nearest"
  append header " its clock's mean arrival"
  puts $target $header
  set source [open $timed_sdc]
  fcopy $source $target
  close $source
  close $target
  puts "wrote $sdc_out ([file size $sdc_out] bytes)"
}
