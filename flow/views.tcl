source flow/session.tcl
set view_corner $::env(VIEW_CORNER)
set out_dir [stage_dir views]

# Each timing view is written in a session with its own corner alone, because with both corners
# loaded the fast view takes the slow clock-to-output.
read_kit $view_corner
read_db $build_dir/6_final/$design.odb
set_parasitic_layers
set ::clock_tree_built 1
set ::timing_view 1
read_mode func
read_spef $build_dir/6_final/$design.spef
write_timing_model -scene $view_corner -library_name ${design}_$view_corner -cell_name $design \
  $out_dir/${design}_$view_corner.lib

# NETLIST, PARASITICS AND CONSTRAINTS
if {$view_corner eq "slow"} {
  write_verilog $out_dir/$design.v
  foreach file [list 6_final/$design.spef 6_final/$design.gds 6_final/scan_chains.txt] {
    file copy -force $build_dir/$file $out_dir/[file tail $file]
  }
  foreach mode {func shift common} {
    file copy -force constraints/$design.$mode.sdc $out_dir/$design.$mode.sdc
  }
  foreach file [list flow/$design.pin_order.csv flow/$design.pin_groups.csv] {
    file copy -force $file $out_dir/[file tail $file]
  }

  # ABSTRACT
  # The tool's cover obstructions close every layer that holds a shape, M7 and the M9 supply pins
  # included, so its pins are kept and its obstructions replaced. M1 to M6 are closed over the die and
  # M8 over its grid. M7 is closed except for a band on each reserved track, one wire wide plus the
  # spacing on either side.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  proc microns {value} {
    return [format %.3f [expr {$value / double($::units)}]]
  }
  set lef_file $out_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set handle [open $lef_file]
  set text [read $handle]
  close $handle
  set obs_start [string first "\n  OBS\n" $text]
  set obs_end [string first "\n  END\n" $text $obs_start]
  if {$obs_start < 0 || $obs_end < 0 || [string first "\n  OBS\n" $text [expr {$obs_start + 1}]] >= 0} {
    error "$lef_file: expected one OBS section from write_abstract_lef"
  }

  set die [$block getDieArea]
  set die_box "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
  set obstructions {}
  foreach layer {M1 M2 M3 M4 M5 M6} {
    lappend obstructions "    LAYER $layer ;" "      RECT $die_box ;"
  }

  # The M7 obstructions carry the minimum wire width for spacing, because the block's M7 shapes are
  # single-track wires. The table's wide-metal spacing would not fit between two tracks.
  set m7 [[$block getTech] findLayer M7]
  set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set track_pitch [expr {round($::env(M7_TRACK_PITCH) * $units)}]
  set reserved_pitch [expr {$::env(M7_RESERVE_EVERY) * $track_pitch}]
  set track [expr {round($::env(M7_TRACK_OFFSET) * $units)}]
  set open_count 0
  set west [$die xMin]
  lappend obstructions "    LAYER M7 DESIGNRULEWIDTH [microns [$m7 getWidth]] ;"
  while {$track < [$die xMax]} {
    if {$track - $clearance > $west} {
      lappend obstructions "      RECT [microns $west] [microns [$die yMin]] [microns [expr {$track - $clearance}]] [microns [$die yMax]] ;"
    }
    set west [expr {$track + $clearance}]
    set track [expr {$track + $reserved_pitch}]
    incr open_count
  }
  if {$west < [$die xMax]} {
    lappend obstructions "      RECT [microns $west] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;"
  }

  set grid_box {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set on_m8 [expr {"M8" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
        } else {
          set on_m8 [expr {[[$box getTechLayer] getName] eq "M8"}]
        }
        if {!$on_m8} {
          continue
        }
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$grid_box eq ""} {
          set grid_box $corners
        }
        lassign $grid_box x0 y0 x1 y1
        set grid_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
  if {$grid_box eq ""} {
    error "no M8 grid shape found for the abstract"
  }
  lassign $grid_box x0 y0 x1 y1
  lappend obstructions "    LAYER M8 ;" "      RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"

  set text "[string range $text 0 $obs_start]  OBS\n[join $obstructions \n][string range $text $obs_end end]"
  set handle [open $lef_file w]
  puts -nonewline $handle $text
  close $handle
  puts "abstract: M1 to M6 over the die, M8 over the grid, M7 open on $open_count reserved tracks"

  # PLACED PINS
  # One line a pin shape, with its extent along the edge (width) and into the die (depth). The M9
  # supply straps are area pins, given with their x and y extents.
  set handle [open $out_dir/$design.pins.csv w]
  puts $handle "pin,edge,layer,x_um,y_um,width_um,depth_um"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        if {[$box xMin] == [$die xMin]} {
          set edge west
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
        } else {
          set edge area
        }
        if {$edge in {west east}} {
          lassign [list $height $width] width height
        }
        puts $handle "[$bterm getName],$edge,$layer,$x,$y,[microns $width],[microns $height]"
      }
    }
  }
  close $handle
}
