# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift: test_mode high bypasses every reset_sync, and with scan_en high every
# clock_ctrl mux passes scan_clk and every scan flop takes SCD.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high for the whole shift. Its own timing against scan_clk and the
# capture protocol is bounded by make check-scan-enable, since no mode of the
# sign-off can hold it.
set_case_analysis 1 [get_ports scan_en]
# The resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n adc_rst_n apb_rst_n}]
# The tester stops the functional clocks low while shifting. The clock_ctrl
# flops that run on them are timed in capture mode.
set_case_analysis 0 [get_ports {core_clk adc_clk apb_clk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# SLEW
# Every pin stays under the library's 1.263 ns table point, so that no delay
# comes from its widest slew step. Clock pins sit far below the limit.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# SCAN PORTS
set_input_delay {*}$outside -max 16.0 [get_ports {scan_en scan_in* test_trig_core test_trig_adc test_trig_apb}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in* test_trig_core test_trig_adc test_trig_apb}]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
set_input_delay {*}$outside -max 16.0 [get_ports {tnr_valid tnr_tag* tnr_i* tnr_q* dmd_pilot}]
set_input_delay {*}$outside -min 0.0 [get_ports {tnr_valid tnr_tag* tnr_i* tnr_q* dmd_pilot}]
set_input_delay {*}$outside -max 16.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 16.0 [get_ports {dmd_valid dmd_i* dmd_q* apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0 [get_ports {dmd_valid dmd_i* dmd_q* apb_prdata* apb_pready apb_pslverr}]

# CROSSINGS
# In shift the crossings lie inside scan_clk. Their hold false paths end on D
# pins only: a flop is clocked by scan_clk only while scan_en, and so its SCE,
# is 1, when it captures SCD and never D (proof: make check-shift-proof, by
# tools/shift_proof.py on the final database). Paths into SCD stay timed.
# Gray write pointers, adc to core. The bound keeps the skew between bits
# below one adc period, so the synchronized pointer stays in Gray order.
# Synthesis merges a Gray MSB with the equal binary MSB, so the binary
# pointer flops are named as launch points too.
set_max_delay 5.0 -ignore_clock_latency -from [get_cells {u_tuner_if.wptr_gray* u_tuner_if.wptr[*}] -to [get_cells u_ebuf_rd.u_wptr_sync.stage*]
set_false_path -hold -from [get_cells {u_tuner_if.wptr_gray* u_tuner_if.wptr[*}] -to [get_pins {u_ebuf_rd.u_wptr_sync.stage*/D}]

# Gray read pointers, core to adc, bounded as the write pointers.
set_max_delay 5.0 -ignore_clock_latency -from [get_cells {u_ebuf_rd.rptr_gray* u_ebuf_rd.rbin[*}] -to [get_cells u_tuner_if.u_rptr_sync.stage*]
set_false_path -hold -from [get_cells {u_ebuf_rd.rptr_gray* u_ebuf_rd.rbin[*}] -to [get_pins {u_tuner_if.u_rptr_sync.stage*/D}]

# Sticky overflow flags, adc to core, synchronized as levels.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_tuner_if.ovf[*}] -to [get_cells u_regbank.u_ovf_sync.stage*]
set_false_path -hold -from [get_cells {u_tuner_if.ovf[*}] -to [get_pins {u_regbank.u_ovf_sync.stage*/D}]

# Run state, core to adc, and the adc domain's activity back, synchronized as
# levels (a set of RUN waits for the activity to fall after a stop).
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_ebuf_rd.run_sent$*}] -to [get_cells u_tuner_if.u_run_sync.stage*]
set_false_path -hold -from [get_cells {u_ebuf_rd.run_sent$*}] -to [get_pins {u_tuner_if.u_run_sync.stage*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_tuner_if.active$*}] -to [get_cells u_ebuf_rd.u_active_sync.stage*]
set_false_path -hold -from [get_cells {u_tuner_if.active$*}] -to [get_pins {u_ebuf_rd.u_active_sync.stage*/D}]

# Overflow clear request, core to adc, and its acknowledge back.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_regbank.ovf_clr_req*] -to [get_cells u_tuner_if.u_clr_req_sync.stage*]
set_false_path -hold -from [get_cells u_regbank.ovf_clr_req*] -to [get_pins {u_tuner_if.u_clr_req_sync.stage*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_tuner_if.ovf_clr_ack*] -to [get_cells u_regbank.u_clr_ack_sync.stage*]
set_false_path -hold -from [get_cells u_tuner_if.ovf_clr_ack*] -to [get_pins {u_regbank.u_clr_ack_sync.stage*/D}]

# APB request, apb to core, and its acknowledge back.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_apb_bridge.req$*}] -to [get_cells u_regbank.u_req_sync.stage*]
set_false_path -hold -from [get_cells {u_apb_bridge.req$*}] -to [get_pins {u_regbank.u_req_sync.stage*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_regbank.ack$*}] -to [get_cells u_apb_bridge.u_ack_sync.stage*]
set_false_path -hold -from [get_cells {u_regbank.ack$*}] -to [get_pins {u_apb_bridge.u_ack_sync.stage*/D}]

# Address, write data and direction are held while the request is high and are
# taken by the core only after it has seen the synchronized request. The bound
# ends on the D pins in regbank because synthesis may name the capture flops
# after any of their aliases there.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_apb_bridge.req_write* u_apb_bridge.req_addr* u_apb_bridge.req_wdata*}] -to [get_pins u_regbank.*/D]
set_false_path -hold -from [get_cells {u_apb_bridge.req_write* u_apb_bridge.req_addr* u_apb_bridge.req_wdata*}] -to [get_pins u_regbank.*/D]

# Read data and error are held while the acknowledge is high and are taken by
# the bridge only after it has seen the synchronized acknowledge.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_regbank.rdata* u_regbank.err$*}] -to [get_pins u_apb_bridge.*/D]
set_false_path -hold -from [get_cells {u_regbank.rdata* u_regbank.err$*}] -to [get_pins u_apb_bridge.*/D]
