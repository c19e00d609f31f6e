create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {core_clk adc_clk apb_clk}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
