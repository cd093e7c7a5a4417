source flow/session.tcl
source flow/eco_modes.tcl
load_stage 5_route electrical
set ::clock_tree_built 1
read_mode func
set out_dir [stage_dir 5_route]

set start_masters [cell_masters]

# GLOBAL ROUTER STATE
# A cell swap tells the global router that the cell's nets changed, and in a session without its
# state that stopped the tool (signal 11 in GlobalRouter::addDirtyNet). The routes are found again
# first.
global_route
global_route -start_incremental

# PARASITICS OF THE ROUTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# CLOCK TAILS
# The last clock cells in front of the core clock's earliest and latest registers take another
# flavour (flow/eco_modes.tcl, trim_clock_tails), before the data swaps below.
trim_clock_tails clk
report_worst_slack -max
report_worst_slack -min

# SETUP BY THRESHOLD SWAPS
# The three flavours of a cell share footprint and pins, so a swap moves nothing and keeps every wire.
# The swap list carries masters only, so pin swaps are left out. The repair's last pass still sizes
# cells (the kit's Liberty gives no footprints to match): any change that is not another flavour of
# the same cell is taken back here, before the list is written (flow/eco_modes.tcl, swap_cell).
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_pin_swap -setup_margin 5 -repair_tns 100
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    error "ECO: the setup repair added $name"
  }
  set base [dict get $start_masters $name]
  set master [[$inst getMaster] getName]
  if {$master ne $base && ([vt_rank $master] eq "" || [vt_master_name $base [vt_rank $master]] ne $master)} {
    $inst swapMaster [[ord::get_db] findMaster $base]
    incr resized
  }
}
puts "ECO: $resized cells that the setup repair sized taken back"
report_worst_slack -max

# SETUP BY USEFUL SKEW
# Where setup is still missed, the clock cell in front of the capturing register goes one flavour
# slower (flow/eco_modes.tcl, useful_skew_swaps), while clk's registers keep within 50 ps of one
# another at SS, 10 ps inside the project's skew limit.
useful_skew_swaps clk 50.0
report_worst_slack -max
report_worst_slack -min

# HOLD BY THRESHOLD SWAPS
source flow/hold_swaps.tcl
proc setup_ok_here {pin slack_ps} {
  expr {[get_property $pin slack_max] >= $slack_ps}
}
hold_swaps setup_ok_here

# REPORTS AFTER THE ECO
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# SWAP LIST
# In this session a swap also drops the detailed wires of the cell's nets (the global router marks
# them for rerouting), which left 122 nets open. The swaps are therefore written out here, judged in
# shift mode by flow/eco_shift.tcl and made in a session of their own by flow/eco_apply.tcl, on the
# routed database as it was.
set count [write_swap_list $out_dir/eco_func_swaps.txt $start_masters]
puts "ECO: $count cells to swap"

# FUNCTIONAL SETUP SLACK AT EVERY CELL OUTPUT
# The shift-mode hold swaps (flow/eco_shift.tcl) are chosen in shift mode, and take a cell only where
# its output keeps setup slack in this mode. That session times this mode again only after them.
set handle [open $out_dir/eco_func_slack.txt w]
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  puts $handle "[get_full_name $pin] [get_property $pin slack_max]"
}
close $handle
