# Hold buffers by where their chain ends, with area, cells, wire and overflow
# CHECK_DEF=layout.def CHECK_LOGS=logs openroad -no_splash -exit checks/hold_report.tcl

proc from_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set base asap7/cerredo_cfr/base
set def_file [from_env CHECK_DEF build/flow/results/$base/6_final.def]
set log_dir [from_env CHECK_LOGS build/flow/logs/$base]
set flow_home [from_env FLOW_HOME /opt/orfs/flow]
set platform $flow_home/platforms/asap7

proc give_up { message } {
  puts "FAIL  $message"
  puts "hold report: not run"
  exit 1
}

if { ![file readable $def_file] } {
  give_up "$def_file cannot be read"
}

# Stage of the layout, from the flow's file names
set def_name [file tail $def_file]
if { [string match 4_* $def_name] } {
  set stage tree
} elseif { [string match 5_1_* $def_name] } {
  set stage "global route"
} elseif { [regexp {^(5_route|6_|final)} $def_name] } {
  set stage final
} else {
  give_up "$def_file is not a layout of the tree, global route or final stage"
}

# Figures from the stage's logs
proc last_match { file pattern } {
  if { ![file readable $file] } {
    give_up "$file cannot be read"
  }
  set channel [open $file]
  set found {}
  while { [gets $channel line] >= 0 } {
    set groups [regexp -inline -- $pattern $line]
    if { [llength $groups] } {
      set found [lrange $groups 1 end]
    }
  }
  close $channel
  return $found
}

set overflow "none before global routing"
set routed_length ""
if { $stage ne "tree" } {
  set grt_log $log_dir/5_1_grt.log
  set edges [last_match $grt_log {GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks}]
  set plain [last_match $grt_log {GRT-9038\] Overflow: ([0-9]+) tracks on ([0-9]+) gcell edges}]
  if { [llength $edges] } {
    set overflow "[lindex $edges 1] tracks on [lindex $edges 0] gcell edges"
  } elseif { [llength $plain] } {
    set overflow "[lindex $plain 0] tracks on [lindex $plain 1] gcell edges"
  } else {
    give_up "no final overflow found in $grt_log"
  }
  set length [last_match $grt_log {GRT-0018\] Total wirelength: ([0-9.]+) um}]
  if { ![llength $length] } {
    give_up "no wire length found in $grt_log"
  }
  set routed_length "global route [lindex $length 0] um"
}
if { $stage eq "final" } {
  set route_log $log_dir/5_2_route.log
  set length [last_match $route_log {^Total wire length = ([0-9.]+) um}]
  if { ![llength $length] } {
    give_up "no wire length found in $route_log"
  }
  set routed_length "detailed route [lindex $length 0] um"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard-cell area, counted as checks/area_targets.tcl counts it
set hold_pattern {^hold[0-9]+$}
set left_out_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cells 0
set cell_area 0.0
set holds {}
set buffer_area {}
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in $left_out_types } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [regexp $hold_pattern [$inst getName]] } {
    lappend holds $inst
    dict set buffer_area $inst $area
    set hold_area [expr { $hold_area + $area }]
  }
}
if { $cells == 0 } {
  give_up "$def_file holds no standard cell"
}

