create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name adc_clk -period 8.3325 [get_ports adc_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
