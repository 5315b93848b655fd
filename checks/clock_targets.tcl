# Routed clock tree against the insertion delay, skew and skew schedule targets
# openroad -no_splash -exit -threads 4 checks/clock_targets.tcl

proc from_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set results build/flow/results/asap7/cerredo_cfr/base
set def_file [from_env CHECK_DEF $results/6_final.def]
set spef_file [from_env CHECK_SPEF $results/6_final.spef]
set sdc_file [from_env CHECK_SDC constraints/cerredo_cfr_func.sdc]
set schedule_file [from_env CHECK_SCHEDULE constraints/skew_schedule.tsv]
set table_file [from_env CHECK_SCHEDULE_TABLE build/targets/skew_schedule.rst]
set flow_home [from_env FLOW_HOME /opt/orfs/flow]
set platform $flow_home/platforms/asap7

# Targets (ps)
set insertion_limit [from_env LIMIT_INSERTION_PS 380]
set insertion_clocks {clk_core clk_dac}
set skew_limit [from_env LIMIT_SKEW_PS 60]
set offset_range [from_env LIMIT_OFFSET_PS 120]
set offset_tolerance [from_env LIMIT_OFFSET_ERROR_PS 15]
set macro_slew_limit [from_env LIMIT_MACRO_CLOCK_SLEW_PS 60]
set listed_flops 10

set failures 0
proc verdict { ok what } {
  if { $ok } {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

foreach file [list $def_file $spef_file $sdc_file $schedule_file] {
  if { ![file readable $file] } {
    puts "FAIL  $file cannot be read"
    puts "clock targets: not run"
    exit 1
  }
}

# Skew schedule: a comment line, a header, then one group a line
set groups {}
set channel [open $schedule_file]
set columns {}
while { [gets $channel line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  set fields [split $line "\t"]
  if { $columns eq "" } {
    set columns $fields
    continue
  }
  set group {}
  foreach column $columns field $fields {
    dict set group $column [string trim $field]
  }
  lappend groups $group
}
close $channel
set header_ok [expr { [llength $columns] == 4 && [lsort $columns] eq [lsort {group pins offset reason}] }]
verdict $header_ok "schedule header reads group, pins, offset, reason ($columns)"
if { !$header_ok } {
  puts "clock targets: $failures failed"
  exit 1
}
verdict [expr { [llength $groups] > 0 }] "the schedule lists [llength $groups] groups"

# Layout, slow corner, routed parasitics
set start [clock seconds]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The typical corner only times the slew at the macro clock pins
set libraries $platform/lib/NLDM
define_corners slow typical
foreach corner {slow typical} tag {SS TT} {
  foreach vt {LVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $libraries/asap7sc7p5t_[format $family $vt $tag]
    }
  }
  read_liberty -corner $corner $libraries/fakeram_256x64.lib
  read_liberty -corner $corner $libraries/fakeregfile_64x64.lib
}
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $sdc_file

# Latencies are read without the on-chip variation derates that the
# constraints set, so that early and late differ only by the library's own
# capacitance ranges. The late (setup) arrival is the one reported.
unset_timing_derate

foreach clock [all_clocks] {
  verdict [get_property $clock is_propagated] "[get_name $clock] is propagated"
}

# Every driver on a clock network carries extracted parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare_clock_nets 0
set bare_pins {}
foreach line [split $annotation "\n"] {
  if { [string match " *" $line] } {
    set pin [get_pins -quiet [string trim $line]]
    if { $pin ne "" && [sta::is_clock $pin] } {
      incr bare_clock_nets
      lappend bare_pins [get_full_name $pin]
    }
  }
}
verdict [expr { $bare_clock_nets == 0 }] "every clock net has parasitics ($bare_clock_nets without)"
foreach pin [lrange $bare_pins 0 4] {
  puts "        $pin"
}

# Clock sinks: register clock pins, and the clock pins of macros
set sinks [all_registers -clock_pins -edge_triggered]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if { [llength [get_property $pin clocks]] } {
        lappend sinks $pin
      }
    }
  }
}
set sinks [lsort -unique $sinks]

