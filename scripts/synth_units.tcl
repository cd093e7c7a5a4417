yosys -import
source flow/setup.tcl
set out_dir $::env(UNITS_BUILD)
file mkdir $out_dir
set slow_libs [corner_libs $::env(SLOW_CORNER)]

# KIT CELLS AS BLACK BOXES
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL WITH ITS HIERARCHY
set rtl_files {}
set list_dir [file dirname [file normalize $::env(RTL_FILE_LIST)]]
set list_handle [open $::env(RTL_FILE_LIST)]
foreach line [split [read $list_handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  if {[file pathtype $line] eq "relative" && ![file exists $line]} {
    set line $list_dir/$line
  }
  lappend rtl_files $line
}
close $list_handle
read_slang -D SYNTHESIS --top $design --ignore-assertions --keep-hierarchy {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# UNITS
# The units of the plan's table keep their boundary, and the wrappers, clock gates and synchronizers
# inside a unit are flattened into it. Logic is not optimized across unit boundaries here, unlike the
# flow's flat synthesis.
setattr -mod -set keep_hierarchy 1 dir_port* dir_scheduler* dir_walk* dir_bank* dir_issue* dir_collectors* \
  dir_completion* dir_registers*

# SYNTHESIS AS IN THE FLOW
yosys proc
memory_map
synth -flatten -top $design -run :fine -noabc
synth -top $design -run fine: -noabc
chformal -remove
delete {t:$print}
splitcells
opt -purge
techmap -map $platform_dir/yoSys/cells_latch_$primary_tag.v
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set seq_libs [lsearch -all -inline -glob $slow_libs *SEQ*]
dfflibmap -liberty [lindex $seq_libs 0] {*}$dont_use_args
opt
setundef -zero
set constraint_file $out_dir/abc.constr
set constraint_handle [open $constraint_file w]
puts $constraint_handle "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $constraint_handle "set_load 3.898"
close $constraint_handle
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
tee -o $out_dir/stat.rpt stat {*}$liberty_args
