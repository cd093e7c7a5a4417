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

# ABSTRACT, NETLIST, PARASITICS AND CONSTRAINTS
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  write_verilog $out_dir/$design.v
  foreach file [list 6_final/$design.spef 6_final/$design.gds] {
    file copy -force $build_dir/$file $out_dir/[file tail $file]
  }
  foreach mode {func shift common} {
    file copy -force constraints/$design.$mode.sdc $out_dir/$design.$mode.sdc
  }

  # PIN ORDER
  # One line a pin, edge by edge: west from north to south, north and south from west to east.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {[$box xMin] + [$box xMax]}]
        set y [expr {[$box yMin] + [$box yMax]}]
        set x [expr {$x / 2.0 / $units}]
        set y [expr {$y / 2.0 / $units}]
        set distances [dict create west $x east [expr {[$die xMax] / double($units) - $x}] \
          south $y north [expr {[$die yMax] / double($units) - $y}]]
        set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]
        switch $edge {
          west { set key [expr {-$y}] }
          east { set key [expr {-$y}] }
          default { set key $x }
        }
        lappend pins [list $edge $key [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
      }
    }
  }
  set handle [open $out_dir/$design.pins w]
  puts $handle "# edge index pin direction layer x_um y_um"
  foreach edge {west north south east} {
    set index 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge key name direction layer x y
      puts $handle [format "%-5s %4d %-24s %-6s %s %.3f %.3f" $edge $index $name $direction $layer $x $y]
      incr index
    }
  }
  close $handle
}
