proc fail {message} {
  puts "CLOCK TREE FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "cannot check: $name is not set"
  }
  return $default
}

proc platform_dir {} {
  return [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
}

proc read_design {} {
  set odb_file [setting ODB_FILE -]
  set platform [platform_dir]

  # A DEF with the kit's LEF stands in for the database in the project's own tests.
  if {$odb_file ne "-"} {
    read_db $odb_file
  } else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach file [glob $platform/lef/asap7sc7p5t_28_R_1x_*.lef $platform/lef/asap7sc7p5t_28_L_1x_*.lef \
        $platform/lef/asap7sc7p5t_28_SL_1x_*.lef $platform/lef/fakeram_*.lef $platform/lef/fakeregfile_*.lef] {
      read_lef $file
    }
    read_def [setting DEF_FILE]
  }
  return [ord::get_db_block]
}

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Cells of one Liberty file marked clock_gating_integrated_cell
proc gating_cells {file} {
  if {![info exists ::gating_cells($file)]} {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set cells {}
    set cell ""
    foreach {match name} [regexp -all -inline {\mcell\s*\(\s*"?([^")\s]+)"?\s*\)|\mclock_gating_integrated_cell\s*:} $text] {
      if {$name ne ""} {
        set cell $name
      } elseif {$cell ne ""} {
        lappend cells $cell
      }
    }
    set ::gating_cells($file) $cells
  }
  return $::gating_cells($file)
}

# PARASITIC ANNOTATION
# The drivers that the timer finds without parasitics and whose net reaches a load, from its own
# annotation report. Unread input ports, tie cells and the tree's dummy loads drive no load and are
# left unannotated by extraction; they do not count.
proc unannotated_loaded_drivers {block} {
  set file [file join [setting TMPDIR /tmp] annotation.[pid].txt]
  sta::redirect_file_begin $file
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  file delete $file
  # The report lists the unannotated drivers, then the partially annotated ones, each followed by
  # its unannotated loads on lines indented one step further.
  set section ""
  set counts [dict create]
  set listed [dict create unannotated 0 partial 0]
  set drivers {}
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
      dict set counts $section $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      dict incr listed $section
      lappend drivers $section $name
    } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
      continue
    } elseif {[string trim $line] ne ""} {
      fail "cannot check: unparsed line of the parasitic annotation report: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [dict get $listed $section]} {
      fail "cannot check: the parasitic annotation report's $section drivers do not add up"
    }
  }
  set loaded {}
  foreach {section name} $drivers {
    # A partially annotated driver has a load without parasitics, and counts.
    if {$section eq "partial"} {
      lappend loaded $name
      continue
    }
    set slash [string last / $name]
    if {$slash < 0} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        fail "cannot check: unannotated driver $name is no port of the block"
      }
      set net [$bterm getNet]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        fail "cannot check: unannotated driver $name is no pin of the block"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        fail "cannot check: unannotated driver $name is no pin of the block"
      }
      set net [$iterm getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $name
    }
  }
  return $loaded
}

