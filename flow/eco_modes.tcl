# SWAP LISTS
# One line a cell: its name and the master it takes. The lines are read as text, not as Tcl lists,
# which would drop the backslashes of the database's escaped names (u_bank_0.bank_result_addr\[16\]...)
# that findInst needs. An unreadable line stops the stage.
proc read_swap_list {path} {
  set swaps {}
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)$} $line -> name master_name]} {
      error "ECO: unreadable swap line in $path: $line"
    }
    dict set swaps $name $master_name
  }
  return $swaps
}

# A swap on the routed database keeps the cell's place and wires, so only another threshold flavour of
# the same cell, of the same width, is taken. In run r33 the setup repair's last pass made three AO32x1
# into AO32x2 (432 to 486 nm wide); made on the routed database, they left 16 nets open and the
# cells overlapping their neighbours.
proc swap_cell {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO: cannot make $name a $master_name"
  }
  set old [$inst getMaster]
  set rank [vt_rank $master_name]
  if {$rank eq "" || [vt_rank [$old getName]] eq "" || [vt_master_name [$old getName] $rank] ne $master_name
      || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "ECO: $name would go from [$old getName] to $master_name, which is not a threshold swap of the same cell"
  }
  if {![$inst swapMaster $master]} {
    error "ECO: cannot make $name a $master_name"
  }
}

proc apply_swap_list {path} {
  set swaps [read_swap_list $path]
  dict for {name master_name} $swaps {
    swap_cell $name $master_name
  }
  return [dict size $swaps]
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc master_of {name} {
  return [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

# Every cell whose master differs from the one it had in base_masters.
proc write_swap_list {path base_masters} {
  set handle [open $path w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $base_masters $name] && [dict get $base_masters $name] ne $master} {
      puts $handle "$name $master"
      incr count
    }
  }
  close $handle
  return $count
}

# MODE SWITCH
# read_sdc adds to the constraints already read (a second mode gave clk, cfg_clk and scan_clk at
# once), and read_sdc -mode leaves the corners of read_kit without a mode, where nothing is timed.
# A switch therefore clears the timing data first. That drops every parasitic too, so the SPEF files
# named in eco_spef (a dict by corner) are read again, and the count of drivers without parasitics
# must equal that of the first reading.
proc eco_mode {mode} {
  global eco_spef eco_unannotated eco_current_mode
  sta::clear_sta
  # The constraints' helper (/opt/signoff/sdc.tcl) records each input delay that has a reference pin
  # and refuses a later one on that port, since deleting such a delay alone crashed OpenSTA. The
  # clearing has deleted them all, with the clocks and the timing graph, so the record goes too.
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_mode $mode
  if {$mode eq "shift"} {
    # scan_en is left free and its paths untimed, as in flow/shift_hold.tcl: with it held at 1
    # OpenSTA passes no rising edge through the kit's clock gates.
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
  }
  if {[llength [all_clocks]] == 0} {
    error "ECO: no clock in $mode mode"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner [dict get $eco_spef $corner]
  }
  set eco_current_mode $mode
  set count [eco_unannotated_drivers]
  if {![info exists eco_unannotated]} {
    set eco_unannotated $count
  } elseif {$count != $eco_unannotated} {
    error "ECO: $count drivers without parasitics in $mode mode, $eco_unannotated at the first reading"
  }
  puts "ECO mode $mode: constraints and parasitics read, $count drivers without parasitics"
}

proc eco_unannotated_drivers {} {
  sta::with_output_to_variable report {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "ECO: no parasitic annotation report in $::eco_current_mode mode"
  }
  return $count
}

# TIMING SUMMARY
# Worst setup and hold slack of the mode at each corner, with its endpoint, as lines of the form
# "ECO <tag> <mode> <check> <corner> <slack> ps <endpoint>". A mode without a path at a corner
# cannot be timed and stops the stage.
proc eco_summary {tag} {
  set mode $::eco_current_mode
  if {[eco_unannotated_drivers] != $::eco_unannotated} {
    error "ECO: parasitics lost in $mode mode after the swaps"
  }
  set lines {}
  foreach check {setup hold} min_max {max min} {
    foreach corner {slow fast} {
      set slack [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
      if {![string is double -strict $slack] || $slack > 1e-6} {
        error "ECO: $mode mode has no $check path at the $corner corner"
      }
      sta::with_output_to_variable report [list report_checks -path_delay $min_max -scenes $corner \
        -group_path_count 1 -format end -no_line_splits -digits 3]
      set endpoint ""
      set worst ""
      foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> name value]} {
          if {$worst eq "" || $value < $worst} {
            set worst $value
            set endpoint $name
          }
        }
      }
      set line [format "ECO %s %s %s %s %+.2f ps %s" $tag $mode $check $corner [expr {$slack * 1e12}] $endpoint]
      puts $line
      lappend lines $line
    }
  }
  return $lines
}

