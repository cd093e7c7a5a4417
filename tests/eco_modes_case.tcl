# The ECO's check of both modes (flow/eco_modes.tcl) on tests/cases/own_eco_modes.def. A flop made
# RVT breaks functional setup, a buffer made SLVT breaks shift hold, and a third swap harms neither.
set repo $::env(REPO)
source $repo/flow/checks.tcl
source $repo/flow/eco_modes.tcl
set design own_eco_modes
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

# KIT AND DESIGN
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_def $repo/tests/cases/own_eco_modes.def

# PARASITICS
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file case.spef
set eco_spef [dict create slow case_slow.spef fast case_fast.spef]
if {$::env(ECO_CASE) eq "missing_spef"} {
  dict set eco_spef fast missing.spef
}
set base_masters [cell_masters]

# BEFORE AND AFTER THE SWAPS
eco_mode func
eco_summary before
eco_mode shift
eco_summary before
swap_cell u_launch SDFHx1_ASAP7_75t_R
swap_cell u_hold BUFx2_ASAP7_75t_SL
swap_cell u_chain0 BUFx2_ASAP7_75t_SL
eco_mode func
eco_summary swapped
eco_mode shift
eco_summary swapped

eco_check_modes $base_masters {func shift} [expr {$::env(ECO_CASE) eq "one_round" ? 1 : 4}]
puts "ECO case masters: [master_of u_launch] [master_of u_hold] [master_of u_chain0]"
