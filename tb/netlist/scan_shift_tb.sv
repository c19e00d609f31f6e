`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;
  localparam real SCAN_PERIOD = 40.0;

  // PORTS
  logic        adc_clk = 1'b0;
  logic        adc_rst_n = 1'b1;
  logic        tnr_valid = 1'b0;
  logic [1:0]  tnr_tag = '0;
  logic [11:0] tnr_i = '0;
  logic [11:0] tnr_q = '0;
  wire         dmd_valid;
  wire  [15:0] dmd_i;
  wire  [15:0] dmd_q;
  logic        dmd_pilot = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        test_mode = 1'b1;
  logic        test_trig_core = 1'b0;
  logic        test_trig_adc = 1'b0;
  logic        test_trig_apb = 1'b0;

  orvieto_bag dut (
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .tnr_valid      (tnr_valid),
    .tnr_tag        (tnr_tag),
    .tnr_i          (tnr_i),
    .tnr_q          (tnr_q),
    .dmd_valid      (dmd_valid),
    .dmd_i          (dmd_i),
    .dmd_q          (dmd_q),
    .dmd_pilot      (dmd_pilot),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_mode      (test_mode),
    .test_trig_core (test_trig_core),
    .test_trig_adc  (test_trig_adc),
    .test_trig_apb  (test_trig_apb)
  );

  // CHAIN CONTENTS
  // The included task prints the Q pin of every flop of every chain, in chain
  // order, and is written for each netlist from its chain file.
  `include "scan_chain_peek.svh"

  // SHIFT
  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file;
  string      trace_file;
  int         cycles;
  int         peeks;
  int         trace;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("peeks=%d", peeks)) begin
      $display("SETUP ERROR: +patterns, +trace, +cycles and +peeks are required");
      $finish;
    end
    if (cycles > MAX_CYCLES || peeks > cycles) begin
      $display("SETUP ERROR: %0d cycles with %0d peeks is out of range", cycles, peeks);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("SETUP ERROR: cannot write %s", trace_file);
      $finish;
    end

    // Functional clocks stay low and the resets stay high, so in test mode
    // every flop's reset pin is released through the synchronizer bypass.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(SCAN_PERIOD / 2 - 1.0);
      $fdisplay(trace, "O %0d %b", cycle, scan_out);
      #1.0 scan_clk = 1'b1;
      #(SCAN_PERIOD / 2 - 1.0);
      if (cycle >= cycles - peeks)
        peek_chains(trace, cycle + 1);
      #1.0 scan_clk = 1'b0;
    end

    $fdisplay(trace, "END %0d", cycles);
    $fclose(trace);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
