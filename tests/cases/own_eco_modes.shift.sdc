set_units -time ps -capacitance fF
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock scan_clk -max 0 [get_ports {data_in scan_in scan_en}]
set_input_delay -clock scan_clk -min 100 [get_ports {data_in scan_en}]
# u_capture's scan input meets hold by about 1 ps with u_hold RVT and misses it with u_hold LVT or SLVT.
set_input_delay -clock scan_clk -min 1 [get_ports scan_in]
set_output_delay -clock scan_clk 0 [get_ports data_out]
