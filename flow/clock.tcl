source flow/session.tcl
load_stage 3_place
read_mode func
set out_dir [stage_dir 4_cts]
set block [ord::get_db_block]

# MEMORY CLOCK PINS OFF THE TREE
# The tree builder would put the memories on a macro tree of their own, clocked well ahead of
# the flops. Their clock pins are taken off before the tree and hung on the register tree after it.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend memory_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
# Nearly every register sits behind a clock gate. The builder's own balancing puts the gates on a
# tree of their own and delays the free registers by a guess of the gated subtrees, which left them
# 190 to 450 ps late. Without it the gates, cloned at placement to at most 16 flops each, share the
# leaves of the free registers, and everything behind a gate arrives one gate later. The leaves are
# then balanced by their measured arrival.
# Only the two roots get a tree: each clone drives its 16 flops or fewer itself, since a tree behind
# a clone added two buffer levels and up to 190 ps (trial tree of run r12).
set tree_roots {}
foreach mux {u_core_clock_mux.u_cell u_register_clock_mux.u_cell} {
  set mux_inst [$block findInst $mux]
  if {$mux_inst eq "NULL"} {
    error "no clock mux $mux"
  }
  lappend tree_roots [[[$mux_inst findITerm Y] getNet] getName]
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay -clk_nets $tree_roots

# Each memory clock pin joins the leaf net of the flop nearest to that pin which hangs below its old
# clock net through tree buffers only, so that a memory never lands behind a clock gate. A leaf takes
# one memory at most, since four on one leaf spanned two bank pairs and added 200 ps of wire delay.
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set leaf_roots {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_roots $net]} {
      dict set leaf_roots $net [tree_root $net]
    }
  }
}
set memory_leaves {}
foreach {iterm old_net} $memory_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict get $leaf_roots $net] ne $old_net || $net in $memory_leaves} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "no register leaf below [$old_net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  lappend memory_leaves $best
}
detailed_placement

# TIMING AFTER THE TREE
# The port budgets follow the registers' mean clock arrival, so the constraints are read again now,
# once the tree's wires are estimated. The loads that they set count only after a new estimate.
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
report_clock_skew

# LEAVES BALANCED BY MEASURED ARRIVAL
source flow/balance_leaves.tcl
save_stage 4_cts unbalanced
speed_up_late_leaves u_core_clock_mux.u_cell Y $balance_percentile
set core_target [balance_core_leaves u_core_clock_mux.u_cell Y]
# With LVT tree buffers the latest register read 512.3 ps at SS against the project's 450 ps: 57 ps
# in the RVT AO22x1 core clock mux, about 290 ps in eight H-tree levels of BUFx12 and the rest in the
# port wire, the leaf buffer and two balancing stages (run r28, own clock check with extracted wires).
# The tree's own buffers and both muxes are therefore made SLVT, once the memories' pins have been
# lifted and the leaves balanced on the LVT tree. On run r28's routed wires this swap (1,270 buffers)
# moved the core clock's leaves from 457.0-512.3 to 377.8-428.5 ps at SS and scan_clk's latest
# register from 610.1 to 532.8 ps. Swapped before the memories' pins were lifted (trial tree r30a),
# the faster levels needed up to three lifts per pin, which put two memory pins and 160 um of wire on
# one level-3 net, and 2,615 leaves spread to 405-591 ps. After the swap the leaves lie within 30 ps
# of one another on the estimate, so no stage is added: the target becomes the percentile of the new
# arrivals, the existing stages are sized to it below, and the register clock's leaves are balanced
# to it. Balanced again with stages, the core leaves took 1,500 more stages in one pass, each later
# than the target by its own delay (trial tree r30b).
set slvt_stages [swap_tree_to_slvt {u_core_clock_mux.u_cell u_register_clock_mux.u_cell}]
puts "clock tree: $slvt_stages tree buffers and 2 clock muxes swapped to SLVT"
estimate_parasitics -placement
set core_target [leaf_target u_core_clock_mux.u_cell Y]
# In shift mode scan_clk drives both trees and the chains run from register-port flops into core
# flops, which missed hold by 350 ps with the register tree 300 ps ahead (run r16). The register
# clock's leaves are therefore brought to the core clock's target too.
balance_core_leaves u_register_clock_mux.u_cell Y $core_target
# The stages are sized after every stage is in: a buffer inserted after a size change stopped the
# next estimate with EST-0104.
# A size change is timed on the wires estimated before it, so the sizes are chosen a second time on
# a fresh estimate (one leaf read 11 ps later after a fresh estimate than during the first pass, run r25).
foreach pass {1 2} {
  tune_balance_stages u_core_clock_mux.u_cell Y $core_target
  tune_balance_stages u_register_clock_mux.u_cell Y $core_target
  estimate_parasitics -placement
}
detailed_placement
save_stage 4_cts tree

# SCAN CHAINS ALONG THE TREE
# Chain neighbours on different leaves missed hold by the derates beyond their common point, and were
# most of the 13,189 hold buffers (run r25). The chains are stitched again in the order of a walk of
# the tree, so that neighbours share a leaf or a near branch.
source flow/scan.tcl
restitch_scan_chains $::env(SCAN_CHAINS) $out_dir/scan_chains.txt

# The constraints are read again, since the registers' mean arrival has moved.
read_mode func
estimate_parasitics -placement
report_clock_skew
report_clock_latency
repair_timing -setup -repair_tns 100
# The default budget of buffers (20% of the instances) ran out at 12,932 with the memories' write
# inputs still 36 ps short (run r13).
add_memory_hold_margin
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS AFTER THE TREE
estimate_parasitics -placement
check_constrained func
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold_paths.rpt

save_stage 4_cts
