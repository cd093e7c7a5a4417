set_units -time ps -capacitance fF

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode selects scan_clk at every clock mux, bypasses the reset synchronizers and holds
# every scan flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS, LOADS AND DERATES
source constraints/saffron_dir.common.sdc

source /opt/signoff/sdc.tcl
set tester_clock [at_mean_arrival scan_clk]

# SCAN PORTS (SOUTH)
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$tester_clock -max 4000 $scan_inputs
set_input_delay {*}$tester_clock -min 0 $scan_inputs
set_output_delay {*}$tester_clock -max 4000 $scan_outputs
set_output_delay {*}$tester_clock -min 0 $scan_outputs

# FUNCTIONAL PORTS
# The tester drives and samples every other port on scan_clk with the same budget as scan data.
# The functional clock pins are included, since the clock muxes block them in this mode.
set tester_inputs [get_ports {req*_valid req*_addr* req*_requester* req*_tag* req*_opcode* req*_count* cpl*_ready
  mc*_ready ack* cfg_req cfg_write cfg_addr* cfg_wdata* clk cfg_clk}]
set tester_outputs [get_ports {req*_ready cpl*_valid cpl*_requester* cpl*_tag* cpl*_status* mc*_valid mc*_dest* mc*_addr* mc*_collector* cfg_ack cfg_rdata*}]
set_input_delay {*}$tester_clock -max 4000 $tester_inputs
set_input_delay {*}$tester_clock -min 0 $tester_inputs
set_output_delay {*}$tester_clock -max 4000 $tester_outputs
set_output_delay {*}$tester_clock -min 0 $tester_outputs

# RESETS
# The tester changes a reset at least 1 ns after scan_clk rises. With 0 ns the release of the
# synchronizers' asynchronous flops missed removal by 99 ps against a 500 ps tree (run r16).
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$tester_clock -max 4000 $reset_inputs
set_input_delay {*}$tester_clock -min 1000 $reset_inputs
