source flow/session.tcl
load_stage 4_cts
set ::clock_tree_built 1
set out_dir [stage_dir 4_cts]

# HOLD IN SHIFT MODE
# The other stages read the functional constraints, where scan_en is held at 0, so the scan paths
# (a flop's output to the next flop's scan input), the resets and the ports timed against scan_clk
# get no hold repair there. They are repaired here against the shift constraints, where setup has
# the tester's 10 ns and hold buffers cost nothing but area. The functional repair at global route
# follows on this database.
read_mode shift
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $out_dir/shift_hold_before.rpt
add_memory_hold_margin
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
detailed_placement
report_worst_slack -min
report_worst_slack -max
report_tns -min
report_design_area
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $out_dir/shift_hold_after.rpt

save_stage 4_cts shift_held
