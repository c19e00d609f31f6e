# CLOCKS
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name adc_clk -period 8.3325 [get_ports adc_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk adc_clk}]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk adc_clk apb_clk scan_clk}]
# With the extraction's layer values (flow/layer_rc.tcl), the estimate at
# global route still read hold at the SRAMs' input pins up to 0.115 ns better
# than the routed block at the slow corner and 0.062 ns at the fast one (run
# cts-2, long data nets). The repair margin covers 0.06 ns of that, so the
# flow alone holds the paths into the SRAMs to 0.06 ns more; the sign-off SDCs
# keep the specification's 0.05 ns.
set_clock_uncertainty -hold 0.11 [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]
# An uncertainty on a pin replaces the clock's at that pin, for setup too, so
# the setup uncertainty of the SRAMs' clocks (core_clk and adc_clk) is named
# there again. Without it the flow read every path into an SRAM 0.25 ns better
# than the sign-off (run release-10: DL0 B_ADDR[6] at +0.135 ns here, -0.115
# ns in the sign-off).
set_clock_uncertainty -setup 0.25 [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]

# scan_en and test_mode are left free here so that shift paths are repaired
# together with the functional ones. Every clock_ctrl mux then passes scan_clk
# or its own clock but never both, so the two sets are exclusive behind it.
set_clock_groups -logically_exclusive -group scan_clk -group {core_clk adc_clk apb_clk}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# SLEW
# Every pin stays under the library's 1.263 ns table point, so that no delay
# comes from its widest slew step. Clock pins sit far below the limit.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# NEIGHBOURS' TREES
# The sign-off SDCs charge each port budget the difference between the
# neighbours' trees and our mean arrival, 0.16 ns or less for a tree at its
# aim. The flow charges a fixed 0.2 ns, since its estimated mean before routing
# can read high and so hide the charge.
set tuner_lag 0.2
set back_end_lag 0.2

# TUNER INTERFACE
set outside [at_mean_arrival adc_clk]
set_input_delay {*}$outside -max [expr {4.2 + $tuner_lag}] [get_ports {tnr_valid tnr_tag* tnr_i* tnr_q*}]
set_input_delay {*}$outside -min 0.0 [get_ports {tnr_valid tnr_tag* tnr_i* tnr_q*}]

# DEMODULATOR INTERFACE
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {3.8 + $back_end_lag}] [get_ports dmd_pilot]
set_input_delay {*}$outside -min 0.0 [get_ports dmd_pilot]
set_output_delay {*}$outside -max 3.3 [get_ports {dmd_valid dmd_i* dmd_q*}]
set_output_delay {*}$outside -min [expr {-$back_end_lag}] [get_ports {dmd_valid dmd_i* dmd_q*}]

