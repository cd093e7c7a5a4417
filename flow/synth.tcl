yosys -import
source flow/setup.tcl
set out_dir [stage_dir 1_synth]
set slow_libs [corner_libs $::env(SLOW_CORNER)]

# KIT CELLS AS BLACK BOXES
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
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
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# REGISTER ARRAYS
# Arrays of words (last_winner, history, ack_hit) are turned into one register a word here, as sign-off's
# RTL reading does. Left to the generic memory passes, they merged into wide registers named after one
# word each, and the RTL comparison paired the wrong bits (run r16).
yosys proc
memory_map

# GENERIC SYNTHESIS
# ABC is left to the mapping step below, and adders stay as generic gates, because the kit's
# full-adder cells were slower than mapped logic at this size.
synth -flatten -top $design -run :fine -noabc
synth -top $design -run fine: -noabc
chformal -remove
delete {t:$print}

# Registers are named after the wire they drive so that equivalence can match them.
splitcells
yosys rename -wire
opt -purge

# LATCHES AND FLOPS
techmap -map $platform_dir/yoSys/cells_latch_$primary_tag.v
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set seq_libs [lsearch -all -inline -glob $slow_libs *SEQ*]
dfflibmap -liberty [lindex $seq_libs 0] {*}$dont_use_args
opt
setundef -zero

# MAPPING AT THE SLOW CORNER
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

# NETLIST CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
check -assert -mapped
tee -o $out_dir/stat.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
