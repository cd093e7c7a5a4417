source flow/session.tcl
read_db $build_dir/5_route/electrical.odb
set block [ord::get_db_block]
set out_dir [stage_dir 5_route]

# SWAPS
set handle [open $out_dir/eco_swaps.txt]
set count 0
foreach line [split [read $handle] "\n"] {
  # Read as text, not as a Tcl list, which would drop the backslashes of the database's escaped
  # names (u_bank_0.bank_result_addr\[16\]...) that findInst needs.
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> name master_name]} {
    error "ECO: unreadable swap line: $line"
  }
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "ECO: cannot make $name a $master_name"
  }
  incr count
}
close $handle
puts "ECO: $count cells swapped"

# ROUTED NETS KEPT
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 1 \
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "ECO left $unrouted nets without wires"
}
save_stage 5_route eco
