source flow/session.tcl
load_stage 5_route global
set out_dir [stage_dir 5_route]

# DETAILED ROUTING
# The layers M2 to M7 come from set_routing_layers in load_stage.
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
save_stage 5_route detailed

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this is expected to find nothing.
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
if {![string is integer -strict $antenna_nets] || $antenna_nets > 0} {
  error "antenna check: $antenna_nets"
}

# FILL
filler_placement $fill_cells
global_connect
check_supplies

save_stage 5_route