# Half-perimeter wire length of every signal net
set half_perimeter 0.0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if { $ok } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if { $ok } {
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] > 1 } {
    set half_perimeter [expr { $half_perimeter + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  }
}
set half_perimeter [expr { $half_perimeter / $dbu }]

# Netlist walks
proc is_hold { inst } {
  return [regexp $::hold_pattern [$inst getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The input port, or the driving pin, behind a net through buffers and inverters
proc source_of { net } {
  for { set depth 0 } { $depth < 256 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return {none}
    }
    set inst [$driver getInst]
    if { ![is_repeater $inst] } {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none}
}

proc is_register { inst } {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# The scan multiplexer of a flop without a scan twin takes its scan input on A2
# and is switched by A1 from the scan_en tree
proc is_scan_input { iterm } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if { [string match SDFH* $master] && $pin eq "SI" } {
    return 1
  }
  if { [regexp {^AOI?22x} $master] && $pin eq "A2" } {
    return [expr { [source_of [[$inst findITerm A1] getNet]] eq {port scan_en} }]
  }
  return 0
}

# The register that captures through a scan input
proc capture_register { iterm } {
  set inst [$iterm getInst]
  if { [is_register $inst] } {
    return $inst
  }
  set net [[output_of $inst] getNet]
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    set next NULL
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        set load_inst [$load getInst]
        if { [is_register $load_inst] } {
          return $load_inst
        }
        if { [is_repeater $load_inst] } {
          set next [[output_of $load_inst] getNet]
        }
      }
    }
    set net $next
  }
  return NULL
}

# Hold chains: a chain starts at a hold buffer whose input is not driven by another
set classes {scan macro port other}
set class_names {scan "scan input" macro "macro input" port "port register" other other}
foreach class $classes {
  dict set buffer_count $class 0
  dict set chain_count $class 0
  dict set class_area $class 0.0
}
set same_leaf 0
set other_leaf 0
foreach inst $holds {
  set input_net [[$inst findITerm A] getNet]
  set driver [driver_of $input_net]
  if { $driver ne "NULL" && [is_hold [$driver getInst]] } {
    continue
  }

  # Forward through the chain's own buffers to the pins where it ends
  set members 1
  set area [dict get $buffer_area $inst]
  set ends {}
  set nets [list [[output_of $inst] getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      if { [is_hold [$load getInst]] } {
        incr members
        set area [expr { $area + [dict get $buffer_area [$load getInst]] }]
        lappend nets [[output_of [$load getInst]] getNet]
      } else {
        lappend ends $load
      }
    }
  }

  set source [source_of $input_net]
  set class other
  set scan_end ""
  foreach end $ends {
    if { [is_scan_input $end] } {
      set class scan
      set scan_end $end
      break
    }
  }
  if { $class eq "other" } {
    foreach end $ends {
      if { [[[$end getInst] getMaster] isBlock] } {
        set class macro
        break
      }
    }
  }
  if { $class eq "other" && [lindex $source 0] eq "port" } {
    set class port
  }
  dict incr buffer_count $class $members
  dict incr chain_count $class
  dict set class_area $class [expr { [dict get $class_area $class] + $area }]

  # Whether a scan step's two registers hang on one leaf of the tree
  if { $class eq "scan" && [lindex $source 0] eq "pin" } {
    set launch [[lindex $source 1] getInst]
    set capture [capture_register $scan_end]
    if { [is_register $launch] && $capture ne "NULL" } {
      if { [[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet] } {
        incr same_leaf
      } else {
        incr other_leaf
      }
    }
  }
}

# Report
set hold_share [expr { 100.0 * $hold_area / $cell_area }]
puts "hold report of $def_file ($stage)"
puts [format "%-16s %8s %8s %9s" "chain ends at" buffers chains "% of area"]
foreach class $classes {
  set count [dict get $buffer_count $class]
  set share [expr { 100.0 * [dict get $class_area $class] / $cell_area }]
  puts [format "%-16s %8d %8d %9.2f" [dict get $class_names $class] $count [dict get $chain_count $class] $share]
}
puts [format "%-16s %8d %8d %9.2f" total [llength $holds] [::tcl::mathop::+ {*}[dict values $chain_count]] $hold_share]
puts "scan steps with hold chains: $same_leaf within one leaf, $other_leaf from leaf to leaf"
puts [format "hold buffers: %d, %.0f um2, %.2f %% of %.0f um2 of standard cells" \
  [llength $holds] $hold_area $hold_share $cell_area]
puts "standard cells: $cells"
puts [format "wire length: %.0f um half-perimeter%s" $half_perimeter \
  [expr { $routed_length eq "" ? "" : ", $routed_length" }]]
puts "global route overflow: $overflow"
exit 0
