source flow/session.tcl
load_stage 5_route electrical_placed
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]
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

# DETAILED ROUTING AND FILL
# On this routed database the router stopped on a scan-enable pin of a collector flop far from any
# change, with or without fill placed first (DRT-1231: the pin has no access point). Its net was
# untouched, so its existing wire met the pin where pin access no longer offers a point. A net
# named so is routed afresh: its wire is taken out and routing runs again, four times at most.
proc destroy_net_wire_of_pin {pin_name} {
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "electrical ECO: no instance $inst_name"
  }
  set net [[$inst findITerm $term_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "electrical ECO: wire of [$net getName] taken out for $pin_name"
}
set max_attempts 4
for {set attempt 1} {$changed_cells > 0} {incr attempt} {
  if {![catch {tee -variable route_log "detailed_route -output_drc $out_dir/electrical_drc.rpt -verbose 1"} message]} {
    break
  }
  if {$attempt == $max_attempts || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error "electrical ECO: detailed routing stopped: $message"
  }
  destroy_net_wire_of_pin $pin_name
}
if {$changed_cells > 0 && [file size $out_dir/electrical_drc.rpt] > 0} {
  error "electrical ECO: detailed routing left violations, see $out_dir/electrical_drc.rpt"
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
