source flow/session.tcl
load_stage 5_route electrical
set ::clock_tree_built 1
set out_dir [stage_dir 5_route]
set block [ord::get_db_block]

# HOLD IN SHIFT MODE ON THE ROUTED WIRES
# Shift-mode hold is repaired with buffers after the tree (flow/shift_hold.tcl), on placement
# estimates. Routing moved it: sign-off found one scan input 2.1 ps short at SS in shift mode
# (u_registers.read_data[21] to u_registers.cfg_rdata[16], run r21) while the functional ECO had met
# every functional endpoint. Here the shift constraints alone are read, on the same extracted wires
# as the functional ECO, and short shift paths get threshold swaps like the functional ones.

# GLOBAL ROUTER STATE, as in flow/eco.tcl: a swap in a session without it stopped the tool.
global_route
global_route -start_incremental

# PARASITICS: the functional ECO's extraction of the same database.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/eco.spef
}

# THE FUNCTIONAL ECO'S SWAPS
# Made after the parasitics are read, since a swap here drops its nets' wires.
set handle [open $out_dir/eco_swaps.txt]
set func_lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $func_lines {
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
    error "shift ECO: cannot make $name a $master_name"
  }
}
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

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

# SHIFT CONSTRAINTS
# scan_en is left free and its paths untimed, as in flow/shift_hold.tcl: with it held at 1 OpenSTA
# passes no rising edge through the kit's clock gates.
read_mode shift
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out_dir/eco_shift_before.rpt

# A cell is taken where its output keeps the setup slack asked for in shift mode, and 40 ps in
# functional mode, which this session cannot time after the swap: an SDFHx1 made RVT from LVT here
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

report_worst_slack -min
report_worst_slack -max
report_tns -min
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out_dir/eco_shift_after.rpt

# SWAP LIST: the shift-mode swaps are added to the functional ones for flow/eco_apply.tcl.
set handle [open $out_dir/eco_swaps.txt a]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne $master} {
    puts $handle "$name $master"
    incr count
  }
}
close $handle
puts "shift ECO: $count cells to swap"
