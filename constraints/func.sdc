# CLOCKS
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name adc_clk -period 8.3325 [get_ports adc_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk adc_clk}]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk adc_clk apb_clk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional operation: test_mode low makes every clock_ctrl pass its own clock
# with the gate held open, and every reset_sync drive its synchronized reset.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps the clock_ctrl muxes off scan_clk and every scan flop on D.
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low outside shift mode, so no tree can run from it.
set_case_analysis 0 [get_ports scan_clk]

# DRIVERS AND LOADS
# The hand-off timing model is written without the driver, which would
# otherwise be counted into every arc of the model.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# SLEW
# Every pin stays under the library's 1.263 ns table point, so that no delay
# comes from its widest slew step. Clock pins sit far below the limit.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# NEIGHBOURS' TREES
# The tuner card and the back end clock their flops from our roots through
# trees of 2.7 ns at the slow corner, 1.72 ns at the typical and 1.17 ns at the
# fast one. The budgets count from our own mean arrival, so each is charged the
# difference: inputs come that much later, and outputs must hold that much
# longer. Ideal clocks, before the tree, take the trees as equal. A session
# with both corners loaded names the slow one, whose charge is the larger.
set neighbour_tree [dict get {slow 2.7 typical 1.72 fast 1.17} $::SIGNOFF_ROLE]
set adc_mean [mean_clock_arrival adc_clk $::SIGNOFF_ROLE]
set tuner_lag [expr {$adc_mean > 0.0 ? max(0.0, $neighbour_tree - $adc_mean) : 0.0}]
set core_mean [mean_clock_arrival core_clk $::SIGNOFF_ROLE]
set back_end_lag [expr {$core_mean > 0.0 ? max(0.0, $neighbour_tree - $core_mean) : 0.0}]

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

# RESETS
# The reset ports are asynchronous and reach only the reset_sync chains in this
# mode, so each keeps a bound instead of a clocked check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n apb_rst_n}]

# TEST PORTS
# The capture triggers are asynchronous and are synchronized by two flops in
# each clock_ctrl, so they keep only a bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {test_trig_core test_trig_adc test_trig_apb}]
set_false_path -hold -from [get_ports {test_trig_core test_trig_adc test_trig_apb}]
# The chains carry data only while scan_en is high, which this mode excludes.
# The tester holds the scan inputs low, and the shift mode times both ends.
set_case_analysis 0 [get_ports scan_in*]
# Each scan_out follows the last flop of its chain in this mode too, so it
# gets an output delay from the clock of that flop (the chains of the adc and
# apb trees end on their own domains' flops), and the tester ignores it, so
# its paths are false. A scan_out that no flop drives yet (the netlist before
# stitching ties it low) takes core_clk.
foreach port [get_ports scan_out*] {
  set chain_clocks {}
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    foreach clock [get_property $start clocks] {
      lappend chain_clocks [get_name $clock]
    }
  }
  set chain_clocks [lsort -unique $chain_clocks]
  if { [llength $chain_clocks] > 1 } {
    error "[get_name $port] follows flops of [join $chain_clocks {, }]: a chain must stay on one tree"
  }
  set outside [at_mean_arrival [expr { [llength $chain_clocks] ? [lindex $chain_clocks 0] : "core_clk" }]]
  set_output_delay {*}$outside -max 0.0 $port
  set_output_delay {*}$outside -min 0.0 $port
}
set_false_path -to [get_ports scan_out*]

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
