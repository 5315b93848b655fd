# Hold chains of a layout, one row per chain end with class, clocks and hold at FF: CHECK_DEF=6_final.def CHECK_SPEF=6_final.spef CHECK_SDC=cerredo_cfr_func.sdc CHAINS_OUT=chains.tsv openroad -no_splash -exit -threads 2 hold_chains.tcl

set platform /opt/orfs/flow/platforms/asap7
set libraries $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach vt {LVT SLVT} {
  foreach family {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
                  SEQ_%s_FF_nldm_220123.lib SIMPLE_%s_FF_nldm_211120.lib.gz} {
    read_liberty $libraries/asap7sc7p5t_[format $family $vt]
  }
}
read_liberty $libraries/fakeram_256x64.lib
read_liberty $libraries/fakeregfile_64x64.lib
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

set hold_pattern {^hold[0-9]+$}

proc is_hold { inst } {
  return [regexp $::hold_pattern [$inst getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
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

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival { pin min_max } {
  set vertex [lindex [$pin vertices] 0]
  set worst ""
  foreach rf {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
    if { $path ne "NULL" } {
      set value [expr { [$path arrival] * 1e12 }]
      if { $worst eq "" || ($min_max eq "min" && $value < $worst) || ($min_max eq "max" && $value > $worst) } {
        set worst $value
      }
    }
  }
  return $worst
}

proc clock_arrival { pin min_max } {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if { $path eq "NULL" } {
    return ""
  }
  return [format %.1f [expr { [$path arrival] * 1e12 }]]
}

proc xy { inst } {
  lassign [$inst getLocation] x y
  return [format "%.1f,%.1f" [expr { $x / double($::dbu) }] [expr { $y / double($::dbu) }]]
}

proc fmt { value } {
  if { $value eq "" } {
    return ""
  }
  return [format %.1f $value]
}

set out [open $::env(CHAINS_OUT) w]
puts $out [join {head class members depth source_kind source source_clock_pin launch_clock end end_master capture_clock_pin capture_clock hold_slack chain_in chain_out end_arrival_min capture source_xy end_xy} "\t"]

# Times the whole design once before the walk
report_worst_slack -min -digits 1
set started [clock seconds]
# Chains and classes as checks/hold_report.tcl finds them (scan, then macro, then port, then other)
set chains 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set driver [driver_of $input_net]
  if { $driver ne "NULL" && [is_hold [$driver getInst]] } {
    continue
  }
  incr chains

  # Forward through the chain, keeping each end's depth
  set members 1
  set ends {}
  set nets [list [list [[output_of $inst] getNet] 1]]
  while { [llength $nets] } {
    set nets [lassign $nets item]
    lassign $item net depth
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      if { [is_hold [$load getInst]] } {
        incr members
        lappend nets [list [[output_of [$load getInst]] getNet] [expr { $depth + 1 }]]
      } else {
        lappend ends [list $load $depth]
      }
    }
  }

  set source [source_of $input_net]
  set class other
  foreach item $ends {
    if { [is_scan_input [lindex $item 0]] } {
      set class scan
      break
    }
  }
  if { $class eq "other" } {
    foreach item $ends {
      if { [[[[lindex $item 0] getInst] getMaster] isBlock] } {
        set class macro
        break
      }
    }
  }
  if { $class eq "other" && [lindex $source 0] eq "port" } {
    set class port
  }

  # Launch side
  set source_kind [lindex $source 0]
  set source_xy ""
  set source_name ""
  set source_clock_pin ""
  set launch_clock ""
  if { $source_kind eq "port" } {
    set source_name [lindex $source 1]
  } elseif { $source_kind eq "pin" } {
    set source_iterm [lindex $source 1]
    set source_name [iterm_name $source_iterm]
    set source_inst [$source_iterm getInst]
    set source_xy [xy $source_inst]
    foreach clock_term {CLK clk rclk GCLK} {
      set clock_iterm [$source_inst findITerm $clock_term]
      if { $clock_iterm ne "NULL" } {
        set source_clock_pin "[$source_inst getName]/$clock_term"
        set launch_clock [clock_arrival [get_pins $source_clock_pin] min]
        break
      }
    }
  }
  set head_pin [get_pins "[$inst getName]/A"]
  set chain_in [fmt [arrival $head_pin min]]

  foreach item $ends {
    lassign $item end depth
    set end_name [iterm_name $end]
    set end_pin [get_pins $end_name]
    set capture_pin ""
    set capture_clock ""
    set slack ""
    set capture_name ""
    set path_ends [find_timing_paths -to $end_pin -path_delay min -group_path_count 1]
    if { ![llength $path_ends] } {
      set path_ends [find_timing_paths -through $end_pin -path_delay min -group_path_count 1]
    }
    if { [llength $path_ends] } {
      set path_end [lindex $path_ends 0]
      set slack [fmt [expr { [get_property $path_end slack] }]]
      set capture_name [get_full_name [get_property $path_end endpoint]]
      set clock_pin [get_property $path_end endpoint_clock_pin]
      if { $clock_pin ne "" } {
        set capture_pin [get_full_name $clock_pin]
        set capture_clock [clock_arrival $clock_pin max]
      }
    }
    set driver_inst [[driver_of [$end getNet]] getInst]
    set chain_out [fmt [arrival [get_pins [iterm_name [output_of $driver_inst]]] min]]
    puts $out [join [list [$inst getName] $class $members $depth $source_kind $source_name $source_clock_pin $launch_clock \
      $end_name [[[$end getInst] getMaster] getName] $capture_pin $capture_clock $slack $chain_in $chain_out \
      [fmt [arrival $end_pin min]] $capture_name $source_xy [xy [$end getInst]]] "\t"]
  }
}
close $out
puts "hold chains: $chains, [expr { [clock seconds] - $started }] s"
