source flow/session.tcl
source flow/eco_modes.tcl
read_db $build_dir/5_route/electrical.odb
set block [ord::get_db_block]
set out_dir [stage_dir 5_route]

# SWAPS
set count [apply_swap_list $out_dir/eco_swaps.txt]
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
