`timescale 1ns/1ps

module clock_ctrl_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real ADC_PERIOD = 8.3325;
  localparam real APB_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int TRIGGER_CYCLES = 6;    // trigger held high this many cycles of its clock
  localparam int QUIET_CYCLES = 10;     // trigger low this long before the next domain
  localparam real SCAN_EN_LEAD = 0.25;  // trigger this far before and after the fall of scan_en
  // The sweep steps the trigger across one whole period of its clock by at
  // most this, 2 ps under 0.1 ns for the 1 ps rounding of the delays.
  localparam real SWEEP_STEP_MAX = 0.098;
  localparam int SWEEP_QUIET_CYCLES = 2;  // trigger low this long before shift in the sweep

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

  // FREE-RUNNING FUNCTIONAL CLOCKS
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.4;
    forever #(ADC_PERIOD / 2) adc_clk = ~adc_clk;
  end

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // TRACE
  int trace;

  task automatic mark(input string text);
    $fdisplay(trace, "M %0.4f %s", $realtime, text);
  endtask

  always @(scan_clk) $fdisplay(trace, "E %0.4f port.scan_clk %b", $realtime, scan_clk);
  always @(core_clk) $fdisplay(trace, "E %0.4f port.core_clk %b", $realtime, core_clk);
  always @(adc_clk)  $fdisplay(trace, "E %0.4f port.adc_clk %b", $realtime, adc_clk);
  always @(apb_clk)  $fdisplay(trace, "E %0.4f port.apb_clk %b", $realtime, apb_clk);

  // Guarded, because the initial values of these ports fire before the trace
  // is open. A trigger starts low and scan_en high.
  always @(scan_en) if (trace != 0) $fdisplay(trace, "E %0.4f port.scan_en %b", $realtime, scan_en);
  always @(test_trig_core) if (trace != 0)
    $fdisplay(trace, "E %0.4f port.test_trig_core %b", $realtime, test_trig_core);
  always @(test_trig_adc) if (trace != 0)
    $fdisplay(trace, "E %0.4f port.test_trig_adc %b", $realtime, test_trig_adc);
  always @(test_trig_apb) if (trace != 0)
    $fdisplay(trace, "E %0.4f port.test_trig_apb %b", $realtime, test_trig_apb);

  // The included block prints every change of the watched tree nodes (gate
  // output, tree root and some clock pins behind the tree), of the mux select
  // and of the clock pin of the first synchronizer flop as E lines. It also
  // names each mux select (select_core, select_adc, select_apb) and tree root
  // (root_core, root_adc, root_apb), and gives the
  // rise delay from each trigger port to its first synchronizer flop
  // (TRIGGER_DELAY_CORE, _ADC, _APB) in the simulation copy of the netlist.
  `include "clock_ctrl_watch.svh"

  // Delay from the fall of scan_en at the port to the fall of each mux
  // select, measured at every fall of scan_en, for the sweep.
  realtime scan_en_fell = -1.0;
  real select_delay_core = -1.0;
  real select_delay_adc = -1.0;
  real select_delay_apb = -1.0;
  always @(negedge scan_en) scan_en_fell = $realtime;
  always @(negedge select_core) if (scan_en_fell >= 0.0 && !scan_en)
    select_delay_core = $realtime - scan_en_fell;
  always @(negedge select_adc) if (scan_en_fell >= 0.0 && !scan_en)
    select_delay_adc = $realtime - scan_en_fell;
  always @(negedge select_apb) if (scan_en_fell >= 0.0 && !scan_en)
    select_delay_apb = $realtime - scan_en_fell;

  // SEQUENCE
  task automatic shift(input int cycles);
    repeat (cycles) begin
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
  endtask

  // scan_en changes only in the low phase of scan_clk.
  task automatic set_scan_en(input logic value);
    #(SCAN_PERIOD / 4) scan_en = value;
    mark(value ? "shift" : "capture");
    #(SCAN_PERIOD / 4);
  endtask

  function automatic real period(input string domain);
    if (domain == "core") return CORE_PERIOD;
    if (domain == "adc") return ADC_PERIOD;
    return APB_PERIOD;
  endfunction

  task automatic clock_edge(input string domain);
    if (domain == "core") @(posedge core_clk);
    else if (domain == "adc") @(posedge adc_clk);
    else @(posedge apb_clk);
  endtask

  // A root that never pulses (the bad case) must not stall the bench.
  task automatic root_edge(input string domain);
    fork
      begin
        if (domain == "core") @(posedge root_core);
        else if (domain == "adc") @(posedge root_adc);
        else @(posedge root_apb);
      end
      #(4 * period(domain));
    join_any
    disable fork;
  endtask

  task automatic set_trigger(input string domain, input logic value);
    if (domain == "core") test_trig_core = value;
    else if (domain == "adc") test_trig_adc = value;
    else test_trig_apb = value;
  endtask

  task automatic release_trigger(input string domain, input real offset);
    repeat (TRIGGER_CYCLES) clock_edge(domain);
    #(offset) set_trigger(domain, 1'b0);
    repeat (QUIET_CYCLES) clock_edge(domain);
  endtask

  task automatic capture(input string domain, input real offset);
    clock_edge(domain);
    #(offset) set_trigger(domain, 1'b1);
    mark({"trigger ", domain});
    release_trigger(domain, offset);
    #(SCAN_PERIOD / 4);
  endtask

  // Same domain again during the second pulse. The first trigger is dropped a
  // quarter cycle after the second edge, so that the synchronizer samples it
  // low before the new rise. The new rise comes a quarter cycle into the
  // second pulse at the tree root, which lags the port by up to half a cycle
  // at the slow corner.
  task automatic capture_retrigger(input string domain, input real offset);
    mark({"case retrigger ", domain});
    clock_edge(domain);
    #(offset) set_trigger(domain, 1'b1);
    mark({"trigger ", domain});
    repeat (2) clock_edge(domain);
    #(period(domain) / 4) set_trigger(domain, 1'b0);
    repeat (2) root_edge(domain);
    #(period(domain) / 4) set_trigger(domain, 1'b1);
    mark({"retrigger ", domain});
    release_trigger(domain, offset);
    #(SCAN_PERIOD / 4);
  endtask

  // Another domain during the second pulse of the first.
  task automatic capture_handover(input string first, input string second, input real offset);
    mark({"case handover ", first, " ", second});
    clock_edge(first);
    #(offset) set_trigger(first, 1'b1);
    mark({"trigger ", first});
    repeat (5) clock_edge(first);
    #(period(first) / 4) set_trigger(second, 1'b1);
    mark({"trigger ", second});
    clock_edge(first);
    #(period(first) / 4) set_trigger(first, 1'b0);
    release_trigger(second, period(second) / 4);
    #(SCAN_PERIOD / 4);
  endtask

  // Trigger at the fall of scan_en, lead ns after it (before it if negative).
  // Called in shift with scan_clk low. scan_en falls a third of a cycle after
  // an edge of the domain's clock, so that the synchronizer samples the
  // trigger at a defined edge whatever the lead.
  task automatic capture_at_scan_en(input string domain, input real lead);
    mark($sformatf("case scan_en %s %0.3f", domain, lead));
    #(SCAN_PERIOD / 4);
    clock_edge(domain);
    #(period(domain) / 3);
    if (lead < 0.0) begin
      set_trigger(domain, 1'b1);
      mark({"trigger ", domain});
      #(-lead) scan_en = 1'b0;
      mark("capture");
    end else begin
      scan_en = 1'b0;
      mark("capture");
      #(lead) set_trigger(domain, 1'b1);
      mark({"trigger ", domain});
    end
    release_trigger(domain, period(domain) / 4);
    #(SCAN_PERIOD / 4);
  endtask

  // SWEEP
  // One trigger per case, from shift, across one whole period of the
  // domain's clock around the fall of its mux select: scan_en falls a third
  // of a cycle after an edge, and the trigger arrives at the first
  // synchronizer flop index steps after the select falls (index 0 at the
  // instant the select falls). Index n (one past the last) places the
  // trigger at the port at that instant instead. lead is the time from the
  // fall of scan_en to the trigger at the port, negative if before.
  function automatic real select_delay(input string domain);
    real value;
    if (domain == "core") value = select_delay_core;
    else if (domain == "adc") value = select_delay_adc;
    else value = select_delay_apb;
    return value < 0.0 ? 0.0 : value;   // select never fell: the trace shows it
  endfunction

  function automatic real trigger_delay(input string domain);
    if (domain == "core") return TRIGGER_DELAY_CORE;
    if (domain == "adc") return TRIGGER_DELAY_ADC;
    return TRIGGER_DELAY_APB;
  endfunction

  task automatic capture_sweep(input string domain, input string point, input real lead);
    mark($sformatf("case sweep %s %s %0.4f", domain, point, lead));
    #(SCAN_PERIOD / 4);
    clock_edge(domain);
    if (lead < 0.0) begin
      #(period(domain) * 4.0 / 3.0 + lead) set_trigger(domain, 1'b1);
      mark({"trigger ", domain});
      #(-lead) scan_en = 1'b0;
      mark("capture");
    end else begin
      #(period(domain) * 4.0 / 3.0) scan_en = 1'b0;
      mark("capture");
      #(lead) set_trigger(domain, 1'b1);
      mark({"trigger ", domain});
    end
    repeat (TRIGGER_CYCLES) clock_edge(domain);
    #(period(domain) / 4) set_trigger(domain, 1'b0);
    repeat (SWEEP_QUIET_CYCLES) clock_edge(domain);
    #(SCAN_PERIOD / 4);
  endtask

  task automatic sweep(input string domain);
    int points;
    real step, lead;
    points = $rtoi($ceil(period(domain) / SWEEP_STEP_MAX));
    step = period(domain) / points;
    for (int index = -points / 2; index <= points - points / 2; index++) begin
      if (index < points - points / 2) begin
        lead = select_delay(domain) - trigger_delay(domain) + index * step;
        capture_sweep(domain, $sformatf("%0d", index), lead);
      end else if (trigger_delay(domain) > 0.0005) begin
        lead = select_delay(domain);
        capture_sweep(domain, "port", lead);
      end else
        break;   // no trigger delay: index 0 has the trigger at the select already
      set_scan_en(1'b1);
      shift(1);
    end
  endtask

  task automatic scan_en_cases(input string domain);
    capture_at_scan_en(domain, -SCAN_EN_LEAD);
    set_scan_en(1'b1);
    shift(2);
    capture_at_scan_en(domain, 0.0);
    set_scan_en(1'b1);
    shift(2);
    capture_at_scan_en(domain, SCAN_EN_LEAD);
    set_scan_en(1'b1);
    shift(2);
  endtask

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
    mark("shift");

    // Shift, capture with triggers at several phases of each clock, shift
    // again, one more capture per domain, the triggers in the last cycle of a
    // capture, and the triggers at the fall of scan_en.
    shift(8);
    set_scan_en(1'b0);
    capture("core", 0.05);
    capture("adc", 1.1);
    capture("apb", 0.7);
    capture("core", 2.5);
    capture("adc", 5.6);
    capture("apb", 9.9);
    capture("core", 4.3);
    capture("apb", 16.2);
    capture("core", 7.9);
    set_scan_en(1'b1);
    shift(8);
    set_scan_en(1'b0);
    capture("adc", 3.3);
    capture("apb", 4.4);
    capture("core", 6.1);

    // A new trigger during the second pulse, same domain and next domain.
    capture_retrigger("core", 1.7);
    capture_retrigger("adc", 6.4);
    capture_retrigger("apb", 12.3);
    capture_handover("core", "adc", 2.2);
    capture_handover("adc", "apb", 5.1);
    capture_handover("apb", "core", 7.6);
    set_scan_en(1'b1);
    shift(4);

    // Triggers at the fall of scan_en into capture, each from shift.
    scan_en_cases("core");
    scan_en_cases("adc");
    scan_en_cases("apb");

    // Each trigger swept across one period of its clock around the fall of
    // the mux select, each from shift.
    sweep("core");
    sweep("adc");
    sweep("apb");

    // Functional mode last, to measure the free-running clock at every node.
    set_scan_en(1'b0);
    test_mode = 1'b0;
    mark("func");
    #(24 * APB_PERIOD);
    mark("end");
    $fclose(trace);
    trace = 0;
    $display("RUN DONE");
    $finish;
  end

endmodule