# CORNER MEASUREMENT
# Pin arrivals are kept per pin over every loaded corner, so each corner is timed in a process of its own.
proc measure_corner {corner} {
  set platform [platform_dir]
  set threshold_types [setting THRESHOLD_TYPES "RVT LVT SLVT"]
  set block [read_design]

  # LIBRARIES AND CONSTRAINTS
  define_corners $corner
  set files {}
  foreach vt $threshold_types {
    lappend files {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]
  }
  set files [lsearch -all -inline -not -glob $files *_250407.*]
  if {[llength $files] == 0} {
    fail "cannot check: no Liberty for corner $corner"
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
  # Macro views are typical only and stand in at every corner.
  foreach file [glob -nocomplain $platform/lib/NLDM/fakeram_*.lib $platform/lib/NLDM/fakeregfile_*.lib] {
    read_liberty -corner $corner $file
  }
  foreach file [setting SDC_FILES] {
    if {[catch {read_sdc $file} message]} {
      fail "cannot check: $file: $message"
    }
  }
  # A clock gate whose test enable is held at 1 passes no rising edge in this OpenSTA, so ports named
  # in FREE_PORTS (scan_en in shift mode, which only opens the gates) lose their case analysis here.
  foreach port [setting FREE_PORTS " "] {
    if {[catch {unset_case_analysis [get_ports $port]} message]} {
      fail "cannot check: FREE_PORTS: $port: $message"
    }
  }
  source $platform/setRC.tcl
  if {[llength [all_clocks]] == 0} {
    fail "cannot check: the constraints define no clock"
  }
  set_propagated_clock [all_clocks]

  # PARASITICS
  # extract_parasitics alone annotates nothing for the timer: every arrival was then read without
  # wires, about 150 ps early at SS. The extracted wires are written and read back, as the flow's
  # stages do, and a routed design with any driver left unannotated cannot be checked.
  if {[routed $block]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [setting TMPDIR /tmp] clock_tree_$corner.[pid].spef]
    if {[catch {write_spef $spef} message] || [catch {read_spef -corner $corner $spef} message]} {
      catch {file delete $spef}
      fail "cannot check: extracted parasitics not written and read back at $corner: $message"
    }
    file delete $spef
    set unannotated [unannotated_loaded_drivers $block]
    if {[llength $unannotated] > 0} {
      fail "cannot check: [llength $unannotated] loaded drivers without parasitics after extraction at $corner, [lindex $unannotated 0] among them"
    }
  } else {
    estimate_parasitics -placement
  }

  # CLOCK PINS
  # Every input that Liberty marks as a clock is a candidate. Clock-gating cells sit inside the
  # tree and are counted apart. Flops, latches and memory macros are the sinks.
  set clock_ports [dict create]
  set kinds [dict create]
  set arrivals [dict create]
  set gate_pins [dict create]
  set macro_pins [dict create]
  set shared_pins 0
  foreach inst [get_cells -hierarchical *] {
    set lib_cell [$inst liberty_cell]
    if {$lib_cell eq "NULL" || $lib_cell eq ""} {
      continue
    }
    set cell_name [get_property $lib_cell name]
    if {![dict exists $clock_ports $cell_name]} {
      set ports {}
      set iterator [$lib_cell liberty_port_iterator]
      while {[$iterator has_next]} {
        set port [$iterator next]
        if {[get_property $port is_clock]} {
          lappend ports [get_property $port name]
        }
      }
      $iterator finish
      dict set clock_ports $cell_name $ports
      if {[string match ICG* $cell_name] || $cell_name in [gating_cells [get_property $lib_cell filename]]} {
        dict set kinds $cell_name gate
      } elseif {[[[ord::get_db] findMaster [get_property $inst ref_name]] isBlock]} {
        dict set kinds $cell_name macro
      } else {
        dict set kinds $cell_name register
      }
    }
    foreach port [dict get $clock_ports $cell_name] {
      set pin [$inst find_pin $port]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] > 1} {
        incr shared_pins
      }
      foreach clock_object $clocks {
        set clock [get_name $clock_object]
        switch [dict get $kinds $cell_name] {
          gate {
            dict incr gate_pins $clock
          }
          macro {
            dict incr macro_pins $clock
            dict lappend arrivals $clock macro [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
          }
          register {
            dict lappend arrivals $clock register [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
          }
        }
      }
    }
  }
  # One arrival per pin covers every clock on it, so the range of a shared pin is not its own clock's.
  if {$shared_pins > 0} {
    fail "cannot check: $shared_pins clock pins carry more than one clock at $corner"
  }

  # RISE LATENCY
  # Skew is the spread of the late arrivals at one corner. The derate between early and late paths
  # (5%, about 48 ps at 480 ps) belongs to the timing checks, which sign-off makes, and not to the tree.
  foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    set edge [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
    set gates [expr {[dict exists $gate_pins $clock] ? [dict get $gate_pins $clock] : 0}]
    set macros [expr {[dict exists $macro_pins $clock] ? [dict get $macro_pins $clock] : 0}]
    set sinks 0
    set no_rise 0
    set range [dict create register {- -} macro {- -}]
    if {[dict exists $arrivals $clock]} {
      foreach {kind early late} [dict get $arrivals $clock] {
        incr sinks
        # A sink reached only by the clock fall reads as an infinite rise arrival. With a gate's test
        # enable held at 1 this OpenSTA drops the kit ICG's unconditional CLK to GCLK arc and keeps
        # the conditional arc, which has a fall only. Such sinks are counted and fail the check.
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
          incr no_rise
          continue
        }
        lassign [dict get $range $kind] low high
        if {$low eq "-" || $late - $edge < $low} {
          set low [expr {$late - $edge}]
        }
        if {$high eq "-" || $late - $edge > $high} {
          set high [expr {$late - $edge}]
        }
        dict set range $kind [list $low $high]
      }
    }
    puts "RESULT $clock $sinks $macros $gates $no_rise [dict get $range register] [dict get $range macro]"
  }
}

