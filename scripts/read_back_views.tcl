proc fail {message} {
  puts "READ BACK FAIL: $::view: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# VIEW_FILE names the one file of a view that is read from elsewhere than VIEWS_DIR.
proc view_file {suffix} {
  if {[info exists ::env(VIEW_FILE)] && $::env(VIEW_FILE) ne ""} {
    set file $::env(VIEW_FILE)
  } else {
    set file [setting VIEWS_DIR]/[setting DESIGN]$suffix
  }
  if {![file exists $file]} {
    fail "no $file"
  }
  return $file
}

# Every read stops on a message that names something missing or unreadable.
proc read_clean {command} {
  if {[catch {tee -variable messages $command} error]} {
    fail "$command: $error"
  }
  set bad [regexp -all -inline -line {^.*(ERROR|STA-\d+.*not found|cannot|unsupported).*$} $messages]
  if {[llength $bad]} {
    fail "$command:\n[join [lrange $bad 0 9] \n]"
  }
}

proc linked_netlist {} {
  uplevel #0 {
    source flow/session.tcl
    read_kit slow
  }
  read_clean "read_verilog [view_file .v]"
  read_clean "link_design [setting DESIGN]"
}

set view [setting VIEW]
set design [setting DESIGN]

switch $view {
  lef {
    # ABSTRACT
    set platform [setting PLATFORM_DIR]
    read_clean "read_lef $platform/lef/asap7_tech_1x_201209.lef"
    read_clean "read_lef [view_file .lef]"
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "no macro $design in the LEF"
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set signal 0
    set supply {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
        lappend supply "[$mterm getName] on [lsort -unique $layers]"
      } else {
        incr signal
      }
    }
    set obstruction_layers {}
    set m7_boxes {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      lappend obstruction_layers $layer
      if {$layer eq "M7"} {
        lappend m7_boxes [list [$box xMin] [$box xMax]]
      }
    }

    # RESERVED M7 TRACKS IN THE ABSTRACT
    set pitch [expr {round([setting M7_TRACK_PITCH] * $units)}]
    set offset [expr {round([setting M7_TRACK_OFFSET] * $units)}]
    set every [setting M7_RESERVE_EVERY]
    set half [expr {[[[[ord::get_db] getTech] findLayer M7] getWidth] / 2}]
    set reserved 0
    set covered 0
    for {set x $offset} {$x < [$master getWidth]} {incr x [expr {$every * $pitch}]} {
      incr reserved
      foreach box $m7_boxes {
        if {[lindex $box 0] < $x + $half && [lindex $box 1] > $x - $half} {
          incr covered
          break
        }
      }
    }
    puts [format "LEF %s: %.3f x %.3f um, class %s, %d signal pins, supply %s" $design \
      [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
      [$master getType] $signal [join $supply ", "]]
    puts "obstructions on [lsort -unique $obstruction_layers]; [llength $m7_boxes] on M7;\
      $covered of $reserved reserved M7 tracks under an obstruction"
    if {$covered > 0} {
      fail "$covered reserved M7 tracks lie under an obstruction of the abstract"
    }
  }

  liberty_slow -
  liberty_fast {
    # TIMING MODEL
    set corner [lindex [split $view _] 1]
    read_clean "read_liberty [view_file _$corner.lib]"
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
      fail "no cell $design in library ${design}_$corner"
    }
    set pins [get_lib_pins -of_objects $cell]
    set clocks {}
    foreach pin $pins {
      if {[get_property $pin is_clock]} {
        lappend clocks [get_name $pin]
      }
    }
    puts "Liberty ${design}_$corner: cell $design, [llength $pins] pins, clock pins [lsort $clocks]"
  }

  netlist {
    linked_netlist
    set cells [get_cells *]
    set macros 0
    foreach cell $cells {
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        incr macros
      }
    }
    puts "netlist $design: [llength $cells] instances, $macros macros, [llength [get_ports *]] ports"
  }

  spef {
    linked_netlist
    read_clean "read_spef [view_file .spef]"
    sta::with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
      fail "unparsed annotation report:\n$annotation"
    }
    puts "SPEF $design: $unannotated unannotated nets"
    if {$unannotated > 0} {
      puts $annotation
    }
  }

  sdc_func -
  sdc_shift {
    # CONSTRAINTS BY MODE
    # The mode files source the common file by its repository path, so they are read from the root.
    set mode [lindex [split $view _] 1]
    linked_netlist
    set ::clock_tree_built 1
    read_clean "read_sdc [view_file .$mode.sdc]"
    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks "[get_name $clock] [get_property $clock period]"
    }
    if {![llength $clocks]} {
      fail "no clock defined"
    }
    puts "SDC $design.$mode: clocks [join $clocks {, }]"
  }

  pins {
    # PIN-ORDER FILE AND PLACED PINS
    # Pin names carry brackets, so each line is matched whole and never read as a Tcl list.
    set ordered [dict create]
    set order_file [setting VIEWS_DIR]/$design.pin_order.csv
    if {![file exists $order_file]} {
      fail "no $order_file"
    }
    set handle [open $order_file]
    foreach line [split [read $handle] "\n"] {
      if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
        continue
      }
      if {![regexp {^([^,]+),(west|north|south|east),(M\d),([^,]+),(\d+)$} $line -> name edge layer group order]} {
        close $handle
        fail "unparsed pin-order line: $line"
      }
      dict set ordered $name "$edge $layer"
    }
    close $handle
    set placed [dict create]
    set supply 0
    set handle [open [view_file .pins.csv]]
    foreach line [split [read $handle] "\n"] {
      if {$line eq "" || [string match "pin,*" $line]} {
        continue
      }
      if {![regexp {^([^,]+),(west|north|south|east|area),(M\d),[-0-9.]+,[-0-9.]+,[0-9.]+,[0-9.]+$} $line -> name edge layer]} {
        close $handle
        fail "unparsed placed-pin line: $line"
      }
      if {$edge eq "area"} {
        incr supply
      } else {
        dict set placed $name "$edge $layer"
      }
    }
    close $handle
    set faults {}
    dict for {name place} $ordered {
      if {![dict exists $placed $name]} {
        lappend faults "$name is not placed"
      } elseif {[dict get $placed $name] ne $place} {
        lappend faults "$name is placed on [dict get $placed $name], the pin-order file gives $place"
      }
    }
    dict for {name place} $placed {
      if {![dict exists $ordered $name]} {
        lappend faults "$name is placed but not in the pin-order file"
      }
    }
    if {[llength $faults]} {
      fail [join [lrange $faults 0 9] \n]
    }
    set edges [dict create]
    dict for {name place} $placed {
      dict incr edges [lindex $place 0]
    }
    puts "pins $design: [dict size $placed] signal pins as in the pin-order file ([join [dict get $edges] { }]),\
      $supply supply pin shapes"
  }

  default {
    fail "unknown view (lef, liberty_slow, liberty_fast, netlist, spef, sdc_func, sdc_shift, pins)"
  }
}
puts "READ BACK PASS: $view"
