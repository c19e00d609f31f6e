`timescale 1ns/1ps

module xstate_tb;

  // Minimum reset lengths of the specification
  localparam real CORE_RESET_NS = 160.0;
  localparam real ADC_RESET_NS = 67.0;
  localparam real APB_RESET_NS = 160.0;
  localparam real RUN_NS = 3000.0;

  // PORTS
  logic        adc_clk = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic        tnr_valid = 1'b0;
  logic [1:0]  tnr_tag = '0;
  logic [11:0] tnr_i = '0;
  logic [11:0] tnr_q = '0;
  wire         dmd_valid;
  wire  [15:0] dmd_i;
  wire  [15:0] dmd_q;
  logic        dmd_pilot = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        test_mode = 1'b0;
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

  // CLOCKS
  // Phases differ so that no two domains share an edge.
  initial begin
    #1.3;
    forever #(8.333 / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.4;
    forever #(8.3325 / 2) adc_clk = ~adc_clk;
  end

  initial begin
    #3.1;
    forever #(20.0 / 2) apb_clk = ~apb_clk;
  end

  // RESETS
  initial begin
    #ADC_RESET_NS adc_rst_n = 1'b1;
  end

  initial begin
    #CORE_RESET_NS core_rst_n = 1'b1;
  end

  initial begin
    #APB_RESET_NS apb_rst_n = 1'b1;
  end

  // TRACE
  int trace;

  initial begin
    string trace_file;
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("SETUP ERROR: +trace is required");
      $finish;
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("SETUP ERROR: cannot write %s", trace_file);
      $finish;
    end
    $fdisplay(trace, "RESET_END %0.3f", CORE_RESET_NS > APB_RESET_NS ? CORE_RESET_NS : APB_RESET_NS);
    #0.001;
    show_all();
  end

  // Changes in the first time step are covered by the full listing just after it.
  task automatic show(input string name, input logic [31:0] value, input int width);
    if ($realtime > 0.0)
      $fdisplay(trace, "V %0.3f %s %0d %b", $realtime, name, width, value);
  endtask

  task automatic show_all();
    show("dmd_valid", dmd_valid, 1);
    show("apb_pready", apb_pready, 1);
    show("apb_pslverr", apb_pslverr, 1);
    show("scan_out", scan_out, 8);
    show("dmd_i", dmd_i, 16);
    show("dmd_q", dmd_q, 16);
    show("apb_prdata", apb_prdata, 32);
  endtask

  always @(dmd_valid)   show("dmd_valid", dmd_valid, 1);
  always @(apb_pready)  show("apb_pready", apb_pready, 1);
  always @(apb_pslverr) show("apb_pslverr", apb_pslverr, 1);
  always @(scan_out)    show("scan_out", scan_out, 8);
  always @(dmd_i)       show("dmd_i", dmd_i, 16);
  always @(dmd_q)       show("dmd_q", dmd_q, 16);
  always @(apb_prdata)  show("apb_prdata", apb_prdata, 32);

  // TUNER STREAM
  // Known words from the start, four tags in turn.
  int words = 0;

  always @(posedge adc_clk) begin
    #1.0;
    tnr_valid <= (words % 4) != 3;
    tnr_tag <= words[1:0];
    tnr_i <= 12'(words * 37);
    tnr_q <= 12'(words * 91);
    words <= words + 1;
  end

  // APB TRANSFERS
  task automatic transfer(input logic write, input logic [13:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1.0 apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 40);
    $fdisplay(trace, "A %0.3f %s 0x%03h ready %b error %b data 0x%08h", $realtime,
              write ? "write" : "read", address, apb_pready, apb_pslverr,
              write ? data : apb_prdata);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin
    #(APB_RESET_NS + 100.0);
    transfer(1'b0, 14'h000, 32'h0);
    transfer(1'b0, 14'h008, 32'h0);
    transfer(1'b1, 14'h030, 32'h1234_5678);
    transfer(1'b0, 14'h030, 32'h0);
    transfer(1'b0, 14'h020, 32'h0);
    transfer(1'b0, 14'h0F0, 32'h0);
    transfer(1'b0, 14'h01C, 32'h0);
  end

  initial begin
    #RUN_NS;
    $fdisplay(trace, "END %0.3f", $realtime);
    $fclose(trace);
    $display("RUN DONE");
    $finish;
  end

endmodule
