# SCAN OUTPUTS GATED BY THE SCAN ENABLE
# The interface note (Ports) has scan_out read 0 in functional operation. After stitching, each port
# carried its chain's last flop, and the bench on the final netlist failed on it. An AND2 with scan_en
# now sits between the chain's last flop and the port buffer, so scan_out reads 0 while scan_en is 0
# and follows the chain in shift mode.
# The gate's enable input joins the scan-enable net of the nearest scan flop, since the 16 gates on
# the port net itself gave that net 0.68 ns of slew (run r16).
proc nearest_scan_enable {block x y} {
  set best "NULL"
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[$inst findITerm SE] getNet]
    }
  }
  return $best
}

proc gate_scan_outputs {chains and_cell} {
  set block [ord::get_db_block]
  set and_master [[ord::get_db] findMaster $and_cell]
  if {$and_master eq "NULL"} {
    error "scan-out gating: no $and_cell"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "scan-out gating: scan_out\[$chain\] has no port buffer"
    }
    set input [$buffer findITerm A]
    set chain_net [$input getNet]
    set enable_net [nearest_scan_enable $block {*}[$buffer getLocation]]
    if {$enable_net eq "NULL"} {
      error "scan-out gating: no scan flop near scan_out\[$chain\]"
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    $input disconnect
    $input connect $gated_net
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gated_net
    $gate setLocation {*}[$buffer getLocation]
    $gate setPlacementStatus PLACED
  }
  puts "scan-out gating: $chains scan outputs gated by scan_en"
}

# SCAN INPUT PORT BUFFERS
# Repair removed the port buffer of four scan inputs, which then met their first flop directly
# (run r16). Each scan input without a buffer gets one beside its pin.
proc buffer_scan_inputs {chains buffer_cell} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  set added 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set buffered_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered_net
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq ""} {
      error "scan_in\[$chain\] has no pin"
    }
    $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "scan inputs: $added port buffers added"
}
