create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 500 -clock clk [get_ports data_in]
set_output_delay 500 -clock clk [get_ports data_out]
set_case_analysis 1 [get_ports scan_en]
