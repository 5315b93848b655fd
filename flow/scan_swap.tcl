# Scan swap: every flop becomes a scan element on scan_en
#
# DFFHQNx1..3 become SDFHx1..3, which have the same drive and only add SE and
# SI. The asynchronous-reset flops of the reset synchronisers have no scan
# twin, so each gets an AO22 in front of D that selects SI while scan_en is
# high. SI stays open here and is joined when the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

proc master_of { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 20 "Library cell $name is missing."
  }
  return $master
}

# Plain flops
set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive] } {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [master_of SDFHx${drive}_ASAP7_75t_L] $name]
  dict for { pin net } $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

# Flops with an asynchronous reset
set muxed 0
set scan_en_low NULL
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "DFFASRHQNx1_ASAP7_75t_L" } {
    continue
  }
  if { $scan_en_low eq "NULL" } {
    set scan_en_low [odb::dbNet_create $block scan_en_low]
    set inverter [odb::dbInst_create $block [master_of INVx2_ASAP7_75t_L] scan_en_inverter]
    [$inverter findITerm A] connect $scan_en
    [$inverter findITerm Y] connect $scan_en_low
  }
  set name [$inst getName]
  set data [$inst findITerm D]
  set functional [$data getNet]
  set mux_out [odb::dbNet_create $block ${name}_scan_d]
  set mux [odb::dbInst_create $block [master_of AO22x1_ASAP7_75t_L] ${name}_scan_mux]
  $data disconnect
  $data connect $mux_out
  [$mux findITerm Y] connect $mux_out
  [$mux findITerm A1] connect $scan_en
  [$mux findITerm B1] connect $scan_en_low
  [$mux findITerm B2] connect $functional
  incr muxed
}

# What is left must be a scan element already
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master] && $master ne "DFFASRHQNx1_ASAP7_75t_L" } {
    utl::error FLW 21 "Flop [$inst getName] ($master) has no scan twin."
  }
}
utl::info FLW 22 "Scan swap: $swapped flops to SDFH, $muxed asynchronous-reset flops behind a scan mux."
