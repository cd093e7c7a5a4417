source flow/session.tcl
load_stage 3_place global
read_mode func
set out_dir [stage_dir 3_place]

# CLOCK GATES CLONED BY PLACE
source flow/clone_gates.tcl
# A clone of bank 7's result gate drove 9 flops over 53 fF with 230 ps of slew (run r13), so a group
# also spans at most 30 um, width plus height.
clone_clock_gates 16 30
detailed_placement
global_connect
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Each tied pin gets its own tie cell first. With the ties made after the repair below, check_setup
# found the 129 tied pins unconstrained (the cause was not traced further); made first, it is clean.
repair_tie_fanout -separation 0 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 0 [get_lib_pins */$tie_high_cell/H]
estimate_parasitics -placement
# Functional mode holds scan_en constant, and repair leaves a constant net alone, so its port buffer
# drove all 19,852 scan enables. The case analysis is lifted while repair builds its buffer tree,
# and the mode's constraints are read again after it.
unset_case_analysis [get_ports scan_en]
repair_design
read_mode func
estimate_parasitics -placement

# SETUP REPAIR AT THE SLOW CORNER
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# REPORTS AT PLACEMENT
estimate_parasitics -placement
check_constrained func
report_design_area
report_worst_slack -max
report_tns
tee -file $out_dir/cell_usage.rpt -quiet report_cell_usage
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out_dir/worst_paths.rpt

save_stage 3_place
write_def $out_dir/$design.def