# APB INTERFACE
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 9.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# SCAN PORTS
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 16.0 [get_ports {scan_en scan_in* test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in* test_mode}]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
# The functional ports keep the tester's timing against scan_clk, as in the
# shift SDC, so that their hold paths into flops on scan_clk are repaired here
# too (run release-10: apb_pwdata[30] to its request flop met hold in shift at
# the fast corner by 0.6 ps, a path that this SDC did not time).
set_input_delay {*}$outside -max 16.0 -add_delay [get_ports {tnr_valid tnr_tag* tnr_i* tnr_q* dmd_pilot}]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports {tnr_valid tnr_tag* tnr_i* tnr_q* dmd_pilot}]
set_input_delay {*}$outside -max 16.0 -add_delay [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 16.0 -add_delay [get_ports {dmd_valid dmd_i* dmd_q* apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0 -add_delay [get_ports {dmd_valid dmd_i* dmd_q* apb_prdata* apb_pready apb_pslverr}]

# RESETS
# Each reset port gets a zero input delay on every clock that samples it, so
# that the reset_sync first stages count as constrained here. The bound below
# replaces these delays.
set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n adc_rst_n}]
set_input_delay -clock adc_clk 0.0 -add_delay [get_ports {core_rst_n adc_rst_n}]
set_input_delay -clock apb_clk 0.0 -add_delay [get_ports core_rst_n]
set_input_delay -clock apb_clk 0.0 [get_ports apb_rst_n]
# The reset ports are asynchronous. With test_mode free they reach every flop
# through the reset_sync bypass as well, so each keeps a bound on all of it.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n apb_rst_n}]

# TRIGGERS
# Each trigger gets a zero input delay on the clock of its own synchronizer, so
# that the first stage counts as constrained here. The bound below replaces it.
set_input_delay -clock core_clk 0.0 [get_ports test_trig_core]
set_input_delay -clock adc_clk 0.0 [get_ports test_trig_adc]
set_input_delay -clock apb_clk 0.0 [get_ports test_trig_apb]
# The capture triggers are asynchronous and are synchronized by two flops in
# each clock_ctrl, so they keep only a bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {test_trig_core test_trig_adc test_trig_apb}]
set_false_path -hold -from [get_ports {test_trig_core test_trig_adc test_trig_apb}]

# CROSSINGS
# Gray write pointers, adc to core. The bound keeps the skew between bits
# below one adc period, so the synchronized pointer stays in Gray order.
# Synthesis merges a Gray MSB with the equal binary MSB, so the binary
# pointer flops are named as launch points too.
set_max_delay 5.0 -ignore_clock_latency -from [get_cells {u_tuner_if.wptr_gray* u_tuner_if.wptr[*}] -to [get_cells u_ebuf_rd.u_wptr_sync.stage*]
set_false_path -hold -from [get_cells {u_tuner_if.wptr_gray* u_tuner_if.wptr[*}] -to [get_cells u_ebuf_rd.u_wptr_sync.stage*]

# Gray read pointers, core to adc, bounded as the write pointers.
set_max_delay 5.0 -ignore_clock_latency -from [get_cells {u_ebuf_rd.rptr_gray* u_ebuf_rd.rbin[*}] -to [get_cells u_tuner_if.u_rptr_sync.stage*]
set_false_path -hold -from [get_cells {u_ebuf_rd.rptr_gray* u_ebuf_rd.rbin[*}] -to [get_cells u_tuner_if.u_rptr_sync.stage*]

# Sticky overflow flags, adc to core, synchronized as levels.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_tuner_if.ovf[*}] -to [get_cells u_regbank.u_ovf_sync.stage*]
set_false_path -hold -from [get_cells {u_tuner_if.ovf[*}] -to [get_cells u_regbank.u_ovf_sync.stage*]

# Run state, core to adc, and the adc domain's activity back, synchronized as
# levels (a set of RUN waits for the activity to fall after a stop).
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_ebuf_rd.run_sent$*}] -to [get_cells u_tuner_if.u_run_sync.stage*]
set_false_path -hold -from [get_cells {u_ebuf_rd.run_sent$*}] -to [get_cells u_tuner_if.u_run_sync.stage*]
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_tuner_if.active$*}] -to [get_cells u_ebuf_rd.u_active_sync.stage*]
set_false_path -hold -from [get_cells {u_tuner_if.active$*}] -to [get_cells u_ebuf_rd.u_active_sync.stage*]

# Overflow clear request, core to adc, and its acknowledge back.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_regbank.ovf_clr_req*] -to [get_cells u_tuner_if.u_clr_req_sync.stage*]
set_false_path -hold -from [get_cells u_regbank.ovf_clr_req*] -to [get_cells u_tuner_if.u_clr_req_sync.stage*]
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_tuner_if.ovf_clr_ack*] -to [get_cells u_regbank.u_clr_ack_sync.stage*]
set_false_path -hold -from [get_cells u_tuner_if.ovf_clr_ack*] -to [get_cells u_regbank.u_clr_ack_sync.stage*]

# APB request, apb to core, and its acknowledge back.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_apb_bridge.req$*}] -to [get_cells u_regbank.u_req_sync.stage*]
set_false_path -hold -from [get_cells {u_apb_bridge.req$*}] -to [get_cells u_regbank.u_req_sync.stage*]
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_regbank.ack$*}] -to [get_cells u_apb_bridge.u_ack_sync.stage*]
set_false_path -hold -from [get_cells {u_regbank.ack$*}] -to [get_cells u_apb_bridge.u_ack_sync.stage*]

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
