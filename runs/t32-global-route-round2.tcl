# Trial t32 (not part of the flow): the global-route stage of flow/global_route.tcl as at 0d62dac,
# with its reports written to $FLOW_BUILD/t32, no database saved, and a second round of incremental
# repair after the first reroute: start_incremental, estimate on the rerouted guides, setup repair,
# slew repair, legalisation, end_incremental, reports.
# Run from the checkout after `make global-route THREADS=12` (which saves the shift-held tree database):
#   make run-tcl SCRIPT=runs/t32-global-route-round2.tcl THREADS=12
source flow/session.tcl
# The tree's database after hold repair in shift mode (flow/shift_hold.tcl).
load_stage 4_cts shift_held
set ::clock_tree_built 1
read_mode func
set out_dir [file join $::env(FLOW_BUILD) t32]
file mkdir $out_dir

source flow/scan_out_gate.tcl
gate_scan_outputs $::env(SCAN_CHAINS) AND2x2_ASAP7_75t_L
buffer_scan_inputs $::env(SCAN_CHAINS) $port_buffer_cell
detailed_placement
global_connect

# GLOBAL ROUTING
# The reserved M7 tracks are routing obstructions from the floorplan on, so both routers keep off them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $out_dir/global_worst.rpt

# REPAIR AT GLOBAL ROUTE
# The repaired nets are rerouted incrementally, so every net keeps its guides for the detailed router.
global_route -start_incremental
# Both modes hold test_mode and scan_en constant, and repair leaves a constant net alone, so the
# placement's buffer trees on them were never repaired after the clock tree and hold buffers moved
# their loads: sign-off found 0.49 ns of slew at the clock muxes' select and up to 0.39 ns at scan
# enables in bank 2 (run r19). The case analysis is lifted while repair_design runs.
# With a 10% slew margin here, the extracted wires still had 6 nets over the electrical ECO's 5%
# (run r21), and their 7 buffers cost a full detailed route. With 20%, 3 nets were still over
# (run r26): two select nets of 70 and 85 loads read 252 and 246 ps on the global-route estimate
# and over 304 ps on the extracted wires (about 21% more), so the margin is now 30%.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 30
read_mode func
repair_timing -setup -repair_tns 100
add_memory_hold_margin
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
# The third net of run r26 had been repaired: setup repair then removed one of its three buffers
# and joined its loads (23 to 36 loads, 314 ps). Slew is therefore repaired once more after the
# timing repairs, with the same margin.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 30
read_mode func
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
global_connect
check_supplies

# REPORTS AT GLOBAL ROUTE
estimate_parasitics -global_routing
check_constrained func
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $out_dir/repaired_worst.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out_dir/repaired_hold.rpt
# Slew, capacitance and fanout with the test nets free, as sign-off's electrical item reads them.
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/repaired_electrical.rpt
read_mode func


# TRIAL t32: second incremental round after the reroute
puts "T32 after first reroute:"
report_worst_slack -max
global_route -start_incremental
estimate_parasitics -global_routing
puts "T32 after start_incremental + estimate:"
report_worst_slack -max
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out_dir/round2_before.rpt
repair_timing -setup -repair_tns 100
puts "T32 after second setup repair:"
report_worst_slack -max
report_worst_slack -min
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 30
read_mode func
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_round2.rpt
global_connect
estimate_parasitics -global_routing
puts "T32 after second reroute:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $out_dir/round2_worst.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out_dir/round2_hold.rpt
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/round2_electrical.rpt
read_mode func
puts "T32 done"