# FAILING PATHS
# find_timing_paths with a slack bound stops the tool, so the paths are read from report_checks: one
# entry a path, with its endpoint, its slack in ps and the pins of its data arrival.
set eco_path_limit 2000
proc eco_failing_paths {min_max} {
  global eco_path_limit
  sta::with_output_to_variable report [list report_checks -path_delay $min_max -slack_max 0 \
    -group_path_count $eco_path_limit -endpoint_path_count 3 -sort_by_slack -no_line_splits -digits 3]
  set paths {}
  set seen {}
  set in_arrival 0
  set pins {}
  set last ""
  set endpoint ""
  set group_counts {}
  foreach line [split $report "\n"] {
    if {[regexp {^Path Group: (\S+)} $line -> group]} {
      dict incr group_counts $group
    } elseif {[regexp {^Startpoint: } $line]} {
      set in_arrival 1
      set pins {}
      set endpoint ""
    } elseif {$in_arrival && [regexp {^\s*(?:-?[0-9.]+\s+){1,2}[v^]\s+(\S+)\s+\(([^)]*)\)\s*$} $line -> pin cell]} {
      if {$cell ni {in out}} {
        lappend pins $pin
      }
      set last $pin
    } elseif {$in_arrival && [regexp {data arrival time} $line]} {
      set in_arrival 0
      set endpoint $last
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $line -> slack]} {
      if {$endpoint eq ""} {
        error "ECO: unparsed path in the $min_max report of $::eco_current_mode mode"
      }
      set key [list $endpoint $pins]
      if {$slack < 0 && ![dict exists $seen $key]} {
        dict set seen $key 1
        lappend paths [list $endpoint $slack $pins]
      }
      set endpoint ""
    }
  }
  # A group cut at the limit may hide failing paths whose swaps would then go unjudged.
  dict for {group count} $group_counts {
    if {$count >= $eco_path_limit} {
      error "ECO: $count or more failing $min_max paths of $group in $::eco_current_mode mode, more than the ECO judges"
    }
  }
  return $paths
}

# Database names of the cells on a path, in order.
proc path_cells {pins} {
  global eco_db_names
  set cells {}
  foreach pin $pins {
    if {![regexp {^(.*)/[^/]+$} $pin -> sta_name]} {
      continue
    }
    if {![info exists eco_db_names($sta_name)]} {
      set cell [get_cells -quiet [string map {[ \\[ ] \\]} $sta_name]]
      set eco_db_names($sta_name) [expr {$cell eq "" ? "" : [[sta::sta_to_db_inst $cell] getName]}]
    }
    set name $eco_db_names($sta_name)
    if {$name ne "" && [lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}

# The cells on a path and those that load its nets, since a swap changes the pin capacitance that
# its driver sees.
proc eco_path_cells {pins} {
  set cells [path_cells $pins]
  set block [ord::get_db_block]
  set loads {}
  foreach name [lrange $cells 0 end-1] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_name [[$load getInst] getName]
        if {[lsearch -exact $cells $load_name] < 0 && [lsearch -exact $loads $load_name] < 0} {
          lappend loads $load_name
        }
      }
    }
  }
  return [concat $cells $loads]
}

