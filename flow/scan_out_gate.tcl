# SCAN OUTPUTS GATED BY THE SCAN ENABLE
# The interface note (Ports) has scan_out read 0 in functional operation. After stitching, each port
# carried its chain's last flop, and the bench on the final netlist failed on it. An AND2 with scan_en
# now sits between the chain's last flop and the port buffer, so scan_out reads 0 while scan_en is 0
# and follows the chain in shift mode.
proc gate_scan_outputs {chains and_cell} {
  set block [ord::get_db_block]
  set and_master [[ord::get_db] findMaster $and_cell]
  set enable_net [[$block findBTerm scan_en] getNet]
  if {$and_master eq "NULL" || $enable_net eq "NULL"} {
    error "scan-out gating: no $and_cell or no scan_en net"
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
