set_units -time ps -capacitance fF
# u_launch to u_capture meets setup by about 11 ps with u_launch LVT and misses it with u_launch RVT.
create_clock -name clk -period 210 [get_ports clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk -max 0 [get_ports {data_in scan_in}]
# The scan input changes late here, so that only shift mode holds its path to a few ps.
set_input_delay -clock clk -min 100 [get_ports {data_in scan_in}]
set_output_delay -clock clk 0 [get_ports data_out]