# The brackets of a cell's name are escaped to be matched, while those of a bus pin (a memory's
# wdata_in[2]) or a bus port (scan_out[11]) are not.
proc eco_endpoint_slack {endpoint min_max} {
  if {[regexp {^(.*)/([^/]+)$} $endpoint -> cell_name pin_name]} {
    set object [get_pins -quiet "[string map {[ \\[ ] \\]} $cell_name]/$pin_name"]
  } else {
    set object [get_ports -quiet $endpoint]
  }
  if {$object eq ""} {
    error "ECO: endpoint $endpoint not found"
  }
  return [get_property $object slack_$min_max]
}

# THRESHOLD FLAVOURS
proc vt_rank {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return [dict get {SL 0 L 1 R 2} $flavour]
  }
  return ""
}

proc vt_master_name {master_name rank} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_[lindex {SL L R} $rank]" name
  return $name
}

# UNDO OF HARMFUL SWAPS
# On every failing path of the mode in which the session now times, each swapped cell on the path or
# on its nets' loads is tried back: first at the flavour between its swap and its base master where
# there is one, then at its base master. A trial is kept where it raises the endpoint's slack, so the
# swap was harming the path; otherwise the swap is made again. Passes repeat until one keeps no trial.
# Returns the number of cells changed and leaves the paths still failing in eco_unmet.
set eco_undone {}
proc eco_undo_harmful {base_masters {passes 5}} {
  global eco_undone eco_unmet
  set mode $::eco_current_mode
  set changes 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pass_changes 0
    set unmet {}
    foreach check {setup hold} min_max {max min} {
      foreach path [eco_failing_paths $min_max] {
        lassign $path endpoint slack pins
        set cells [eco_path_cells $pins]
        foreach name $cells {
          if {![dict exists $base_masters $name]} {
            continue
          }
          set base [dict get $base_masters $name]
          set current [master_of $name]
          if {$current eq $base} {
            continue
          }
          set before [eco_endpoint_slack $endpoint $min_max]
          if {$before >= 0} {
            break
          }
          set options [list $base]
          set base_rank [vt_rank $base]
          set current_rank [vt_rank $current]
          if {$base_rank ne "" && $current_rank ne "" && abs($base_rank - $current_rank) == 2} {
            set options [list [vt_master_name $base 1] $base]
          }
          set kept 0
          foreach option $options {
            swap_cell $name $option
            set after [eco_endpoint_slack $endpoint $min_max]
            if {$after > $before + 0.01} {
              set kept 1
              break
            }
          }
          if {!$kept} {
            swap_cell $name $current
            continue
          }
          set action [expr {$option eq $base ? "undone" : "replaced"}]
          puts [format "ECO %s in %s %s: %s %s to %s, %s %+.2f to %+.2f ps" $action $mode $check \
            $name $current $option $endpoint $before $after]
          lappend eco_undone [list $name $base $current $option $mode $check $endpoint $before $after]
          incr pass_changes
        }
        set after [eco_endpoint_slack $endpoint $min_max]
        if {$after < 0} {
          set undone_here {}
          foreach entry $eco_undone {
            if {[lsearch -exact $cells [lindex $entry 0]] >= 0} {
              lappend undone_here [lindex $entry 0]
            }
          }
          dict set unmet "$check $endpoint" [list $after [lsort -unique $undone_here]]
        }
      }
    }
    incr changes $pass_changes
    puts "ECO undo pass $pass in $mode mode: $pass_changes cells changed, [dict size $unmet] failing endpoints left"
    if {!$pass_changes} {
      break
    }
  }
  dict set eco_unmet $mode $unmet
  return $changes
}

