source flow/session.tcl
load_stage 5_route
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]
set out_dir [stage_dir 5_route]

# CELLS BEFORE THE ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# GLOBAL ROUTER STATE
# Repair edits nets through the global router's callbacks, which need its routes in this session.
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route
global_route -start_incremental

# PARASITICS OF THE ROUTED WIRES
# Repair reads the extracted wires. With global-route parasitics it stopped on a net whose routes on
# the routed database reached 3 of its 4 pins (RSZ-0074), and Steiner estimates put bank 2's
# scan-enable branch under the limit that sign-off found it over.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/electrical_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/electrical_before.spef
}

# SLEW ON THE TEST NETS
# Both modes hold test_mode and scan_en constant, and repair leaves a constant net alone, so the
# placement's buffer trees on them were never repaired after the clock tree and hold buffers moved
# their loads: sign-off found 0.49 ns of slew at the clock muxes' select and 0.37 ns at scan enables
# in bank 2 (run r19). Global routing's repair now frees them too (flow/global_route.tcl), so this
# stage is the last pass on extracted wires. The case analysis is lifted while repair runs, with a
# 5% slew margin for the difference between this extraction and sign-off's, so that a net just under
# the limit does not bring the whole design back to the router.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 5
read_mode func

# SETUP AND HOLD ON THE EXTRACTED WIRES
# The threshold swaps after routing (flow/eco.tcl) keep each cell's size and wires. In run r33 they
# left a bank's merge register 1.2 ps short of setup at SS, and a scan input's path (the port, then a
# hold buffer already of the slowest flavour) 2.9 ps short of hold at FF, which no swap can lengthen.
# Cells are therefore sized here for setup, with the swaps' 5 ps margin doubled, and hold buffers
# added with the flow's 10 ps margin; any change sends every net back to the router below. Buffering,
# buffer removal, cloning and pin swaps are left out of the setup repair, since they would change
# nets whose extracted wires the repair goes on reading.
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning
add_memory_hold_margin
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
read_mode func
report_worst_slack -max
report_worst_slack -min

# NEW AND RESIZED CELLS PLACED
# Every other cell is locked, so that legalization moves only what the repair added or resized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES OF THE CHANGED NETS
set changed_cells 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "electrical ECO: $changed_cells cells added, resized or moved; [dict size $changed_nets] nets to route again"
global_route -end_incremental

# HAND-OVER TO THE ROUTING SESSION
# The detailed router peaks at about 41 GB on this design (run r19), and with the extracted
# parasitics of both corners still loaded, the session was stopped for lack of memory three minutes
# into routing. Routing therefore runs in a session of its own (flow/eco_electrical_route.tcl),
# which reads this database with its guides and the count of changed cells.
set count_file [open $out_dir/electrical_changes.txt w]
puts $count_file $changed_cells
close $count_file
save_stage 5_route electrical_placed
