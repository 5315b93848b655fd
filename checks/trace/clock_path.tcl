# Clock arrivals at SS on a routed layout (sinks, tree cells, latest sink's path): CHECK_DEF=6_final.def CHECK_SPEF=6_final.spef CHECK_SDC=cerredo_cfr_func.sdc TRACE_CLOCKS="clk_dac clk_core clk_reg" openroad -no_splash -exit -threads 2 clock_path.tcl

set platform /opt/orfs/flow/platforms/asap7
set libraries $platform/lib/NLDM
set clocks_to_trace [expr { [info exists ::env(TRACE_CLOCKS)] ? $::env(TRACE_CLOCKS) : "clk_dac clk_core clk_reg" }]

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
  foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                  SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $libraries/asap7sc7p5t_[format $family $vt]
  }
}
read_liberty $libraries/fakeram_256x64.lib
read_liberty $libraries/fakeregfile_64x64.lib
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
unset_timing_derate

proc late_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $path eq "NULL" } {
    return ""
  }
  return [expr { [$path arrival] * 1e12 }]
}

proc slew_of { pin } {
  return [expr { [get_property $pin slew_max_rise] }]
}

# Routed wire length of a net, from its DEF wire's path segments
proc wire_um { net } {
  if { [catch { wire_length $net } length] } {
    return -1.0
  }
  return $length
}

proc wire_length { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous ""
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT } {
      set previous ""
    } elseif { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      set point [$decoder getPoint]
      if { $previous ne "" } {
        set length [expr { $length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1]) }]
      }
      set previous $point
    }
  }
  return [expr { $length / double($::dbu) }]
}

proc location { inst } {
  lassign [$inst getLocation] x y
  return [format "(%.2f, %.2f)" [expr { $x / double($::dbu) }] [expr { $y / double($::dbu) }]]
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

foreach clock_name $clocks_to_trace {
  set clock [get_clocks $clock_name]
  puts "\n== $clock_name"

  # Sinks of this clock
  set sinks {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    lappend sinks $pin
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set pin_clocks [get_property $pin clocks]
        if { [llength $pin_clocks] && [lsearch -exact [lmap item $pin_clocks { get_name $item }] $clock_name] >= 0 } {
          lappend sinks $pin
        }
      }
    }
  }
  set values {}
  set latest ""
  set latest_value -1e9
  set per_leaf {}
  foreach pin $sinks {
    set value [late_arrival $pin]
    if { $value eq "" } {
      continue
    }
    lappend values $value
    if { $value > $latest_value } {
      set latest_value $value
      set latest $pin
    }
    set leaf_net [[sta::sta_to_db_pin $pin] getNet]
    set leaf [[driver_iterm $leaf_net] getInst]
    dict lappend per_leaf [$leaf getName] $value
  }
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  puts [format "sinks %d, late arrival %.1f to %.1f ps, mean %.1f ps, latest %s" [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [get_full_name $latest]]

  # Latest sink's path back to the port
  puts "path of the latest sink (input pin arrival, output slew, net wire):"
  set iterm [sta::sta_to_db_pin $latest]
  set steps {}
  while { 1 } {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $pin_name]
    lappend steps [format "  %-44s %-22s %-18s in %6.1f ps, slew %5.1f ps; net %s %.1f um, %d pins" \
      $pin_name [[$inst getMaster] getName] [location $inst] [late_arrival $pin] [slew_of $pin] \
      [$net getName] [wire_um $net] [llength [$net getITerms]]]
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      lappend steps [format "  port %s, net %s %.1f um" $clock_name [$net getName] [wire_um $net]]
      break
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$driver_inst findITerm CLK]
    } else {
      set iterm [$driver_inst findITerm A]
    }
  }
  foreach step [lreverse $steps] {
    puts $step
  }

  # Every cell of the tree, by name
  if { $clock_name ne "clk_core" } {
    puts "tree cells: name, master, location, input arrival and slew, output net wire and pins"
    set cells {}
    set nets [list [$block findNet $clock_name]]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        set term [[$load getMTerm] getName]
        if { ([regexp {^(BUF|INV|CKINV|HB)} $master] && $term eq "A") || ([string match ICG* $master] && $term eq "CLK") } {
          set out_net [[$inst findITerm [expr { $term eq "A" ? "Y" : "GCLK" }]] getNet]
          set pin [get_pins [$inst getName]/$term]
          lappend cells [format "  %-36s %-20s %-18s in %6.1f ps, slew %5.1f ps; drives %s %.1f um, %d pins" \
            [$inst getName] $master [location $inst] [late_arrival $pin] [slew_of $pin] [$out_net getName] \
            [wire_um $out_net] [llength [$out_net getITerms]]]
          lappend nets $out_net
        }
      }
    }
    foreach line [lsort $cells] {
      puts $line
    }
  }

  # Leaves, latest first
  if { $clock_name ne "clk_core" } {
    puts "leaves: name, master, location, input arrival, sinks, sink arrival range"
    set rows {}
    dict for {leaf arrivals} $per_leaf {
      set inst [$block findInst $leaf]
      set input [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]
      lappend rows [list $leaf [[$inst getMaster] getName] [location $inst] [late_arrival [get_pins $leaf/$input]] \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [wire_um [[$inst findITerm [expr { $input eq "A" ? "Y" : "GCLK" }]] getNet]]]
    }
    foreach row [lsort -real -decreasing -index 6 $rows] {
      lassign $row leaf master place input count low high wire
      puts [format "  %-36s %-20s %-18s in %6.1f, %3d sinks %6.1f to %6.1f ps, leaf net %.1f um" \
        $leaf $master $place $input $count $low $high $wire]
    }
  }
}
