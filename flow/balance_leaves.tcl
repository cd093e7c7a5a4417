# LEAF BALANCING BY MEASURED ARRIVAL
# The tree builder balances the free registers against the clock gates' outputs only coarsely. Here the
# arrival of every leaf net of a clock (a net that reaches register or memory clock pins) is read from
# the timer at the slow corner, and each leaf that is early by more than half a stage gets one more
# buffer in front of its register and memory pins, pass by pass, until no leaf is early. The target is
# the 97th percentile of the leaf arrivals. At the 75th the late quarter was left to hold repair, and
# the routed skew was 64.8 ps (run r23). Clock gates' own clock pins are not moved: a gate's enable
# keeps the early clock.

# A BUFx4 stage drove nine flops of a request port with 72 ps of clock slew at TT (run r16).
set balance_stage_cell BUFx8_ASAP7_75t_L
set balance_percentile 0.97
set balance_max_passes 24

# MEMORY CLOCK PINS AHEAD OF THE REGISTERS
# The memories' clock pins have a target of their own, balance_memory_lead ps (at SS) before the
# registers' target (plan, "Clock tree"). On the registers' target, 1,105 of 2,238 memory inputs
# missed hold at FF on the tree's estimate, by up to 24.1 ps, with the memories' 50 ps library hold
# and the derates beyond the common point, while their worst setup slack was 119.8 ps (tree of run
# r26). At SS a stage is about 1.7 times its delay at FF, so 50 ps at SS is about 29 ps at FF. A
# memory pin hangs on the leaf of its nearest flop (flow/clock.tcl), which arrives near the registers'
# target, so the pin is first moved up the tree, one buffer at a time, until it is early enough for
# a stage to bring it to its own target.
set balance_memory_lead 50.0
set balance_macro_pins [dict create]

# Leaf nets below a clock net: followed through buffers, inverters and clock gates.
proc clock_leaf_nets {root_net} {
  set queue [list $root_net]
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend sinks "[$inst getName]/$pin"
        dict set ::balance_macro_pins "[$inst getName]/$pin" 1
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {$pin eq "CLK" && ([string match SDF* $master] || [string match DFF* $master])} {
        lappend sinks "[$inst getName]/$pin"
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list [$net getName] $sinks]
    }
  }
  return $leaves
}

