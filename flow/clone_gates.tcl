# CLOCK GATE CLONING
# A clock gate of the RTL drives a whole wide register (up to 250 flops across a bank's width), so the
# tree builder put three or four buffer levels behind it, and gated registers arrived 100 to 250 ps
# after the free ones at SS (runs r06 to r09). Each gate is split here, after global placement, into
# clones that drive at most max_sinks flops of one neighbourhood each. A clone keeps the gate's enable
# and test-enable nets, so the function is the RTL's; the tree then reaches every clone directly, and a
# gated register sits one gate behind a tree leaf.

# Splits a list of {name x y} items by recursive bisection along the wider side until each group
# holds at most max_sinks items within a box of at most max_span (width plus height, database units).
proc split_by_place {items max_sinks max_span} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] < 2 || ([llength $items] <= $max_sinks && $span <= $max_span)} {
    return [list $items]
  }
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [split_by_place [lrange $sorted $half end] $max_sinks $max_span]]
}

# Every gate and clone becomes clone_master: a clone drives its flops directly, with no tree buffer
# behind it, and the RTL's ICGx1 (RVT) gave up to 130 ps of slew there.
set clone_master ICGx3_ASAP7_75t_L

proc clone_clock_gates {max_sinks max_span_um} {
  global clone_master
  set block [ord::get_db_block]
  set max_span [expr {$max_span_um * [$block getDbUnitsPerMicron]}]
  set new_master [[ord::get_db] findMaster $clone_master]
  if {$new_master eq "NULL"} {
    error "no master $clone_master"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    if {![$gate swapMaster $new_master]} {
      error "[$gate getName] cannot take $clone_master"
    }
    set master $new_master
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        error "[$gate getName] drives [$inst getName], which is not a flop"
      }
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    set groups [split_by_place $sinks $max_sinks $max_span]
    # The first group stays on the gate itself; each further group gets a clone and a net of its own.
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name "[$gate getName]_clone$index"
      set clone [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "[$gclk getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        set source [[$gate findITerm $pin] getNet]
        if {$source eq "NULL" || $source eq ""} {
          error "[$gate getName]/$pin is not connected"
        }
        [$clone findITerm $pin] connect $source
      }
      [$clone findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group]
      $clone setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $clone setPlacementStatus PLACED
      incr clones
    }
    # The gate itself moves to the middle of the group that it keeps.
    set group [lindex $groups 0]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set count [llength $group]
    $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
  puts "clock gates: [llength $gates] in the netlist, $clones clones added, at most $max_sinks flops within $max_span_um um each"
}
