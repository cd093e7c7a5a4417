source flow/session.tcl
load_stage 5_route eco
set ::clock_tree_built 1
read_mode func
set out_dir [stage_dir 6_final]

# DATABASE, DEF AND NETLIST
# They are written ahead of extraction, which drops the detailed router's patches.
save_stage 6_final
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/$design.pg.v

# SCAN CHAINS
# One header line a chain, then its flops from scan_in to scan_out. Each flop passes QN to the next SI,
# so a chain of odd length inverts. The order is the one stitched along the clock tree, not the
# placement's.
set chains {}
set handle [open $build_dir/4_cts/scan_chains.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
    dict lappend chains $chain $name
  }
}
close $handle
set handle [open $out_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set polarity [expr {[llength $flops] % 2 ? "inverting" : "true"}]
  puts $handle "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] length [llength $flops] polarity $polarity"
  foreach name $flops {
    puts $handle $name
  }
}
close $handle

# PARASITICS AND FINAL TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$design.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out_dir/hold_paths.rpt
report_design_area
