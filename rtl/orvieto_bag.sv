// Orvieto-BAG band aggregator top level.
module orvieto_bag (
  // West
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        tnr_valid,
  input  logic [1:0]  tnr_tag,
  input  logic [11:0] tnr_i,
  input  logic [11:0] tnr_q,

  // East
  output logic        dmd_valid,
  output logic [15:0] dmd_i,
  output logic [15:0] dmd_q,
  input  logic        dmd_pilot,

  // South
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_clk,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,         // read once scan is inserted
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        test_mode,
  input  logic        test_trig_core,
  input  logic        test_trig_adc,
  input  logic        test_trig_apb
);

  // CLOCK CONTROLLERS
  logic core_tree_clk;
  logic adc_tree_clk;
  logic apb_tree_clk;

  clock_ctrl u_clock_ctrl_core (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .trigger   (test_trig_core),
    .tree_clk  (core_tree_clk)
  );

  clock_ctrl u_clock_ctrl_adc (
    .clk       (adc_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .trigger   (test_trig_adc),
    .tree_clk  (adc_tree_clk)
  );

  clock_ctrl u_clock_ctrl_apb (
    .clk       (apb_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .trigger   (test_trig_apb),
    .tree_clk  (apb_tree_clk)
  );

  assign scan_out = 8'd0;

  // RESET SYNCHRONIZERS
  logic core_rst_sync_n;
  logic adc_rst_sync_n;
  logic apb_rst_sync_n;
  logic adc_seen_core_n;   // adc reset as the core sees it
  logic core_seen_adc_n;   // core reset as the adc domain sees it
  logic core_seen_apb_n;   // core reset as the apb domain sees it
  logic adc_in_reset;
  logic core_in_reset_adc;
  logic core_in_reset_apb;

  reset_sync u_reset_sync_core (
    .clk         (core_tree_clk),
    .test_mode   (test_mode),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  reset_sync u_reset_sync_adc (
    .clk         (adc_tree_clk),
    .test_mode   (test_mode),
    .async_rst_n (adc_rst_n),
    .sync_rst_n  (adc_rst_sync_n)
  );

  reset_sync u_reset_sync_apb (
    .clk         (apb_tree_clk),
    .test_mode   (test_mode),
    .async_rst_n (apb_rst_n),
    .sync_rst_n  (apb_rst_sync_n)
  );

  reset_sync u_reset_sync_adc_in_core (
    .clk         (core_tree_clk),
    .test_mode   (test_mode),
    .async_rst_n (adc_rst_n),
    .sync_rst_n  (adc_seen_core_n)
  );

  reset_sync u_reset_sync_core_in_adc (
    .clk         (adc_tree_clk),
    .test_mode   (test_mode),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_seen_adc_n)
  );

  reset_sync u_reset_sync_core_in_apb (
    .clk         (apb_tree_clk),
    .test_mode   (test_mode),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_seen_apb_n)
  );

  assign adc_in_reset = ~adc_seen_core_n;
  assign core_in_reset_adc = ~core_seen_adc_n;
  assign core_in_reset_apb = ~core_seen_apb_n;

  // ELASTIC BUFFER
  logic        eb_a_men;
  logic        eb_a_wen;
  logic [7:0]  eb_a_addr;
  logic [31:0] eb_a_din;
  logic        eb_b_men;
  logic        eb_b_ren;
  logic [7:0]  eb_b_addr;
  logic [31:0] eb_b_dout;

  /* verilator lint_off PINCONNECTEMPTY */
  sram_2p #(
    .WORDS (256)
  ) u_eb (
    .a_clk  (adc_tree_clk),
    .a_men  (eb_a_men),
    .a_wen  (eb_a_wen),
    .a_ren  (1'b0),
    .a_addr (eb_a_addr),
    .a_din  (eb_a_din),
    .a_dout (),
    .b_clk  (core_tree_clk),
    .b_men  (eb_b_men),
    .b_wen  (1'b0),
    .b_ren  (eb_b_ren),
    .b_addr (eb_b_addr),
    .b_din  (32'd0),
    .b_dout (eb_b_dout)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // TUNER INTERFACE
  logic        run_sent;      // the core's run state, to the adc domain
  logic        adc_active;    // the adc domain may still write words of a run
  logic [27:0] wptr_gray;
  logic [27:0] rptr_gray;
  logic [3:0]  ovf;
  logic [3:0]  ovf_clr_req;
  logic [3:0]  ovf_clr_ack;

  tuner_if u_tuner_if (
    .clk           (adc_tree_clk),
    .rst_n         (adc_rst_sync_n),
    .core_in_reset (core_in_reset_adc),
    .run           (run_sent),
    .active        (adc_active),
    .tnr_valid     (tnr_valid),
    .tnr_tag       (tnr_tag),
    .tnr_i         (tnr_i),
    .tnr_q         (tnr_q),
    .wptr_gray     (wptr_gray),
    .rptr_gray     (rptr_gray),
    .a_men         (eb_a_men),
    .a_wen         (eb_a_wen),
    .a_addr        (eb_a_addr),
    .a_din         (eb_a_din),
    .ovf           (ovf),
    .ovf_clr_req   (ovf_clr_req),
    .ovf_clr_ack   (ovf_clr_ack)
  );

  // CONTROL AND STATUS
  logic         run;          // CTRL.RUN
  logic         run_go;       // the datapath's run: a set of RUN waits for the last run to end
  logic         tloop_en;
  logic         ploop_en;
  logic [23:0]  rate_nom;
  logic [4:0]   tloop_kp;
  logic [4:0]   tloop_ki;
  logic [4:0]   ploop_kp;
  logic [4:0]   ploop_ki;
  logic [5:0]   pilot_delay;
  logic [127:0] freq;
  logic [31:0]  delay;
  logic [23:0]  tapset;
  logic         config_load;
  logic [27:0]  fill;
  logic [23:0]  rate;
  logic         started;
  logic [95:0]  lf;
  logic [95:0]  pcorr;
  logic [3:0]   udf_event;
  logic         sat_event;

  // RESAMPLER INPUT
  logic        rd_req;
  logic [1:0]  rd_slot;
  logic        rd_hit;
  logic [23:0] rd_data;

  // ELASTIC BUFFER READ SIDE
  ebuf_rd u_ebuf_rd (
    .clk          (core_tree_clk),
    .rst_n        (core_rst_sync_n),
    .run          (run),
    .run_go       (run_go),
    .run_sent     (run_sent),
    .adc_active   (adc_active),
    .adc_in_reset (adc_in_reset),
    .wptr_gray    (wptr_gray),
    .rptr_gray    (rptr_gray),
    .eb_men       (eb_b_men),
    .eb_ren       (eb_b_ren),
    .eb_addr      (eb_b_addr),
    .eb_dout      (eb_b_dout),
    .fill         (fill),
    .udf_event    (udf_event),
    .rd_req       (rd_req),
    .rd_slot      (rd_slot),
    .rd_hit       (rd_hit),
    .rd_data      (rd_data)
  );

  // RESAMPLER
  logic        r_valid;
  logic [1:0]  r_slot;
  logic [15:0] r_i;
  logic [15:0] r_q;

  resampler u_resampler (
    .clk          (core_tree_clk),
    .rst_n        (core_rst_sync_n),
    .run          (run_go),
    .tloop_en     (tloop_en),
    .adc_in_reset (adc_in_reset),
    .rate_nom     (rate_nom),
    .tloop_kp     (tloop_kp),
    .tloop_ki     (tloop_ki),
    .config_load  (config_load),
    .fill         (fill),
    .rate         (rate),
    .started      (started),
    .rd_req       (rd_req),
    .rd_slot      (rd_slot),
    .rd_hit       (rd_hit),
    .rd_data      (rd_data),
    .r_valid      (r_valid),
    .r_slot       (r_slot),
    .r_i          (r_i),
    .r_q          (r_q)
  );

  // ALIGNMENT DELAY
  logic        x_valid;
  logic [1:0]  x_slot;
  logic [15:0] x_i;
  logic [15:0] x_q;

  align_delay u_align_delay (
    .clk       (core_tree_clk),
    .rst_n     (core_rst_sync_n),
    .run       (run_go),
    .delay     (delay),
    .in_valid  (r_valid),
    .in_slot   (r_slot),
    .in_i      (r_i),
    .in_q      (r_q),
    .out_valid (x_valid),
    .out_slot  (x_slot),
    .out_i     (x_i),
    .out_q     (x_q)
  );

  // ROTATOR
  logic        rot_valid;
  logic [1:0]  rot_slot;
  logic [15:0] rot_i;
  logic [15:0] rot_q;
  logic        sin_req;
  logic        sin_we;
  logic [7:0]  sin_addr;
  logic [31:0] sin_wdata;
  logic        sin_ack;
  logic [31:0] sin_rdata;

  rotator u_rotator (
    .clk         (core_tree_clk),
    .rst_n       (core_rst_sync_n),
    .run         (run_go),
    .freq        (freq),
    .config_load (config_load),
    .lf          (lf),
    .in_valid    (x_valid),
    .in_slot     (x_slot),
    .in_i        (x_i),
    .in_q        (x_q),
    .rot_valid   (rot_valid),
    .rot_slot    (rot_slot),
    .rot_i       (rot_i),
    .rot_q       (rot_q),
    .sin_req     (sin_req),
    .sin_we      (sin_we),
    .sin_addr    (sin_addr),
    .sin_wdata   (sin_wdata),
    .sin_ack     (sin_ack),
    .sin_rdata   (sin_rdata)
  );

  // PILOT LOOPS
  pilot_loop u_pilot_loop (
    .clk         (core_tree_clk),
    .rst_n       (core_rst_sync_n),
    .run         (run_go),
    .ploop_en    (ploop_en),
    .ploop_kp    (ploop_kp),
    .ploop_ki    (ploop_ki),
    .pilot_delay (pilot_delay),
    .config_load (config_load),
    .dmd_pilot   (dmd_pilot),
    .rot_valid   (rot_valid),
    .rot_slot    (rot_slot),
    .rot_i       (rot_i),
    .rot_q       (rot_q),
    .lf          (lf),
    .pcorr       (pcorr)
  );

  // EQUALIZER
  logic        eq_valid;
  logic [1:0]  eq_slot;
  logic [15:0] eq_i;
  logic [15:0] eq_q;
  logic        tap_req;
  logic        tap_we;
  logic [1:0]  tap_sel;
  logic [7:0]  tap_addr;
  logic [31:0] tap_wdata;
  logic        tap_ack;
  logic [31:0] tap_rdata;

  equalizer u_equalizer (
    .clk         (core_tree_clk),
    .rst_n       (core_rst_sync_n),
    .run         (run_go),
    .tapset      (tapset),
    .config_load (config_load),
    .rot_valid   (rot_valid),
    .rot_slot    (rot_slot),
    .rot_i       (rot_i),
    .rot_q       (rot_q),
    .eq_valid    (eq_valid),
    .eq_slot     (eq_slot),
    .eq_i        (eq_i),
    .eq_q        (eq_q),
    .tap_req     (tap_req),
    .tap_we      (tap_we),
    .tap_sel     (tap_sel),
    .tap_addr    (tap_addr),
    .tap_wdata   (tap_wdata),
    .tap_ack     (tap_ack),
    .tap_rdata   (tap_rdata)
  );

  // COMBINER
  combiner u_combiner (
    .clk       (core_tree_clk),
    .rst_n     (core_rst_sync_n),
    .run       (run_go),
    .eq_valid  (eq_valid),
    .eq_slot   (eq_slot),
    .eq_i      (eq_i),
    .eq_q      (eq_q),
    .dmd_valid (dmd_valid),
    .dmd_i     (dmd_i),
    .dmd_q     (dmd_q),
    .dmd_sat   (sat_event)
  );

  // REGISTER BANK
  logic        bus_req;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic        bus_err;
  logic [31:0] bus_rdata;

  regbank u_regbank (
    .clk          (core_tree_clk),
    .rst_n        (core_rst_sync_n),
    .req          (bus_req),
    .req_write    (bus_write),
    .req_addr     (bus_addr),
    .req_wdata    (bus_wdata),
    .ack          (bus_ack),
    .err          (bus_err),
    .rdata        (bus_rdata),
    .run          (run),
    .tloop_en     (tloop_en),
    .ploop_en     (ploop_en),
    .rate_nom     (rate_nom),
    .tloop_kp     (tloop_kp),
    .tloop_ki     (tloop_ki),
    .ploop_kp     (ploop_kp),
    .ploop_ki     (ploop_ki),
    .pilot_delay  (pilot_delay),
    .freq         (freq),
    .delay        (delay),
    .tapset       (tapset),
    .config_load  (config_load),
    .fill         (fill),
    .rate         (rate),
    .started      (started),
    .pcorr        (pcorr),
    .udf_event    (udf_event),
    .sat_event    (sat_event),
    .adc_in_reset (adc_in_reset),
    .ovf          (ovf),
    .ovf_clr_req  (ovf_clr_req),
    .ovf_clr_ack  (ovf_clr_ack),
    .sin_req      (sin_req),
    .sin_we       (sin_we),
    .sin_addr     (sin_addr),
    .sin_wdata    (sin_wdata),
    .sin_ack      (sin_ack),
    .sin_rdata    (sin_rdata),
    .tap_req      (tap_req),
    .tap_we       (tap_we),
    .tap_sel      (tap_sel),
    .tap_addr     (tap_addr),
    .tap_wdata    (tap_wdata),
    .tap_ack      (tap_ack),
    .tap_rdata    (tap_rdata)
  );

  // APB BRIDGE
  apb_bridge u_apb_bridge (
    .clk           (apb_tree_clk),
    .rst_n         (apb_rst_sync_n),
    .core_in_reset (core_in_reset_apb),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .req           (bus_req),
    .req_write     (bus_write),
    .req_addr      (bus_addr),
    .req_wdata     (bus_wdata),
    .ack           (bus_ack),
    .err           (bus_err),
    .rdata         (bus_rdata)
  );

endmodule
