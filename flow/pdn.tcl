# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 carries single-track straps, VDD on tracks 3k+1 and VSS on tracks 3k+2 counted from the die's
# west edge, so the reserved tracks 3k stay free. The pitch is a whole number of three tracks, and
# at 42 tracks the straps take 2 of the 28 free ones.
set m7_pitch [expr {14 * 3 * $::env(M7_TRACK_PITCH)}]
set first_vdd_track [expr {int(ceil(($core_x - $::env(M7_TRACK_OFFSET)) / $::env(M7_TRACK_PITCH)))}]
while {$first_vdd_track % $::env(M7_RESERVE_EVERY) != 1} {
  incr first_vdd_track
}
set first_vdd_x [expr {$::env(M7_TRACK_OFFSET) + $first_vdd_track * $::env(M7_TRACK_PITCH)}]
# The offset places the first strap's centre line, and pdngen starts with ground unless told otherwise.
set m7_offset [expr {$first_vdd_x - $core_x}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER

# M8 is above the routing layers, so its straps are dense: with a 21.6 um pitch the narrow M7 straps
# between them dropped 12 mV under the collectors.
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 1.7 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.504 -offset 4.0

# Cut pitches keep the via arrays at the deck's spacing, which is wider than the LEF's above M5.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The memories' supply pins are M4 bars across their full width; M5 straps over each macro
# join them and reach the core grid's M6. The collectors' register files draw several mW on a
# small footprint, so their straps are five times as dense.
define_pdn_grid -name register_files -macro -cells {fakeregfile_64x64 fakeregfile_32x46} -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# RESERVED TRACKS LIFTED
# The M7 straps sit exactly one spacing from the reserved tracks, and pdngen drops a strap that
# touches an obstruction grown by the spacing. The reserved-track obstructions are taken out
# while pdngen runs and put back unchanged.
set block [ord::get_db_block]
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend reserved_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

pdngen

set m7 [[$block getTech] findLayer M7]
foreach box $reserved_boxes {
  odb::dbObstruction_create $block $m7 {*}$box
}
