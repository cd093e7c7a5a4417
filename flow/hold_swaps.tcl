# HOLD BY THRESHOLD SWAPS
# Shared by the functional ECO (flow/eco.tcl) and the shift-mode one (flow/eco_shift.tcl). The cell that
# drives a short path's endpoint goes one flavour slower (SLVT to LVT to RVT) while its output keeps
# 30 ps of setup slack, as judged by the command given as setup_ok (called with a pin and a slack in ps).
proc slower_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
    return [[ord::get_db] findMaster "${base}_ASAP7_75t_[dict get {SL L L R} $flavour]"]
  }
  return "NULL"
}

proc hold_swaps {setup_ok {margin_ps 3}} {
  for {set pass 1} {$pass <= 6} {incr pass} {
    set swapped 0
    # The endpoints are read from the report, since find_timing_paths with a slack bound stopped the
    # tool on an out-of-range index.
    # Endpoints met by less than margin_ps are taken too, as a margin against sign-off's own extraction.
    sta::with_output_to_variable report [list report_checks -path_delay min -slack_max $margin_ps \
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
        if {$driver eq "" || ![{*}$setup_ok $driver 30]} {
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
            if {$output ne "" && [{*}$setup_ok $output 15] && $master ne "NULL" \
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
}
