source flow/setup.tcl

# LIBRARIES AND LEF
proc read_kit {{corners {slow fast}}} {
  global tech_lef cell_lefs macro_lefs
  define_corners {*}$corners
  set corner_files {slow SS fast FF}
  foreach corner $corners {
    foreach lib [corner_libs [dict get $corner_files $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# PARASITICS
proc set_parasitic_layers {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The kit leaves M8 and M9 without resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock nets are routed on M5 and above, not at the platform's average.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# STAGE DATABASES
proc load_stage {stage {name ""}} {
  global build_dir design dont_use_cells
  if {$name eq ""} {
    set name $design
  }
  read_kit
  read_db $build_dir/$stage/$name.odb
  set_parasitic_layers
  set_dont_use $dont_use_cells
  set_thread_count $::env(THREADS)
}

proc save_stage {stage {name ""}} {
  global design
  if {$name eq ""} {
    set name $design
  }
  write_db [stage_dir $stage]/$name.odb
}

source flow/checks.tcl

# HOLD MARGIN AT THE MEMORIES
# Hold at the memories' inputs, met with the repairs' 10 ps margin at global route, was missed by
# 1 ps at the fast corner after routing and the threshold-swap ECO (run r17), and a swap could not
# mend it where a flop drives the pin directly. The flow's hold repairs therefore give the memories'
# clock pins 10 ps more hold uncertainty than the constraints' 8 ps. Sign-off and the ECO's timing
# read the constraints as written.
proc add_memory_hold_margin {{extra_ps 10}} {
  set pins {}
  foreach pin_name {clk wclk rclk} {
    foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical *u_macro] -filter "name == $pin_name"] {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "add_memory_hold_margin: no memory clock pin found"
  }
  set_clock_uncertainty -hold [expr {8 + $extra_ps}] $pins
  # A pin's own uncertainty replaces the clock's for both checks, so without this line setup at the
  # memories' inputs read 35 ps better than constrained while hold repair judged its buffers.
  set_clock_uncertainty -setup 35 $pins
  puts "hold uncertainty [expr {8 + $extra_ps}] ps on [llength $pins] memory clock pins"
}