proc leaf_arrival {sinks} {
  set latest 0.0
  foreach sink $sinks {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# A leaf's sinks in groups of one kind: its registers' clock pins, and its memories' clock pins, each
# group with the lead that it keeps before the target.
proc leaf_groups {leaves} {
  global balance_memory_lead
  set groups {}
  foreach leaf $leaves {
    lassign $leaf net_name sinks
    set registers {}
    set macros {}
    foreach sink $sinks {
      if {[dict exists $::balance_macro_pins $sink]} {
        lappend macros $sink
      } else {
        lappend registers $sink
      }
    }
    if {[llength $registers]} {
      lappend groups [list $net_name $registers 0.0]
    }
    if {[llength $macros]} {
      lappend groups [list $net_name $macros $balance_memory_lead]
    }
  }
  return $groups
}

proc pin_iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "leaf balancing: no instance for $name"
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Each memory clock pin that arrives later than its target less half a stage is moved up the tree,
# one level a pass, so that a stage can then bring it to its target. A memory clock pin loads its net
# with 25 fF, as much as some 50 flop clock pins. Three of them lifted straight onto one level-4 net
# of the tree made 107 ps from that net's driver to the next buffer's output, and the leaves below it
# ended up to 90 ps after the rest: 484 to 602 ps after balancing (tree of run r33). The pin is therefore lifted behind a stage of its
# own: on its first lift it moves to a new stage whose input hangs on the net above its leaf, and on
# each later lift that stage's input moves one net further up. The stage stands beside the driver of
# the net that it hangs on, so that the tree's net carries one buffer input and next to no wire, and
# the stage drives the memory's wire. A pin or stage is never moved past a clock gate or the clock
# mux: it stops below a driver that is not a buffer.
set balance_memory_stage_cell BUFx12_ASAP7_75t_L
set balance_memory_stages 0

proc place_beside {inst other} {
  lassign [$other getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc lift_memory_pins {groups target {passes 8}} {
  global balance_memory_stage_cell balance_memory_stages
  set block [ord::get_db_block]
  set moved 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set lifted 0
    foreach group $groups {
      lassign $group net_name pins lead
      if {$lead == 0.0} {
        continue
      }
      foreach pin $pins {
        if {[leaf_arrival [list $pin]] <= $target - $lead - 12.5} {
          continue
        }
        set iterm [pin_iterm $pin]
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          continue
        }
        set upper [[$driver findITerm A] getNet]
        set upper_driver [net_driver $upper]
        if {[string match clock_balance_buf_mem* [$driver getName]]} {
          # The pin's own stage moves up: its input goes to the net above.
          if {$upper_driver eq "" || ![string match BUF* [[$upper_driver getMaster] getName]]} {
            continue
          }
          set above [[$upper_driver findITerm A] getNet]
          set input [$driver findITerm A]
          $input disconnect
          $input connect $above
          set above_driver [net_driver $above]
          if {$above_driver ne ""} {
            place_beside $driver $above_driver
          }
        } else {
          # First lift: the pin leaves its leaf for a stage of its own on the net above. The stage is
          # made in the database, as the pins are moved, and timed at the next estimate: a buffer
          # inserted by the resizer between such moves stopped the estimate with EST-0104.
          set name clock_balance_buf_mem_$balance_memory_stages
          set stage [odb::dbInst_create $block [[ord::get_db] findMaster $balance_memory_stage_cell] $name]
          set stage_net [odb::dbNet_create $block clock_balance_net_mem_$balance_memory_stages]
          $stage_net setSigType CLOCK
          incr balance_memory_stages
          [$stage findITerm A] connect $upper
          $iterm disconnect
          $iterm connect $stage_net
          [$stage findITerm Y] connect $stage_net
          if {$upper_driver ne ""} {
            place_beside $stage $upper_driver
          } else {
            place_beside $stage $driver
          }
        }
        incr lifted
      }
    }
    incr moved $lifted
    if {!$lifted} {
      break
    }
    estimate_parasitics -placement
  }
  set arrivals {}
  foreach group $groups {
    if {[lindex $group 2] != 0.0} {
      foreach pin [lindex $group 1] {
        lappend arrivals [leaf_arrival [list $pin]]
      }
    }
  }
  if {[llength $arrivals]} {
    set arrivals [lsort -real $arrivals]
    puts [format "memory clock pins: %d moves up the tree behind %d stages of their own; %d pins now %.1f to %.1f ps, against their target of %.1f" \
      $moved $balance_memory_stages [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {$target - $::balance_memory_lead}]]
  }
}

# The root is given as an instance output pin, such as the clock mux's. Without a target, the leaves
# are balanced to the percentile of their registers' arrivals; the target used is returned. Memory
# pins are balanced to the target less their lead.
proc balance_core_leaves {root_inst root_pin {target ""}} {
  global balance_stage_cell balance_percentile balance_max_passes
  set inst [[ord::get_db_block] findInst $root_inst]
  if {$inst eq "NULL"} {
    error "leaf balancing: no instance $root_inst"
  }
  set leaves [clock_leaf_nets [[$inst findITerm $root_pin] getNet]]
  if {![llength $leaves]} {
    error "leaf balancing: no clock leaf below $root_inst/$root_pin"
  }
  set groups [leaf_groups $leaves]
  set arrivals {}
  foreach group $groups {
    if {[lindex $group 2] == 0.0} {
      lappend arrivals [leaf_arrival [lindex $group 1]]
    }
  }
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  if {$target eq ""} {
    set target [lindex $sorted [expr {int($balance_percentile * ($count - 1))}]]
  }
  puts [format "leaf balancing: %d leaves, register arrival %.1f to %.1f ps, median %.1f, target %.1f" \
    $count [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$count / 2}]] $target]
  lift_memory_pins $groups $target
  set added 0
  for {set pass 1} {$pass <= $balance_max_passes} {incr pass} {
    set inserted 0
    set early 0.0
    foreach group $groups {
      lassign $group net_name sinks lead
      set arrival [leaf_arrival $sinks]
      set deficit [expr {$target - $lead - $arrival}]
      if {$deficit > $early} {
        set early $deficit
      }
      # A stage adds about 25 ps at SS; a leaf within half of that stays as it is.
      if {$deficit < 12.5} {
        continue
      }
      # Pins and net are passed as objects: a list of names with escaped brackets found nothing.
      set pins {}
      foreach sink $sinks {
        lappend pins [get_pins $sink]
      }
      set net [get_nets -of_objects [lindex $pins 0]]
      # Buffer and net names differ in their stems, since the command appends a number to both.
      insert_buffer -net $net -load_pins $pins -buffer_cell $balance_stage_cell \
        -buffer_name clock_balance_buf_$added -net_name clock_balance_net_$added
      incr added
      incr inserted
    }
    puts [format "leaf balancing pass %d: %d stages added, earliest group %.1f ps before its target" $pass $inserted $early]
    if {!$inserted} {
      break
    }
    estimate_parasitics -placement
  }
  set final {}
  set final_macros {}
  foreach group $groups {
    if {[lindex $group 2] == 0.0} {
      lappend final [leaf_arrival [lindex $group 1]]
    } else {
      foreach pin [lindex $group 1] {
        lappend final_macros [leaf_arrival [list $pin]]
      }
    }
  }
  set final [lsort -real $final]
  puts [format "leaf balancing: %d stages in all; register leaves now %.1f to %.1f ps" $added [lindex $final 0] [lindex $final end]]
  if {[llength $final_macros]} {
    set final_macros [lsort -real $final_macros]
    puts [format "leaf balancing: %d memory clock pins now %.1f to %.1f ps" [llength $final_macros] \
      [lindex $final_macros 0] [lindex $final_macros end]]
  }
  return $target
}

