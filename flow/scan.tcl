# Flops whose names match these patterns are the first stage of a synchronizer, and no chain may end on one.
set synchronizer_first_stages {*first_stage* *release_stages?0?* *assert_stages?0?*}

# SCAN FLOP SWAP
# scan_replace fails on this kit, so every DFFHQN flop is rebuilt as the SDFH flop of the same
# size and threshold, keeping its name and nets. The reset synchronizers use DFFASRHQN, which has
# no scan twin and stays out of the chains.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size threshold]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$threshold]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan flops: $swapped"
}

# SCAN STITCHING
# After global placement the scan flops are cut into vertical stripes of equal count, one chain
# per stripe from west to east. Each chain climbs the west half of its stripe and comes back down
# the east half, so it starts and ends near the scan pins on the south edge. SDFH has only QN, so
# every chain inverts at each flop.
proc stitch_scan_chains {chain_count chain_file} {
  global synchronizer_first_stages
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set base [expr {$total / $chain_count}]
  set extra [expr {$total % $chain_count}]

  set handle [open $chain_file w]
  puts $handle "# chain position instance (QN to SI, inverting)"
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set stripe [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {($length + 1) / 2}]
    set climb [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set descend [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order [concat $climb $descend]

    # A synchronizer's first stage never ends a chain: swap it with the flop before it.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [is_first_stage [[lindex $order $last 0] getName]]} {
      set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
      incr last -1
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set position 0
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
        [$inst findITerm QN] connect $previous
      }
      puts $handle "$chain $position [$inst getName]"
      incr position
    }
    connect_scan_out $block $chain $previous [lindex $order end 0]
  }
  close $handle
  puts "scan chains: $chain_count, $total flops, lengths $base to [expr {$base + ($extra > 0)}]"
}

proc is_first_stage {name} {
  global synchronizer_first_stages
  set name [string map {\\ ""} $name]
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The RTL ties scan_out low. A buffer driving the port is kept as the port buffer and moved to the
# chain's last QN; a tie cell driving it is cut off and replaced by a new buffer beside that flop.
proc connect_scan_out {block chain net last_inst} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
    return
  }
  if {$driver ne ""} {
    $driver disconnect
  }
  set buffer_master [[ord::get_db] findMaster $::port_buffer_cell]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$last_inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $port_net
  [$buffer findITerm A] connect $net
}

# SCAN RESTITCHING ALONG THE CLOCK TREE
# Chain neighbours on different clock leaves missed hold after the tree, since the derates beyond
# their common point and the repair margin outweigh a flop's clock-to-output, and they took most of
# the hold buffers (run r14). After the tree the chains are stitched again in the order of a
# depth-first walk of each tree, so that neighbours share a leaf or hang on the same parent. Siblings
# are taken nearest first and a leaf's flops by a short path, which also keeps the links short.
set scan_clock_roots {u_core_clock_mux.u_cell u_register_clock_mux.u_cell}

# Scan flops on a clock net, and the nets below its buffers, inverters and clock gates
proc clock_net_children {net} {
  set flops {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set below NULL
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set below [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set below [[$inst findITerm GCLK] getNet]
    }
    if {$below ne "NULL"} {
      lappend nets $below
    }
  }
  return [list $flops $nets]
}

# Flop count and location sums below a clock net, kept per net for the walk
proc scan_subtree_sums {net} {
  global scan_subtree
  if {[info exists scan_subtree($net)]} {
    return $scan_subtree($net)
  }
  set scan_subtree($net) {0 0 0}
  lassign [clock_net_children $net] flops nets
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr count
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  foreach child $nets {
    lassign [scan_subtree_sums $child] child_count child_x child_y
    incr count $child_count
    set sum_x [expr {$sum_x + $child_x}]
    set sum_y [expr {$sum_y + $child_y}]
  }
  set scan_subtree($net) [list $count $sum_x $sum_y]
  return $scan_subtree($net)
}

proc nearest_item {items x y} {
  set best 0
  set best_distance 1e18
  set index 0
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return $best
}

