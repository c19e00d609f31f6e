// Read side of the elastic buffer: read pointers, fill levels and underflow events.
module ebuf_rd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,                // CTRL.RUN
  output logic        run_go,             // the run state that every datapath unit registers
  output logic        run_sent,           // run state for the adc domain, from a flop
  input  logic        adc_active,         // adc domain: words of a run may still be written
  input  logic        adc_in_reset,
  input  logic [27:0] wptr_gray,
  output logic [27:0] rptr_gray,
  output logic        eb_men,
  output logic        eb_ren,
  output logic [7:0]  eb_addr,
  input  logic [31:0] eb_dout,
  output logic [27:0] fill,
  output logic [3:0]  udf_event,
  input  logic        rd_req,             // read the next word of slice rd_slot
  input  logic [1:0]  rd_slot,
  output logic        rd_hit,             // rd_data holds the word asked for two cycles earlier
  output logic [23:0] rd_data             // {I, Q} of the word
);

  function automatic logic [6:0] gray_to_bin(input logic [6:0] gray);
    logic [6:0] bin;
    bin[6] = gray[6];
    for (int n = 5; n >= 0; n--) begin
      bin[n] = bin[n+1] ^ gray[n];
    end
    return bin;
  endfunction

  // LOCAL RUN
  // Every datapath unit registers run_go, and the copies must change in the same cycle.
  // run_go follows a clear of RUN at once. A set of RUN waits until the last run is over
  // in both domains: the adc domain has seen the stop and writes no more words of it
  // (adc_active low, seen after its three synchronizer flops and two more, so that the
  // copies of the write pointers hold its last words), the read pointers have emptied
  // every region, and the core has been stopped for at least STOP_CYCLES cycles, which
  // covers the round trip of a stop through both synchronizers however short the stop.
  // The new run then starts from empty regions, and the adc domain begins every region
  // on one instant once it sees the run.
  localparam int STOP_CYCLES = 15;

  logic run_q;

  logic       adc_active_sync;
  logic [1:0] adc_active_q;
  logic [3:0] stopped;
  logic       empty;
  logic       start_ok;

  sync_bits #(.WIDTH(1), .STAGES(3)) u_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (adc_active),
    .q     (adc_active_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_active_q <= 2'b11;
      stopped <= 4'd0;
    end else begin
      adc_active_q <= {adc_active_q[0], adc_active_sync};
      if (run_q) begin
        stopped <= 4'd0;
      end else if (stopped != 4'(STOP_CYCLES)) begin
        stopped <= stopped + 4'd1;
      end
    end
  end

  assign start_ok = !adc_active_q[1] & !adc_active_q[0] & empty & (stopped == 4'(STOP_CYCLES));
  assign run_go = run & (run_q | start_ok);

  // The copy for the adc domain is low while the core sees the adc domain in reset, which
  // also keeps it apart from the units' copies of run_go in synthesis.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      run_sent <= 1'b0;
    end else begin
      run_q <= run_go;
      run_sent <= run_go & !adc_in_reset;
    end
  end

  // FLUSH
  // A frame that was settled as reading before the core saw the adc reset reads all
  // four slots, so the flush waits until its read request drops. Otherwise the slices
  // would split the frame between new and repeated samples.
  logic flush;

  assign flush = adc_in_reset & !(run_q & rd_req);

  // WRITE POINTERS
  logic [27:0] wptr_sync;
  logic [6:0]  wbin [4];                  // held at zero from the flush until the adc domain leaves reset

  sync_bits #(.WIDTH(28), .STAGES(3)) u_wptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wptr_gray),
    .q     (wptr_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        wbin[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (flush) begin
          wbin[s] <= '0;
        end else if (!adc_in_reset) begin
          wbin[s] <= gray_to_bin(wptr_sync[7*s +: 7]);
        end
      end
    end
  end

  // READ DECISION
  logic [6:0] rbin [4];
  logic [6:0] rbin_next [4];
  logic [3:0] nonempty;
  logic       read;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      nonempty[s] = wbin[s] != rbin[s];
    end
  end

  assign empty = nonempty == 4'd0;

  assign read = rd_req & run_q & nonempty[rd_slot];
  assign eb_men = read;
  assign eb_ren = read;
  assign eb_addr = {rd_slot, rbin[rd_slot][5:0]};

  // READ POINTERS
  // While stopped, each pointer follows its write pointer one step per cycle,
  // so the Gray copy sent to the adc domain changes one bit at a time.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (flush) begin
        rbin_next[s] = '0;
      end else if (!run_q) begin
        rbin_next[s] = rbin[s] + 7'(nonempty[s]);
      end else if (read && rd_slot == 2'(s)) begin
        rbin_next[s] = rbin[s] + 7'd1;
      end else begin
        rbin_next[s] = rbin[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        rbin[s] <= '0;
      end
      rptr_gray <= '0;
      fill <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        rbin[s] <= rbin_next[s];
        rptr_gray[7*s +: 7] <= rbin_next[s] ^ (rbin_next[s] >> 1);
        fill[7*s +: 7] <= wbin[s] - rbin[s];
      end
    end
  end

  // UNDERFLOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      udf_event <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        udf_event[s] <= rd_req & run_q & !adc_in_reset & (rd_slot == 2'(s)) & !nonempty[s];
      end
    end
  end

  // READ DATA
  logic read_d;

  // The upper byte of a buffer word is always zero and is not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] eb_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign eb_word = eb_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d <= 1'b0;
      rd_hit <= 1'b0;
      rd_data <= '0;
    end else begin
      read_d <= read;
      rd_hit <= read_d;
      rd_data <= eb_word[23:0];
    end
  end

endmodule
