source flow/session.tcl
load_stage 5_route electrical
set ::clock_tree_built 1
read_mode func
set out_dir [stage_dir 5_route]

set block [ord::get_db_block]
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# GLOBAL ROUTER STATE
# A cell swap tells the global router that the cell's nets changed, and in a session without its
# state that stopped the tool (signal 11 in GlobalRouter::addDirtyNet). The routes are found again
# first.
global_route
global_route -start_incremental

# PARASITICS OF THE ROUTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# SETUP BY THRESHOLD SWAPS
# The three flavours of a cell share footprint and pins, so a swap moves nothing and keeps every wire.
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin 5 -repair_tns 100
report_worst_slack -max

# HOLD BY THRESHOLD SWAPS
# The cell that drives a short path's endpoint goes one flavour slower (SLVT to LVT to RVT) while its
# output keeps 30 ps of setup slack.
proc slower_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
    return [[ord::get_db] findMaster "${base}_ASAP7_75t_[dict get {SL L L R} $flavour]"]
  }
  return "NULL"
}

for {set pass 1} {$pass <= 6} {incr pass} {
  set swapped 0
  # The endpoints are read from the report, since find_timing_paths with a slack bound stopped the
  # tool on an out-of-range index.
  # Endpoints met by less than 3 ps are taken too, as a margin against sign-off's own extraction.
  sta::with_output_to_variable report [list report_checks -path_delay min -slack_max 3 \
    -group_path_count 1000 -format end]
  set ends {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s.*\((VIOLATED|MET)\)\s*$} $line -> name]} {
      lappend ends $name
    }
  }
  foreach name $ends {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    # Up to three cells back along a single-input chain, such as a hold buffer after a flop, and then
    # the path's launching flop, which needs only 15 ps of setup slack since the swap adds a few ps.
    set done 0
    for {set level 0} {$level < 3} {incr level} {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {$driver eq "" || [get_property $driver slack_max] < 30} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      set master [slower_master [[$inst getMaster] getName]]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
        set done 1
        break
      }
      set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
      if {[llength $inputs] != 1} {
        break
      }
      set net [get_nets -quiet -of_objects $inputs]
      if {$net eq ""} {
        break
      }
    }
    if {!$done} {
      sta::with_output_to_variable path [list report_checks -path_delay min -to $pin]
      if {[regexp {Startpoint: (\S+)} $path -> start]} {
        set flop [get_cells -quiet [string map {[ \\[ ] \\]} $start]]
        if {$flop ne ""} {
          set output [get_pins -quiet -of_objects $flop -filter "direction==output"]
          set inst [sta::sta_to_db_inst $flop]
          set master [slower_master [[$inst getMaster] getName]]
          if {$output ne "" && [get_property $output slack_max] >= 15 && $master ne "NULL" \
              && [$inst swapMaster $master]} {
            incr swapped
          }
        }
      }
    }
  }
  puts "hold swaps pass $pass: [llength $ends] short endpoints, $swapped drivers made slower"
  if {!$swapped} {
    break
  }
}

# REPORTS AFTER THE ECO
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# SWAP LIST
# In this session a swap also drops the detailed wires of the cell's nets (the global router marks
# them for rerouting), which left 122 nets open. The swaps are therefore written out here and made
# in a session of their own by flow/eco_apply.tcl, on the routed database as it was.
set handle [open $out_dir/eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne $master} {
    puts $handle "$name $master"
    incr count
  }
}
close $handle
puts "ECO: $count cells to swap"
