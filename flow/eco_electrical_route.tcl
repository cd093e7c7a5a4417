source flow/session.tcl
set out_dir [stage_dir 5_route]

# CHANGED CELLS
# Written by flow/eco_electrical.tcl. Where the repair changed nothing, the wires stand as routed and
# the router is not run.
set count_file [open $out_dir/electrical_changes.txt]
set changed_cells [string trim [read $count_file]]
close $count_file
if {![string is integer -strict $changed_cells]} {
  error "electrical ECO: no count of changed cells in $out_dir/electrical_changes.txt"
}

# The repair's database was written after extraction, which drops the detailed router's patches. With
# no change, the routed database itself is kept: in run r27 the repair's copy went on to the GDS
# without 14 wires and vias, and with 26,846 V1 enclosure and 3,674 corner-spacing markers.
if {$changed_cells > 0} {
  load_stage 5_route electrical_placed
} else {
  load_stage 5_route
}
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]

# DETAILED ROUTING AND FILL
# Routing around the existing wires did not fit this machine: with 19 changed cells the router's
# memory reached 43 GB a fifth of the way through its first pass (run r20), where routing from the
# guides alone stood at 26 GB, and it had stopped before on a collector flop's scan-enable pin far
# from any change (DRT-1231, a pin without access point, whose untouched wire met the pin where pin
# access offers no point). Where the repair changed cells, every signal wire is therefore taken out
# and the nets are routed afresh along their guides, as in the main flow's detailed routing.
if {$changed_cells > 0} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "electrical ECO: wires of $destroyed nets taken out"
  detailed_route -output_drc $out_dir/electrical_drc.rpt -verbose 1
  if {[file size $out_dir/electrical_drc.rpt] > 0} {
    error "electrical ECO: detailed routing left violations, see $out_dir/electrical_drc.rpt"
  }
} else {
  puts "electrical ECO: no cell changed, wires kept as routed"
}
filler_placement $fill_cells
global_connect
check_supplies

# ROUTED NETS KEPT
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 1 \
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "electrical ECO left $unrouted nets without wires"
}

save_stage 5_route electrical

# REPORTS AFTER THE ECO
# Extraction drops the detailed router's patches, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/electrical.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/electrical.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
