# Routed block's own port timing and clock latency, for checks/views_check.py
# openroad -no_splash -exit checks/views_check.tcl, one corner a session

# The routed database, read by the program that wrote it
if { [info exists ::env(CHECK_ODB)] } {
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set channel [open $::env(CHECK_OUT) w]
  puts $channel [list database [$block getName] [llength [$block getInsts]] \
    [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }] $dbu]
  close $channel
  exit
}

foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_LIBS CHECK_GROUPS CHECK_SLEWS CHECK_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
set out_file $::env(CHECK_OUT)
set work_dir [file dirname $out_file]
file delete -force $out_file
file mkdir $work_dir

# Layout, libraries of the corner, parasitics
set platform [expr { [info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7" }]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# Constraints as the models were written
# The models come from constraints without set_driving_cell, so the same
# lines are left out here. The port delays are left out too, because each
# port is measured from an ideal edge of its clock at the port, which is what
# a model arc means.
set sdc_file $::env(CHECK_SDC)
set sdc_copy $work_dir/sdc
file delete -force $sdc_copy
file mkdir $sdc_copy
foreach file [glob [file dirname $sdc_file]/*.sdc] {
  set source [open $file]
  set copy [open $sdc_copy/[file tail $file] w]
  set continued 0
  while { [gets $source line] >= 0 } {
    if { $continued || [regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line] } {
      puts $copy "# $line"
      set continued [string match {*\\} $line]
    } else {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::clock_tree_built 1
read_sdc $sdc_copy/[file tail $sdc_file]

set groups $::env(CHECK_GROUPS)
foreach {pattern clock} $groups {
  set_input_delay 0 -clock $clock [get_ports -quiet $pattern -filter "direction == input"]
  set_output_delay 0 -clock $clock [get_ports -quiet $pattern -filter "direction == output"]
}

set channel [open $out_file.part w]
proc ps { seconds } {
  return [format %.3f [expr { $seconds * 1e12 }]]
}

# Gates that take one of a port's signals on two or more inputs. The models
# come from a timer that takes such inputs as switching together, while
# OpenSTA times each input alone, so a stage through such a gate may read
# slower or faster there. The two timers need not agree on which path is
# worst, so the whole cone of the port is searched for the path with the
# largest sum of these stages' delays (each stage at its largest arc delay).
proc joint_stages { port direction } {
  set start [sta::get_port_pin $port]
  if { $direction eq "input" } {
    set cone [sta::find_fanout_pins [list $start] 1 0 0 0 0 0]
  } else {
    set cone [sta::find_fanin_pins [list $start] 1 0 0 0 0 0]
  }

  # Inputs of one gate on one net
  set by_gate {}
  foreach pin $cone {
    if { [$pin is_top_level_port] || ![$pin is_load] } {
      continue
    }
    dict lappend by_gate "[get_full_name [$pin instance]] [get_full_name [$pin net]]" [get_full_name $pin]
  }
  set joint {}
  dict for {key names} $by_gate {
    if { [llength $names] > 1 } {
      foreach name $names {
        dict set joint $name 1
      }
    }
  }

  # Longest sum along the cone, in level order
  set order [lsort -integer -index 0 [lmap pin $cone { list [[lindex [$pin vertices] 0] level] $pin }]]
  set weight {}
  set gates {}
  foreach entry $order {
    set pin [lindex $entry 1]
    set best 0.0
    set via {}
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while { [$edges has_next] } {
        set edge [$edges next]
        set from [get_full_name [$edge from_pin]]
        if { ![dict exists $weight $from] } {
          continue
        }
        set stage 0.0
        if { [dict exists $joint $from] } {
          foreach arc [$edge timing_arcs] {
            foreach delay [$edge arc_delays $arc] {
              set stage [expr { max($stage, $delay * 1e12) }]
            }
          }
        }
        set total [expr { [dict get $weight $from] + $stage }]
        if { $total > $best } {
          set best $total
          set via [dict get $gates $from]
          if { $stage > 0 } {
            lappend via [get_full_name [[$edge from_pin] instance]]
          }
        }
      }
      $edges finish
    }
    dict set weight [get_full_name $pin] $best
    dict set gates [get_full_name $pin] $via
  }
  set allowance 0.0
  set names {}
  dict for {name total} $weight {
    if { $total > $allowance } {
      set allowance $total
      set names [dict get $gates $name]
    }
  }
  return [list [format %.3f $allowance] [expr { [llength $names] ? [join $names ,] : "-" }]]
}

# Setup and hold at each input carry the constraints' derates, as the models'
# checks do. Setup is the latest data arrival less the capture clock's latency
# plus the register's setup time, hold the capture latency less the earliest
# arrival plus the hold time. Clock to output is the arrival at the port from
# an ideal clock edge, without derates, as the models' delay arcs are written.
proc measure_ports { slew direction } {
  global channel groups
  foreach {pattern clock} $groups {
    foreach port [lsort [get_ports -quiet $pattern -filter "direction == $direction"]] {
      set name [get_full_name $port]
      set joint [joint_stages $port $direction]
      foreach side {max min} {
        if { $direction eq "input" } {
          set kind [expr { $side eq "max" ? "setup" : "hold" }]
          set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
        } else {
          set kind [expr { $side eq "max" ? "late" : "early" }]
          set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
        }
        set end [lindex $ends 0]
        if { $end eq "" || [$end is_unconstrained] } {
          puts $channel [join [list port $slew $name $kind - - - - -] "\t"]
          continue
        }
        set arrival [$end data_arrival_time]
        if { $direction eq "input" } {
          set latency [$end target_clk_delay]
          set margin [$end margin]
          set value [expr { $side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin }]
          set other [get_full_name [$end pin]]
          set related [get_name [$end target_clk]]
        } else {
          set value $arrival
          set path [$end path]
          set other [get_full_name [lindex [$path pins] end]]
          set related -
          regexp {^\S+ \S+ [v^](?:max|min) (\S+) [v^]} [$path tag] -> related
        }
        puts $channel [join [list port $slew $name $kind $related [ps $value] $other {*}$joint] "\t"]
      }
    }
  }
}

# Clock latency from the port, rising edge, without derates
# The models' clock tree paths are the earliest arrival at any sink, macro
# clock pins included, and the latest at any register. A history macro has a
# read and a write clock pin, so the macro pins are taken from the macros'
# own inputs rather than from their registers.
proc latency { pin } {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if { $late eq "NULL" || $early eq "NULL" } {
    return {}
  }
  return [list [ps [$early arrival]] [ps [$late arrival]]]
}

proc measure_clocks { slew } {
  global channel
  report_worst_slack -max > /dev/null
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        foreach clock [get_property $pin clocks] {
          dict lappend macro_pins [get_name $clock] $pin
        }
      }
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set times [latency $pin]
      if { [llength $times] && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
        lappend registers $times
      }
    }
    set macros {}
    if { [dict exists $macro_pins $name] } {
      foreach pin [dict get $macro_pins $name] {
        set times [latency $pin]
        if { [llength $times] } {
          lappend macros $times
        }
      }
    }
    foreach {kind sinks} [list registers $registers macros $macros] {
      if { ![llength $sinks] } {
        puts $channel [join [list clock $slew $name $kind 0 - - - -] "\t"]
        continue
      }
      set early [lmap sink $sinks { lindex $sink 0 }]
      set late [lmap sink $sinks { lindex $sink 1 }]
      set mean [expr { ([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $sinks]) }]
      puts $channel [join [list clock $slew $name $kind [llength $sinks] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [format %.3f $mean] \
        [tcl::mathfunc::max {*}$early]] "\t"]
    }
  }
}

set start [clock seconds]
set slews $::env(CHECK_SLEWS)
foreach slew $slews {
  set_input_transition $slew [all_inputs]
  measure_ports $slew input
}
unset_timing_derate
foreach slew $slews {
  set_input_transition $slew [all_inputs]
  measure_ports $slew output
  measure_clocks $slew
}
puts $channel "end\t[expr { [clock seconds] - $start }]"
close $channel
file rename -force $out_file.part $out_file
puts "wrote $out_file in [expr { [clock seconds] - $start }] s"
