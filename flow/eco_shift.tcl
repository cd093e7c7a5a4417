source flow/session.tcl
source flow/eco_modes.tcl
load_stage 5_route electrical
set ::clock_tree_built 1
set out_dir [stage_dir 5_route]

# HOLD IN SHIFT MODE ON THE ROUTED WIRES
# Shift-mode hold is repaired with buffers after the tree (flow/shift_hold.tcl), on placement
# estimates. Routing moved it: sign-off found one scan input 2.1 ps short at SS in shift mode
# (u_registers.read_data[21] to u_registers.cfg_rdata[16], run r21) while the functional ECO had met
# every functional endpoint. Here short shift paths get threshold swaps like the functional ones, on
# the same extracted wires as the functional ECO, and both modes are then timed again.

# GLOBAL ROUTER STATE, as in flow/eco.tcl: a swap in a session without it stopped the tool.
global_route
global_route -start_incremental

# PARASITICS
# The functional ECO's extraction of the same database, read again at every switch of mode.
set eco_spef [dict create slow $out_dir/eco.spef fast $out_dir/eco.spef]
set base_masters [cell_masters]

# SHIFT MODE BEFORE THE SWAPS
eco_mode shift
eco_summary start

# THE FUNCTIONAL ECO'S SWAPS
set count [apply_swap_list $out_dir/eco_func_swaps.txt]
puts "shift ECO: $count functional swaps made"
eco_summary "functional swaps"
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out_dir/eco_shift_before.rpt
set start_masters [cell_masters]

# FUNCTIONAL SETUP SLACK, written by flow/eco.tcl after its swaps
set func_slack {}
set handle [open $out_dir/eco_func_slack.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> pin_name slack]} {
    error "shift ECO: unreadable slack line: $line"
  }
  dict set func_slack $pin_name $slack
}
close $handle
if {[dict size $func_slack] == 0} {
  error "shift ECO: no functional slack in $out_dir/eco_func_slack.txt"
}

# SHIFT-MODE HOLD SWAPS
# A cell is taken where its output keeps the setup slack asked for in shift mode, and 40 ps in
# functional mode, which is timed again only after all the swaps: an SDFHx1 made RVT from LVT here
# cost its functional path 28.6 ps (u_bank_5.lookup_addr[14] with 28.3 ps at QN, then -0.39 ps at
# sign-off, run r22), more than the 15 ps asked of a launching flop. A pin that the functional ECO
# did not list stops the stage.
source flow/hold_swaps.tcl
proc setup_ok_both_modes {pin slack_ps} {
  global func_slack
  set name [get_full_name $pin]
  if {![dict exists $func_slack $name]} {
    error "shift ECO: no functional slack for $name"
  }
  expr {[dict get $func_slack $name] >= max($slack_ps, 40) && [get_property $pin slack_max] >= $slack_ps}
}
# The margin is 8 ps, against the functional ECO's 3: shift setup has the tester's 10 ns, so only
# the functional slack limits a swap, and this stage's reading of the path that sign-off found short
# is not known to match sign-off's.
hold_swaps setup_ok_both_modes 8

report_tns -min
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out_dir/eco_shift_after.rpt
set count 0
dict for {name master} [cell_masters] {
  if {[dict get $start_masters $name] ne $master} {
    incr count
  }
}
puts "shift ECO: $count shift-mode swaps"
eco_summary "shift swaps"

# BOTH MODES AFTER THE SWAPS
# Each mode is timed again on the same parasitics after the other's swaps, and a swap that harms
# it is undone (flow/eco_modes.tcl). The stage stops where a swap still harms a mode.
eco_check_modes $base_masters

# SWAP LISTS
# The swaps that stand, functional and shift-mode, against the routed database for flow/eco_apply.tcl,
# and those undone here with the path that they harmed.
set count [write_swap_list $out_dir/eco_swaps.txt $base_masters]
puts "shift ECO: $count cells to swap"
set handle [open $out_dir/eco_undone.txt w]
foreach entry $eco_undone {
  lassign $entry name base swapped made mode check endpoint before after
  puts $handle [format "%s %s %s %s %s %s %s %.2f %.2f" $name $base $swapped $made $mode $check $endpoint $before $after]
}
close $handle
puts "shift ECO: [llength $eco_undone] swaps undone or replaced"