proc is_macro_pin { pin } {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# Rising-edge arrival at each sink, and the group it is scheduled in
set unclocked 0
set unscheduled_macro_pins 0
set overlaps 0
set latency {}
set sink_clock {}
set early_latency {}
set sink_pin {}
set members {}
set flops {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if { [llength $clocks] != 1 || $path eq "NULL" || $early_path eq "NULL" } {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set clock [get_name [lindex $clocks 0]]
  set edge [lindex [[lindex $clocks 0] waveform] 0]
  dict set latency $name [expr { ([$path arrival] - $edge) * 1e12 }]
  dict set early_latency $name [expr { ([$early_path arrival] - $edge) * 1e12 }]
  dict set sink_pin $name $pin
  dict set sink_clock $name $clock
  set found {}
  foreach group $groups {
    foreach pattern [dict get $group pins] {
      if { [string match $pattern $name] } {
        lappend found [dict get $group group]
        break
      }
    }
  }
  if { [llength $found] > 1 } {
    if { $overlaps < 5 } {
      puts "      $name is in the groups [join $found {, }]"
    }
    incr overlaps
  }
  if { [llength $found] } {
    dict lappend members [lindex $found 0] $name
  } elseif { [is_macro_pin $pin] } {
    incr unscheduled_macro_pins
  } else {
    dict lappend flops $clock $name
  }
}
puts [format "      %d clock sinks, %d without a single clock, %d macro clock pins outside the schedule" \
  [llength $sinks] $unclocked $unscheduled_macro_pins]
verdict [expr { $overlaps == 0 }] "no sink is in two schedule groups ($overlaps are)"

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Insertion delay and skew of the unscheduled flops
set mean_latency {}
foreach clock [lsort [dict keys $flops]] {
  set values [lmap name [dict get $flops $clock] { dict get $latency $name }]
  set lowest [tcl::mathfunc::min {*}$values]
  set highest [tcl::mathfunc::max {*}$values]
  dict set mean_latency $clock [mean $values]
  set early [mean [lmap name [dict get $flops $clock] { dict get $early_latency $name }]]
  set figures [format "%s: %d flops, latency %.1f to %.1f ps, mean %.1f ps (early arrival at the typical corner %.1f ps)" \
    $clock [llength $values] $lowest $highest [dict get $mean_latency $clock] $early]
  if { $clock in $insertion_clocks } {
    verdict [expr { $highest <= $insertion_limit }] "insertion delay at most $insertion_limit ps on $figures"
  } else {
    puts "      insertion delay, no limit, on $figures"
  }
  verdict [expr { $highest - $lowest <= $skew_limit }] \
    [format "skew at most %s ps on %s: %.1f ps" $skew_limit $clock [expr { $highest - $lowest }]]
}
foreach clock $insertion_clocks {
  if { ![dict exists $flops $clock] } {
    verdict 0 "$clock reaches flops"
  }
}

# The gate and the last buffer above a flop
proc clock_source { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  set leaf ""
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return [list $leaf ungated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $leaf eq "" } {
      set leaf [$inst getName]
    }
    if { [string match ICG* $master] } {
      return [list $leaf [string map {\\ ""} [$inst getName]]]
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master] } {
      return [list $leaf "after $master"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list $leaf ungated]
}

if { [dict exists $flops clk_core] } {
  set ranked [lsort -real -index 1 [lmap name [dict get $flops clk_core] { list $name [dict get $latency $name] }]]
  set count [expr { min($listed_flops, [llength $ranked]) }]
  foreach {title chosen} [list earliest [lrange $ranked 0 $count-1] latest [lreverse [lrange $ranked end-[expr { $count - 1 }] end]]] {
    puts "      $title $count clk_core flops: latency, clock pin, gate, last buffer, place (um)"
    foreach entry $chosen {
      lassign $entry name time
      set pin [dict get $sink_pin $name]
      lassign [clock_source $pin] leaf gate
      set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
      puts [format "      %7.1f  %s  %s  %s  (%.1f, %.1f)" $time $name $gate $leaf \
        [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]]
    }
  }
}

# Scheduled groups against their intent
set rows {}
foreach group $groups {
  set title [dict get $group group]
  set intended [dict get $group offset]
  set pins [expr { [dict exists $members $title] ? [dict get $members $title] : {} }]
  verdict [expr { [llength $pins] > 0 }] "$title: [llength $pins] clock sinks match [dict get $group pins]"
  verdict [expr { [dict get $group reason] ne "" }] "$title: a reason is given"
  if { ![string is double -strict $intended] } {
    verdict 0 "$title: the intended offset is a number ($intended)"
    lappend rows [list $title [dict get $group pins] [llength $pins] $intended - - - [dict get $group reason]]
    continue
  }
  verdict [expr { abs($intended) <= $offset_range }] \
    "$title: intended offset $intended ps within $offset_range ps of the mean latency"
  set offsets {}
  set misses {}
  foreach name $pins {
    set clock [dict get $sink_clock $name]
    if { ![dict exists $mean_latency $clock] } {
      verdict 0 "$title: $clock has unscheduled flops to measure $name against"
      continue
    }
    set offset [expr { [dict get $latency $name] - [dict get $mean_latency $clock] }]
    lappend offsets $offset
    if { abs($offset - $intended) > $offset_tolerance } {
      lappend misses [list $name $offset [expr { abs($offset - $intended) }]]
    }
  }
  if { ![llength $offsets] } {
    lappend rows [list $title [dict get $group pins] 0 $intended - - - [dict get $group reason]]
    continue
  }
  set achieved [mean $offsets]
  set lowest [tcl::mathfunc::min {*}$offsets]
  set highest [tcl::mathfunc::max {*}$offsets]
  set error [expr { max(abs($lowest - $intended), abs($highest - $intended)) }]
  verdict [expr { $error <= $offset_tolerance }] [format \
    "%s: achieved offset mean %.1f ps, %.1f to %.1f ps, every pin within %s ps of the intended %s ps (worst %.1f ps off)" \
    $title $achieved $lowest $highest $offset_tolerance $intended $error]
  if { [llength $misses] } {
    puts "      [llength $misses] pins off by more than $offset_tolerance ps:"
    foreach miss [lsort -real -decreasing -index 2 $misses] {
      puts [format "      %7.1f  %s" [lindex $miss 1] [lindex $miss 0]]
    }
  }
  lappend rows [list $title [dict get $group pins] [llength $offsets] $intended \
    [format %.1f $achieved] [format %.1f $lowest] [format %.1f $highest] [dict get $group reason]]
}

# Clock slew at the macro pins, at the typical corner
set slews {}
foreach name [dict keys $sink_pin] {
  set pin [dict get $sink_pin $name]
  if { [is_macro_pin $pin] } {
    with_output_to_variable text [list report_slews -scenes typical -digits 3 $pin]
    set values [regexp -all -inline {\d+\.\d+} [string map [list $name ""] $text]]
    lappend slews [list $name [tcl::mathfunc::max {*}$values]]
  }
}
set slews [lsort -real -decreasing -index 1 $slews]
set over [lmap entry $slews { expr { [lindex $entry 1] > $macro_slew_limit ? $entry : [continue] } }]
verdict [expr { [llength $slews] > 0 && ![llength $over] }] [format \
  "clock slew at most %s ps at the typical corner on %d macro clock pins (worst %.1f ps at %s)" \
  $macro_slew_limit [llength $slews] [lindex $slews 0 1] [lindex $slews 0 0]]
foreach entry $over {
  puts [format "      %7.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}

# Schedule table for the hand-off
file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts $channel ".. Generated by checks/clock_targets.tcl from $def_file with parasitics from $spef_file."
puts $channel ""
puts $channel "Skew schedule"
puts $channel "============="
puts $channel ""
set scheduled_clocks [lsort -unique [lmap name [concat {*}[dict values $members]] { dict get $sink_clock $name }]]
set references {}
foreach clock $scheduled_clocks {
  if { [dict exists $mean_latency $clock] } {
    lappend references [format "%.1f ps on %s" [dict get $mean_latency $clock] $clock]
  }
}
puts $channel "Offsets are in ps from the mean clock latency of the unscheduled flops of the\
  same clock ([join $references {, }]). Latencies are rising-edge clock arrivals\
  at the slow corner with routed parasitics and without on-chip variation derates."
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel "   :widths: 14 22 8 8 8 8 32"
puts $channel ""
foreach heading {group pins intended {achieved mean} {achieved min} {achieved max} reason} {
  puts $channel [expr { $heading eq "group" ? "   * - $heading" : "     - $heading" }]
}
foreach row $rows {
  lassign $row title patterns count intended achieved lowest highest reason
  set pattern_text [join [lmap pattern $patterns { string cat "``" $pattern "``" }] ", "]
  puts $channel "   * - $title"
  puts $channel "     - $pattern_text ($count pins)"
  foreach value [list $intended $achieved $lowest $highest $reason] {
    puts $channel "     - $value"
  }
}
close $channel
puts "      schedule table written to $table_file"

puts "      run time [expr { [clock seconds] - $start }] s"
puts [expr { $failures ? "clock targets: $failures failed" : "clock targets: all passed" }]
exit [expr { $failures ? 1 : 0 }]