# CHECK ACROSS MODES
# Each round times every mode in turn on the same parasitics and undoes the swaps that harm it.
# A round that changes nothing has timed both modes after the last swap, and its summaries are the
# final ones. Swaps still harming a mode after the last round stop the stage, as does a mode that
# cannot be timed. Negative slack left on paths that no swap harms is listed, with any undone swap on
# the path.
proc eco_check_modes {base_masters {modes {func shift}} {rounds 4}} {
  global eco_unmet
  for {set round 1} {$round <= $rounds} {incr round} {
    set changes 0
    set final {}
    foreach mode $modes {
      eco_mode $mode
      incr changes [eco_undo_harmful $base_masters]
      dict set final $mode [eco_summary "round $round"]
    }
    puts "ECO round $round: $changes cells changed"
    if {!$changes} {
      break
    }
  }
  if {$changes} {
    error "ECO: swaps still harm a mode after $rounds rounds ($changes cells changed in the last)"
  }
  foreach mode $modes {
    foreach line [dict get $final $mode] {
      puts [regsub {^ECO round \d+ } $line {ECO final }]
    }
    set unmet [dict get $eco_unmet $mode]
    dict for {key entry} $unmet {
      lassign $entry slack undone_here
      set cause [expr {[llength $undone_here] ? "undone swap on its path: [join $undone_here]" : "no swap on its paths"}]
      puts [format "ECO unmet %s %s %+.2f ps, %s" $mode $key $slack $cause]
    }
  }
}

# CLOCK TAILS BY THRESHOLD SWAPS (called by flow/eco.tcl)
# On the routed wires the core clock's registers spread wider than on the tree's estimate: in run r36
# after detailed routing, clk reached 98% of them within 381.6 to 421.4 ps at SS, but the earliest
# at 375.7 ps (the 15 flops behind one clone of an issue lane's output gate) and the latest at
# 434.9 ps (bank flops behind two balancing stages), a skew of 59.26 ps against the project's 60.
# Here the last clock cell in front of a tail's registers takes another flavour of the same cell:
# one step faster where every register that it clocks lies above the 99th percentile of the
# arrivals, one step slower where every one lies below the 1st. A flavour keeps footprint and pins,
# so no wire moves. A pass is kept only where the spread falls and neither worst slack drops below
# zero, or below its value before the pass where it was already negative; otherwise it is undone and
# the trimming ends. The setup and hold swaps of the ECO come after it and time the new arrivals.

proc tail_flavour {master_name step} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavour]} {
    return "NULL"
  }
  set rank [expr {[lsearch {SL L R} $flavour] + $step}]
  if {$rank < 0 || $rank > 2} {
    return "NULL"
  }
  return [[ord::get_db] findMaster "${base}_ASAP7_75t_[lindex {SL L R} $rank]"]
}

# Late rise arrival at each flop clock pin of the clock, with the cell that drives the pin's net.
proc tail_register_arrivals {clock} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} {
      error "clock tails: no timing pin for [$inst getName]/CLK"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock tails: [$inst getName]/CLK has no rise arrival of $clock"
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    lappend rows [list $arrival $driver]
  }
  if {![llength $rows]} {
    error "clock tails: no register of $clock"
  }
  return [lsort -real -index 0 $rows]
}