# LATE LEAVES AND LOADED TREE NETS
# Most leaves that end above the target sit behind a clone of a clock gate that drives 12 or 13 flops,
# or below a tree buffer whose net also carries several clones' clock pins, with up to 90 ps of slew
# at SS (run r25). Such drivers are made larger before the leaves are balanced. Making a driver
# smaller was tried too, but it sped up the other leaves on its input net, and the spread grew.
set balance_upsize {
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
set balance_slew_limit 50.0

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc upsize {inst} {
  global balance_upsize
  set master [[$inst getMaster] getName]
  if {![dict exists $balance_upsize $master]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $balance_upsize $master]]
  return 1
}

proc leaf_slew {sinks} {
  set worst 0.0
  foreach sink $sinks {
    set slew [get_property [get_pins $sink] slew_max_rise]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Clock pins on a tree net other than its sinks: clock gates and buffers.
proc tree_nets {root_net} {
  set queue [list $root_net]
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc speed_up_late_leaves {root_inst root_pin percentile {passes 3}} {
  global balance_slew_limit
  set root [[[ord::get_db_block] findInst $root_inst] findITerm $root_pin]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set upsized 0
    foreach net [tree_nets [$root getNet]] {
      set driver [net_driver $net]
      if {$driver ne "" && [net_slew $net] > $balance_slew_limit} {
        incr upsized [upsize $driver]
      }
    }
    estimate_parasitics -placement
    set leaves [clock_leaf_nets [$root getNet]]
    set arrivals {}
    foreach leaf $leaves {
      lappend arrivals [leaf_arrival [lindex $leaf 1]]
    }
    set sorted [lsort -real $arrivals]
    set limit [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
    set late 0
    foreach leaf $leaves arrival $arrivals {
      if {$arrival > $limit + 3.0} {
        set driver [net_driver [[ord::get_db_block] findNet [lindex $leaf 0]]]
        if {$driver ne ""} {
          incr late [upsize $driver]
        }
      }
    }
    estimate_parasitics -placement
    puts [format "late leaves pass %d: %d loaded tree drivers and %d late leaf drivers made larger; leaves %.1f to %.1f ps" \
      $pass $upsized $late [lindex $sorted 0] [lindex $sorted end]]
    if {!$upsized && !$late} {
      break
    }
  }
}

# FINE STEPS ON THE BALANCING STAGES
# A balancing stage is alone on its input net, so its size moves its own leaf only. Each stage takes
# the size that brings its leaf nearest the target, within the slew limit. A stage smaller than BUFx8
# is kept to leaves within 10 um (width plus height): a BUFx4 on three flops 23 um apart read under
# 50 ps of slew on the estimate and 67.3 ps at TT after routing, over sign-off's 60 (run r26).
set balance_stage_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set balance_small_stages {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set balance_small_span 10.0

proc tune_balance_stages {root_inst root_pin target} {
  global balance_stage_sizes balance_slew_limit balance_small_stages balance_small_span balance_memory_lead
  set block [ord::get_db_block]
  set leaves [clock_leaf_nets [[[$block findInst $root_inst] findITerm $root_pin] getNet]]
  set resized 0
  foreach leaf $leaves {
    lassign $leaf net_name sinks
    set driver [net_driver [$block findNet $net_name]]
    if {$driver eq "" || ![string match clock_balance_buf* [$driver getName]]} {
      continue
    }
    # A stage that drives memory clock pins only is sized to the memories' own target.
    set leaf_target $target
    set macro_sinks 0
    foreach sink $sinks {
      if {[dict exists $::balance_macro_pins $sink]} {
        incr macro_sinks
      }
    }
    if {$macro_sinks == [llength $sinks]} {
      set leaf_target [expr {$target - $balance_memory_lead}]
    }
    set start [[$driver getMaster] getName]
    set box [[$block findNet $net_name] getTermBBox]
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double([$block getDbUnitsPerMicron])}]
    set best $start
    set best_error [expr {abs([leaf_arrival $sinks] - $leaf_target)}]
    foreach size $balance_stage_sizes {
      if {$span > $balance_small_span && $size in $balance_small_stages} {
        continue
      }
      $driver swapMaster [[ord::get_db] findMaster $size]
      set error [expr {abs([leaf_arrival $sinks] - $leaf_target)}]
      if {$error < $best_error - 0.5 && [leaf_slew $sinks] <= $balance_slew_limit} {
        set best $size
        set best_error $error
      }
    }
    $driver swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $start} {
      incr resized
    }
  }
  set final {}
  foreach group [leaf_groups $leaves] {
    if {[lindex $group 2] == 0.0} {
      lappend final [leaf_arrival [lindex $group 1]]
    }
  }
  set final [lsort -real $final]
  set count [llength $final]
  puts [format "balancing stages resized: %d; register leaves %.1f to %.1f ps, 1%% and 99%% at %.1f and %.1f" $resized \
    [lindex $final 0] [lindex $final end] [lindex $final [expr {$count / 100}]] [lindex $final [expr {$count * 99 / 100}]]]
}

# TREE STAGES AND CLOCK MUXES IN SLVT
# Every buffer that the tree builder placed below a clock mux takes the SLVT cell of its size, and the
# mux the SLVT AO22x2. Balancing stages (clock_balance_buf*) and clock gates keep their cells. Returns
# the number of buffers swapped.
proc swap_tree_to_slvt {muxes} {
  set block [ord::get_db_block]
  set swapped 0
  foreach mux $muxes {
    set mux_inst [$block findInst $mux]
    if {$mux_inst eq "NULL"} {
      error "tree swap: no clock mux $mux"
    }
    foreach net [tree_nets [[$mux_inst findITerm Y] getNet]] {
      set driver [net_driver $net]
      if {$driver eq "" || [string match clock_balance_buf* [$driver getName]]} {
        continue
      }
      if {[regexp {^(BUFx\w+)_ASAP7_75t_L$} [[$driver getMaster] getName] -> size]} {
        $driver swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
        incr swapped
      }
    }
    $mux_inst swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
  }
  return $swapped
}

# The balancing percentile of the register leaves' arrivals below a clock mux, as it stands; no stage
# is added.
proc leaf_target {root_inst root_pin} {
  global balance_percentile
  set inst [[ord::get_db_block] findInst $root_inst]
  set arrivals {}
  foreach group [leaf_groups [clock_leaf_nets [[$inst findITerm $root_pin] getNet]]] {
    if {[lindex $group 2] == 0.0} {
      lappend arrivals [leaf_arrival [lindex $group 1]]
    }
  }
  if {![llength $arrivals]} {
    error "leaf target: no register leaf below $root_inst/$root_pin"
  }
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  set target [lindex $sorted [expr {int($balance_percentile * ($count - 1))}]]
  puts [format "leaf target: %d leaves, register arrival %.1f to %.1f ps, median %.1f, target %.1f" \
    $count [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$count / 2}]] $target]
  return $target
}