proc main {} {
  set mode [setting MODE func]
  set max_util_pct [setting MAX_UTIL_PCT]
  set corners [setting CORNERS "SS FF"]

  # LIMITS
  set limits [dict create]
  # NAME=SKEW_PS:INSERTION_PS, or NAME=SKEW_PS:INSERTION_PS:MACRO_LEAD_PS for a clock whose memory
  # macros have a target of their own ahead of the registers (plan, "Clock tree"). With a lead, the
  # skew is that of the registers, and every macro clock pin must arrive no later than the latest
  # register and no more than the lead before the earliest one.
  foreach item [setting CLOCK_LIMITS] {
    if {![regexp {^([^=]+)=([0-9.]+):([0-9.]+)(?::([0-9.]+))?$} $item -> clock skew insertion lead]} {
      fail "cannot check: unparsed limit '$item' (NAME=SKEW_PS:INSERTION_PS\[:MACRO_LEAD_PS\])"
    }
    if {$lead eq ""} {
      set lead -
    }
    dict set limits $clock [list $skew $insertion $lead]
  }

  # UTILIZATION
  # Standard cells without fill, decap and taps, plus macros, over the core, as the plan counts it.
  set block [read_design]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$unplaced > 0} {
    fail "cannot check: $unplaced instances are not placed"
  }
  set util_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set parasitics [expr {[routed $block] ? "extracted" : "estimated from placement, no routing found"}]

  # CORNERS
  # The corners run side by side and share the threads given to this run.
  set threads [expr {max(1, [sta::thread_count] / [llength $corners])}]
  set channels [dict create]
  foreach corner $corners {
    set ::env(CLOCK_TREE_CORNER) $corner
    dict set channels $corner [open |[list openroad -exit -no_init -no_splash -threads $threads $::script 2>@1] r]
  }
  unset ::env(CLOCK_TREE_CORNER)
  set results [dict create]
  foreach corner $corners {
    set channel [dict get $channels $corner]
    set output [read $channel]
    set status [catch {close $channel}]
    if {[regexp -line {^CLOCK TREE FAIL: (.*)$} $output -> message]} {
      fail "corner $corner: $message"
    }
    set lines [lsearch -all -inline -glob [split $output \n] RESULT*]
    foreach line $lines {
      if {![regexp {^RESULT (\S+) (\d+) (\d+) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> clock sinks macros gates no_rise \
          low high macro_low macro_high]} {
        fail "cannot check: unparsed result at $corner: $line"
      }
      dict set results $clock $corner [list $sinks $macros $gates $no_rise $low $high $macro_low $macro_high]
    }
    if {$status != 0 || [llength $lines] == 0} {
      set tail [lrange [lsearch -all -inline -not -regexp [split $output \n] {^\[(INFO|WARNING)|^\s*$}] end-4 end]
      fail "cannot check: corner $corner ended without results:\n[join $tail \n]"
    }
  }

  # SKEW AND INSERTION
  set clocks [lsort [dict keys $results]]
  set failures {}
  puts [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), limit %s%%; parasitics %s" \
    $util_pct $cell_area $macro_area $core_area $max_util_pct $parasitics]
  if {$util_pct > $max_util_pct} {
    lappend failures [format "utilization %.2f%% over %s%%" $util_pct $max_util_pct]
  }
  puts "late rise latency over the clock pins of flops, latches and macros; clock-gating cells left out"
  puts "with a macro lead, min, max and skew are the registers', and the macros' range is given apart"
  set columns "%-10s %-6s %-6s %7s %6s %7s %9s %12s %12s %10s %14s %10s %12s %12s %14s"
  puts [format $columns clock mode corner sinks macros no_rise gate_pins min_latency_ps max_latency_ps skew_ps \
    skew_limit_ps ins_limit_ps macro_min_ps macro_max_ps macro_lead_ps]
  foreach clock $clocks {
    if {![dict exists $limits $clock]} {
      lappend failures "no skew and insertion limit given for clock $clock"
      set limit {- - -}
    } else {
      set limit [dict get $limits $clock]
    }
    set lead [lindex $limit 2]
    foreach corner $corners {
      if {![dict exists $results $clock $corner]} {
        fail "cannot check: no result for $clock at $corner"
      }
      lassign [dict get $results $clock $corner] sinks macros gates no_rise low high macro_low macro_high
      if {$sinks == 0} {
        lappend failures "clock $clock reaches no register at $corner"
      } elseif {$no_rise > 0} {
        lappend failures "$no_rise of $sinks $clock sinks see no rising clock edge at $corner"
      }
      # Without a lead, the macros count with the registers.
      if {$lead eq "-" && $macro_low ne "-"} {
        set low [expr {$low eq "-" ? $macro_low : min($low, $macro_low)}]
        set high [expr {$high eq "-" ? $macro_high : max($high, $macro_high)}]
        set macro_low -
        set macro_high -
      }
      set macro_columns [list [expr {$macro_low eq "-" ? "-" : [format %.2f $macro_low]}] \
        [expr {$macro_high eq "-" ? "-" : [format %.2f $macro_high]}] $lead]
      if {$low eq "-"} {
        puts [format $columns $clock $mode $corner $sinks $macros $no_rise $gates - - - {*}[lrange $limit 0 1] {*}$macro_columns]
        if {$lead ne "-" && $macro_low ne "-"} {
          lappend failures "$clock has macro clock pins but no register to lead at $corner"
        }
        continue
      }
      set skew [expr {$high - $low}]
      puts [format $columns $clock $mode $corner $sinks $macros $no_rise $gates [format %.2f $low] [format %.2f $high] \
        [format %.2f $skew] {*}[lrange $limit 0 1] {*}$macro_columns]
      if {[lindex $limit 0] ne "-"} {
        if {$skew > [lindex $limit 0]} {
          lappend failures [format "%s skew %.2f ps at %s over %s ps" $clock $skew $corner [lindex $limit 0]]
        }
        set latest [expr {$macro_high eq "-" ? $high : max($high, $macro_high)}]
        if {$latest > [lindex $limit 1]} {
          lappend failures [format "%s insertion %.2f ps at %s over %s ps" $clock $latest $corner [lindex $limit 1]]
        }
      }
      if {$lead ne "-" && $macro_low ne "-"} {
        if {$macro_high > $high} {
          lappend failures [format "%s macro clock pins up to %.2f ps at %s, after the latest register at %.2f ps" \
            $clock $macro_high $corner $high]
        }
        if {$macro_low < $low - $lead} {
          lappend failures [format "%s macro clock pins from %.2f ps at %s, more than %s ps before the earliest register at %.2f ps" \
            $clock $macro_low $corner $lead $low]
        }
      }
    }
  }

  if {[llength $failures] > 0} {
    fail "mode $mode: [join $failures {; }]"
  }
  puts "CLOCK TREE PASS: mode $mode, utilization, skew and insertion delay of [join $clocks {, }] within limits at [join $corners {, }]"
}

set script [file normalize [info script]]

# A Tcl error is a failed check, with its verdict line
if {[info exists env(CLOCK_TREE_CORNER)]} {
  set run [list measure_corner $env(CLOCK_TREE_CORNER)]
} else {
  set run main
}
if {[catch $run message]} {
  fail "cannot check: $message"
}
exit 0