proc tail_worst_slack {min_max} {
  set worst ""
  foreach corner {slow fast} {
    set slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc trim_clock_tails {clock {passes 3}} {
  set rows [tail_register_arrivals $clock]
  set spread [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
  set setup [tail_worst_slack max]
  set hold [tail_worst_slack min]
  puts [format "clock tails: %s registers %.1f to %.1f ps (spread %.2f ps); setup %+.2f ps, hold %+.2f ps" \
    $clock [lindex $rows 0 0] [lindex $rows end 0] $spread $setup $hold]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set count [llength $rows]
    set low [lindex $rows [expr {$count / 100}] 0]
    set high [lindex $rows [expr {$count * 99 / 100}] 0]
    # Each driver with the arrivals of its registers: the earliest and the latest.
    set drivers [dict create]
    foreach row $rows {
      lassign $row arrival driver
      if {$driver eq ""} {
        continue
      }
      if {[dict exists $drivers $driver]} {
        lassign [dict get $drivers $driver] earliest latest
        dict set drivers $driver [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
      } else {
        dict set drivers $driver [list $arrival $arrival]
      }
    }
    set swaps {}
    dict for {driver range} $drivers {
      lassign $range earliest latest
      set master [[$driver getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} {
        continue
      }
      if {$earliest > $high} {
        set step -1
      } elseif {$latest < $low} {
        set step 1
      } else {
        continue
      }
      set new [tail_flavour $master $step]
      if {$new ne "NULL"} {
        lappend swaps $driver $master
        $driver swapMaster $new
      }
    }
    if {![llength $swaps]} {
      break
    }
    set new_rows [tail_register_arrivals $clock]
    set new_spread [expr {[lindex $new_rows end 0] - [lindex $new_rows 0 0]}]
    set new_setup [tail_worst_slack max]
    set new_hold [tail_worst_slack min]
    set kept [expr {$new_spread < $spread - 0.1 && $new_setup >= min($setup, 0.0) && $new_hold >= min($hold, 0.0)}]
    puts [format "clock tails pass %d: %d clock cells swapped, %.1f to %.1f ps (spread %.2f ps); setup %+.2f ps, hold %+.2f ps; %s" \
      $pass [expr {[llength $swaps] / 2}] [lindex $new_rows 0 0] [lindex $new_rows end 0] $new_spread \
      $new_setup $new_hold [expr {$kept ? "kept" : "undone"}]]
    if {!$kept} {
      foreach {driver master} $swaps {
        $driver swapMaster [[ord::get_db] findMaster $master]
      }
      break
    }
    incr total [expr {[llength $swaps] / 2}]
    set rows $new_rows
    set spread $new_spread
    set setup $new_setup
    set hold $new_hold
  }
  puts [format "clock tails: %d clock cells swapped; %s registers %.1f to %.1f ps (spread %.2f ps)" \
    $total $clock [lindex $rows 0 0] [lindex $rows end 0] $spread]
  return $total
}

# SETUP BY USEFUL SKEW (called by flow/eco.tcl)
# In run r36 the data swaps left bank 6's merge register 4.03 ps short of setup at SS. Its clock arrived
# 54 ps before that of the lookup register that launches the path, near the early end of the core
# clock's registers. The clock cell in front of each register that still misses setup therefore takes
# one flavour slower, which delays the capture edge of every register on that cell. A swap is kept
# only where the worst setup slack rises, the worst hold slack stays at least 5 ps or at its value
# before, and the core clock's registers still spread over no more than max_spread_ps at SS.
proc useful_skew_swaps {clock max_spread_ps {passes 3}} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    sta::with_output_to_variable report [list report_checks -path_delay max -slack_max 0 \
      -group_path_count 100 -format end]
    set drivers [dict create]
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s.*\((VIOLATED|MET)\)\s*$} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set clock_iterm [$inst findITerm CLK]
      if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$clock_iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict set drivers [$other getInst] 1
        }
      }
    }
    set kept 0
    foreach driver [dict keys $drivers] {
      set master [[$driver getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} {
        continue
      }
      set slower [tail_flavour $master 1]
      if {$slower eq "NULL"} {
        continue
      }
      set setup [tail_worst_slack max]
      set hold [tail_worst_slack min]
      $driver swapMaster $slower
      set new_setup [tail_worst_slack max]
      set new_hold [tail_worst_slack min]
      set spread ""
      set keep [expr {$new_setup > $setup + 0.1 && $new_hold >= min($hold, 5.0)}]
      if {$keep} {
        set rows [tail_register_arrivals $clock]
        set spread [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
        set keep [expr {$spread <= $max_spread_ps}]
      }
      puts [format "useful skew pass %d: %s %s to %s: setup %+.2f to %+.2f ps, hold %+.2f to %+.2f ps, spread %s; %s" \
        $pass [$driver getName] $master [$slower getName] $setup $new_setup $hold $new_hold \
        [expr {$spread eq "" ? "not read" : [format "%.2f ps" $spread]}] [expr {$keep ? "kept" : "undone"}]]
      if {$keep} {
        incr kept
      } else {
        $driver swapMaster [[ord::get_db] findMaster $master]
      }
    }
    incr total $kept
    if {!$kept} {
      break
    }
  }
  puts "useful skew: $total clock cells made slower"
  return $total
}
