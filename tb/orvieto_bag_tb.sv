`timescale 1ns/1ps

module orvieto_bag_tb;
  import bag_model_pkg::*;

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_FRAMES  = MAX_SAMPLES / 4;
  localparam int MAX_WORDS   = 16384;                 // per slice
  localparam int MAX_CASE    = 65536;
  localparam int NEVER       = 32'h3FFF_FFFF;
  localparam int START_FRAMES = 24;                   // frames seen before the start search
  localparam int L_RO        = 19;                    // rotator to output, core cycles
  localparam int LEAST_LEAD  = L_RO + 1;              // PILOT_LEAD at PILOT_DELAY 0

  // PORTS
  logic        adc_clk = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic        tnr_valid;
  logic [1:0]  tnr_tag;
  logic [11:0] tnr_i;
  logic [11:0] tnr_q;
  logic        dmd_valid;
  logic [15:0] dmd_i;
  logic [15:0] dmd_q;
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
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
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

  // RUN SETTINGS
  string       test_name = "";
  int unsigned seed = 1;
  real         core_period = 8.333;
  real         adc_period = 8.3325;
  real         apb_period = 20.0;
  real         core_phase = 0.0;
  real         adc_phase = 0.0;
  real         apb_phase = 0.0;
  bit          clocks_ready = 1'b0;
  real         watchdog_ns = 400000.0;
  real         drive_delay = 1.0;                    // APB inputs change this long after the clock edge
  int          errors = 0;

  // Minimum reset lengths of the specification
  real         core_reset_ns = 160.0;
  real         adc_reset_ns = 67.0;
  real         apb_reset_ns = 160.0;

  // Test clocks
  bit          func_clocks_on = 1'b1;              // core_clk, adc_clk and apb_clk toggle
  bit          scan_clock_on = 1'b0;
  real         scan_period = 40.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL [%s] t=%0.3f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE [%s] t=%0.3f ns: %s", test_name, $realtime, message);
  endfunction

  task automatic finish_run();
    note($sformatf("STATUS reads: SAT predicted set in %0d, clear in %0d, left open in %0d",
                   sat_counts[SAT_SET], sat_counts[SAT_CLEAR], sat_counts[SAT_EITHER]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  endtask

  // CLOCKS
  initial begin : core_clock
    realtime edge_time;
    wait (clocks_ready);
    edge_time = core_phase;
    forever begin
      #(edge_time - $realtime);
      core_clk = func_clocks_on ? ~core_clk : 1'b0;
      edge_time = edge_time + core_period / 2.0;
    end
  end

  initial begin : adc_clock
    realtime edge_time;
    wait (clocks_ready);
    edge_time = adc_phase;
    forever begin
      #(edge_time - $realtime);
      adc_clk = func_clocks_on ? ~adc_clk : 1'b0;
      edge_time = edge_time + adc_period / 2.0;
    end
  end

  initial begin : apb_clock
    realtime edge_time;
    wait (clocks_ready);
    edge_time = apb_phase;
    forever begin
      #(edge_time - $realtime);
      apb_clk = func_clocks_on ? ~apb_clk : 1'b0;
      edge_time = edge_time + apb_period / 2.0;
    end
  end

  // Runs in shift and through the workload run, and stops low
  initial begin : scan_clock
    forever begin
      wait (scan_clock_on);
      #(scan_period / 2.0);
      scan_clk = 1'b1;
      #(scan_period / 2.0);
      scan_clk = 1'b0;
    end
  end

  initial begin : watchdog
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // CASE FILES
  logic [47:0] case_regs [MAX_CASE];
  logic [31:0] case_tuner [MAX_CASE];
  logic [35:0] case_expect [MAX_CASE];
  logic [3:0]  case_pilot [MAX_CASE];
  int          regs_count = 0;
  int          tuner_count = 0;
  int          expect_count = 0;
  int          pilot_count = 0;
  logic [23:0] case_value [4][MAX_WORDS];             // word k of slice s in the case file
  int          case_index [MAX_CASE];                 // per-slice index of each tuner word

  task automatic load_case(input string name, input bit reverse_tags);
    string dir;
    int    counts [4];
    dir = {"tests/cases/", name, "/"};
    for (int n = 0; n < MAX_CASE; n++) begin
      case_regs[n] = '1;
      case_tuner[n] = '0;
      case_expect[n] = '0;
      case_pilot[n] = '0;
      case_sat[n] = RAIL_UNKNOWN;
    end
    $readmemh({dir, "regs.hex"}, case_regs);
    $readmemh({dir, "tuner.hex"}, case_tuner);
    $readmemh({dir, "expect.hex"}, case_expect);
    $readmemh({dir, "pilot.hex"}, case_pilot);
    regs_count = -1;
    tuner_count = -1;
    expect_count = -1;
    pilot_count = -1;
    for (int n = 0; n < MAX_CASE; n++) begin
      if (regs_count < 0 && case_regs[n] === 48'hFFFF_FFFF_FFFF)
        regs_count = n;
      if (tuner_count < 0 && case_tuner[n] === 32'hFFFF_FFFF)
        tuner_count = n;
      if (expect_count < 0 && case_expect[n] === 36'hF_FFFF_FFFF)
        expect_count = n;
      if (pilot_count < 0 && case_pilot[n] === 4'hF)
        pilot_count = n;
    end
    if (regs_count <= 0 || tuner_count <= 0 || expect_count <= 0 || pilot_count <= 0) begin
      fail($sformatf("case %s: a file is missing, empty or has no end marker (regs %0d tuner %0d expect %0d pilot %0d)",
                     name, regs_count, tuner_count, expect_count, pilot_count));
      finish_run();
    end

    // Tag order 3,2,1,0 inside every group of four
    if (reverse_tags) begin
      if (tuner_count % 4 != 0)
        fail("tagorder: tuner word count is not a multiple of four");
      for (int n = 0; n + 3 < tuner_count; n += 4) begin
        logic [31:0] group [4];
        for (int a = 0; a < 4; a++)
          group[a] = case_tuner[n + a];
        for (int a = 0; a < 4; a++) begin
          if (group[a][25:24] != 2'(a))
            fail($sformatf("tagorder: group at word %0d is not in tag order 0,1,2,3", n));
          case_tuner[n + a] = group[3 - a];
        end
      end
    end

    counts = '{0, 0, 0, 0};
    for (int n = 0; n < tuner_count; n++) begin
      int s;
      s = int'(case_tuner[n][25:24]);
      case_index[n] = counts[s];
      if (counts[s] < MAX_WORDS)
        case_value[s][counts[s]] = case_tuner[n][23:0];
      counts[s]++;
    end
    note($sformatf("case %s: %0d register writes, %0d tuner words, %0d expected samples, %0d pilot frames",
                   name, regs_count, tuner_count, expect_count, pilot_count));
  endtask

  // CYCLE COUNTERS
  int      core_cycle = 0;
  int      adc_edge = 0;
  realtime core_edge_time = 0.0;     // latest rise of core_clk
  realtime apb_edge_time = 0.0;      // latest rise of apb_clk

  // APB MASTER
  bit apb_master_reset = 1'b0;       // set while the bench holds the APB side in reset
  int apb_last_length = 0;           // cycles from setup to the cycle with apb_pready high
  bit apb_last_aborted = 1'b0;
  int apb_start_cycle = 0;           // core cycle count at the first apb edge with apb_psel high

  // STATUS accesses wait here for the core clock process, which judges them against the scoreboard. That
  // keeps the scoreboard out of the many inlined copies of apb_access.
  typedef struct packed {
    bit          write;
    bit          aborted;
    logic        err;
    logic [31:0] data;
    int          start;
    int          finish;
  } status_access_t;
  status_access_t status_log [$];

  task automatic apb_access(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, input int max_length = 16);
    int waited;
    apb_last_aborted = 1'b0;
    rdata = '0;
    err = 1'b0;
    @(posedge apb_clk);
    #(drive_delay);
    if (apb_master_reset) begin
      apb_last_aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    apb_start_cycle = core_cycle;
    #(drive_delay);
    if (!apb_master_reset)
      apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      waited++;
      if (apb_master_reset) begin
        apb_last_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if (waited > 64) begin
        fail($sformatf("APB %s 0x%03h: no apb_pready after 64 cycles", write ? "write" : "read", addr));
        break;
      end
    end
    apb_last_length = waited;
    if (addr[13:2] == STATUS_ADDR[13:2])
      status_log.push_back('{write, apb_last_aborted, apb_pslverr, write ? wdata : apb_prdata, apb_start_cycle, core_cycle});
    if (!apb_last_aborted) begin
      rdata = apb_prdata;
      err = apb_pslverr;
      if (waited > max_length)
        fail($sformatf("APB %s 0x%03h ended %0d cycles after its start, limit %0d",
                       write ? "write" : "read", addr, waited, max_length));
      #(drive_delay);
      if (!apb_master_reset) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
  endtask

  task automatic reg_write(input logic [13:0] addr, input logic [31:0] data, input bit expect_err = 1'b0);
    logic [31:0] rdata;
    bit          err;
    apb_access(1'b1, addr, data, rdata, err);
    if (!apb_last_aborted && err !== expect_err)
      fail($sformatf("write 0x%03h = 0x%08h: PSLVERR %0d, expected %0d", addr, data, err, expect_err));
  endtask

  task automatic reg_read(input logic [13:0] addr, output logic [31:0] data, input bit expect_err = 1'b0);
    bit err;
    apb_access(1'b0, addr, '0, data, err);
    if (!apb_last_aborted && err !== expect_err)
      fail($sformatf("read 0x%03h: PSLVERR %0d, expected %0d", addr, err, expect_err));
  endtask

  task automatic reg_check(input logic [13:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data, expected, mask));
  endtask

  // The STATUS accesses of the SAT checks run in a process of their own, so that apb_access is not inlined
  // once more at each of them
  bit          sat_request = 1'b0;
  bit          sat_request_write;
  logic [31:0] sat_request_data;
  logic [31:0] sat_answer_data;
  bit          sat_answer_err;

  initial begin : sat_server
    forever begin
      wait (sat_request);
      apb_access(sat_request_write, STATUS_ADDR, sat_request_data, sat_answer_data, sat_answer_err);
      sat_request = 1'b0;
    end
  end

  task automatic sat_access(input bit write, input logic [31:0] wdata, output logic [31:0] rdata);
    sat_request_write = write;
    sat_request_data = wdata;
    sat_request = 1'b1;
    wait (!sat_request);
    wait (status_log.size() == 0);
    rdata = sat_answer_data;
    if (!apb_last_aborted && sat_answer_err)
      fail($sformatf("STATUS %s ended with PSLVERR", write ? "write" : "read"));
  endtask

  task automatic sat_write(input logic [31:0] value);
    logic [31:0] data;
    sat_access(1'b1, value, data);
  endtask

  // A STATUS read at a point where the bench model must leave no doubt about SAT
  task automatic sat_check(input bit value, input string what);
    logic [31:0] data;
    sat_last = SAT_EITHER;
    sat_context = what;
    sat_access(1'b0, 32'h0, data);
    sat_context = "";
    if (sat_last != (value ? SAT_SET : SAT_CLEAR))
      fail($sformatf("%s: the bench model predicts %s for STATUS.SAT where the check needs %0d", what, sat_last.name(),
                     value));
  endtask

  // APB MONITOR
  int apb_reset_edges = 0;
  int apb_quiet_edges = 0;
  always @(posedge apb_clk) begin
    apb_edge_time = $realtime;
    if (!apb_rst_n)
      apb_reset_edges <= apb_reset_edges + 1;
    else
      apb_reset_edges <= 0;

    // In test mode the bridge runs on capture pulses or scan_clk, not on these edges
    if (!apb_rst_n || test_mode)
      apb_quiet_edges <= 0;
    else
      apb_quiet_edges <= apb_quiet_edges + 1;
    if (clocks_ready) begin
      if (apb_reset_edges >= 3 && apb_pready !== 1'b0)
        fail("apb_pready not low while the bridge is in reset");
      // The master drops its transfer as soon as apb_rst_n falls, while the bridge sees the reset two
      // edges later, so an edge with apb_rst_n low is not judged.
      if (apb_rst_n && apb_quiet_edges >= 3 && apb_pready === 1'b1 && !(apb_psel && apb_penable))
        fail($sformatf("apb_pready high outside an access phase (psel %0b penable %0b, %0d cycles after apb_rst_n rose)",
                       apb_psel, apb_penable, apb_quiet_edges));
      if (apb_rst_n && apb_quiet_edges >= 3 && !(apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1)
          && apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata = 0x%08h outside the last cycle of a read (psel %0b penable %0b pwrite %0b pready %0b)",
                       apb_prdata, apb_psel, apb_penable, apb_pwrite, apb_pready));
    end
  end

  // WORD PROFILE
  // Generated words are the full-scale stimulus unless the profile of the slice gives quiet words (the
  // stimulus shifted down by three bits) or a constant word from some word index on.
  typedef enum int {WORDS_FULL, WORDS_QUIET, WORDS_CONSTANT} word_kind_t;
  localparam int PROFILE_PIECES = 256;
  int          profile_count [4] = '{0, 0, 0, 0};
  int          profile_from [4][PROFILE_PIECES];
  word_kind_t  profile_kind [4][PROFILE_PIECES];
  logic [23:0] profile_word [4][PROFILE_PIECES];

  function automatic logic [23:0] tuner_word(int s, int k);
    logic [23:0] w;
    w = stimulus_word(s, k);
    for (int p = profile_count[s] - 1; p >= 0; p--)
      if (k >= profile_from[s][p])
        case (profile_kind[s][p])
          WORDS_QUIET:    return {12'($signed(w[23:12]) >>> 3), 12'($signed(w[11:0]) >>> 3)};
          WORDS_CONSTANT: return profile_word[s][p];
          default:        return w;
        endcase
    return w;
  endfunction

  function automatic void add_words(int s, int from, word_kind_t kind, logic [23:0] word);
    if (profile_count[s] == PROFILE_PIECES) begin
      fail("word profile full");
      return;
    end
    profile_from[s][profile_count[s]] = from;
    profile_kind[s][profile_count[s]] = kind;
    profile_word[s][profile_count[s]] = word;
    profile_count[s]++;
  endfunction

  // TUNER STREAM
  bit          stream_on = 1'b0;
  logic        stream_valid = 1'b0;
  logic [1:0]  stream_tag = '0;
  logic [11:0] stream_i = '0;
  logic [11:0] stream_q = '0;
  bit          stream_generated = 1'b1;     // generated words (1) or the case file (0)
  int          valid_num = 14;              // tnr_valid high in valid_num of valid_den cycles
  int          valid_den = 15;
  int          valid_count = 0;
  int          stream_limit [4] = '{NEVER, NEVER, NEVER, NEVER};
  int          sent [4] = '{0, 0, 0, 0};    // words offered per slice
  int          stream_pos = 0;              // words offered in all
  int          case_pos = 0;
  int          next_slice = 0;
  int          pin_slice = -1;
  int          pin_index = 0;
  int          word_edge [4][MAX_WORDS];    // adc edge that sampled word k of slice s
  realtime     word_time [4][MAX_WORDS];
  int          word_pos [4][MAX_WORDS];     // stream position of word k of slice s
  int          adc_release_edge = 0;        // first adc edge after the last adc_rst_n release
  bit          adc_rst_seen = 1'b0;
  int          sampled_since_release [4] = '{0, 0, 0, 0};
  int          sampled [4] = '{0, 0, 0, 0};    // words sampled per slice
  bit          stream_shuffle = 1'b0;       // each instant's four words in a random order of tags
  bit          card_restart = 1'b1;         // the card starts its instants again after an adc reset

  always @(posedge adc_clk) begin
    int s;
    adc_edge = adc_edge + 1;
    if (adc_rst_n && !adc_rst_seen) begin
      adc_release_edge = adc_edge;
      sampled_since_release = '{0, 0, 0, 0};
      // The card starts every slice on one instant again: the generated stream leaves out the words of
      // the instant that the reset cut.
      if (stream_generated) begin
        int most;
        most = 0;
        for (int a = 0; a < 4; a++)
          if (sent[a] > most)
            most = sent[a];
        for (int a = 0; a < 4; a++)
          if (stream_limit[a] == NEVER || stream_limit[a] >= most)
            sent[a] = most;
        next_slice = 0;
      end
    end
    adc_rst_seen = adc_rst_n;

    // word sampled by this edge
    if (tnr_valid && pin_slice >= 0) begin
      if (pin_index < MAX_WORDS) begin
        word_edge[pin_slice][pin_index] = adc_edge;
        word_time[pin_slice][pin_index] = $realtime;
      end
      if (pin_index + 1 > sampled[pin_slice])
        sampled[pin_slice] = pin_index + 1;
      if (adc_rst_n)
        sampled_since_release[pin_slice]++;
    end

    // next word
    // The card, reset with the adc domain, sends nothing that the block would ignore after the release
    // (the words of the first two adc cycles).
    pin_slice = -1;
    if (!adc_rst_n)
      card_restart = 1'b1;
    valid_count = (valid_count + 1) % valid_den;
    if (stream_on && valid_count < valid_num && !(card_restart && (!adc_rst_n || adc_edge < adc_release_edge + 2))) begin
      card_restart = 1'b0;
      if (!stream_generated) begin
        if (case_pos < tuner_count) begin
          pin_slice = int'(case_tuner[case_pos][25:24]);
          pin_index = case_index[case_pos];
          stream_tag <= case_tuner[case_pos][25:24];
          stream_i <= case_tuner[case_pos][23:12];
          stream_q <= case_tuner[case_pos][11:0];
          case_pos++;
        end
      end else if (stream_shuffle) begin
        // a random slice among those that have not yet sent the present instant
        int least, options [$];
        least = NEVER;
        for (int a = 0; a < 4; a++)
          if (sent[a] < least)
            least = sent[a];
        for (int a = 0; a < 4; a++)
          if (sent[a] == least && sent[a] < stream_limit[a])
            options.push_back(a);
        if (options.size() > 0) begin
          logic [23:0] w;
          s = options[$urandom_range(0, options.size() - 1)];
          pin_slice = s;
          pin_index = sent[s];
          w = tuner_word(s, sent[s]);
          stream_tag <= 2'(s);
          stream_i <= w[23:12];
          stream_q <= w[11:0];
        end
      end else begin
        for (int a = 0; a < 4; a++) begin
          s = (next_slice + a) % 4;
          if (sent[s] < stream_limit[s]) begin
            logic [23:0] w;
            pin_slice = s;
            pin_index = sent[s];
            w = tuner_word(s, sent[s]);
            stream_tag <= 2'(s);
            stream_i <= w[23:12];
            stream_q <= w[11:0];
            next_slice = (s + 1) % 4;
            break;
          end
        end
      end
    end
    if (pin_slice >= 0) begin
      if (pin_index < MAX_WORDS)
        word_pos[pin_slice][pin_index] = stream_pos;
      if (stream_generated)
        sent[pin_slice]++;
      stream_pos++;
      stream_valid <= 1'b1;
    end else begin
      stream_valid <= 1'b0;
    end
  end

  // Test-mode tasks drive the tuner pins in place of the stream
  bit          tuner_manual = 1'b0;
  logic        manual_valid = 1'b0;
  logic [1:0]  manual_tag = '0;
  logic [11:0] manual_i = '0;
  logic [11:0] manual_q = '0;

  assign tnr_valid = tuner_manual ? manual_valid : stream_valid;
  assign tnr_tag = tuner_manual ? manual_tag : stream_tag;
  assign tnr_i = tuner_manual ? manual_i : stream_i;
  assign tnr_q = tuner_manual ? manual_q : stream_q;

  function automatic void drive_tuner(bit valid, int tag, logic [23:0] word);
    manual_valid = valid;
    manual_tag = 2'(tag);
    manual_i = word[23:12];
    manual_q = word[11:0];
  endfunction

  // OUTPUT CAPTURE
  logic [15:0] out_i [MAX_SAMPLES];
  logic [15:0] out_q [MAX_SAMPLES];
  realtime     out_time [MAX_SAMPLES];
  bit          segment_open = 1'b0;
  int          segment_number = 0;
  int          segment_t0 = 0;              // core cycle of the first dmd_valid
  realtime     segment_t0_time = 0.0;
  int          sample_count = 0;
  bit          run_enabled = 1'b0;          // the bench has set RUN and not cleared it since
  bit          run_stopping = 1'b0;         // RUN clear or core reset on its way
  int          core_reset_edges = 0;
  bit          outputs_judged = 1'b0;       // set once the first reset has acted

  // Expected samples of a case, compared as they arrive
  bit          compare_case = 1'b0;
  int          compare_errors = 0;

  // Throughput window
  int          measure_from = NEVER;
  int          measure_to = NEVER;
  int          measure_cycles = 0;
  int          measure_valid = 0;

  // Pilot strobe
  bit          pilot_drive = 1'b0;
  bit          pilot_single = 1'b0;        // first cycle of each pilot frame only
  int          pilot_lead = LEAST_LEAD;

  always @(posedge core_clk) begin
    int rel;
    int g;
    core_cycle = core_cycle + 1;
    core_edge_time = $realtime;

    if (!core_rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (outputs_judged && core_reset_edges >= 3 && dmd_valid !== 1'b0)
      fail("dmd_valid not low while the core is in reset");

    if (measure_from <= core_cycle && core_cycle < measure_to) begin
      measure_cycles++;
      if (dmd_valid === 1'b1)
        measure_valid++;
    end

    if (!outputs_judged) begin
      segment_open = 1'b0;
    end else if (dmd_valid === 1'b1) begin
      if (!segment_open) begin
        segment_open = 1'b1;
        segment_number++;
        segment_t0 = core_cycle;
        segment_t0_time = $realtime;
        sample_count = 0;
        if (!run_enabled)
          fail("dmd_valid rose without RUN");
      end
      if (sample_count < MAX_SAMPLES) begin
        out_i[sample_count] = dmd_i;
        out_q[sample_count] = dmd_q;
        out_time[sample_count] = $realtime;
      end
      record_rail(sample_count);
      if (compare_case && sample_count < expect_count) begin
        if (dmd_i !== case_expect[sample_count][31:16] || dmd_q !== case_expect[sample_count][15:0]) begin
          compare_errors++;
          if (compare_errors <= 12)
            fail($sformatf("sample %0d (frame %0d branch %0d, cycle t0+%0d): expected I %0d Q %0d, got I %0d Q %0d",
                           sample_count, sample_count / 4, sample_count % 4, core_cycle - segment_t0,
                           sign16(case_expect[sample_count][31:16]), sign16(case_expect[sample_count][15:0]),
                           sign16(dmd_i), sign16(dmd_q)));
        end
      end
      sample_count++;
      if (sample_count % 4 == 0)
        track_frames();
    end else if (dmd_valid !== 1'b0) begin
      fail("dmd_valid is unknown");
    end else if (segment_open) begin
      segment_open = 1'b0;
      if (!run_stopping)
        fail($sformatf("dmd_valid fell after %0d samples while RUN is set", sample_count));
    end

    // strobe for the next cycle
    rel = core_cycle + 1 - segment_t0 + pilot_lead;
    g = rel / 4;
    if (pilot_drive && segment_open && rel >= 0 && g < pilot_count)
      dmd_pilot <= (case_pilot[g] == 4'h1) && (!pilot_single || rel % 4 == 0);
    else
      dmd_pilot <= 1'b0;

    while (status_log.size() > 0) begin
      status_access_t access;
      access = status_log.pop_front();
      if (access.write && access.data[10])
        sat_cleared(access.start, access.aborted ? access.finish + 64 : access.finish, !access.aborted && access.err !== 1'b1);
      else if (!access.write && !access.aborted && access.err === 1'b0)
        judge_status(access.data, access.start, access.finish);
    end
    if (!core_rst_n)
      sat_reset();
  end

  // STATUS.SAT SCOREBOARD
  // Every output sample on the rails (32767 or -32768 on either component) is kept with the core cycle in
  // which the bench saw it. A sample off the rails cannot have saturated. For one on the rails the bench
  // model decides, once the tracker or the case has placed its frame. Reads and clears are judged against
  // these samples with SAT_MARGIN cycles of doubt on either side of an access.
  typedef enum int {RAIL_UNSATURATED, RAIL_SATURATED, RAIL_UNKNOWN, RAIL_CONFLICT} rail_state_t;
  typedef enum int {SAT_CLEAR, SAT_SET, SAT_EITHER} sat_prediction_t;
  localparam int SAT_MARGIN = 3;

  int              rail_cycle [$];
  rail_state_t     rail_state [$];
  int              rail_index [MAX_SAMPLES];          // entry of sample n of the segment, or -1
  rail_state_t     case_sat [MAX_CASE];               // bench model of each expected sample of the case
  int              sat_first = 0;                     // first entry that no clear or reset surely removed
  int              sat_clear_start = -NEVER;          // window of the last clearing write, core cycles
  int              sat_clear_end = -NEVER;
  int              sat_reset_cycle = 0;
  bit              sat_unseen = 1'b0;                 // the core ran in shift, where the bench sees no output
  sat_prediction_t sat_last = SAT_EITHER;             // prediction for the last STATUS read
  int              sat_evidence = 0;                  // saturated sample behind a SAT_SET prediction
  int              sat_counts [3] = '{0, 0, 0};       // STATUS reads by prediction
  string           sat_context = "";

  function automatic void record_rail(int n);
    rail_state_t state;
    if (n < MAX_SAMPLES)
      rail_index[n] = -1;
    if (!on_rail(dmd_i) && !on_rail(dmd_q))
      return;
    state = RAIL_UNKNOWN;
    if (compare_case && n < expect_count && dmd_i === case_expect[n][31:16] && dmd_q === case_expect[n][15:0])
      state = case_sat[n];
    rail_cycle.push_back(core_cycle);
    rail_state.push_back(state);
    if (n < MAX_SAMPLES)
      rail_index[n] = rail_cycle.size() - 1;
  endfunction

  // Frame g matched the model: its samples on the rails take the model's verdict
  function automatic void resolve_rails(int g);
    for (int m = 0; m < 4; m++) begin
      int n, e;
      n = 4 * g + m;
      if (n >= MAX_SAMPLES || rail_index[n] < 0)
        continue;
      e = rail_index[n];
      if (rail_state[e] == RAIL_UNKNOWN)
        rail_state[e] = sum_saturated(m) ? RAIL_SATURATED : RAIL_UNSATURATED;
      else if (rail_state[e] != RAIL_CONFLICT && (rail_state[e] == RAIL_SATURATED) != sum_saturated(m))
        rail_state[e] = RAIL_CONFLICT;
    end
  endfunction

  function automatic void sat_cleared(int start, int finish, bit certain);
    sat_clear_start = start;
    sat_clear_end = finish;
    if (!certain)
      return;
    while (sat_first < rail_cycle.size() && rail_cycle[sat_first] + SAT_MARGIN < start)
      sat_first++;
    sat_unseen = 1'b0;
  endfunction

  function automatic void sat_reset();
    sat_first = rail_cycle.size();
    sat_reset_cycle = core_cycle;
    sat_unseen = 1'b0;
  endfunction

  // What a read that started in cycle start and ended in cycle finish must return
  function automatic sat_prediction_t sat_predict(int start, int finish);
    bit maybe;
    maybe = sat_unseen;
    for (int e = sat_first; e < rail_cycle.size() && rail_cycle[e] <= finish + SAT_MARGIN; e++)
      if (rail_state[e] != RAIL_UNSATURATED) begin
        maybe = 1'b1;
        if (rail_state[e] == RAIL_SATURATED && rail_cycle[e] > sat_clear_end + SAT_MARGIN
            && rail_cycle[e] + SAT_MARGIN < start) begin
          sat_evidence = rail_cycle[e];
          return SAT_SET;
        end
      end
    return maybe ? SAT_EITHER : SAT_CLEAR;
  endfunction

  function automatic void judge_status(logic [31:0] data, int start, int finish);
    string what;
    what = (sat_context == "") ? "" : {sat_context, ": "};
    sat_last = sat_predict(start, finish);
    sat_counts[sat_last]++;
    if (data[31:11] !== 21'h0)
      fail($sformatf("%sSTATUS = 0x%08h: bits 31 to 11 are not 0", what, data));
    if (sat_last == SAT_SET && data[10] !== 1'b1)
      fail($sformatf("%sSTATUS = 0x%08h: SAT clear, but the output sample of core cycle %0d saturated after the last clear or core reset (cycle %0d) and before the read (cycles %0d to %0d)",
                     what, data, sat_evidence, (sat_clear_end > sat_reset_cycle) ? sat_clear_end : sat_reset_cycle,
                     start, finish));
    else if (sat_last == SAT_CLEAR && data[10] !== 1'b0)
      fail($sformatf("%sSTATUS = 0x%08h: SAT set, but no output sample saturated since the last clear or core reset (cycle %0d), read in cycles %0d to %0d",
                     what, data, (sat_clear_start > sat_reset_cycle) ? sat_clear_start : sat_reset_cycle, start, finish));
  endfunction

  // REFERENCE MODEL OF THE DATAPATH
  logic [31:0] m_sine [256];
  logic [31:0] m_freq [4] = '{0, 0, 0, 0};
  int          m_delay [4] = '{1, 1, 1, 1};
  logic [31:0] m_tap_word0 [4];
  logic [31:0] m_tap_word1 [4];
  logic [31:0] m_new_word0 [4];
  logic [31:0] m_new_word1 [4];
  logic [31:0] m_tap_word2 [4] = '{0, 0, 0, 0};
  logic [31:0] m_new_word2 [4] = '{0, 0, 0, 0};
  int          taps = 4;                      // equalizer taps, found from the datapath case
  int          m_switch [4] = '{NEVER, NEVER, NEVER, NEVER};
  logic [23:0] m_rate = RATE_NOM_RESET;
  int          m_consumed [MAX_FRAMES];       // consumes in frames 0 to f
  int          m_mu [MAX_FRAMES];

  // Words taken by the consumes of every slice, as pieces: from consume j on, either word base + (j - from)
  // or word base repeated.
  localparam int PIECES = 8;
  int          piece_count [4] = '{0, 0, 0, 0};
  int          piece_from [4][PIECES];
  int          piece_base [4][PIECES];
  bit          piece_repeat [4][PIECES];

  function automatic void model_schedule(input logic [23:0] rate);
    logic [24:0] sum;
    logic [23:0] position;
    int          total;
    m_rate = rate;
    position = '0;
    total = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      sum = {1'b0, position} + {1'b0, rate};
      if (sum[24])
        total++;
      position = sum[23:0];
      m_consumed[f] = total;
      m_mu[f] = int'(position[23:8]);
    end
  endfunction

  function automatic int consumed_word(int s, int j);
    if (j < 0)
      return -1;
    for (int p = piece_count[s] - 1; p >= 0; p--)
      if (j >= piece_from[s][p])
        return piece_repeat[s][p] ? piece_base[s][p] : piece_base[s][p] + (j - piece_from[s][p]);
    return -1;
  endfunction

  function automatic void word_iq(int s, int k, output int wi, output int wq);
    logic [23:0] w;
    if (k < 0) begin
      wi = 0;
      wq = 0;
      return;
    end
    w = stream_generated ? tuner_word(s, k) : case_value[s][k];
    wi = sign12(w[23:12]);
    wq = sign12(w[11:0]);
  endfunction

  // Combiner sums of the last model_frame call, before saturation
  longint m_sum_i [4];
  longint m_sum_q [4];

  function automatic bit sum_saturated(int m);
    return m_sum_i[m] != longint'(sat16(m_sum_i[m])) || m_sum_q[m] != longint'(sat16(m_sum_q[m]));
  endfunction

  function automatic longint excursion(longint sum);
    return (sum >= 0) ? sum : -sum - 1;
  endfunction

  // Largest excursion of the last frame's sums: 32767 for a sum of exactly 32767 or -32768
  function automatic longint frame_reach();
    longint reach;
    reach = 0;
    for (int m = 0; m < 4; m++) begin
      if (excursion(m_sum_i[m]) > reach)
        reach = excursion(m_sum_i[m]);
      if (excursion(m_sum_q[m]) > reach)
        reach = excursion(m_sum_q[m]);
    end
    return reach;
  endfunction

  // Frames of history behind one output frame: eight of the combiner, four more of the equalizer
  localparam int COMBINER_FRAMES = 8;
  localparam int MODEL_FRAMES = COMBINER_FRAMES + 4;

  // Loop bounds of the model are variables. Verilator inlines the model at each of its calls and unrolls
  // every loop of constant bound there, which multiplies the size and build time of the bench.
  int model_slices = 4;
  int model_branches = 4;
  int model_history_words = 4;
  int model_points = 5;
  int model_span = COMBINER_FRAMES;
  int model_history = MODEL_FRAMES;

  function automatic void model_resampled(int s, int f, output int ri, output int rq);
    int hi [4];
    int hq [4];
    int j;
    j = m_consumed[f] - 1;
    for (int a = 0; a < model_history_words; a++)
      word_iq(s, consumed_word(s, j - 3 + a), hi[a], hq[a]);
    ri = farrow(hi[0], hi[1], hi[2], hi[3], m_mu[f]);
    rq = farrow(hq[0], hq[1], hq[2], hq[3], m_mu[f]);
  endfunction

  function automatic void model_frame(int g, output int oi [4], output int oq [4]);
    int     yi [4][MODEL_FRAMES];
    int     yq [4][MODEL_FRAMES];
    int     zi [4][COMBINER_FRAMES];
    int     zq [4][COMBINER_FRAMES];
    longint vi [COMBINER_FRAMES][5];
    longint vq [COMBINER_FRAMES][5];
    int     xi, xq, n, centre;
    logic [31:0] phase, w0, w1, w2;
    longint acc_i, acc_q;

    for (int s = 0; s < model_slices; s++)
      for (int a = 0; a < model_history; a++) begin
        n = g - MODEL_FRAMES + 1 + a;
        yi[s][a] = 0;
        yq[s][a] = 0;
        if (n >= 0) begin
          xi = 0;
          xq = 0;
          if (n >= m_delay[s])
            model_resampled(s, n - m_delay[s], xi, xq);
          phase = m_freq[s] * 32'(n + 1);
          rotate(xi, xq, phase, m_sine[phase[29:22]], yi[s][a], yq[s][a]);
        end
      end

    // equalizer
    for (int s = 0; s < model_slices; s++)
      for (int a = 0; a < model_span; a++) begin
        n = g - COMBINER_FRAMES + 1 + a;
        zi[s][a] = 0;
        zq[s][a] = 0;
        if (n >= 0) begin
          w0 = (n >= m_switch[s]) ? m_new_word0[s] : m_tap_word0[s];
          w1 = (n >= m_switch[s]) ? m_new_word1[s] : m_tap_word1[s];
          w2 = (n >= m_switch[s]) ? m_new_word2[s] : m_tap_word2[s];
          acc_i = 0;
          acc_q = 0;
          for (int j = 0; j < taps; j++) begin
            acc_i += longint'(tap_of(w0, w1, w2, j)) * longint'(yi[s][a + 4 - j]);
            acc_q += longint'(tap_of(w0, w1, w2, j)) * longint'(yq[s][a + 4 - j]);
          end
          zi[s][a] = sat16((acc_i + 8192) >>> 14);
          zq[s][a] = sat16((acc_q + 8192) >>> 14);
        end
      end

    // 5-point inverse DFT, bin 4 empty
    for (int a = 0; a < model_span; a++)
      for (int r = 0; r < model_points; r++) begin
        acc_i = 0;
        acc_q = 0;
        for (int s = 0; s < model_slices; s++) begin
          int t;
          t = modulo((2 * s - 3) * r, 10);
          acc_i += longint'(zi[s][a]) * TWIDDLE_COS[t] - longint'(zq[s][a]) * TWIDDLE_SIN[t];
          acc_q += longint'(zi[s][a]) * TWIDDLE_SIN[t] + longint'(zq[s][a]) * TWIDDLE_COS[t];
        end
        vi[a][r] = (acc_i + 8192) >>> 14;
        vq[a][r] = (acc_q + 8192) >>> 14;
      end

    // polyphase branches
    centre = combiner_delay(taps);
    for (int m = 0; m < model_branches; m++) begin
      int k, r;
      k = 4 * g + m - centre;
      r = modulo(k, 5);
      acc_i = 0;
      acc_q = 0;
      for (int i = 0; i < model_span; i++) begin
        acc_i += longint'(PROTOTYPE[m + 4 * i]) * vi[COMBINER_FRAMES - 1 - i][r];
        acc_q += longint'(PROTOTYPE[m + 4 * i]) * vq[COMBINER_FRAMES - 1 - i][r];
      end
      if (modulo(k, 10) >= 5) begin
        acc_i = -acc_i;
        acc_q = -acc_q;
      end
      m_sum_i[m] = (acc_i + 1024) >>> 11;
      m_sum_q[m] = (acc_q + 1024) >>> 11;
      oi[m] = sat16(m_sum_i[m]);
      oq[m] = sat16(m_sum_q[m]);
    end
  endfunction

  function automatic bit frame_matches(int g);
    int oi [4];
    int oq [4];
    model_frame(g, oi, oq);
    for (int m = 0; m < 4; m++)
      if (oi[m] != sign16(out_i[4 * g + m]) || oq[m] != sign16(out_q[4 * g + m]))
        return 1'b0;
    resolve_rails(g);
    return 1'b1;
  endfunction

  function automatic void report_frame(int g, string what);
    int oi [4];
    int oq [4];
    model_frame(g, oi, oq);
    for (int m = 0; m < 4; m++)
      if (oi[m] != sign16(out_i[4 * g + m]) || oq[m] != sign16(out_q[4 * g + m])) begin
        fail($sformatf("%s: segment %0d sample %0d (frame %0d branch %0d, t0+%0d): expected I %0d Q %0d, got I %0d Q %0d",
                       what, segment_number, 4 * g + m, g, m, 4 * g + m, oi[m], oq[m],
                       sign16(out_i[4 * g + m]), sign16(out_q[4 * g + m])));
        return;
      end
  endfunction

  // Oldest consume that frame g depends on
  function automatic int oldest_consume(int g);
    int f;
    int oldest;
    oldest = NEVER;
    for (int s = 0; s < 4; s++) begin
      f = g - MODEL_FRAMES + 1 - m_delay[s];
      if (f < 0)
        return -4;
      if (m_consumed[f] - 4 < oldest)
        oldest = m_consumed[f] - 4;
    end
    return oldest;
  endfunction

  function automatic int first_word_from_edge(int s, int from_edge);
    int k;
    k = sampled[s];
    while (k > 0 && word_edge[s][k - 1] >= from_edge)
      k--;
    return k;
  endfunction

  function automatic int first_word_from_position(int s, int position);
    int lo, hi, mid;
    lo = 0;
    hi = sent[s];
    while (lo < hi) begin
      mid = (lo + hi) / 2;
      if (word_pos[s][mid] >= position)
        hi = mid;
      else
        lo = mid + 1;
    end
    return lo;
  endfunction

  // OUTPUT TRACKER
  // The tracker checks every output frame of the own-stimulus runs against the model. After a start it
  // finds the first word taken by each slice, after an adc flush the consume at which reading resumed.
  typedef enum int {TRACK_OFF, TRACK_START, TRACK_LOCKED, TRACK_LOST, TRACK_DEAD} track_state_t;
  track_state_t track_state = TRACK_OFF;
  bit           track_enable = 1'b0;
  int           track_segment = 0;
  int           track_frame = 0;
  int           track_locks = 0;
  int           cut_low = 0;                 // least stream position of a first word
  bit           flush_allowed = 1'b0;
  int           break_frame = 0;
  int           resume_frames = 0;
  int           first_words [4];
  int           region_base [4] = '{0, 0, 0, 0};   // first word after the last pointer reset

  // Pending tap change
  bit           tap_pending = 1'b0;
  int           tap_slice = 0;
  int           tap_candidates [$];
  bit           tap_not_yet = 1'b0;
  int           tap_deadline = 0;
  int           tap_commits = 0;

  function automatic void set_start_pieces(int first [4]);
    for (int s = 0; s < 4; s++) begin
      piece_count[s] = 1;
      piece_from[s][0] = 0;
      piece_base[s][0] = first[s];
      piece_repeat[s][0] = 1'b0;
    end
  endfunction

  function automatic void add_piece(int s, int from, int base, bit repeat_word);
    if (piece_count[s] >= PIECES - 1) begin
      // fold the oldest pieces, which no frame still in view uses
      for (int p = 1; p < PIECES; p++) begin
        piece_from[s][p - 1] = piece_from[s][p];
        piece_base[s][p - 1] = piece_base[s][p];
        piece_repeat[s][p - 1] = piece_repeat[s][p];
      end
      piece_count[s]--;
    end
    piece_from[s][piece_count[s]] = from;
    piece_base[s][piece_count[s]] = base;
    piece_repeat[s][piece_count[s]] = repeat_word;
    piece_count[s]++;
  endfunction

  function automatic void drop_last_piece();
    for (int s = 0; s < 4; s++)
      piece_count[s]--;
  endfunction

  // The 32 words of every region were in the buffer before the frame that read first from them
  function automatic void check_start_fill(int first [4], int frame, string what);
    realtime limit;
    limit = segment_t0_time + (4.0 * frame - real'(L_RO)) * core_period;
    for (int s = 0; s < 4; s++)
      if (first[s] + 31 >= sampled[s] || word_time[s][first[s] + 31] >= limit)
        fail($sformatf("%s: slice %0d read before 32 words were in its region (word %0d)", what, s, first[s] + 31));
  endfunction

  // Every region begins on the word of one instant (interface specification, "Tuner stream"): the start is
  // searched among the instants whose words were all offered after the stream position cut_low. Where none
  // explains the output, the search of first words after each stream position, one instant or another per
  // slice, says which words the block began on.
  function automatic void start_search(int last);
    int first [4];
    int low, high;
    bit found;
    found = 1'b0;
    low = 0;
    high = 0;
    for (int s = 0; s < 4; s++) begin
      if (first_word_from_position(s, cut_low) > low)
        low = first_word_from_position(s, cut_low);
      if (sent[s] > high)
        high = sent[s];
    end
    for (int k = low; k <= high && !found; k++) begin
      bit ok;
      first = '{k, k, k, k};
      set_start_pieces(first);
      ok = 1'b1;
      for (int g = last; g >= 0 && ok; g--)
        ok = frame_matches(g);
      if (ok)
        found = 1'b1;
    end
    if (!found) begin
      for (int position = cut_low; position <= stream_pos && !found; position++) begin
        bit ok;
        for (int s = 0; s < 4; s++)
          first[s] = first_word_from_position(s, position);
        set_start_pieces(first);
        ok = 1'b1;
        for (int g = last; g >= 0 && ok; g--)
          ok = frame_matches(g);
        if (ok)
          found = 1'b1;
      end
      if (found)
        fail($sformatf("segment %0d: the regions begin on words of different instants, %0d %0d %0d %0d",
                       segment_number, first[0], first[1], first[2], first[3]));
      else
        fail($sformatf("segment %0d: output frames 0 to %0d match no start from words offered after stream position %0d",
                       segment_number, last, cut_low));
      track_state = TRACK_DEAD;
      return;
    end
    first_words = first;
    region_base = first;
    check_start_fill(first, 0, "start");
    note($sformatf("segment %0d locked: first words %0d %0d %0d %0d", segment_number,
                   first[0], first[1], first[2], first[3]));
    track_locks++;
    track_state = TRACK_LOCKED;
  endfunction

  // Reading resumed with consume j: frame g is the first frame that uses only words after the flush
  // The card starts every slice on one instant after the adc reset, and the block begins every region on one
  // instant: the earliest of which no word had arrived when the adc domain saw the run, a few instants on.
  function automatic bit try_resume(int g, int j);
    int options [4][4];
    int base;
    base = NEVER;
    for (int s = 0; s < 4; s++)
      if (first_word_from_edge(s, adc_release_edge) < base)
        base = first_word_from_edge(s, adc_release_edge);
    for (int o = 0; o < 4; o++)
      for (int s = 0; s < 4; s++)
        options[o][s] = base + o;
    for (int o = 0; o < 4; o++) begin
      for (int s = 0; s < 4; s++)
        add_piece(s, j, options[o][s], 1'b0);
      if (frame_matches(g) && resume_transition(g, j)) begin
        int f;
        f = 0;
        while (f < MAX_FRAMES - 1 && m_consumed[f] - 1 < j)
          f++;
        check_start_fill(options[o], f + m_delay[0], "resume after adc reset");
        first_words = options[o];
        region_base = options[o];
        return 1'b1;
      end
      drop_last_piece();
    end
    return 1'b0;
  endfunction

  // Between the flush and the resumption every slice repeats its last word
  function automatic bit resume_transition(int g, int j);
    int low;
    low = oldest_consume(break_frame) - 4;
    if (low < 0)
      low = 0;
    for (int flush = j; flush >= low; flush--) begin
      bit ok;
      for (int s = 0; s < 4; s++) begin
        int last;
        last = consumed_word(s, flush - 1);
        // insert the repeat piece ahead of the resume piece
        piece_from[s][piece_count[s]] = piece_from[s][piece_count[s] - 1];
        piece_base[s][piece_count[s]] = piece_base[s][piece_count[s] - 1];
        piece_repeat[s][piece_count[s]] = 1'b0;
        piece_from[s][piece_count[s] - 1] = flush;
        piece_base[s][piece_count[s] - 1] = last;
        piece_repeat[s][piece_count[s] - 1] = 1'b1;
        piece_count[s]++;
      end
      ok = 1'b1;
      for (int f = break_frame - 8; f < g && ok; f++)
        if (f >= 0)
          ok = frame_matches(f);
      if (ok)
        return 1'b1;
      for (int s = 0; s < 4; s++) begin
        piece_count[s]--;
        piece_from[s][piece_count[s] - 1] = piece_from[s][piece_count[s]];
        piece_base[s][piece_count[s] - 1] = piece_base[s][piece_count[s]];
        piece_repeat[s][piece_count[s] - 1] = 1'b0;
      end
    end
    return 1'b0;
  endfunction

  // Transition pieces ahead of the resume piece: mode 0 repeats the last word, mode 1 shifts in zeros, mode 2
  // takes once the word last written at buffer address 0 of the region and repeats it
  function automatic void insert_transition(int flush, int mode);
    for (int s = 0; s < 4; s++) begin
      int word;
      word = consumed_word(s, flush - 1);
      if (mode == 1)
        word = -1;
      else if (mode == 2) begin
        while (word - 64 >= region_base[s])
          word -= 64;
        word = region_base[s] + ((word - region_base[s]) / 64) * 64;
        while (word + 64 < sampled[s] && word + 64 <= consumed_word(s, flush - 1) + 40)
          word += 64;
      end
      piece_from[s][piece_count[s]] = piece_from[s][piece_count[s] - 1];
      piece_base[s][piece_count[s]] = piece_base[s][piece_count[s] - 1];
      piece_repeat[s][piece_count[s]] = 1'b0;
      piece_base[s][piece_count[s] - 1] = word;
      piece_from[s][piece_count[s] - 1] = flush;
      piece_repeat[s][piece_count[s] - 1] = 1'b1;
      piece_count[s]++;
    end
  endfunction

  function automatic void remove_transition();
    for (int s = 0; s < 4; s++) begin
      piece_count[s]--;
      piece_from[s][piece_count[s] - 1] = piece_from[s][piece_count[s]];
      piece_base[s][piece_count[s] - 1] = piece_base[s][piece_count[s]];
      piece_repeat[s][piece_count[s] - 1] = 1'b0;
    end
  endfunction

  // After a failed resumption: look for the first words and consume that do explain the output, then for
  // the flush consume that explains most of the frames since the break
  function automatic void diagnose_resume(int g);
    int order [13] = '{2, 3, 1, 4, 0, 5, 6, 7, 8, -1, -2, -3, -4};
    foreach (order[o])
      for (int gg = break_frame; gg + 20 < g; gg++) begin
        int j, d;
        bit ok;
        d = order[o];
        j = oldest_consume(gg);
        if (j <= oldest_consume(gg - 1))
          continue;
        for (int s = 0; s < 4; s++)
          add_piece(s, j, first_word_from_edge(s, adc_release_edge + d), 1'b0);
        ok = 1'b1;
        for (int f = gg; f < gg + 20 && ok; f++)
          ok = frame_matches(f);
        if (ok) begin
          int best_flush, best_frame, best_mode, best_bad;
          string names [3] = '{"the last words repeated", "zeros shifted in", "the word at address 0 repeated"};
          best_flush = j;
          best_frame = -1;
          best_mode = 0;
          best_bad = NEVER;
          for (int mode = 0; mode < 3; mode++)
            for (int flush = j; flush >= oldest_consume(break_frame) - 8 && flush > 0; flush--) begin
              int first_bad, bad;
              insert_transition(flush, mode);
              first_bad = gg;
              bad = 0;
              for (int f = (break_frame > 8 ? break_frame - 8 : 0); f < gg; f++)
                if (!frame_matches(f)) begin
                  if (first_bad == gg)
                    first_bad = f;
                  bad++;
                end
              if (bad < best_bad) begin
                best_bad = bad;
                best_frame = first_bad;
                best_flush = flush;
                best_mode = mode;
              end
              remove_transition();
            end
          fail($sformatf("output resumes in order from frame %0d (consume %0d) with the first words offered from adc edge %0d after the release (words %0d %0d %0d %0d); with %s from consume %0d, the frames since the break match except from frame %0d on, up to frame %0d",
                         gg, j, d + 1, first_word_from_edge(0, adc_release_edge + d), first_word_from_edge(1, adc_release_edge + d),
                         first_word_from_edge(2, adc_release_edge + d), first_word_from_edge(3, adc_release_edge + d),
                         names[best_mode], best_flush, best_frame, gg));
          insert_transition(best_flush, best_mode);
          for (int s = 0; s < 4; s++)
            region_base[s] = first_word_from_edge(s, adc_release_edge + d);
          begin
            int bad_frames, worst;
            bad_frames = 0;
            worst = 0;
            for (int f = best_frame; f < gg; f++) begin
              int oi [4];
              int oq [4];
              model_frame(f, oi, oq);
              if (!frame_matches(f))
                bad_frames++;
              for (int m = 0; m < 4; m++) begin
                int di, dq;
                di = oi[m] - sign16(out_i[4 * f + m]);
                dq = oq[m] - sign16(out_q[4 * f + m]);
                if (di < 0) di = -di;
                if (dq < 0) dq = -dq;
                if (di > worst) worst = di;
                if (dq > worst) worst = dq;
              end
            end
            fail($sformatf("%0d of the %0d frames from frame %0d differ from that model, by up to %0d",
                           bad_frames, gg - best_frame, best_frame, worst));
          end
          if (best_frame < gg)
            report_frame(best_frame, "first frame after the break that the repeated last words do not explain");
          resume_frames = gg - break_frame;
          first_words = region_base;
          track_locks++;
          track_state = TRACK_LOCKED;
          return;
        end
        drop_last_piece();
      end
    fail("no first words from adc edges -3 to 9 after the release explain the output");
    track_state = TRACK_DEAD;
  endfunction

  function automatic void track_tap_change(int g);
    int survivors [$];
    bit not_yet_ok;
    int s;
    s = tap_slice;
    if (tap_not_yet)
      tap_candidates.push_back(g);
    foreach (tap_candidates[c]) begin
      m_switch[s] = tap_candidates[c];
      if (frame_matches(g))
        survivors.push_back(tap_candidates[c]);
    end
    not_yet_ok = 1'b0;
    if (tap_not_yet) begin
      m_switch[s] = NEVER;
      not_yet_ok = frame_matches(g);
    end
    tap_candidates = survivors;
    tap_not_yet = not_yet_ok;
    if (!not_yet_ok && survivors.size() == 0) begin
      m_switch[s] = NEVER;
      report_frame(g, $sformatf("tap change of slice %0d: frame uses neither the old nor the new taps throughout", s));
      track_state = TRACK_DEAD;
      tap_pending = 1'b0;
    end else if (!not_yet_ok && (survivors.size() == 1 || survivors[survivors.size() - 1] <= g - 3)) begin
      // candidates that agree on every frame so far and on all later frames are equivalent
      m_switch[s] = survivors[survivors.size() - 1];
      tap_pending = 1'b0;
      tap_commits++;
    end else if (g > tap_deadline) begin
      fail($sformatf("tap change of slice %0d not in use %0d frames after the write", s, g - tap_deadline + 48));
      track_state = TRACK_DEAD;
      tap_pending = 1'b0;
    end else begin
      m_switch[s] = survivors.size() > 0 ? survivors[0] : NEVER;
    end
  endfunction

  function automatic void track_frames();
    if (!track_enable || sample_count > MAX_SAMPLES)
      return;
    if (track_segment != segment_number) begin
      track_segment = segment_number;
      track_frame = 0;
      track_state = TRACK_START;
      tap_pending = 1'b0;
    end
    while (track_frame < sample_count / 4) begin
      int g;
      g = track_frame;
      track_frame++;
      case (track_state)
        TRACK_START: begin
          if (g == START_FRAMES - 1)
            start_search(g);
        end
        TRACK_LOCKED: begin
          if (tap_pending)
            track_tap_change(g);
          else if (!frame_matches(g)) begin
            if (flush_allowed) begin
              track_state = TRACK_LOST;
              break_frame = g;
            end else begin
              report_frame(g, "output differs from the model");
              track_state = TRACK_DEAD;
            end
          end
        end
        TRACK_LOST: begin
          int j;
          j = oldest_consume(g);
          if (j > oldest_consume(g - 1) && j >= oldest_consume(break_frame)) begin
            if (try_resume(g, j)) begin
              resume_frames = g - break_frame;
              track_locks++;
              track_state = TRACK_LOCKED;
            end
          end
          else if (g - break_frame > 400) begin
            fail($sformatf("segment %0d: no in-order resumption within 400 frames of the break at frame %0d (t=%0.3f ns)",
                           segment_number, break_frame, out_time[4 * break_frame]));
            track_state = TRACK_DEAD;
            diagnose_resume(g);
          end
        end
        default: ;
      endcase
    end
  endfunction

  // STIMULUS AND CONFIGURATION TASKS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  task automatic wait_locks(int count, int timeout_cycles, string what);
    int waited;
    waited = 0;
    while (track_locks < count && waited < timeout_cycles && track_state != TRACK_DEAD) begin
      @(posedge core_clk);
      waited++;
    end
    if (track_locks < count && track_state != TRACK_DEAD) begin
      fail($sformatf("%s: the output did not lock to the model within %0d cycles (state %s)", what, timeout_cycles,
                     track_state.name()));
      track_state = TRACK_DEAD;
    end
  endtask

  task automatic wait_samples(int count, int timeout_cycles, string what);
    int waited;
    waited = 0;
    while ((!segment_open || sample_count < count) && waited < timeout_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (!segment_open || sample_count < count)
      fail($sformatf("%s: %0d output samples after %0d cycles, expected %0d", what, sample_count, timeout_cycles, count));
  endtask

  task automatic set_run(input logic [31:0] ctrl);
    if (ctrl[0]) begin
      run_enabled = 1'b1;
      run_stopping = 1'b0;
    end else begin
      run_stopping = 1'b1;
    end
    reg_write(CTRL_ADDR, ctrl);
    if (!ctrl[0]) begin
      @(posedge core_clk);
      @(posedge core_clk);
      if (dmd_valid !== 1'b0)
        fail("dmd_valid still high after the write that cleared RUN had completed");
      run_enabled = 1'b0;
    end
  endtask

  task automatic write_case_regs();
    for (int n = 0; n < regs_count; n++) begin
      logic [13:0] addr;
      logic [31:0] data;
      addr = case_regs[n][45:32];
      data = case_regs[n][31:0];
      if (addr == CTRL_ADDR && data[0]) begin
        run_enabled = 1'b1;
        run_stopping = 1'b0;
      end
      reg_write(addr, data);
    end
  endtask

  // Configuration of the model from the case writes
  function automatic void model_from_case();
    logic [31:0] tap0 [256];
    logic [31:0] tap1 [256];
    logic [31:0] tap2 [256];
    int tapset [4];
    for (int n = 0; n < 256; n++) begin
      tap0[n] = '0;
      tap1[n] = '0;
      tap2[n] = '0;
      m_sine[n] = '0;
    end
    tapset = '{0, 0, 0, 0};
    m_delay = '{1, 1, 1, 1};
    m_freq = '{0, 0, 0, 0};
    m_rate = RATE_NOM_RESET;
    for (int n = 0; n < regs_count; n++) begin
      logic [13:0] addr;
      logic [31:0] data;
      addr = {case_regs[n][45:34], 2'b00};
      data = case_regs[n][31:0];
      if (addr >= SINE_ADDR && addr < TAP0_ADDR)
        m_sine[(addr - SINE_ADDR) / 4] = data;
      else if (addr >= TAP0_ADDR && addr < TAP1_ADDR)
        tap0[(addr - TAP0_ADDR) / 4] = data;
      else if (addr >= TAP1_ADDR && addr < TAP2_ADDR)
        tap1[(addr - TAP1_ADDR) / 4] = data;
      else if (addr >= TAP2_ADDR && addr < TAP2_ADDR + 14'h400)
        tap2[(addr - TAP2_ADDR) / 4] = data;
      else if (addr >= FREQ_ADDR && addr < FREQ_ADDR + 16)
        m_freq[(addr - FREQ_ADDR) / 4] = data;
      else if (addr >= DELAY_ADDR && addr < DELAY_ADDR + 16)
        m_delay[(addr - DELAY_ADDR) / 4] = int'(data[7:0]);
      else if (addr >= TAPSET_ADDR && addr < TAPSET_ADDR + 16)
        tapset[(addr - TAPSET_ADDR) / 4] = int'(data[5:0]);
      else if (addr == RATE_NOM_ADDR)
        m_rate = data[23:0];
    end
    for (int s = 0; s < 4; s++) begin
      m_tap_word0[s] = tap0[64 * s + tapset[s]];
      m_tap_word1[s] = tap1[64 * s + tapset[s]];
      m_tap_word2[s] = tap2[64 * s + tapset[s]];
      m_switch[s] = NEVER;
    end
    model_schedule(m_rate);
  endfunction

  // The bench model against the case file, for every expected sample
  function automatic int model_check_case(int samples, bit report);
    int first [4];
    int mismatches;
    first = '{0, 0, 0, 0};
    set_start_pieces(first);
    mismatches = 0;
    for (int g = 0; g < samples / 4; g++) begin
      int oi [4];
      int oq [4];
      model_frame(g, oi, oq);
      for (int m = 0; m < 4; m++) begin
        case_sat[4 * g + m] = sum_saturated(m) ? RAIL_SATURATED : RAIL_UNSATURATED;
        if (oi[m] != sign16(case_expect[4 * g + m][31:16]) || oq[m] != sign16(case_expect[4 * g + m][15:0])) begin
          mismatches++;
          if (report && mismatches <= 4)
            fail($sformatf("bench model and case disagree at sample %0d: model I %0d Q %0d, case I %0d Q %0d",
                           4 * g + m, oi[m], oq[m], sign16(case_expect[4 * g + m][31:16]),
                           sign16(case_expect[4 * g + m][15:0])));
        end
      end
    end
    if (report)
      note($sformatf("bench model against the case: %0d of %0d samples differ", mismatches, samples));
    return mismatches;
  endfunction

  // The tap count is the one for which the bench model gives the datapath case. With the reference tap alone
  // in every set, 3 and 4 taps give the same output, so the bench takes 3, the count of the sizing. A design
  // with 4 taps then fails tapcollide, whose sets load tap 3.
  task automatic find_taps();
    int found;
    int fits;
    load_case("datapath", 1'b0);
    stream_generated = 1'b0;
    model_from_case();
    found = 0;
    fits = 0;
    for (int t = 5; t >= 3; t--) begin
      taps = t;
      if (model_check_case(800, 1'b0) == 0) begin
        found = t;
        fits++;
      end
    end
    if (found == 0) begin
      fail("the bench model gives the datapath case with no tap count from 3 to 5");
      taps = 3;
    end else begin
      taps = found;
      note($sformatf("equalizer with %0d taps (%0d tap counts fit the datapath case)", taps, fits));
    end
    stream_generated = 1'b1;
  endtask

  // Own configuration: sine word 0, tap set 0 of every slice the identity, register defaults
  task automatic own_setup();
    reg_write(SINE_ADDR, {16'sd32767, 16'sd0});
    for (int s = 0; s < 4; s++) begin
      reg_write(TAP0_ADDR + 14'(256 * s), 32'h0000_4000);
      reg_write(TAP1_ADDR + 14'(256 * s), 32'h0000_0000);
      if (taps == 5)
        reg_write(TAP2_ADDR + 14'(256 * s), 32'h0000_0000);
    end
    own_model_defaults();
  endtask

  function automatic void own_model_defaults();
    m_sine[0] = {16'sd32767, 16'sd0};
    for (int s = 0; s < 4; s++) begin
      m_freq[s] = '0;
      m_delay[s] = 1;
      m_tap_word0[s] = 32'h0000_4000;
      m_tap_word1[s] = 32'h0000_0000;
      m_tap_word2[s] = 32'h0000_0000;
      m_switch[s] = NEVER;
    end
    model_schedule(RATE_NOM_RESET);
    stream_generated = 1'b1;
  endfunction

  task automatic start_stream(int num, int den);
    valid_num = num;
    valid_den = den;
    stream_on = 1'b1;
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
    @(posedge adc_clk);
    @(posedge adc_clk);
  endtask

  function automatic logic [31:0] fill_word(int fill [4]);
    return {1'b0, 7'(fill[3]), 1'b0, 7'(fill[2]), 1'b0, 7'(fill[1]), 1'b0, 7'(fill[0])};
  endfunction

  function automatic logic [13:0] tap_window(int m);
    case (m)
      0:       return TAP0_ADDR;
      1:       return TAP1_ADDR;
      default: return TAP2_ADDR;
    endcase
  endfunction

  // RESET TASKS
  task automatic pulse_core_reset(real length);
    run_stopping = 1'b1;
    run_enabled = 1'b0;
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_adc_reset(real length);
    adc_rst_n = 1'b0;
    #(length);
    adc_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real length);
    apb_rst_n = 1'b0;
    apb_master_reset = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(length);
    apb_rst_n = 1'b1;
    apb_master_reset = 1'b0;
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(300.0 + 10.0 * $urandom_range(0, 20));
    outputs_judged = 1'b1;
    adc_rst_n = 1'b1;
    #(1.0 + $urandom_range(0, 7));
    core_rst_n = 1'b1;
    #(1.0 + $urandom_range(0, 7));
    apb_rst_n = 1'b1;
    wait_apb(8);
  endtask

  // Length of a plain register read, in apb cycles
  task automatic measure_transfer(output int length);
    logic [31:0] data;
    reg_read(ID_ADDR, data);
    length = apb_last_length;
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h", data));
  endtask

  // TEST MODE TASKS
  typedef enum int {CORE_DOMAIN, ADC_DOMAIN, APB_DOMAIN} domain_t;

  localparam int CAPTURE_CORE_STEPS = 4;             // core triggers between the apb halves of a stepped access
  localparam int SHIFT_IDLE = 10;                    // scan_clk cycles of idle bus ahead of a transfer

  function automatic real domain_period(domain_t domain);
    case (domain)
      CORE_DOMAIN: return core_period;
      ADC_DOMAIN:  return adc_period;
      default:     return apb_period;
    endcase
  endfunction

  task automatic domain_edges(domain_t domain, int count);
    repeat (count)
      case (domain)
        CORE_DOMAIN: @(posedge core_clk);
        ADC_DOMAIN:  @(posedge adc_clk);
        default:     @(posedge apb_clk);
      endcase
  endtask

  function automatic void set_trigger(domain_t domain, bit value);
    case (domain)
      CORE_DOMAIN: test_trig_core = value;
      ADC_DOMAIN:  test_trig_adc = value;
      default:     test_trig_apb = value;
    endcase
  endfunction

  // The trigger stays high for eight cycles, well past the two pulses of a capture, and low for six more
  task automatic capture_step(domain_t domain);
    real offset;
    offset = 0.3 * domain_period(domain);
    domain_edges(domain, 1);
    #(offset);
    set_trigger(domain, 1'b1);
    domain_edges(domain, 8);
    #(offset);
    set_trigger(domain, 1'b0);
    domain_edges(domain, 6);
    #(offset);
  endtask

  // The bus must be idle for eight apb cycles, so the bridge has finished its last handshake
  task automatic enter_capture();
    wait_apb(8);
    @(posedge apb_clk);
    #(0.3 * apb_period);
    test_mode = 1'b1;
    scan_en = 1'b0;
    wait_apb(8);
  endtask

  task automatic leave_capture();
    @(posedge apb_clk);
    #(0.3 * apb_period);
    test_mode = 1'b0;
    wait_apb(8);
  endtask

  // APB transfer on capture pulses, one domain at a time. The core gets enough pulses to answer before the
  // apb side is stepped again. From a steady acknowledge the bridge needs its three synchronizer flops and
  // its output register, so apb_pready must show after exactly the second pair of apb pulses, and be gone
  // after the next pair.
  task automatic capture_access(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit err);
    string what;
    what = $sformatf("capture %s 0x%03h", write ? "write" : "read", addr);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    capture_step(APB_DOMAIN);
    apb_penable = 1'b1;
    repeat (CAPTURE_CORE_STEPS)
      capture_step(CORE_DOMAIN);

    capture_step(APB_DOMAIN);
    if (apb_pready !== 1'b0)
      fail($sformatf("%s: apb_pready = %b after one pair of apb pulses, expected 0", what, apb_pready));
    capture_step(APB_DOMAIN);
    rdata = apb_prdata;
    err = apb_pslverr;
    if (apb_pready !== 1'b1)
      fail($sformatf("%s: apb_pready = %b after two pairs of apb pulses, expected 1", what, apb_pready));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    capture_step(APB_DOMAIN);
    if (apb_pready !== 1'b0 || apb_prdata !== 32'h0)
      fail($sformatf("%s: apb_pready = %b, apb_prdata = 0x%08h one pair after the end", what, apb_pready, apb_prdata));

    // release of the handshake
    repeat (CAPTURE_CORE_STEPS)
      capture_step(CORE_DOMAIN);
    repeat (2)
      capture_step(APB_DOMAIN);
  endtask

  // Shift-mode runs of the functional logic hold only for the RTL, where scan_en selects scan_clk and nothing
  // else: +shift turns them on (the RTL-only bench of signoff/orvieto_bag.toml)
  bit with_shift = 1'b0;

  task automatic enter_shift();
    if (!test_mode) begin
      wait_apb(8);
      @(posedge apb_clk);
      #(0.3 * apb_period);
      test_mode = 1'b1;
      wait_apb(8);
    end
    func_clocks_on = 1'b0;
    sat_unseen = 1'b1;
    #(2.0 * apb_period);
    scan_en = 1'b1;
    scan_clock_on = 1'b1;
    repeat (4)
      @(posedge scan_clk);
  endtask

  task automatic leave_shift();
    @(posedge scan_clk);
    scan_clock_on = 1'b0;
    @(negedge scan_clk);
    #(scan_period / 2.0);
    scan_en = 1'b0;
    func_clocks_on = 1'b1;
    wait_apb(8);
    test_mode = 1'b0;
    wait_apb(8);
  endtask

  // APB transfer in shift, where only scan_clk toggles. Every domain runs on that one clock, so the bridge
  // needs a few idle cycles to finish the handshake of the transfer before.
  task automatic shift_access(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit err, output int length);
    rdata = '0;
    err = 1'b0;
    repeat (SHIFT_IDLE)
      @(posedge scan_clk);
    #(drive_delay);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge scan_clk);
    #(drive_delay);
    apb_penable = 1'b1;
    length = 0;
    forever begin
      @(posedge scan_clk);
      length++;
      if (apb_pready === 1'b1)
        break;
      if (length > 64) begin
        fail($sformatf("shift %s 0x%03h: no apb_pready after 64 scan_clk cycles", write ? "write" : "read", addr));
        break;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    if (length > 16)
      fail($sformatf("shift %s 0x%03h ended %0d scan_clk cycles after its start, limit 16",
                     write ? "write" : "read", addr, length));
    #(drive_delay);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic shift_check(input logic [13:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit          err;
    int          length;
    shift_access(1'b0, addr, '0, data, err, length);
    if (err || data !== expected)
      fail($sformatf("%s: shift read 0x%03h = 0x%08h (PSLVERR %0d), expected 0x%08h", what, addr, data, err, expected));
  endtask

  // Each rising edge of scan_clk with tnr_valid high takes one word
  task automatic shift_words(input int tag, input int count);
    for (int n = 0; n < count; n++) begin
      logic [23:0] word;
      word = stimulus_word(tag, 9000 + n);
      @(posedge scan_clk);
      #(drive_delay);
      drive_tuner(1'b1, tag, word);
    end
    @(posedge scan_clk);
    #(drive_delay);
    manual_valid = 1'b0;
  endtask

  // SPECTRUM OF THE TUNER PLAN
  real spectrum_i [SPECTRUM_POINTS];
  real spectrum_q [SPECTRUM_POINTS];
  real spectrum_cos [SPECTRUM_POINTS];
  real spectrum_sin [SPECTRUM_POINTS];
  real spectrum_db [SPECTRUM_POINTS];           // bin amplitude against TONE_0DB
  bit  spectrum_tone [SPECTRUM_POINTS];

  function automatic real bin_mhz(int b);
    return SPECTRUM_BIN_MHZ * real'((b < SPECTRUM_POINTS / 2) ? b : b - SPECTRUM_POINTS);
  endfunction

  function automatic int tone_bin(int t);
    real place;
    place = TONE_MHZ[t] / SPECTRUM_BIN_MHZ;
    return modulo($rtoi(place + ((place < 0.0) ? -0.5 : 0.5)), SPECTRUM_POINTS);
  endfunction

  // Every bin of the DFT of the last SPECTRUM_POINTS output samples of the case. The twiddles come from a
  // table indexed by n * b mod SPECTRUM_POINTS, so the 5.76 M products need no trigonometry.
  function automatic void check_spectrum();
    int  first, worst, above;
    real pi;
    pi = 3.14159265358979323846;
    first = expect_count - SPECTRUM_POINTS;
    if (first < 0 || sample_count < expect_count) begin
      fail($sformatf("spectrum: %0d output samples of the %0d expected, %0d needed for the window",
                     sample_count, expect_count, SPECTRUM_POINTS));
      return;
    end
    for (int n = 0; n < SPECTRUM_POINTS; n++) begin
      spectrum_i[n] = real'(sign16(out_i[first + n]));
      spectrum_q[n] = real'(sign16(out_q[first + n]));
      spectrum_cos[n] = $cos(2.0 * pi * real'(n) / real'(SPECTRUM_POINTS));
      spectrum_sin[n] = $sin(2.0 * pi * real'(n) / real'(SPECTRUM_POINTS));
      spectrum_tone[n] = 1'b0;
    end

    for (int b = 0; b < SPECTRUM_POINTS; b++) begin
      real sum_i, sum_q, amplitude;
      int  index;
      sum_i = 0.0;
      sum_q = 0.0;
      index = 0;
      for (int n = 0; n < SPECTRUM_POINTS; n++) begin
        sum_i += spectrum_i[n] * spectrum_cos[index] + spectrum_q[n] * spectrum_sin[index];
        sum_q += spectrum_q[n] * spectrum_cos[index] - spectrum_i[n] * spectrum_sin[index];
        index += b;
        if (index >= SPECTRUM_POINTS)
          index -= SPECTRUM_POINTS;
      end
      amplitude = $sqrt(sum_i * sum_i + sum_q * sum_q) / real'(SPECTRUM_POINTS);
      spectrum_db[b] = (amplitude > 1.0e-3) ? 20.0 * $log10(amplitude / TONE_0DB) : -200.0;
    end
    note($sformatf("spectrum of output samples %0d to %0d, %0d bins of %0.2f MHz", first, expect_count - 1,
                   SPECTRUM_POINTS, SPECTRUM_BIN_MHZ));

    // tones at their own frequency
    for (int t = 0; t < PLAN_TONES; t++) begin
      int  b;
      real error;
      b = tone_bin(t);
      if (spectrum_tone[b])
        fail($sformatf("spectrum: tone table has two tones in the bin of %0.2f MHz", TONE_MHZ[t]));
      spectrum_tone[b] = 1'b1;
      error = spectrum_db[b] - TONE_GAIN_DB[t];
      note($sformatf("tone %7.2f MHz: gain %7.2f dB, table %7.2f dB, off by %5.2f dB", TONE_MHZ[t],
                     spectrum_db[b], TONE_GAIN_DB[t], error));
      if (error > TONE_TOLERANCE_DB || error < -TONE_TOLERANCE_DB)
        fail($sformatf("spectrum: tone at %0.2f MHz leaves its own frequency at %0.2f dB, the tone table gives %0.2f dB +- %0.1f dB",
                       TONE_MHZ[t], spectrum_db[b], TONE_GAIN_DB[t], TONE_TOLERANCE_DB));
    end

    // images and aliases
    worst = -1;
    above = 0;
    for (int b = 0; b < SPECTRUM_POINTS; b++)
      if (!spectrum_tone[b]) begin
        if (worst < 0 || spectrum_db[b] > spectrum_db[worst])
          worst = b;
        if (spectrum_db[b] > SPUR_LIMIT_DB) begin
          above++;
          if (above <= 8)
            fail($sformatf("spectrum: %0.2f MHz, where no tone is, at %0.2f dB, above the limit of %0.1f dB",
                           bin_mhz(b), spectrum_db[b], SPUR_LIMIT_DB));
        end
      end
    note($sformatf("largest bin other than a tone: %0.2f MHz at %0.2f dB, %0d bins above %0.1f dB", bin_mhz(worst),
                   spectrum_db[worst], above, SPUR_LIMIT_DB));
  endfunction

  // SATURATION STIMULUS
  // Slice 0 alone at this word saturates every output sample once the combiner history is full: the
  // weakest bin carries 32751 on both components, and the branch gains of the prototype exceed 1.05.
  localparam logic [23:0] CORNER_WORD = {12'sd2047, 12'sd2047};
  localparam int BURST_CONSUMES = 120;

  // First consume that takes only words not yet sent, on every slice
  function automatic int free_consume(int margin);
    int j;
    j = 0;
    for (int s = 0; s < 4; s++)
      if (sent[s] + margin - first_words[s] > j)
        j = sent[s] + margin - first_words[s];
    return j;
  endfunction

  // From consume j on: slice 0 takes word and the others 0, or every slice takes quiet words
  function automatic void words_at(int j, word_kind_t kind, logic [23:0] word);
    for (int s = 0; s < 4; s++)
      add_words(s, first_words[s] + j, kind, (s == 0) ? word : 24'h0);
  endfunction

  function automatic void drop_words();
    for (int s = 0; s < 4; s++)
      profile_count[s]--;
  endfunction

  // First output frame that uses consume j, and the last one whose history still holds it
  function automatic int first_frame_of(int j);
    int f;
    f = 0;
    while (f < MAX_FRAMES - 1 && m_consumed[f] - 1 < j)
      f++;
    return f + m_delay[0];
  endfunction

  function automatic int last_frame_of(int j);
    int g;
    g = first_frame_of(j);
    while (g < MAX_FRAMES - 1 && oldest_consume(g + 1) <= j)
      g++;
    return g;
  endfunction

  // The model runs for the checks below in a process of its own: Verilator inlines a function at every
  // call, and this keeps one more copy of the model in the bench rather than one for each use.
  bit     span_request = 1'b0;
  int     span_from = 0;
  int     span_to = -1;
  bit     span_saturated [MAX_SAMPLES];             // samples of frames span_from to span_to
  longint span_reach = 0;                           // largest frame_reach of those frames
  bit     span_saturated_i = 1'b0;                  // some sum of those frames saturates on I, on Q
  bit     span_saturated_q = 1'b0;

  initial begin : span_server
    int oi [4];
    int oq [4];
    forever begin
      wait (span_request);
      span_reach = 0;
      span_saturated_i = 1'b0;
      span_saturated_q = 1'b0;
      for (int g = span_from; g <= span_to && 4 * g + 3 < MAX_SAMPLES; g++) begin
        model_frame(g, oi, oq);
        for (int m = 0; m < 4; m++) begin
          span_saturated[4 * g + m] = sum_saturated(m);
          if (m_sum_i[m] != longint'(sat16(m_sum_i[m])))
            span_saturated_i = 1'b1;
          if (m_sum_q[m] != longint'(sat16(m_sum_q[m])))
            span_saturated_q = 1'b1;
        end
        if (frame_reach() > span_reach)
          span_reach = frame_reach();
      end
      span_request = 1'b0;
    end
  end

  // Every request takes 1 ps. A search makes many of them, and in one time step they would pass the
  // simulator's limit of 100 iterations of the active region.
  task automatic run_model(input int g_from, input int g_to);
    span_from = g_from;
    span_to = g_to;
    span_request = 1'b1;
    wait (!span_request);
    #(0.001);
  endtask

  // First and last saturated sample of frames g_from to g_to in the bench model, -1 where there is none
  task automatic model_saturation(input int g_from, input int g_to, output int first, output int last);
    run_model(g_from, g_to);
    first = -1;
    last = -1;
    for (int n = 4 * g_from; n <= 4 * g_to + 3; n++)
      if (span_saturated[n]) begin
        if (first < 0)
          first = n;
        last = n;
      end
  endtask

  // First sample from n_from to n_to that the bench model does not saturate, -1 where all are
  task automatic first_unsaturated(input int n_from, input int n_to, output int gap);
    run_model(n_from / 4, n_to / 4);
    gap = -1;
    for (int n = n_from; n <= n_to && gap < 0; n++)
      if (!span_saturated[n])
        gap = n;
  endtask

  int rail_radius = 16;                              // variable, like the model's loop bounds

  // Constant words on slice 0 for count consumes from j on, the other slices at 0, such that a combiner sum
  // lands on exactly 32767 or -32768 and none goes beyond. The largest sum grows by about 17 for one LSB of
  // a component, so the search predicts it from one step of each component and runs the model only where
  // the prediction lies within 12 of the rail. Later starts give other transients if none fits.
  task automatic place_rail_stretch(input int j, input int count, output int g_from, output int g_to, output bit found);
    longint reach, step_i, step_q;
    int     base, piece, start;
    found = 1'b0;
    for (int attempt = 0; attempt < 4 && !found; attempt++) begin
      start = j + 3 * attempt;
      words_at(start, WORDS_CONSTANT, {12'sd1300, 12'sd1300});
      words_at(start + count, WORDS_QUIET, '0);
      piece = profile_count[0] - 2;
      g_from = first_frame_of(start);
      g_to = last_frame_of(start + count - 1);
      run_model(g_from, g_to);
      base = $rtoi(1300.0 * 32767.0 / real'(span_reach));
      profile_word[0][piece] = {12'(base), 12'(base)};
      run_model(g_from, g_to);
      reach = span_reach;
      profile_word[0][piece] = {12'(base + 1), 12'(base)};
      run_model(g_from, g_to);
      step_i = span_reach - reach;
      profile_word[0][piece] = {12'(base), 12'(base + 1)};
      run_model(g_from, g_to);
      step_q = span_reach - reach;
      for (int di = -rail_radius; di <= rail_radius && !found; di++)
        for (int dq = -rail_radius; dq <= rail_radius && !found; dq++) begin
          longint guess;
          guess = reach + step_i * di + step_q * dq - 64'sd32767;
          if (guess > 12 || guess < -12)
            continue;
          profile_word[0][piece] = {12'(base + di), 12'(base + dq)};
          run_model(g_from, g_to);
          if (span_reach == 64'sd32767) begin
            note($sformatf("slice 0 at I %0d Q %0d from consume %0d: largest combiner sum exactly on the rails in frames %0d to %0d",
                           base + di, base + dq, start, g_from, g_to));
            found = 1'b1;
          end
        end
      if (!found) begin
        drop_words();
        drop_words();
      end
    end
  endtask

  // A constant word on slice 0 for count consumes from j on that saturates one component alone: a real word
  // drives I with a twiddle of 1 and Q with at most sin(72 degrees), and an imaginary one the other way
  // round. Eight consumes of zero words ahead of it leave only the prototype's own overshoot.
  task automatic place_one_component(input int j, input int count, input bit on_q, output int g_from, output int g_to,
                                     output bit found);
    int piece;
    words_at(j, WORDS_CONSTANT, 24'h0);
    words_at(j + 8, WORDS_CONSTANT, 24'h0);
    words_at(j + 8 + count, WORDS_QUIET, '0);
    piece = profile_count[0] - 2;
    g_from = first_frame_of(j + 8);
    g_to = last_frame_of(j + 8 + count - 1);
    found = 1'b0;
    for (int amplitude = 1800; amplitude <= 2047 && !found; amplitude += 4) begin
      profile_word[0][piece] = on_q ? {12'h0, 12'(amplitude)} : {12'(amplitude), 12'h0};
      run_model(g_from, g_to);
      found = on_q ? (span_saturated_q && !span_saturated_i) : (span_saturated_i && !span_saturated_q);
    end
  endtask

  // Rails in the scoreboard from entry first on, by state
  function automatic int rails_in(int first, rail_state_t state, int from_cycle, int to_cycle);
    int count;
    count = 0;
    for (int e = first; e < rail_cycle.size(); e++)
      if (rail_state[e] == state && rail_cycle[e] >= from_cycle && rail_cycle[e] <= to_cycle)
        count++;
    return count;
  endfunction

  // STATUS.SAT with the own stimulus: quiet words, combiner sums on the rails without saturation, each
  // component saturating alone, a clear inside sustained saturation, the write-one-to-clear rules, and a
  // clear that meets a set
  task automatic test_sat_flag();
    int g_from, g_to, first, last, locks, j, entry, gap;
    bit found;
    own_setup();
    for (int s = 0; s < 4; s++) begin
      reg_write(FREQ_ADDR + 14'(4 * s), 32'h0);
      reg_write(DELAY_ADDR + 14'(4 * s), 32'h1);
      reg_write(TAPSET_ADDR + 14'(4 * s), 32'h0);
    end
    sat_write(STATUS_SAT);
    for (int s = 0; s < 4; s++)
      add_words(s, sent[s], WORDS_QUIET, '0);
    track_enable = 1'b1;
    locks = track_locks;
    cut_low = stream_pos;
    set_run(RUN);
    start_stream(14, 15);
    wait_locks(locks + 1, 20000, "start of the saturation checks");
    wait_core(100);
    sat_check(1'b0, "quiet words");

    // sums of exactly 32767 or -32768 are not saturated
    j = free_consume(4);
    entry = rail_cycle.size();
    place_rail_stretch(j, 16, g_from, g_to, found);
    if (!found)
      fail("no constant word on slice 0 puts a combiner sum exactly on the rails without saturating");
    wait_samples(4 * g_to + 16, 4000, "output past the sums on the rails");
    if (rails_in(entry, RAIL_UNSATURATED, 0, NEVER) == 0)
      fail("no unsaturated sample on the rails seen after the search placed one");
    if (rails_in(entry, RAIL_UNSATURATED, 0, NEVER) + rails_in(entry, RAIL_SATURATED, 0, NEVER) != rail_cycle.size() - entry)
      fail("samples on the rails that the bench model did not place");
    sat_check(1'b0, "after combiner sums of exactly 32767 or -32768");

    // saturation on one component alone
    for (int component = 0; component < 2; component++) begin
      string name;
      name = component ? "dmd_q" : "dmd_i";
      j = free_consume(4);
      place_one_component(j, 16, component, g_from, g_to, found);
      if (!found)
        fail($sformatf("no constant word on slice 0 saturates %s alone", name));
      wait_samples(4 * g_to + 16, 4000, $sformatf("output past the saturation of %s", name));
      sat_check(1'b1, $sformatf("after saturation of %s alone", name));
      sat_write(STATUS_SAT);
      sat_check(1'b0, $sformatf("after the clear that followed saturation of %s alone", name));
    end

    // sustained saturation, cleared inside it
    j = free_consume(4);
    words_at(j, WORDS_CONSTANT, CORNER_WORD);
    words_at(j + BURST_CONSUMES, WORDS_QUIET, '0);
    model_saturation(first_frame_of(j), last_frame_of(j + BURST_CONSUMES - 1), first, last);
    first_unsaturated(first + 40, last - 40, gap);
    if (first < 0 || gap >= 0)
      fail($sformatf("slice 0 at the corner word does not saturate every sample of the burst (first %0d, last %0d, gap at %0d)",
                     first, last, gap));
    wait (core_cycle >= segment_t0 + first + 40);
    sat_check(1'b1, "sustained saturation");
    sat_write(STATUS_SAT);
    if (sat_clear_start - SAT_MARGIN < segment_t0 + first + 40 || sat_clear_end + SAT_MARGIN > segment_t0 + last - 40)
      fail($sformatf("clear in cycles %0d to %0d not inside the sustained saturation (%0d to %0d)", sat_clear_start,
                     sat_clear_end, segment_t0 + first + 40, segment_t0 + last - 40));
    wait_core(16);
    sat_check(1'b1, "after a clear during sustained saturation");

    // write one to clear
    wait (core_cycle >= segment_t0 + last + 16);
    sat_check(1'b1, "after the burst");
    sat_write(32'h0);
    sat_check(1'b1, "after a write of 0 to STATUS");
    sat_write(~STATUS_SAT);
    sat_check(1'b1, "after a write of 1 to every STATUS bit but SAT");
    sat_write(STATUS_SAT);
    sat_check(1'b0, "after a write of 1 to SAT");
    wait_core(200);
    sat_check(1'b0, "quiet words after the clear");

    sat_meeting_sweep();

    if (track_state != TRACK_LOCKED)
      fail($sformatf("tracker ended in state %s", track_state.name()));
    stop_stream();
    set_run(32'h0);
    track_enable = 1'b0;
    profile_count = '{0, 0, 0, 0};
  endtask

  // The checks above run in a process of their own. Verilator builds every process as one C++ coroutine, and
  // the compile time of the main one grows much faster than its size.
  bit sat_flag_run = 1'b0;

  initial begin : sat_flag_process
    wait (sat_flag_run);
    test_sat_flag();
    sat_flag_run = 1'b0;
  end

  // CLEAR AND SET IN ONE CYCLE
  // A read returns SAT if it executes after the cycle in which a saturated sample sets the flag, and a clear
  // leaves the flag set if it executes in that cycle or before. The sweep takes the core to execute a read
  // and a write in the same cycle after their start. At any offset from the start of an access to a sample,
  // exactly one of the two then holds, and at the offset where a read first misses the flag, a clear meets
  // the set. A read is placed before the first saturated sample of a burst and a clear before the last one,
  // at offsets in core cycles from the apb edge that takes apb_psel to the cycle in which the bench sees the
  // sample, and every access starts in the same phase to the core clock.
  localparam int MEET_LOW = -8;
  localparam int MEET_HIGH = 40;
  localparam int MEET_BURST = 40;                    // consumes of a burst, at least
  localparam int MEET_TRIALS = 40;

  int      meet_offsets = MEET_HIGH - MEET_LOW + 1;  // variable, like the model's loop bounds
  int      meet_read [MEET_HIGH - MEET_LOW + 1];     // SAT seen by the read at each offset, -1 not tried
  int      meet_clear [MEET_HIGH - MEET_LOW + 1];    // SAT left by the clear at each offset, -1 not tried
  realtime phased_time [$];
  int      phased_cycle [$];

  function automatic realtime cycle_time(int cycle);
    return core_edge_time + real'(cycle - core_cycle) * core_period;
  endfunction

  // Rises of apb_clk from from_time to to_time that a rise of core_clk follows within 1.6 ns, with the core
  // cycle count at each. Every access started on such an edge has the same phase to the core clock.
  function automatic void phased_edges(realtime from_time, realtime to_time);
    realtime t;
    phased_time.delete();
    phased_cycle.delete();
    t = apb_edge_time;
    while (t < from_time)
      t += apb_period;
    while (t <= to_time) begin
      int      n;
      realtime lag;
      n = $rtoi((t - core_edge_time) / core_period);
      lag = core_edge_time + real'(n + 1) * core_period - t;
      if (lag > 0.05 && lag < 1.6) begin
        phased_time.push_back(t);
        phased_cycle.push_back(core_cycle + n);
      end
      t += apb_period;
    end
  endfunction

  // Weight of an offset for the next trial. The reads bracket the offset of the meeting (reads at low and
  // below saw SAT, those at high and above missed it), then the clears are taken on both sides of it.
  function automatic int meet_want(bit clear, int x, int low, int high);
    if (x < MEET_LOW || x > MEET_HIGH)
      return -1;
    if (!clear) begin
      if (meet_read[x - MEET_LOW] >= 0)
        return 0;
      if (high - low > 1)
        return (x > low && x < high) ? 100 - ((2 * x > low + high) ? 2 * x - low - high : low + high - 2 * x) : 0;
      return (x == low - 1 || x == high + 1) ? 50 : 0;
    end
    if (meet_clear[x - MEET_LOW] >= 0)
      return 0;
    if (high - low > 1)
      return (x > low && x < high) ? 10 : 1;
    if (x == low || x == high)
      return 100;
    return (x == low - 1 || x == high + 1) ? 50 : 0;
  endfunction

  // The access's first apb edge with apb_psel high is the rise at edge_time
  task automatic access_at(input realtime edge_time, input int cycle, input bit write, output logic [31:0] data);
    while ($realtime < edge_time - 2.0 * apb_period - 0.01)
      @(posedge apb_clk);
    #(drive_delay);
    sat_access(write, write ? STATUS_SAT : 32'h0, data);
    if (apb_start_cycle != cycle)
      fail($sformatf("sweep access started at core cycle %0d, planned for %0d", apb_start_cycle, cycle));
  endtask

  task automatic meet_trial(input int trial, inout int low, inout int high, output bit placed);
    logic [31:0] data;
    int          base, j, burst, first, last, score, best;
    int          read_x, read_cycle, clear_x, clear_cycle, quiet_from, entry;
    realtime     read_edge, clear_edge;

    sat_check(1'b0, $sformatf("before burst %0d of the sweep", trial));
    quiet_from = core_cycle;
    entry = rail_cycle.size();

    // burst start whose first saturated sample gives the read the most wanted offset
    base = free_consume(4);
    best = -2;
    j = base;
    first = -1;
    for (int start = base; start < base + 12; start++) begin
      int g, f, l;
      words_at(start, WORDS_CONSTANT, CORNER_WORD);
      words_at(start + MEET_BURST, WORDS_QUIET, '0);
      g = first_frame_of(start);
      model_saturation(g, g + 8, f, l);
      drop_words();
      drop_words();
      if (f < 0)
        continue;
      phased_edges($realtime + 3.0 * apb_period, cycle_time(segment_t0 + f - MEET_LOW));
      foreach (phased_time[e]) begin
        score = meet_want(1'b0, segment_t0 + f - phased_cycle[e], low, high);
        if (score > best) begin
          best = score;
          j = start;
          first = f;
          read_edge = phased_time[e];
          read_cycle = phased_cycle[e];
        end
      end
    end
    placed = (best >= 0);
    if (!placed)
      return;
    read_x = segment_t0 + first - read_cycle;

    // burst length whose last saturated sample gives the clear the most wanted offset
    best = -2;
    burst = MEET_BURST;
    last = -1;
    for (int length = MEET_BURST; length < MEET_BURST + 12; length++) begin
      int g, f, l;
      words_at(j, WORDS_CONSTANT, CORNER_WORD);
      words_at(j + length, WORDS_QUIET, '0);
      g = first_frame_of(j + length);
      model_saturation(g - 4, last_frame_of(j + length - 1), f, l);
      drop_words();
      drop_words();
      if (l < 0)
        continue;
      phased_edges(read_edge + 24.0 * apb_period, cycle_time(segment_t0 + l - MEET_LOW));
      foreach (phased_time[e]) begin
        score = meet_want(1'b1, segment_t0 + l - phased_cycle[e], low, high);
        if (score > best) begin
          best = score;
          burst = length;
          last = l;
          clear_edge = phased_time[e];
          clear_cycle = phased_cycle[e];
        end
      end
    end
    placed = (best >= 0);
    if (!placed)
      return;
    clear_x = segment_t0 + last - clear_cycle;
    words_at(j, WORDS_CONSTANT, CORNER_WORD);
    words_at(j + burst, WORDS_QUIET, '0);

    // read before the first saturated sample, clear before the last
    access_at(read_edge, read_cycle, 1'b0, data);
    if (meet_read[read_x - MEET_LOW] >= 0 && meet_read[read_x - MEET_LOW] != int'(data[10]))
      fail($sformatf("reads at offset %0d from the first saturated sample return SAT %0d and %0d", read_x,
                     meet_read[read_x - MEET_LOW], data[10]));
    meet_read[read_x - MEET_LOW] = int'(data[10]);
    if (data[10] && read_x > low)
      low = read_x;
    if (!data[10] && read_x < high)
      high = read_x;
    access_at(clear_edge, clear_cycle, 1'b1, data);
    wait (core_cycle >= segment_t0 + last + 2 * SAT_MARGIN + 4);
    sat_access(1'b0, 32'h0, data);
    if (meet_clear[clear_x - MEET_LOW] >= 0 && meet_clear[clear_x - MEET_LOW] != int'(data[10]))
      fail($sformatf("clears at offset %0d from the last saturated sample leave SAT %0d and %0d", clear_x,
                     meet_clear[clear_x - MEET_LOW], data[10]));
    meet_clear[clear_x - MEET_LOW] = int'(data[10]);
    sat_write(STATUS_SAT);

    // the quiet words ahead of the burst must not have saturated
    if (rails_in(entry, RAIL_SATURATED, quiet_from, segment_t0 + first - 1) > 0)
      fail($sformatf("sweep trial %0d: saturated samples ahead of the burst", trial));
  endtask

  task automatic sat_meeting_sweep();
    int low, high, trial, missed, left, waits;
    bit done, placed;
    for (int x = 0; x < meet_offsets; x++) begin
      meet_read[x] = -1;
      meet_clear[x] = -1;
    end
    low = MEET_LOW - 1;
    high = MEET_HIGH + 1;
    done = 1'b0;
    waits = 0;
    trial = 0;
    while (trial < MEET_TRIALS && !done && track_state == TRACK_LOCKED) begin
      // The phase of the apb edges to the core clock drifts by 0.8 ps an apb cycle, and where it leaves no
      // edge in the window for a while, the sweep waits.
      meet_trial(trial, low, high, placed);
      if (!placed) begin
        waits++;
        if (waits > 50) begin
          fail("sweep: no apb edge in phase with the core clock for 50 waits");
          break;
        end
        wait_core(64);
        continue;
      end
      trial++;
      done = (high == low + 1);
      for (int x = low - 1; x <= high + 1; x++)
        if (done && x >= MEET_LOW && x <= MEET_HIGH) begin
          if (meet_clear[x - MEET_LOW] < 0)
            done = 1'b0;
          if ((x == low - 1 || x == high + 1) && meet_read[x - MEET_LOW] < 0)
            done = 1'b0;
        end
    end

    // one step in each kind, and the two kinds apart at every offset
    missed = MEET_HIGH + 1;
    left = MEET_HIGH + 1;
    for (int i = 0; i < meet_offsets; i++) begin
      int x, r, c;
      x = MEET_LOW + i;
      r = meet_read[i];
      c = meet_clear[i];
      if (r == 1 && missed <= MEET_HIGH)
        fail($sformatf("a read at offset %0d missed SAT and one at offset %0d saw it", missed, x));
      if (r == 0 && missed > MEET_HIGH)
        missed = x;
      if (c == 0 && left <= MEET_HIGH)
        fail($sformatf("a clear at offset %0d left SAT set and one at offset %0d cleared it", left, x));
      if (c == 1 && left > MEET_HIGH)
        left = x;
      if (r == 0 && c == 0)
        fail($sformatf("offset %0d: a read there misses SAT, so a clear there executes no later than the cycle in which the sample sets it, yet the clear took SAT away",
                       x));
      if (r == 1 && c == 1)
        fail($sformatf("offset %0d: a read there sees SAT and a clear there still leaves it, so the core does not execute reads and writes in the same cycle after their start",
                       x));
    end
    if (high != low + 1 || low < MEET_LOW || high > MEET_HIGH || meet_clear[low - MEET_LOW] < 0
        || meet_clear[high - MEET_LOW] < 0)
      fail($sformatf("sweep of the clear against the set did not close in %0d trials (reads see SAT up to offset %0d and miss it from %0d)",
                     trial, low, high));
    else
      note($sformatf("clear against set: reads see SAT up to offset %0d, clears leave it from offset %0d on (%0d trials)",
                     low, high, trial));
  endtask

  // STATUS.SAT through the full-scale stretch of a case that the bench model gives
  task automatic case_sat_checks(input string name);
    int first, last, rails;
    first = -1;
    last = -1;
    rails = 0;
    for (int n = 0; n < expect_count; n++) begin
      if (on_rail(case_expect[n][31:16]) || on_rail(case_expect[n][15:0]))
        rails++;
      if (case_sat[n] == RAIL_SATURATED) begin
        if (first < 0)
          first = n;
        last = n;
      end
    end
    if (first < 0) begin
      fail($sformatf("case %s: the bench model saturates no output sample", name));
      return;
    end
    note($sformatf("case %s: %0d samples on the rails, saturated from sample %0d to %0d", name, rails, first, last));
    wait_samples(first + 8, 4 * first + 2000, "saturated output");
    sat_check(1'b1, "in the full-scale stretch of the case");
    wait_samples(last + 16, 4 * last + 2000, "end of the full-scale stretch");
    sat_write(~STATUS_SAT);
    sat_check(1'b1, "after a write of 1 to every STATUS bit but SAT");
    sat_write(STATUS_SAT);
    sat_check(1'b0, "after the clear, past the full-scale stretch");
  endtask

  // TESTS
  task automatic test_case_run(input string name, input bit reverse_tags, input bit use_pilot, input bit exact,
                               input bit spectrum = 1'b0);
    logic [31:0] data;
    int          lead;
    load_case(name, reverse_tags);
    stream_generated = 1'b0;
    lead = LEAST_LEAD;
    for (int n = 0; n < regs_count; n++)
      if ({case_regs[n][45:34], 2'b00} == PDELAY_ADDR)
        lead = LEAST_LEAD + int'(case_regs[n][5:0]);
    pilot_lead = lead;
    pilot_drive = use_pilot;

    // The detector reads the strobe in the cycle of slice 0 alone. A strobe of four cycles would also pass an
    // L_RO up to three cycles short of 19, so this run drives only the first of them.
    pilot_single = use_pilot;
    if (exact && !use_pilot) begin
      model_from_case();
      void'(model_check_case(expect_count, 1'b1));
    end
    write_case_regs();
    compare_case = exact;
    start_stream(14, 15);
    wait_samples(16, 40000, "first output");
    check_start_fill('{0, 0, 0, 0}, 0, "start");
    if (exact && !use_pilot)
      case_sat_checks(name);
    wait_samples(expect_count, 4 * expect_count + 2000, "expected output");
    compare_case = 1'b0;
    note($sformatf("%0d samples compared, %0d differ", expect_count, compare_errors));
    if (spectrum)
      check_spectrum();
    sat_last = SAT_EITHER;
    reg_read(STATUS_ADDR, data);
    wait (status_log.size() == 0);
    if (data[7:0] !== 8'h00)
      fail($sformatf("STATUS = 0x%08h: OVF or UDF set within the compared output", data));
    if (data[8] !== 1'b1)
      fail($sformatf("STATUS = 0x%08h: STARTED not set", data));
    if (exact && !use_pilot && sat_last != SAT_CLEAR)
      fail($sformatf("end of the case: the bench model predicts %s for STATUS.SAT, not a clear flag", sat_last.name()));
    reg_check(RATE_ADDR, {8'h0, m_rate}, 32'hFFFF_FFFF, "RATE with the timing loop open");
    if (use_pilot) begin
      for (int s = 0; s < 4; s++) begin
        reg_read(PCORR_ADDR + 14'(4 * s), data);
        note($sformatf("PCORR%0d = 0x%08h", s, data));
        if (s == 0 && data !== 32'h0)
          fail($sformatf("PCORR0 = 0x%08h, expected 0", data));
      end
    end
    stop_stream();
    set_run(32'h0);
  endtask

  task automatic test_workload();
    logic [31:0] data;
    logic [31:0] pcorr [4][4];
    logic [31:0] ctrl;
    int          window;
    real         figure;
    // scan_clk runs at its own period through the whole workload: with test_mode low the block must not
    // notice it, in the RTL and in the netlists alike
    scan_clock_on = 1'b1;
    load_case("workload", 1'b0);
    stream_generated = 1'b0;
    for (int n = 0; n < regs_count; n++) begin
      if ({case_regs[n][45:34], 2'b00} == PDELAY_ADDR)
        pilot_lead = LEAST_LEAD + int'(case_regs[n][5:0]);
      if ({case_regs[n][45:34], 2'b00} == CTRL_ADDR)
        ctrl = case_regs[n][31:0];
      if ({case_regs[n][45:34], 2'b00} == RATE_NOM_ADDR)
        m_rate = case_regs[n][23:0];
    end
    if (ctrl[2:0] != 3'b111)
      fail($sformatf("workload case: CTRL = 0x%08h, expected RUN, TLOOP_EN and PLOOP_EN", ctrl));
    pilot_drive = 1'b1;
    write_case_regs();
    start_stream(14, 15);
    wait_samples(4, 40000, "first output");

    // steady output from 256 cycles after the first sample
    window = expect_count - 256 - 400;
    if (window < 4096) begin
      fail($sformatf("workload case gives %0d cycles of steady output, fewer than 4096", window));
      window = 4096;
    end
    measure_from = segment_t0 + 256;
    measure_to = measure_from + window;
    for (int r = 0; r < 4; r++) begin
      wait_samples(256 + window * (r + 1) / 4 - 300, 2 * window, "workload output");
      for (int s = 0; s < 4; s++)
        reg_read(PCORR_ADDR + 14'(4 * s), pcorr[s][r]);
    end
    wait (core_cycle >= measure_to + 1);
    figure = real'(measure_valid) / real'(measure_cycles);
    $display("FIGURE samples_per_cycle %0.4f", figure);
    note($sformatf("%0d valid samples in %0d core cycles", measure_valid, measure_cycles));
    if (measure_valid != measure_cycles)
      fail($sformatf("throughput %0.4f samples per cycle, goal 1.0", figure));
    reg_read(STATUS_ADDR, data);
    if (data[7:0] !== 8'h00)
      fail($sformatf("STATUS = 0x%08h: OVF or UDF set in the workload", data));
    if (data[8] !== 1'b1)
      fail("STATUS.STARTED not set in the workload");

    // Loose comparison with the open-loop model output
    begin
      real error_energy, signal_energy;
      error_energy = 0.0;
      signal_energy = 0.0;
      for (int n = 256; n < 256 + window && n < sample_count; n++) begin
        real di, dq, ei, eq;
        ei = real'(sign16(case_expect[n][31:16]));
        eq = real'(sign16(case_expect[n][15:0]));
        di = real'(sign16(out_i[n])) - ei;
        dq = real'(sign16(out_q[n])) - eq;
        error_energy += di * di + dq * dq;
        signal_energy += ei * ei + eq * eq;
      end
      note($sformatf("output against the open-loop model: error energy %0.2f dB below the signal",
                     10.0 * $log10(signal_energy / (error_energy + 1.0))));
      if (error_energy * 16.0 > signal_energy)
        fail($sformatf("workload output is not the case's signal: error energy %0.2f dB below the signal, less than 12 dB",
                       10.0 * $log10(signal_energy / (error_energy + 1.0))));
    end

    // Pilot loops settled: small and steady over the last three quarters of the window
    for (int s = 0; s < 4; s++) begin
      longint low, high;
      low = 64'sh7FFF_FFFF;
      high = -64'sh8000_0000;
      for (int r = 1; r < 4; r++) begin
        longint v;
        v = longint'($signed(pcorr[s][r]));
        if (v < low)
          low = v;
        if (v > high)
          high = v;
      end
      note($sformatf("PCORR%0d reads 0x%08h 0x%08h 0x%08h 0x%08h", s, pcorr[s][0], pcorr[s][1], pcorr[s][2], pcorr[s][3]));
      if (s == 0 && (pcorr[0][0] | pcorr[0][1] | pcorr[0][2] | pcorr[0][3]) !== 32'h0)
        fail("PCORR0 is not 0");
      if (low < -64'sd1048576 || high > 64'sd1048576 || high - low > 64'sd1048576)
        fail($sformatf("pilot loop of slice %0d not settled: PCORR from %0d to %0d", s, low, high));
    end

    // Opening the loops returns RATE to RATE_NOM and clears the pilot integrators
    reg_write(CTRL_ADDR, RUN | PLOOP_EN);
    wait_core(64);
    reg_check(RATE_ADDR, {8'h0, m_rate}, 32'hFFFF_FFFF, "RATE after TLOOP_EN cleared");
    reg_write(CTRL_ADDR, RUN);
    wait_core(64);
    for (int s = 0; s < 4; s++)
      reg_check(PCORR_ADDR + 14'(4 * s), 32'h0, 32'hFFFF_FFFF, "PCORR after PLOOP_EN cleared");
    stop_stream();
    set_run(32'h0);
  endtask

  // Adc reset alone, at its minimum length, swept over the cycles of a pointer transfer
  task automatic test_reset_adc();
    logic [31:0] data;
    int          locks;
    own_setup();
    track_enable = 1'b1;
    cut_low = 0;
    set_run(RUN);
    start_stream(14, 15);
    wait_locks(1, 20000, "start");
    for (int it = 0; it < 10; it++) begin
      real hold;
      bit  long_reset;
      int  offset;
      long_reset = (it == 9);
      hold = long_reset ? 1000.0 : adc_reset_ns;
      offset = it % 8;
      wait_core(200 + $urandom_range(0, 300));
      if (track_state != TRACK_LOCKED)
        break;
      locks = track_locks;

      // place the edge in cycle offset after a slice-0 word
      while (!(tnr_valid && tnr_tag == 2'd0))
        @(posedge adc_clk);
      @(posedge adc_clk);
      #(offset * adc_period + (0.1 + 0.8 * ($urandom_range(0, 1000) / 1000.0)) * adc_period);
      flush_allowed = 1'b1;
      fork
        pulse_adc_reset(hold);
        begin
          if (long_reset) begin
            #(400.0);
            reg_read(STATUS_ADDR, data);
            if (data[9] !== 1'b1)
              fail($sformatf("STATUS = 0x%08h: ADC_RESET not set while adc_rst_n is held", data));
            reg_check(FILL_ADDR, 32'h0, 32'hFFFF_FFFF, "FILL while the adc domain is in reset");
          end
        end
      join

      // access in the first apb cycle after the reset ends
      reg_read(FILL_ADDR, data);
      for (int s = 0; s < 4; s++)
        if (int'(data[8 * s +: 7]) > sampled_since_release[s])
          fail($sformatf("FILL region %0d = %0d after the flush, but only %0d words were offered since",
                         s, data[8 * s +: 7], sampled_since_release[s]));
      wait_locks(locks + 1, 20000, $sformatf("resume after adc reset %0d", it));
      flush_allowed = 1'b0;
      note($sformatf("adc reset %0d (offset %0d): output locked again %0d frames after the break, first words %0d %0d %0d %0d",
                     it, offset, resume_frames, first_words[0], first_words[1], first_words[2], first_words[3]));
      reg_read(STATUS_ADDR, data);
      if (data[7:0] !== 8'h00)
        fail($sformatf("STATUS = 0x%08h after adc reset %0d: OVF or UDF set", data, it));
      if (data[9] !== 1'b0)
        fail($sformatf("STATUS = 0x%08h: ADC_RESET still set after reading resumed", data));
    end
    wait_core(400);
    if (track_state != TRACK_LOCKED)
      fail($sformatf("tracker ended in state %s", track_state.name()));
    stop_stream();
    set_run(32'h0);
  endtask

  // Restart soon after a stop (interface specification, "Tuner stream"; plan, "Units and pipeline"): RUN is
  // set again 0 to 10 idle apb cycles after the transfer that cleared it ends. With the tuner quiet from the
  // first cycle of the restarting transfer on, FILL reads 0 twenty core cycles after it ends: no word of the
  // last run is left for the new one. With words arriving throughout, the new run is tracked against the
  // model from its first sample, with every region beginning on one instant.
  task automatic test_restart();
    logic [31:0] data;
    int          locks;
    own_setup();
    track_enable = 1'b1;
    for (int n = 0; n <= 10; n++) begin
      for (int quiet = 1; quiet >= 0; quiet--) begin
        locks = track_locks;
        cut_low = stream_pos;
        set_run(RUN);
        start_stream(14, 15);
        wait_locks(locks + 1, 20000, $sformatf("run before restart %0d", n));
        wait_core(300);
        run_stopping = 1'b1;
        reg_write(CTRL_ADDR, 32'h0);
        run_enabled = 1'b0;
        wait_apb(n);
        if (quiet)
          stream_on = 1'b0;
        locks = track_locks;
        cut_low = stream_pos;
        run_enabled = 1'b1;
        run_stopping = 1'b0;
        reg_write(CTRL_ADDR, RUN);
        wait_core(20);
        reg_read(FILL_ADDR, data);
        if (quiet) begin
          if (data !== 32'h0)
            fail($sformatf("restart %0d idle apb cycles after the stop, tuner quiet from the restart: FILL = 0x%08h, expected 0",
                           n, data));
          start_stream(14, 15);
          wait_locks(locks + 1, 20000, $sformatf("run after restart %0d, tuner quiet at the restart", n));
        end else begin
          wait_locks(locks + 1, 20000, $sformatf("run after restart %0d, words arriving throughout", n));
        end
        note($sformatf("restart %0d idle apb cycles after the stop, %s: FILL 0x%08h 20 core cycles after it, first words %0d %0d %0d %0d",
                       n, quiet ? "tuner quiet" : "words arriving", data,
                       first_words[0], first_words[1], first_words[2], first_words[3]));
        set_run(32'h0);
        wait_core(100 + $urandom_range(0, 200));
      end
    end
    stop_stream();
  endtask

  // Starts on a stream of random tag order (interface specification, "Tuner stream"): one word per slice
  // and instant, the four words of each instant one after another in a random order of tags, sent across
  // the write that sets RUN. RUN is set 12 times, with 100 to 300 core cycles between runs; the tracker
  // accepts only a start on one instant in every region.
  task automatic test_start_order();
    int locks;
    own_setup();
    track_enable = 1'b1;
    stream_shuffle = 1'b1;
    start_stream(14, 15);
    for (int r = 0; r < 12; r++) begin
      wait_core(100 + $urandom_range(0, 200));
      locks = track_locks;
      cut_low = stream_pos;
      set_run(RUN);
      wait_locks(locks + 1, 20000, $sformatf("start %0d on a stream of random tag order", r));
      note($sformatf("start %0d: first words %0d %0d %0d %0d", r,
                     first_words[0], first_words[1], first_words[2], first_words[3]));
      set_run(32'h0);
    end
    stop_stream();
    stream_shuffle = 1'b0;
  endtask

  // Pending transfer on TLOOP, which the datapath does not use with the timing loop open
  function automatic logic [31:0] tloop_value(int n);
    return {19'h0, 5'(n * 7 + 3), 3'h0, 5'(n * 11 + 1)};
  endfunction

  // Core reset alone in each apb cycle of a pending read and write
  task automatic test_reset_core();
    logic [31:0] data;
    int          length;
    int          locks;
    bit          err;
    own_setup();
    track_enable = 1'b1;
    measure_transfer(length);
    note($sformatf("a register read takes %0d apb cycles", length));
    for (int it = 0; it < 2 * (length + 1); it++) begin
      bit          is_write;
      int          offset;
      logic [31:0] preset, value, first_value, later;
      is_write = 1'(it % 2);
      offset = it / 2;
      preset = tloop_value(4 * it);
      value = tloop_value(4 * it + 1);
      first_value = tloop_value(4 * it + 2);
      later = tloop_value(4 * it + 3);

      // running, in mid-traffic
      locks = track_locks;
      cut_low = stream_pos;
      set_run(RUN);
      start_stream(14, 15);
      wait_locks(locks + 1, 20000, $sformatf("start before core reset %0d", it));
      sat_check(1'b1, $sformatf("running before core reset %0d", it));
      reg_write(TLOOP_ADDR, preset);
      wait_core($urandom_range(0, 40));

      fork
        begin
          apb_access(is_write, TLOOP_ADDR, value, data, err);
          if (!is_write && !err && data !== preset)
            fail($sformatf("core reset %0d: read pending at the reset returned 0x%08h without PSLVERR, expected 0x%08h",
                           it, data, preset));
        end
        begin
          @(posedge apb_clk);
          #(offset * apb_period + (0.1 + 0.8 * ($urandom_range(0, 1000) / 1000.0)) * apb_period);
          pulse_core_reset(core_reset_ns);
        end
      join

      // first access after the reset ends: the bridge still sees the core in reset
      apb_access(1'b1, TLOOP_ADDR, first_value, data, err);
      if (err !== 1'b1)
        fail($sformatf("core reset %0d: write in the first apb cycle after the reset ended without PSLVERR", it));
      reg_check(TLOOP_ADDR, TLOOP_RESET, 32'hFFFF_FFFF, $sformatf("TLOOP after core reset %0d", it));
      reg_check(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, $sformatf("CTRL after core reset %0d", it));
      sat_check(1'b0, $sformatf("after core reset %0d", it));
      reg_write(TLOOP_ADDR, later);
      wait_apb(20);
      reg_check(TLOOP_ADDR, later, 32'hFFFF_FFFF, $sformatf("TLOOP after core reset %0d and a new write", it));
      if (segment_open)
        fail("dmd_valid high after the core reset without RUN");
    end

    // STATUS read in the first apb cycle after a core reset that cleared SAT
    locks = track_locks;
    cut_low = stream_pos;
    set_run(RUN);
    wait_locks(locks + 1, 20000, "start before the core reset with SAT set");
    sat_check(1'b1, "running before the core reset with SAT set");
    wait_core($urandom_range(0, 40));
    pulse_core_reset(core_reset_ns);
    apb_access(1'b0, STATUS_ADDR, '0, data, err);
    if (err !== 1'b1)
      fail("STATUS read in the first apb cycle after a core reset ended without PSLVERR");
    sat_check(1'b0, "after the core reset with SAT set");

    locks = track_locks;
    cut_low = stream_pos;
    set_run(RUN);
    wait_locks(locks + 1, 20000, "start after the last core reset");
    wait_core(400);
    stop_stream();
    set_run(32'h0);

    reset_tap_writes();
    stale_request();
  endtask

  // Tap word for the reset sweep: version 0 is the load, later versions the writes under reset
  function automatic logic [31:0] reset_tap_word(int window, int index, int version);
    logic [15:0] low, high;
    low = 16'(3001 * window + 17 * index + 4099 * version);
    high = 16'(-811 * window + 29 * index - 2221 * version);
    return {high, low};
  endfunction

  // Core reset in each apb cycle of a pending tap write, in every tap window, with the datapath running. The
  // written word holds the old or the new value, the new one when the write ended without PSLVERR, and the
  // other words keep theirs. After each reset the other sets of the slice, the same word of the other windows
  // and word 0 of every window are read back, and every word of every window after the sweep. Set 0 of every
  // slice keeps the identity taps.
  task automatic reset_tap_writes();
    logic [31:0] shadow [3][256];
    logic [31:0] data;
    int          windows;
    int          length;
    int          taken;
    int          refused;
    bit          err;
    windows = (taps == 5) ? 3 : 2;
    track_enable = 1'b0;
    for (int m = 0; m < windows; m++)
      for (int n = 0; n < 256; n++) begin
        if (n % 64 == 0) begin
          shadow[m][n] = (m == 0) ? 32'h0000_4000 : 32'h0;
        end else begin
          shadow[m][n] = reset_tap_word(m, n, 0);
          reg_write(tap_window(m) + 14'(4 * n), shadow[m][n]);
        end
      end

    set_run(RUN);
    start_stream(14, 15);
    wait_core(200);
    apb_access(1'b1, TAP0_ADDR + 14'h4, shadow[0][1], data, err);
    length = apb_last_length;
    note($sformatf("a tap write takes %0d apb cycles while running", length));

    taken = 0;
    refused = 0;
    for (int it = 0; it < windows * (length + 1); it++) begin
      int          m, n, offset;
      logic [31:0] value;
      m = it % windows;
      offset = it / windows;
      n = 64 * (it % 4) + 1 + (7 * it) % 63;
      value = reset_tap_word(m, n, it + 1);
      if (it > 0)
        set_run(RUN);
      wait_core($urandom_range(20, 60));
      fork
        apb_access(1'b1, tap_window(m) + 14'(4 * n), value, data, err);
        begin
          @(posedge apb_clk);
          #(offset * apb_period + (0.1 + 0.8 * ($urandom_range(0, 1000) / 1000.0)) * apb_period);
          pulse_core_reset(core_reset_ns);
        end
      join
      wait_apb(4);

      reg_read(tap_window(m) + 14'(4 * n), data);
      if (!err && data !== value)
        fail($sformatf("tap reset %0d: write to window %0d word %0d ended without PSLVERR, but the word holds 0x%08h, not 0x%08h",
                       it, m, n, data, value));
      else if (data !== value && data !== shadow[m][n])
        fail($sformatf("tap reset %0d: window %0d word %0d holds 0x%08h, neither the old 0x%08h nor the new 0x%08h",
                       it, m, n, data, shadow[m][n], value));
      if (data === value)
        taken++;
      else
        refused++;
      shadow[m][n] = data;

      for (int mm = 0; mm < windows; mm++)
        for (int nn = 0; nn < 256; nn++)
          if ((mm == m && nn / 64 == n / 64 && nn != n) || (mm != m && nn == n) || nn == 0)
            reg_check(tap_window(mm) + 14'(4 * nn), shadow[mm][nn], 32'hFFFF_FFFF,
                      $sformatf("tap window %0d word %0d after core reset %0d during a write to window %0d word %0d",
                                mm, nn, it, m, n));
    end
    for (int m = 0; m < windows; m++)
      for (int n = 0; n < 256; n++)
        reg_check(tap_window(m) + 14'(4 * n), shadow[m][n], 32'hFFFF_FFFF,
                  $sformatf("tap window %0d word %0d after the core resets", m, n));
    note($sformatf("tap writes under core reset: %0d written, %0d not written", taken, refused));
    if (taken == 0 || refused == 0)
      fail("the core resets did not cross the execution of the tap write");
    stop_stream();
    set_run(32'h0);
  endtask

  // A request left high across a core reset must never be executed. Only capture pulses can hold the
  // bridge's request while the core resets and restarts, and an apb reset then ends the transfer.
  task automatic stale_request();
    logic [31:0] value;
    value = tloop_value(99);
    reg_write(TLOOP_ADDR, tloop_value(98));
    enter_capture();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = TLOOP_ADDR;
    apb_pwdata = value;
    capture_step(APB_DOMAIN);
    apb_penable = 1'b1;

    run_stopping = 1'b1;
    run_enabled = 1'b0;
    core_rst_n = 1'b0;
    capture_step(CORE_DOMAIN);
    capture_step(ADC_DOMAIN);
    core_rst_n = 1'b1;
    capture_step(ADC_DOMAIN);
    repeat (CAPTURE_CORE_STEPS)
      capture_step(CORE_DOMAIN);
    for (int n = 1; n <= 3; n++) begin
      capture_step(APB_DOMAIN);
      if (apb_pready !== 1'b0)
        fail($sformatf("request left high across a core reset was answered (apb_pready %b after %0d pairs of apb pulses)",
                       apb_pready, n));
    end

    pulse_apb_reset(apb_reset_ns);
    capture_step(APB_DOMAIN);
    repeat (CAPTURE_CORE_STEPS)
      capture_step(CORE_DOMAIN);
    leave_capture();
    reg_check(TLOOP_ADDR, TLOOP_RESET, 32'hFFFF_FFFF, "TLOOP after a request left high across a core reset");
    reg_write(TLOOP_ADDR, value);
    reg_check(TLOOP_ADDR, value, 32'hFFFF_FFFF, "TLOOP written after the request left high");
  endtask

  // APB reset alone in each apb cycle of a pending read and write; the datapath must not notice
  task automatic test_reset_apb();
    logic [31:0] data;
    int          length;
    bit          err;
    own_setup();
    track_enable = 1'b1;
    measure_transfer(length);
    cut_low = 0;
    set_run(RUN);
    start_stream(14, 15);
    wait_locks(1, 20000, "start");
    for (int it = 0; it < 2 * (length + 1); it++) begin
      bit          is_write;
      int          offset;
      bit          completed;
      logic [31:0] preset, value, next;
      is_write = 1'(it % 2);
      offset = it / 2;
      preset = tloop_value(3 * it);
      value = tloop_value(3 * it + 1);
      next = tloop_value(3 * it + 2);
      reg_write(TLOOP_ADDR, preset);
      wait_core($urandom_range(0, 40));
      completed = 1'b0;
      fork
        begin
          apb_access(is_write, TLOOP_ADDR, value, data, err);
          completed = !apb_last_aborted;
          if (completed && err)
            fail($sformatf("apb reset %0d: transfer completed with PSLVERR", it));
          if (completed && !is_write && data !== preset)
            fail($sformatf("apb reset %0d: read returned 0x%08h, expected 0x%08h", it, data, preset));
        end
        begin
          @(posedge apb_clk);
          #(offset * apb_period + (0.1 + 0.8 * ($urandom_range(0, 1000) / 1000.0)) * apb_period);
          pulse_apb_reset(apb_reset_ns);
        end
      join
      if (apb_master_reset)
        wait (!apb_master_reset);
      note($sformatf("apb reset %0d: %s pending, reset in cycle %0d of the transfer, transfer %s", it,
                     is_write ? "write" : "read", offset, completed ? "completed" : "aborted"));

      // first access after the reset ends, served once the bridge leaves reset
      if (it % 4 < 2) begin
        apb_access(1'b0, TLOOP_ADDR, '0, data, err, 18);
        if (err)
          fail($sformatf("apb reset %0d: read in the first cycle after the reset ended with PSLVERR", it));
        else if (data !== preset && !(is_write && data === value))
          fail($sformatf("apb reset %0d: TLOOP reads 0x%08h, expected 0x%08h%s", it, data, preset,
                         is_write ? $sformatf(" or 0x%08h", value) : ""));
        else if (is_write && completed && data !== value)
          fail($sformatf("apb reset %0d: completed write of 0x%08h not in TLOOP (0x%08h)", it, value, data));
      end else begin
        apb_access(1'b1, TLOOP_ADDR, next, data, err, 18);
        if (err)
          fail($sformatf("apb reset %0d: write in the first cycle after the reset ended with PSLVERR", it));
        wait_apb(20);
        reg_check(TLOOP_ADDR, next, 32'hFFFF_FFFF, $sformatf("TLOOP after apb reset %0d and a new write", it));
      end
    end
    wait_core(400);
    if (track_state != TRACK_LOCKED)
      fail($sformatf("tracker ended in state %s", track_state.name()));
    if (track_locks != 1)
      fail($sformatf("the output broke off during apb resets (%0d locks)", track_locks));
    stop_stream();
    set_run(32'h0);
  endtask

  // All three resets together, each at its minimum length
  task automatic test_reset_all();
    logic [31:0] data;
    int          length;
    int          locks;
    bit          err;
    own_setup();
    track_enable = 1'b1;
    measure_transfer(length);
    for (int it = 0; it < 2 * (length + 1); it++) begin
      bit          is_write;
      int          offset;
      logic [31:0] preset, value, next;
      is_write = 1'(it % 2);
      offset = it / 2;
      preset = tloop_value(3 * it);
      value = tloop_value(3 * it + 1);
      next = tloop_value(3 * it + 2);
      locks = track_locks;
      set_run(RUN);
      start_stream(14, 15);
      wait_locks(locks + 1, 20000, $sformatf("start before reset %0d", it));
      reg_write(TLOOP_ADDR, preset);
      wait_core($urandom_range(0, 40));
      fork
        apb_access(is_write, TLOOP_ADDR, value, data, err);
        begin
          @(posedge apb_clk);
          #(offset * apb_period + (0.1 + 0.8 * ($urandom_range(0, 1000) / 1000.0)) * apb_period);
          fork
            pulse_core_reset(core_reset_ns);
            pulse_adc_reset(adc_reset_ns);
            pulse_apb_reset(apb_reset_ns);
          join
        end
      join
      cut_low = stream_pos;

      // first access: PSLVERR and not executed, or executed
      apb_access(1'b1, TLOOP_ADDR, next, data, err, 18);
      reg_check(TLOOP_ADDR, err ? TLOOP_RESET : next, 32'hFFFF_FFFF,
                $sformatf("TLOOP after reset %0d (first write %s)", it, err ? "refused" : "accepted"));
      reg_check(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, $sformatf("CTRL after reset %0d", it));
      reg_check(STATUS_ADDR, 32'h0, 32'h0000_01FF, $sformatf("STATUS after reset %0d", it));
    end
    locks = track_locks;
    set_run(RUN);
    wait_locks(locks + 1, 20000, "start after the last reset");
    wait_core(400);
    stop_stream();
    set_run(32'h0);
  endtask

  task automatic wait_sent(int s, int count);
    while (sent[s] < count)
      @(posedge adc_clk);
  endtask

  // Overflow: exact drops with reads stopped, then the drop against a read in flight
  task automatic test_overflow();
    logic [31:0] data;
    int          drops, keeps;
    own_setup();

    // reads stopped: region s takes 64 words and drops the rest
    reg_write(RATE_NOM_ADDR, 32'h0);
    set_run(RUN);
    stream_limit = '{64, 65, 70, 63};
    start_stream(1, 1);
    wait_sent(2, 70);
    wait_core(64);
    reg_check(FILL_ADDR, {1'b0, 7'd63, 1'b0, 7'd64, 1'b0, 7'd64, 1'b0, 7'd64}, 32'hFFFF_FFFF, "FILL with reads stopped");
    reg_check(STATUS_ADDR, 32'h0000_0106, 32'h0000_03FF, "OVF after drops in regions 1 and 2 only");

    // clear, then a new drop sets only its own flag
    reg_write(STATUS_ADDR, 32'h0000_000F);
    wait_core(20);
    reg_check(STATUS_ADDR, 32'h0, 32'h0000_00FF, "OVF after the clear");
    stream_limit[3] = 64;
    wait_sent(3, 64);
    wait_core(64);
    reg_check(STATUS_ADDR, 32'h0, 32'h0000_00FF, "OVF after region 3 filled to 64 words");
    stream_limit[3] = 65;
    wait_sent(3, 65);
    wait_core(64);
    reg_check(STATUS_ADDR, 32'h0000_0008, 32'h0000_00FF, "OVF after one drop in region 3");
    stream_limit[0] = 65;
    wait_sent(0, 65);
    wait_core(64);
    reg_check(STATUS_ADDR, 32'h0000_0009, 32'h0000_00FF, "OVF after one drop in region 0");

    // a clear while words keep dropping leaves the flag set
    stream_limit = '{NEVER, NEVER, NEVER, NEVER};
    start_stream(14, 15);
    wait_core(40);
    reg_write(STATUS_ADDR, 32'h0000_000F);
    wait_core(40);
    reg_check(STATUS_ADDR, 32'h0000_000F, 32'h0000_00FF, "OVF cleared while words keep dropping");
    stop_stream();
    reg_write(STATUS_ADDR, 32'h0000_000F);
    wait_core(20);
    reg_check(STATUS_ADDR, 32'h0, 32'h0000_00FF, "OVF after the stream stopped and a clear");

    // adc reset clears the flags
    stream_limit = '{sent[0] + 1, sent[1], sent[2], sent[3]};
    start_stream(1, 1);
    wait_sent(0, stream_limit[0]);
    wait_core(64);
    reg_check(STATUS_ADDR, 32'h0000_0001, 32'h0000_00FF, "OVF after one more drop in region 0");
    stop_stream();
    @(posedge adc_clk);
    #(0.4 * adc_period);
    pulse_adc_reset(adc_reset_ns);
    wait_core(16);
    reg_check(STATUS_ADDR, 32'h0, 32'h0000_00FF, "OVF after adc reset");
    reg_check(FILL_ADDR, 32'h0, 32'hFFFF_FFFF, "FILL after adc reset");
    set_run(32'h0);

    // Drop against a read in flight: regions hold 64 words when the first read of the run comes, and the
    // 65th word of each slice arrives at a swept offset from it. Every drop must be flagged and no flag set
    // without one. A region with a drop holds 63 words after the read, one without holds 64.
    reg_write(RATE_NOM_ADDR, 32'h0004_0000);
    drops = 0;
    keeps = 0;
    for (int trial = 0; trial < 12; trial++) begin
      int base [4];
      int offset [4];
      for (int s = 0; s < 4; s++) begin
        base[s] = sent[s];
        offset[s] = 150 + 2 * trial + 24 * s + $urandom_range(0, 1);
      end
      stream_limit = '{base[0] + 64, base[1] + 64, base[2] + 64, base[3] + 64};

      // The rate at which RUN = 0 discards words is not given, so the trial waits for empty regions
      for (int poll = 0; poll < 20; poll++) begin
        reg_read(FILL_ADDR, data);
        if (data == 32'h0)
          break;
      end
      if (data != 32'h0)
        fail($sformatf("FILL = 0x%08h: words not discarded with RUN cleared", data));
      reg_write(STATUS_ADDR, 32'h0000_000F);
      set_run(RUN);
      wait_core(20);
      reg_check(STATUS_ADDR, 32'h0, 32'h0000_000F, $sformatf("OVF cleared before overflow trial %0d", trial));
      reg_check(FILL_ADDR, 32'h0, 32'hFFFF_FFFF, $sformatf("FILL before overflow trial %0d", trial));
      start_stream(1, 1);
      wait_samples(1, 10000, "start of an overflow trial");
      for (int s = 0; s < 4; s++) begin
        wait (core_cycle >= segment_t0 + offset[s]);
        stream_limit[s] = base[s] + 65;
      end
      wait (core_cycle >= segment_t0 + 300);
      reg_read(FILL_ADDR, data);
      for (int s = 0; s < 4; s++) begin
        int fill;
        fill = int'(data[8 * s +: 7]);
        if (sent[s] != base[s] + 65)
          fail($sformatf("overflow trial %0d: slice %0d offered %0d words, expected 65", trial, s, sent[s] - base[s]));
        if (fill != 63 && fill != 64)
          fail($sformatf("overflow trial %0d: region %0d holds %0d words after the first read, expected 63 or 64",
                         trial, s, fill));
      end
      begin
        logic [31:0] status;
        reg_read(STATUS_ADDR, status);
        for (int s = 0; s < 4; s++) begin
          bit dropped;
          dropped = (data[8 * s +: 7] == 7'd63);
          if (dropped)
            drops++;
          else
            keeps++;
          if (status[s] !== dropped)
            fail($sformatf("overflow trial %0d, 65th word of slice %0d at t0+%0d: region holds %0d words, OVF = %0d",
                           trial, s, offset[s], data[8 * s +: 7], status[s]));
        end
      end
      stop_stream();
      set_run(32'h0);
    end
    note($sformatf("65th word dropped in %0d and taken in %0d of 48 cases", drops, keeps));
    if (drops == 0 || keeps == 0)
      fail("the sweep of the 65th word did not cross the first read");
    stream_limit = '{NEVER, NEVER, NEVER, NEVER};

    overflow_clear_stopped_core();
  endtask

  // Clear with the core stopped in capture: the adc domain carries out the clear while the request is still
  // high, and words dropped after it must set the flags again
  task automatic overflow_clear_stopped_core();
    logic [31:0] data;
    bit          err;
    for (int poll = 0; poll < 20; poll++) begin
      reg_read(FILL_ADDR, data);
      if (data == 32'h0)
        break;
    end
    reg_write(RATE_NOM_ADDR, 32'h0);
    reg_write(STATUS_ADDR, 32'h0000_000F);
    set_run(RUN);
    stream_limit = '{sent[0] + 66, sent[1] + 66, sent[2] + 66, sent[3] + 66};
    start_stream(1, 1);
    for (int s = 0; s < 4; s++)
      wait_sent(s, stream_limit[s]);
    stop_stream();
    stream_limit = '{NEVER, NEVER, NEVER, NEVER};
    wait_core(64);
    reg_check(FILL_ADDR, 32'h4040_4040, 32'hFFFF_FFFF, "FILL before the clear in capture");
    reg_check(STATUS_ADDR, 32'h0000_000F, 32'h0000_00FF, "OVF before the clear in capture");

    enter_capture();
    capture_access(1'b1, STATUS_ADDR, 32'h0000_000F, data, err);
    if (err)
      fail("clear of STATUS.OVF in capture ended with PSLVERR");
    repeat (4)
      capture_step(ADC_DOMAIN);
    tuner_manual = 1'b1;
    for (int s = 0; s < 4; s++) begin
      logic [23:0] word;
      word = stimulus_word(s, 7000);
      drive_tuner(1'b1, s, word);
      capture_step(ADC_DOMAIN);
    end
    manual_valid = 1'b0;
    repeat (4)
      capture_step(ADC_DOMAIN);
    leave_capture();
    tuner_manual = 1'b0;

    wait_core(64);
    reg_check(STATUS_ADDR, 32'h0000_000F, 32'h0000_00FF, "OVF after words dropped behind a clear while the core stood");
    reg_check(FILL_ADDR, 32'h4040_4040, 32'hFFFF_FFFF, "FILL after the drops in capture");
    reg_write(STATUS_ADDR, 32'h0000_000F);
    wait_core(40);
    reg_check(STATUS_ADDR, 32'h0, 32'h0000_00FF, "OVF after a clear with no drop");
    set_run(32'h0);
  endtask

  // Underflow: slices 0 and 1 stop while 2 and 3 go on, then 2 and 3 slow down
  task automatic test_underflow();
    logic [31:0] data;
    int          last [4];
    own_setup();
    track_enable = 1'b1;
    cut_low = 0;
    set_run(RUN);
    start_stream(14, 15);
    wait_locks(1, 20000, "start");
    wait_core(600);
    reg_check(STATUS_ADDR, 32'h0000_0100, 32'h0000_03FF, "STATUS before the underflow");

    // words stop for slices 0 and 1; slices 2 and 3 keep 28 Msps each
    stream_limit[0] = sent[0];
    stream_limit[1] = sent[1];
    wait (sent[0] >= stream_limit[0] && sent[1] >= stream_limit[1]);
    valid_num = 7;
    last[0] = stream_limit[0];
    last[1] = stream_limit[1];
    for (int s = 0; s < 2; s++)
      add_piece(s, last[s] - first_words[s], last[s] - 1, 1'b1);
    wait_core(1200);
    reg_check(STATUS_ADDR, 32'h0000_0130, 32'h0000_03FF, "UDF of the stopped slices only");
    reg_write(STATUS_ADDR, 32'h0000_00F0);
    wait_core(40);
    reg_check(STATUS_ADDR, 32'h0000_0130, 32'h0000_03FF, "UDF after a clear while slices 0 and 1 still repeat");
    reg_write(STATUS_ADDR, 32'h0000_0030);
    wait_core(40);
    reg_check(STATUS_ADDR, 32'h0000_0130, 32'h0000_03FF, "UDF after clearing only slices 0 and 1");
    wait_core(400);
    if (track_state != TRACK_LOCKED)
      fail($sformatf("tracker ended in state %s", track_state.name()));

    // slower stream for slices 2 and 3
    track_enable = 1'b0;
    valid_num = 4;
    wait_core(3000);
    reg_check(STATUS_ADDR, 32'h0000_01F0, 32'h0000_03FF, "UDF with every slice slower than the reads");
    stop_stream();
    set_run(32'h0);
    reg_write(STATUS_ADDR, 32'h0000_00F0);
    wait_core(40);
    reg_check(STATUS_ADDR, 32'h0, 32'h0000_00FF, "UDF after a clear with RUN cleared");
    stream_limit = '{NEVER, NEVER, NEVER, NEVER};
  endtask

  // Tap words for the tap collision run
  function automatic logic [31:0] tap_pattern(int mem, int s, int set, int version);
    logic [15:0] t0, t1;
    t0 = 16'(9000 + 977 * s + 131 * set + 2311 * version + 5000 * mem);
    t1 = 16'(-2000 + 613 * s - 97 * set + 1409 * version - 1500 * mem);
    return {t1, t0};
  endfunction

  task automatic test_tapcollide();
    logic [31:0] data;
    logic [31:0] shadow0 [256];
    logic [31:0] shadow1 [256];
    bit          written [256];
    int          sets [4];
    int          checked;
    own_setup();
    sets = '{3, 12, 40, 63};
    for (int n = 0; n < 256; n++) begin
      shadow0[n] = '0;
      shadow1[n] = '0;
      written[n] = 1'b0;
    end

    // every set in use and seven neighbours of each slice
    for (int s = 0; s < 4; s++)
      for (int d = -3; d <= 4; d++) begin
        int set;
        set = (sets[s] + d + 64) % 64;
        written[64 * s + set] = 1'b1;
        shadow0[64 * s + set] = tap_pattern(0, s, set, 0);
        shadow1[64 * s + set] = tap_pattern(1, s, set, 0);
        reg_write(TAP0_ADDR + 14'(4 * (64 * s + set)), shadow0[64 * s + set]);
        reg_write(TAP1_ADDR + 14'(4 * (64 * s + set)), shadow1[64 * s + set]);
        if (taps == 5)
          reg_write(TAP2_ADDR + 14'(4 * (64 * s + set)), 32'h0000_0400);
      end
    for (int s = 0; s < 4; s++) begin
      reg_write(TAPSET_ADDR + 14'(4 * s), sets[s]);
      reg_write(DELAY_ADDR + 14'(4 * s), 1 + 5 * s);
      m_delay[s] = 1 + 5 * s;
      m_tap_word0[s] = shadow0[64 * s + sets[s]];
      m_tap_word1[s] = shadow1[64 * s + sets[s]];
      m_tap_word2[s] = (taps == 5) ? 32'h0000_0400 : 32'h0;
      m_new_word2[s] = m_tap_word2[s];
    end
    track_enable = 1'b1;
    cut_low = 0;
    set_run(RUN);
    start_stream(14, 15);
    wait_locks(1, 20000, "start");

    // same value into the words in use, against the equalizer reads
    for (int n = 0; n < 32; n++) begin
      int s, index;
      s = n % 4;
      index = 64 * s + sets[s];
      if (n % 8 < 4)
        reg_write(TAP0_ADDR + 14'(4 * index), shadow0[index]);
      else
        reg_write(TAP1_ADDR + 14'(4 * index), shadow1[index]);
      wait_core($urandom_range(0, 7));
    end

    // read-back of every word written, while running
    checked = 0;
    for (int n = 0; n < 256; n++)
      if (written[n]) begin
        reg_check(TAP0_ADDR + 14'(4 * n), shadow0[n], 32'hFFFF_FFFF, "tap memory 0 read while running");
        reg_check(TAP1_ADDR + 14'(4 * n), shadow1[n], 32'hFFFF_FFFF, "tap memory 1 read while running");
        checked += 2;
      end

    // new values into sets not in use
    for (int s = 0; s < 4; s++)
      for (int d = 1; d <= 4; d++) begin
        int index;
        index = 64 * s + (sets[s] + d) % 64;
        shadow0[index] = tap_pattern(0, s, index, 1);
        shadow1[index] = tap_pattern(1, s, index, 1);
        reg_write(TAP0_ADDR + 14'(4 * index), shadow0[index]);
        reg_write(TAP1_ADDR + 14'(4 * index), shadow1[index]);
      end

    // new values into the words in use; the tracker finds the frame from which each is used
    for (int n = 0; n < 8; n++) begin
      int s, index, waited;
      s = n % 4;
      index = 64 * s + sets[s];
      wait (!tap_pending);
      wait_core(64);
      m_tap_word0[s] = (m_switch[s] != NEVER) ? m_new_word0[s] : m_tap_word0[s];
      m_tap_word1[s] = (m_switch[s] != NEVER) ? m_new_word1[s] : m_tap_word1[s];
      m_switch[s] = NEVER;
      m_new_word0[s] = m_tap_word0[s];
      m_new_word1[s] = m_tap_word1[s];
      if (n < 4) begin
        shadow0[index] = tap_pattern(0, s, index, 2 + n);
        m_new_word0[s] = shadow0[index];
      end else begin
        shadow1[index] = tap_pattern(1, s, index, 2 + n);
        m_new_word1[s] = shadow1[index];
      end
      tap_slice = s;
      tap_candidates.delete();
      tap_not_yet = 1'b1;
      tap_deadline = track_frame + 48;
      tap_pending = 1'b1;
      if (n < 4)
        reg_write(TAP0_ADDR + 14'(4 * index), shadow0[index]);
      else
        reg_write(TAP1_ADDR + 14'(4 * index), shadow1[index]);
      waited = 0;
      while (tap_pending && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (tap_pending)
        fail($sformatf("tap change %0d unresolved", n));
      else if (track_state == TRACK_LOCKED)
        note($sformatf("tap change %0d of slice %0d used from frame %0d", n, s, m_switch[s]));
    end

    // every word again, the others unchanged
    wait_core(64);
    for (int n = 0; n < 256; n++)
      if (written[n]) begin
        reg_check(TAP0_ADDR + 14'(4 * n), shadow0[n], 32'hFFFF_FFFF, "tap memory 0 at the end");
        reg_check(TAP1_ADDR + 14'(4 * n), shadow1[n], 32'hFFFF_FFFF, "tap memory 1 at the end");
        checked += 2;
      end
    note($sformatf("%0d tap words read back, %0d tap changes placed", checked, tap_commits));
    if (track_state != TRACK_LOCKED)
      fail($sformatf("tracker ended in state %s", track_state.name()));
    stop_stream();
    set_run(32'h0);

    track_enable = 1'b0;
    if (with_shift)
      shift_tap_timing(sets, shadow0);
    else
      note("shift part left out: run with +shift on the RTL");
  endtask

  // Tuner words on scan_clk in 14 of 15 cycles, slices in turn
  bit          shift_stream_on = 1'b0;

  task automatic shift_stream();
    int gap;
    int slice;
    int count [4];
    gap = 0;
    slice = 0;
    count = '{0, 0, 0, 0};
    while (shift_stream_on) begin
      @(posedge scan_clk);
      #(drive_delay);
      gap = (gap + 1) % 15;
      if (gap != 0 && shift_stream_on) begin
        drive_tuner(1'b1, slice, stimulus_word(slice, count[slice]));
        count[slice]++;
        slice = (slice + 1) % 4;
      end else begin
        manual_valid = 1'b0;
      end
    end
  endtask

  // The datapath runs in shift from tuner words on scan_clk. The equalizer reads the word of slice s once a
  // frame, so of four writes to it that start in consecutive cycles of a frame exactly one meets the read and
  // is held one cycle, while writes to a word not in use all take the same time.
  task automatic shift_tap_timing(input int sets [4], input logic [31:0] shadow0 [256]);
    int          lengths [4][2][4];        // slice, word in use (0) or not, start cycle in the frame
    realtime     t0;
    int          waited;
    int          held;
    logic [31:0] data;
    bit          err;

    set_run(RUN);
    enter_shift();
    tuner_manual = 1'b1;
    shift_stream_on = 1'b1;
    fork
      shift_stream();
    join_none
    waited = 0;
    do begin
      @(posedge scan_clk);
      waited++;
    end while (dmd_valid !== 1'b1 && waited < 1000);
    if (dmd_valid !== 1'b1)
      fail("no output in shift within 1000 scan_clk cycles");
    t0 = $realtime;

    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 2; k++)
        for (int phase = 0; phase < 4; phase++) begin
          int index, position;
          index = 64 * s + (k == 0 ? sets[s] : (sets[s] + 1) % 64);
          // shift_access samples psel on edge SHIFT_IDLE + 1 after this one
          do begin
            @(posedge scan_clk);
            position = int'(($realtime - t0) / scan_period + 0.5);
          end while ((position + SHIFT_IDLE + 1) % 4 != phase);
          shift_access(1'b1, TAP0_ADDR + 14'(4 * index), shadow0[index], data, err, lengths[s][k][phase]);
          if (err)
            fail($sformatf("tap write of slice %0d in shift ended with PSLVERR", s));
        end

    held = 0;
    for (int s = 0; s < 4; s++) begin
      int base, longer;
      base = lengths[s][1][0];
      longer = 0;
      note($sformatf("shift tap writes of slice %0d: word in use %0d %0d %0d %0d, set %0d %0d %0d %0d %0d cycles", s,
                     lengths[s][0][0], lengths[s][0][1], lengths[s][0][2], lengths[s][0][3], (sets[s] + 1) % 64,
                     lengths[s][1][0], lengths[s][1][1], lengths[s][1][2], lengths[s][1][3]));
      for (int phase = 0; phase < 4; phase++) begin
        if (lengths[s][1][phase] != base)
          fail($sformatf("slice %0d: writes to a tap word not in use take %0d and %0d cycles", s, base,
                         lengths[s][1][phase]));
        if (lengths[s][0][phase] == base + 1)
          longer++;
        else if (lengths[s][0][phase] != base)
          fail($sformatf("slice %0d: write to the tap word in use took %0d cycles, %0d for a word not in use", s,
                         lengths[s][0][phase], base));
      end
      if (longer != 1)
        fail($sformatf("slice %0d: %0d of four writes to the tap word in use were held one cycle, expected exactly one",
                       s, longer));
      held += longer;
    end
    note($sformatf("%0d tap writes held by a read in shift", held));

    for (int s = 0; s < 4; s++) begin
      shift_check(TAP0_ADDR + 14'(4 * (64 * s + sets[s])), shadow0[64 * s + sets[s]], "tap word in use after the writes in shift");
      shift_check(TAP0_ADDR + 14'(4 * (64 * s + (sets[s] + 1) % 64)), shadow0[64 * s + (sets[s] + 1) % 64],
                  "tap word after the writes in shift");
    end
    shift_stream_on = 1'b0;
    repeat (2)
      @(posedge scan_clk);
    leave_shift();
    tuner_manual = 1'b0;
    set_run(32'h0);
  endtask

  // Register map
  typedef struct {
    logic [13:0] addr;
    logic [31:0] reset;
    logic [31:0] mask;       // bits that are written
  } rw_t;

  task automatic test_regs();
    logic [31:0] data;
    bit          err;
    rw_t rw [$];
    logic [13:0] unmapped [12] = '{14'h024, 14'h028, 14'h02C, 14'h070, 14'h07C, 14'h100, 14'h3FC, 14'h1000,
                                   14'h13FC, 14'h1400, 14'h2000, 14'h3FFC};

    // reset values
    reg_check(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_check(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    reg_check(STATUS_ADDR, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
    reg_check(RATE_NOM_ADDR, 32'h00EE_EEEF, 32'hFFFF_FFFF, "RATE_NOM reset value");
    reg_check(TLOOP_ADDR, TLOOP_RESET, 32'hFFFF_FFFF, "TLOOP reset value");
    reg_check(PLOOP_ADDR, PLOOP_RESET, 32'hFFFF_FFFF, "PLOOP reset value");
    reg_check(PDELAY_ADDR, 32'h0, 32'hFFFF_FFFF, "PILOT_DELAY reset value");
    reg_check(FILL_ADDR, 32'h0, 32'hFFFF_FFFF, "FILL reset value");
    reg_check(RATE_ADDR, 32'h00EE_EEEF, 32'hFFFF_FFFF, "RATE reset value");
    for (int s = 0; s < 4; s++) begin
      reg_check(FREQ_ADDR + 14'(4 * s), 32'h0, 32'hFFFF_FFFF, "FREQ reset value");
      reg_check(DELAY_ADDR + 14'(4 * s), 32'h1, 32'hFFFF_FFFF, "DELAY reset value");
      reg_check(TAPSET_ADDR + 14'(4 * s), 32'h0, 32'hFFFF_FFFF, "TAPSET reset value");
      reg_check(PCORR_ADDR + 14'(4 * s), 32'h0, 32'hFFFF_FFFF, "PCORR reset value");
    end

    // read-write fields
    rw.push_back('{RATE_NOM_ADDR, 32'h00EE_EEEF, 32'h00FF_FFFF});
    rw.push_back('{TLOOP_ADDR, TLOOP_RESET, 32'h0000_1F1F});
    rw.push_back('{PLOOP_ADDR, PLOOP_RESET, 32'h0000_1F1F});
    rw.push_back('{PDELAY_ADDR, 32'h0, 32'h0000_003F});
    for (int s = 0; s < 4; s++) begin
      rw.push_back('{FREQ_ADDR + 14'(4 * s), 32'h0, 32'hFFFF_FFFF});
      rw.push_back('{DELAY_ADDR + 14'(4 * s), 32'h1, 32'h0000_00FF});
      rw.push_back('{TAPSET_ADDR + 14'(4 * s), 32'h0, 32'h0000_003F});
    end
    foreach (rw[n]) begin
      logic [31:0] pattern;
      pattern = 32'hA5C3_96E7 ^ (32'(n) * 32'h0101_0101);
      if (rw[n].addr >= DELAY_ADDR && rw[n].addr < DELAY_ADDR + 16 && pattern[7:0] == 8'h0)
        pattern[0] = 1'b1;
      reg_write(rw[n].addr, 32'hFFFF_FFFF);
      reg_check(rw[n].addr, rw[n].mask, 32'hFFFF_FFFF, $sformatf("0x%03h after writing all ones", rw[n].addr));
      reg_write(rw[n].addr, pattern);
      reg_check(rw[n].addr, pattern & rw[n].mask, 32'hFFFF_FFFF, $sformatf("0x%03h after writing a pattern", rw[n].addr));
    end

    // CTRL without RUN
    reg_write(CTRL_ADDR, 32'hFFFF_FFFE);
    reg_check(CTRL_ADDR, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after writing all ones but RUN");
    reg_check(CTRL_ADDR, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL read a second time");
    reg_write(SINE_ADDR + 14'h4, 32'h0000_0000);
    reg_write(TAP0_ADDR + 14'h4, 32'h0000_0000);
    reg_check(CTRL_ADDR, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after writes to word 1 of the sine table and tap memory 0");
    reg_write(CTRL_ADDR, 32'h0000_0002);
    reg_check(CTRL_ADDR, 32'h0000_0002, 32'hFFFF_FFFF, "CTRL with TLOOP_EN");
    reg_write(CTRL_ADDR, 32'h0000_0000);

    // address bits 1 and 0 are ignored
    reg_write(PDELAY_ADDR | 14'h3, 32'h0000_0015);
    reg_check(PDELAY_ADDR | 14'h2, 32'h0000_0015, 32'hFFFF_FFFF, "PILOT_DELAY through address bits 1 and 0");

    // DELAY = 0 is refused and changes nothing
    reg_write(DELAY_ADDR + 14'h8, 32'h0000_0022);
    reg_write(DELAY_ADDR + 14'h8, 32'h0000_0000, 1'b1);
    reg_check(DELAY_ADDR + 14'h8, 32'h0000_0022, 32'hFFFF_FFFF, "DELAY2 after a write of 0");

    // read-only registers refuse writes
    reg_write(ID_ADDR, 32'h1234_5678, 1'b1);
    reg_check(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(FILL_ADDR, 32'hFFFF_FFFF, 1'b1);
    reg_check(FILL_ADDR, 32'h0, 32'hFFFF_FFFF, "FILL after a write");
    reg_read(RATE_ADDR, data);
    reg_write(RATE_ADDR, ~data, 1'b1);
    reg_check(RATE_ADDR, data, 32'hFFFF_FFFF, "RATE after a write");
    for (int s = 0; s < 4; s++) begin
      reg_write(PCORR_ADDR + 14'(4 * s), 32'hFFFF_FFFF, 1'b1);
      reg_check(PCORR_ADDR + 14'(4 * s), 32'h0, 32'hFFFF_FFFF, "PCORR after a write");
    end
    reg_write(STATUS_ADDR, 32'hFFFF_FFFF);
    reg_check(STATUS_ADDR, 32'h0, 32'hFFFF_FFFF, "STATUS after writing all ones");

    // unmapped addresses
    foreach (unmapped[n]) begin
      if (taps == 5 && unmapped[n] >= TAP2_ADDR && unmapped[n] < TAP2_ADDR + 14'h400)
        continue;
      reg_read(unmapped[n], data, 1'b1);
      reg_write(unmapped[n], 32'hFFFF_FFFF, 1'b1);
    end

    // sine table while stopped, then while running
    reg_write(SINE_ADDR + 14'h10, 32'h1357_9BDF);
    reg_write(SINE_ADDR + 14'h3FC, 32'h2468_ACE0);
    reg_check(SINE_ADDR + 14'h10, 32'h1357_9BDF, 32'hFFFF_FFFF, "sine word 4");
    reg_check(SINE_ADDR + 14'h3FC, 32'h2468_ACE0, 32'hFFFF_FFFF, "sine word 255");
    reg_write(DELAY_ADDR + 14'h8, 32'h1);
    set_run(RUN);
    reg_write(SINE_ADDR + 14'h10, 32'hFFFF_0000, 1'b1);
    reg_read(SINE_ADDR + 14'h10, data, 1'b1);
    reg_read(SINE_ADDR + 14'h3FC, data, 1'b1);
    reg_check(CTRL_ADDR, RUN, 32'hFFFF_FFFF, "CTRL with RUN");
    reg_write(FREQ_ADDR, 32'h0101_0101);
    reg_check(FREQ_ADDR, 32'h0101_0101, 32'hFFFF_FFFF, "FREQ0 written while running");
    set_run(32'h0);
    reg_check(SINE_ADDR + 14'h10, 32'h1357_9BDF, 32'hFFFF_FFFF, "sine word 4 after the refused write");

    // tap memories at both ends
    reg_write(TAP0_ADDR, 32'h8001_7FFF);
    reg_write(TAP0_ADDR + 14'h3FC, 32'h0001_FFFE);
    reg_write(TAP1_ADDR, 32'h1111_2222);
    reg_write(TAP1_ADDR + 14'h3FC, 32'h3333_4444);
    reg_check(TAP0_ADDR, 32'h8001_7FFF, 32'hFFFF_FFFF, "tap memory 0 word 0");
    reg_check(TAP0_ADDR + 14'h3FC, 32'h0001_FFFE, 32'hFFFF_FFFF, "tap memory 0 word 255");
    reg_check(TAP1_ADDR, 32'h1111_2222, 32'hFFFF_FFFF, "tap memory 1 word 0");
    reg_check(TAP1_ADDR + 14'h3FC, 32'h3333_4444, 32'hFFFF_FFFF, "tap memory 1 word 255");

    // STARTED needs frame 0, so it is still 0 with no words
    reg_check(STATUS_ADDR, 32'h0, 32'h0000_03FF, "STATUS at the end");

    test_clock_control();
    sat_flag_run = 1'b1;
    wait (!sat_flag_run);
  endtask

  // Capture pulses counted at the ports, then register and tuner access in shift. With both loop gain shifts
  // at 0 and a steady fill of 40 words the timing loop adds 8 to RATE in every frame, so RATE counts core
  // cycles four at a time. RATE_NOM 0 keeps the read position far from wrapping, so no word is consumed.
  task automatic test_clock_control();
    logic [31:0] data;
    logic [31:0] rate [3];
    bit          err;
    int          length;
    int          fill [4];
    int          pairs [4];
    int          words [4];
    int          fill_error;

    reg_write(RATE_NOM_ADDR, 32'h0);
    reg_write(TLOOP_ADDR, 32'h0);
    set_run(RUN | TLOOP_EN);
    stream_limit = '{sent[0] + 40, sent[1] + 40, sent[2] + 40, sent[3] + 40};
    start_stream(14, 15);
    for (int s = 0; s < 4; s++)
      wait_sent(s, stream_limit[s]);
    stop_stream();
    stream_limit = '{NEVER, NEVER, NEVER, NEVER};
    wait_core(64);
    fill = '{40, 40, 40, 40};
    reg_check(FILL_ADDR, fill_word(fill), 32'hFFFF_FFFF, "FILL before capture");
    fill_error = 40 - 32;

    // core pulses, from RATE
    enter_capture();
    for (int n = 0; n < 3; n++) begin
      if (n == 1)
        repeat (2)
          capture_step(CORE_DOMAIN);
      capture_access(1'b0, RATE_ADDR, '0, rate[n], err);
      if (err)
        fail("read of RATE in capture ended with PSLVERR");
    end
    note($sformatf("RATE read in capture: 0x%06h 0x%06h 0x%06h", rate[0], rate[1], rate[2]));
    for (int n = 0; n < 2; n++) begin
      int triggers, expected;
      triggers = 2 * CAPTURE_CORE_STEPS + (n == 0 ? 2 : 0);
      expected = fill_error * 2 * triggers / 4;
      if (int'(rate[n + 1] - rate[n]) != expected)
        fail($sformatf("RATE grew by %0d over %0d core triggers, expected %0d for two pulses a trigger",
                       int'(rate[n + 1] - rate[n]), triggers, expected));
    end

    // adc pulses, one word each
    pairs = '{1, 2, 0, 3};
    tuner_manual = 1'b1;
    for (int s = 0; s < 4; s++)
      for (int n = 0; n < pairs[s]; n++) begin
        logic [23:0] word;
        word = stimulus_word(s, 8000 + n);
        drive_tuner(1'b1, s, word);
        capture_step(ADC_DOMAIN);
      end
    manual_valid = 1'b0;
    leave_capture();
    wait_core(64);
    for (int s = 0; s < 4; s++)
      fill[s] += 2 * pairs[s];
    reg_check(FILL_ADDR, fill_word(fill), 32'hFFFF_FFFF, "FILL after adc triggers of 1, 2, 0 and 3 for the regions");

    // shift: the RTL's registers run on scan_clk while scan_en is high; in a netlist with scan they shift,
    // so this part runs only with +shift, in the RTL-only bench
    if (with_shift) begin
      enter_shift();
      shift_check(ID_ADDR, ID_VALUE, "ID in shift");
      shift_access(1'b1, PDELAY_ADDR, 32'h0000_002A, data, err, length);
      if (err)
        fail("write of PILOT_DELAY in shift ended with PSLVERR");
      shift_check(PDELAY_ADDR, 32'h0000_002A, "PILOT_DELAY written in shift");
      shift_check(FILL_ADDR, fill_word(fill), "FILL in shift");
      words = '{0, 3, 5, 0};
      shift_words(2, words[2]);
      shift_words(1, words[1]);
      repeat (8)
        @(posedge scan_clk);
      for (int s = 0; s < 4; s++)
        fill[s] += words[s];
      shift_check(FILL_ADDR, fill_word(fill), "FILL after tuner words in shift");
      leave_shift();
    end else
      note("shift part left out: run with +shift on the RTL");
    tuner_manual = 1'b0;

    reg_check(FILL_ADDR, fill_word(fill), 32'hFFFF_FFFF, "FILL after shift");
    reg_check(STATUS_ADDR, 32'h0000_0100, 32'h0000_03FF, "STATUS after capture and shift");
    set_run(32'h0);

    // The words taken in capture and shift count as instants of their slices, so the card and the adc
    // domain are reset before the next run (interface specification, "Tuner stream").
    pulse_adc_reset(adc_reset_ns);
    reg_write(TLOOP_ADDR, TLOOP_RESET);
    reg_write(RATE_NOM_ADDR, {8'h0, RATE_NOM_RESET});
    reg_write(PDELAY_ADDR, 32'h0);
  endtask

  // MAIN
  initial begin
    real period;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < MAX_WORDS; k++) begin
        word_edge[s][k] = 0;
        word_time[s][k] = 0.0;
        word_pos[s][k] = 0;
        case_value[s][k] = '0;
      end
      for (int p = 0; p < PIECES; p++) begin
        piece_from[s][p] = 0;
        piece_base[s][p] = 0;
        piece_repeat[s][p] = 1'b0;
      end
      m_tap_word0[s] = '0;
      m_tap_word1[s] = '0;
      m_new_word0[s] = '0;
      m_new_word1[s] = '0;
      first_words[s] = 0;
    end
    for (int n = 0; n < 256; n++)
      m_sine[n] = '0;
    for (int n = 0; n < MAX_SAMPLES; n++) begin
      out_i[n] = '0;
      out_q[n] = '0;
      out_time[n] = 0.0;
    end
    for (int n = 0; n < MAX_CASE; n++)
      case_index[n] = 0;
    model_schedule(RATE_NOM_RESET);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    with_shift = $test$plusargs("shift");
    if ($value$plusargs("period_ns=%f", period)) begin
      adc_period = period * 8.3325 / 8.333;
      core_period = period;
    end
    void'($urandom(seed));
    core_phase = core_period * ($urandom_range(0, 999) / 1000.0) + 1.0;
    adc_phase = adc_period * ($urandom_range(0, 999) / 1000.0) + 1.0;
    apb_phase = apb_period * ($urandom_range(0, 999) / 1000.0) + 1.0;
    case (test_name)
      "workload":   watchdog_ns = 200000.0;
      "datapath":   watchdog_ns = 200000.0;
      "pilot":      watchdog_ns = 200000.0;
      "tagorder":   watchdog_ns = 200000.0;
      "reset_core": watchdog_ns = 1500000.0;
      default:      watchdog_ns = 400000.0;
    endcase
    note($sformatf("seed %0d, core %0.4f ns, adc %0.4f ns, apb %0.4f ns, phases %0.3f %0.3f %0.3f",
                   seed, core_period, adc_period, apb_period, core_phase, adc_phase, apb_phase));
    find_taps();
    clocks_ready = 1'b1;
    initial_reset();
    case (test_name)
      "workload":   test_workload();
      "datapath":   test_case_run("datapath", 1'b0, 1'b0, 1'b1, 1'b1);
      "pilot":      test_case_run("pilot", 1'b0, 1'b1, 1'b1);
      "tagorder":   test_case_run("datapath", 1'b1, 1'b0, 1'b1);
      "reset_adc":  test_reset_adc();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_all":  test_reset_all();
      "overflow":   test_overflow();
      "underflow":  test_underflow();
      "tapcollide": test_tapcollide();
      "regs":       test_regs();
      "restart":    test_restart();
      "startorder": test_start_order();
      default:      fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
