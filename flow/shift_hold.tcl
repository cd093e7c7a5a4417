source flow/session.tcl
load_stage 4_cts
set ::clock_tree_built 1
set out_dir [stage_dir 4_cts]

# HOLD IN SHIFT MODE
# The other stages read the functional constraints, so paths that only shift mode times get no hold
# repair there: chains that cross between the register port's tree and the core's, the resets, and
# the ports timed against scan_clk. Setup has the tester's 10 ns here, so hold buffers cost only area.
read_mode shift
# With scan_en held at 1, OpenSTA passes no rising edge through the kit's clock gates (their SE), which
# left 17,900 of 19,709 flops without scan_clk. Here scan_en is left free instead, and its paths are
# not timed, since sign-off holds it constant in this mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $out_dir/shift_hold_before.rpt
add_memory_hold_margin
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
report_worst_slack -min
report_worst_slack -max
report_tns -min
report_design_area
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $out_dir/shift_hold_after.rpt

save_stage 4_cts shift_held
