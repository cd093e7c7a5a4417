# PIN ORDER AND GROUPS
# Both files are kept by hand. Every pin of the design must be listed once, and a group's orders
# must run from 0 without a gap.
proc read_table {path} {
  set handle [open $path]
  set header {}
  set rows {}
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split [string trim $line] ,]
    if {$header eq ""} {
      set header $fields
    } elseif {[llength $fields] != [llength $header]} {
      close $handle
      error "$path: expected [llength $header] fields in '$line'"
    } else {
      set row {}
      foreach key $header value $fields {
        dict set row $key $value
      }
      lappend rows $row
    }
  }
  close $handle
  return $rows
}

set order_file flow/$design.pin_order.csv
set group_file flow/$design.pin_groups.csv
set groups {}
foreach row [read_table $group_file] {
  dict set groups [dict get $row group] $row
}
set group_pins {}
set listed {}
foreach row [read_table $order_file] {
  set name [dict get $row pin]
  set group [dict get $row group]
  if {[dict exists $listed $name]} {
    error "$order_file: pin $name is listed twice"
  }
  dict set listed $name 1
  if {![dict exists $groups $group]} {
    error "$order_file: pin $name is in group $group, which $group_file lacks"
  }
  if {[dict get $row edge] ne [dict get $groups $group edge]} {
    error "$order_file: pin $name is on the [dict get $row edge] edge, its group $group on the [dict get $groups $group edge]"
  }
  dict lappend group_pins $group $row
}

set block [ord::get_db_block]
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    lappend missing [$bterm getName]
  } else {
    dict unset listed [$bterm getName]
  }
}
if {[llength $missing] || [dict size $listed]} {
  error "$order_file does not match the design: not listed [join [lrange $missing 0 9]],\
    not in the design [join [lrange [dict keys $listed] 0 9]]"
}

# PLACEMENT
# A group's pins are spread evenly over its span, the first order at the north end of a west span
# and at the west end of a north or south span. Each pin is centred on a track of its layer.
set track_offset [dict create M4 0.012 M5 0.012 M6 0.016]
set track_pitch [dict create M4 0.048 M5 0.048 M6 0.064]
set pin_width [dict create M4 0.024 M5 0.024 M6 0.032]
set pin_depth 0.3
dict for {group group_row} $groups {
  if {![dict exists $group_pins $group]} {
    error "$group_file: group $group has no pin"
  }
  set rows {}
  foreach row [dict get $group_pins $group] {
    lappend rows [list [dict get $row order] $row]
  }
  set rows [lsort -integer -index 0 $rows]
  set count [llength $rows]
  set from [dict get $group_row from_um]
  set to [dict get $group_row to_um]
  set edge [dict get $group_row edge]
  set step [expr {($to - $from) / double($count)}]
  set expected 0
  foreach entry $rows {
    set row [lindex $entry 1]
    set name [dict get $row pin]
    set layer [dict get $row layer]
    if {[dict get $row order] != $expected} {
      error "$order_file: group $group has order [dict get $row order] where $expected is due"
    }
    if {![dict exists $track_pitch $layer]} {
      error "$order_file: pin $name is on $layer, not a pin layer (M4, M5, M6)"
    }
    set index [expr {$edge eq "west" ? $count - 1 - $expected : $expected}]
    set offset [dict get $track_offset $layer]
    set pitch [dict get $track_pitch $layer]
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set width [dict get $pin_width $layer]
    switch $edge {
      west  { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width] }
      north { set location [list $along [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
      south { set location [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
      default { error "$group_file: group $group is on edge $edge, not west, north or south" }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr expected
  }
}
puts "pins placed from $order_file: [llength [$block getBTerms]] pins in [dict size $groups] groups"