# Appends {inst x y} of every scan flop below net to the walk, from the pen's position onwards
proc scan_tree_walk {net pen_name walk_name} {
  global scan_subtree
  upvar 1 $pen_name pen $walk_name walk
  lassign [clock_net_children $net] flops nets
  set items {}
  if {[llength $flops]} {
    set leaf {}
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      lappend leaf [list $flop $x $y]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $leaf]
    lappend items [list leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  foreach child $nets {
    lassign $scan_subtree($child) count sum_x sum_y
    if {$count} {
      lappend items [list $child [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }

  while {[llength $items]} {
    set index [nearest_item $items {*}$pen]
    set item [lindex $items $index]
    set items [lreplace $items $index $index]
    if {[lindex $item 0] ne "leaf"} {
      scan_tree_walk [lindex $item 0] pen walk
      continue
    }
    while {[llength $leaf]} {
      set index [nearest_item $leaf {*}$pen]
      set entry [lindex $leaf $index]
      set leaf [lreplace $leaf $index $index]
      lappend walk $entry
      set pen [lrange $entry 1 2]
    }
  }
}

proc port_centre {block name} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    error "$name has no pin"
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A net that drives nothing any more is destroyed, and so is a buffer whose output it was, back
# along its input as far as the nets stay without other loads.
proc remove_unloaded_buffers {block net_names} {
  set removed 0
  foreach name $net_names {
    set net [$block findNet $name]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        break
      }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads} {
        break
      }
      if {$driver eq ""} {
        odb::dbNet_destroy $net
        break
      }
      set master [[$driver getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  return $removed
}

proc restitch_scan_chains {chain_count chain_file} {
  global scan_clock_roots scan_subtree
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Tree walk
  # The walk starts at the scan pins, so the first chain begins near them.
  set pins {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set pins $chain in [port_centre $block "scan_in\[$chain\]"]
    dict set pins $chain out [port_centre $block "scan_out\[$chain\]"]
  }
  set pen [dict get $pins 0 in]
  set walk {}
  array unset scan_subtree
  foreach root $scan_clock_roots {
    set root_inst [$block findInst $root]
    if {$root_inst eq "NULL"} {
      error "restitch: no clock root $root"
    }
    set root_net [[$root_inst findITerm Y] getNet]
    scan_subtree_sums $root_net
    scan_tree_walk $root_net pen walk
  }

  # Every scan flop exactly once
  set flop_count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flop_count
      set found([$inst getName]) 0
    }
  }
  foreach entry $walk {
    incr found([[lindex $entry 0] getName])
  }
  set missing {}
  set twice {}
  foreach name [array names found] {
    if {$found($name) == 0} {
      lappend missing $name
    } elseif {$found($name) > 1} {
      lappend twice $name
    }
  }
  if {[llength $missing] || [llength $twice]} {
    error "restitch: [llength $missing] scan flops not below the clock roots ([lrange $missing 0 4]),\
      [llength $twice] reached twice ([lrange $twice 0 4])"
  }

  # Chains cut from the walk
  # A chain runs in the direction that gives the shorter wires to its two pins.
  set base [expr {$flop_count / $chain_count}]
  set extra [expr {$flop_count % $chain_count}]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set order [lrange $walk $start [expr {$start + $length - 1}]]
    incr start $length
    set first [lrange [lindex $order 0] 1 2]
    set last [lrange [lindex $order end] 1 2]
    set in [dict get $pins $chain in]
    set out [dict get $pins $chain out]
    if {[manhattan $in $last] + [manhattan $first $out] < [manhattan $in $first] + [manhattan $last $out]} {
      set order [lreverse $order]
    }
    # A synchronizer's first stage never ends a chain: swap it with the flop before it.
    set last_index [expr {[llength $order] - 1}]
    while {$last_index > 0 && [is_first_stage [[lindex $order $last_index 0] getName]]} {
      set order [lreplace $order [expr {$last_index - 1}] $last_index \
        [lindex $order $last_index] [lindex $order [expr {$last_index - 1}]]]
      incr last_index -1
    }
    lappend chains $order
  }

  # Old scan links cut
  set old_nets {}
  foreach order $chains {
    foreach entry $order {
      set scan_input [[lindex $entry 0] findITerm SI]
      set net [$scan_input getNet]
      if {$net ne "NULL"} {
        dict set old_nets [$net getName] 1
        $scan_input disconnect
      }
    }
  }

  # New scan links
  # The first flop takes the scan input net after the port's buffers, where there are any.
  set handle [open $chain_file w]
  puts $handle "# chain position instance (QN to SI, inverting)"
  set link_length 0
  set port_length 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    for {set depth 0} {$depth < 8} {incr depth} {
      set loads {}
      foreach iterm [$previous getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set buffer [[lindex $loads 0] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set output [[$buffer findITerm Y] getNet]
      if {$output eq "NULL"} {
        break
      }
      set previous $output
    }
    set point [dict get $pins $chain in]
    set position 0
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
        [$inst findITerm QN] connect $previous
      }
      set distance [manhattan $point [lrange $entry 1 2]]
      if {$position == 0} {
        incr port_length $distance
      } else {
        incr link_length $distance
      }
      set point [lrange $entry 1 2]
      puts $handle "$chain $position [$inst getName]"
      incr position
    }

    # The port buffer moves beside the chain's last flop, so that the flop's QN sees a short wire.
    set last_inst [lindex $order end 0]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set input_net [[[$iterm getInst] findITerm A] getNet]
        if {$input_net ne "NULL"} {
          dict set old_nets [$input_net getName] 1
        }
      }
    }
    connect_scan_out $block $chain $previous $last_inst
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setLocation {*}[$last_inst getLocation]
        [$iterm getInst] setPlacementStatus PLACED
      }
    }
    incr port_length [manhattan $point [dict get $pins $chain out]]
  }
  close $handle

  # Buffers left without loads
  set removed [remove_unloaded_buffers $block [dict keys $old_nets]]
  puts [format "scan chains restitched along the clock tree: %d chains, %d flops, lengths %d to %d" \
    $chain_count $flop_count $base [expr {$base + ($extra > 0)}]]
  puts [format "scan links %.0f um between flops and %.0f um to the ports (Manhattan); %d buffers removed" \
    [expr {double($link_length) / $units}] [expr {double($port_length) / $units}] $removed]
}
