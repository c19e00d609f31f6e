// Tuner port registers and the write side of the elastic buffer.
module tuner_if
  import orvieto_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        run,          // core domain: the core's run state, from a flop
  output logic        active,       // to the core: this side may still write a run's words
  input  logic        tnr_valid,
  input  logic [1:0]  tnr_tag,
  input  logic [11:0] tnr_i,
  input  logic [11:0] tnr_q,
  output logic [27:0] wptr_gray,
  input  logic [27:0] rptr_gray,    // core domain
  output logic        a_men,
  output logic        a_wen,
  output logic [7:0]  a_addr,
  output logic [31:0] a_din,
  output logic [3:0]  ovf,
  input  logic [3:0]  ovf_clr_req,  // core domain
  output logic [3:0]  ovf_clr_ack
);

  // PORT REGISTERS
  logic        word_valid;
  logic [1:0]  word_tag;
  logic [11:0] word_i;
  logic [11:0] word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_tag <= 2'd0;
      word_i <= 12'd0;
      word_q <= 12'd0;
    end else begin
      word_valid <= tnr_valid;
      word_tag <= tnr_tag;
      word_i <= tnr_i;
      word_q <= tnr_q;
    end
  end

  // READ POINTER SYNCHRONIZER
  logic [27:0] rptr_sync;

  sync_bits #(
    .WIDTH  (28),
    .STAGES (3)
  ) u_rptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rptr_gray),
    .q     (rptr_sync)
  );

  // FULL DETECTION
  logic [6:0] wptr [SLICES];
  logic [6:0] rptr_seen [SLICES];
  logic [6:0] fill [SLICES];
  logic [3:0] full;

  // The copies of the read pointers read as zero while the core is in reset.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      rptr_seen[s][6] = rptr_sync[7*s+6] & ~core_in_reset;
      for (int b = 5; b >= 0; b--) begin
        rptr_seen[s][b] = rptr_seen[s][b+1] ^ (rptr_sync[7*s+b] & ~core_in_reset);
      end
      fill[s] = wptr[s] - rptr_seen[s];
      full[s] = fill[s] == 7'd64;
    end
  end

  // INSTANTS
  // The card sends one word per slice and instant, and the first word of every slice that is
  // taken after the adc reset is of one instant, so the count of a slice's words since the
  // adc reset is the instant of its next word. The counts run on through core resets and
  // stops, since the card keeps sending then.
  logic [7:0] inst [SLICES];
  logic [7:0] inst_next [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      inst_next[s] = inst[s] + 8'(word_valid && word_tag == s[1:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        inst[s] <= 8'd0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        inst[s] <= inst_next[s];
      end
    end
  end

  // START OF A RUN
  // When this side sees the core run, it notes the earliest instant of which no slice's word
  // has arrived yet, and from there keeps in each slice only the words of that instant and
  // later ones, so that every region begins on the same instant. While it does not see the
  // core run, nothing is written, and the core's read pointers empty the regions.
  logic       run_seen;
  logic       keeping;
  logic [7:0] first;
  logic [7:0] latest;
  logic [7:0] ahead [SLICES];
  logic [7:0] word_from_first;
  logic [3:0] reached;        // the slice's words have reached the first instant
  logic       keep_word;

  sync_bits #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run),
    .q     (run_seen)
  );

  // Slices run fewer than 128 instants apart, so the signed difference orders two counts.
  always_comb begin
    latest = inst_next[0];
    ahead[0] = 8'd0;
    for (int s = 1; s < SLICES; s++) begin
      ahead[s] = inst_next[s] - latest;
      if (!ahead[s][7]) begin
        latest = inst_next[s];
      end
    end
    word_from_first = inst[word_tag] - first;
    keep_word = keeping & (reached[word_tag] | ~word_from_first[7]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keeping <= 1'b0;
      first <= 8'd0;
      reached <= 4'd0;
      active <= 1'b0;
    end else begin
      if (!run_seen || core_in_reset) begin
        keeping <= 1'b0;
      end else if (!keeping) begin
        keeping <= 1'b1;
        first <= latest;
      end
      // The counts wrap, so a slice's words are compared with the first instant only until
      // one of them is kept.
      if (!keeping) begin
        reached <= 4'd0;
      end else if (word_valid && keep_word) begin
        reached[word_tag] <= 1'b1;
      end
      // Falls one cycle after the last cycle in which a word of a run can be written.
      active <= keeping | (run_seen & ~core_in_reset);
    end
  end

  // WRITE DECISION
  logic take;
  logic drop;

  assign take = word_valid & ~core_in_reset & keep_word;
  assign drop = take & full[word_tag];

  assign a_men = take & ~full[word_tag];
  assign a_wen = a_men;
  assign a_addr = {word_tag, wptr[word_tag][5:0]};
  assign a_din = {8'd0, word_i, word_q};

  // WRITE POINTERS
  logic [6:0] wptr_next;

  assign wptr_next = wptr[word_tag] + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        wptr[s] <= 7'd0;
      end
      wptr_gray <= 28'd0;
    end else if (core_in_reset) begin
      for (int s = 0; s < SLICES; s++) begin
        wptr[s] <= 7'd0;
      end
      wptr_gray <= 28'd0;
    end else if (a_men) begin
      wptr[word_tag] <= wptr_next;
      // Constant slice offsets keep the elaborated netlist free of a shift
      // by a negative amount, which some simulators evaluate wrongly.
      for (int s = 0; s < SLICES; s++) begin
        if (word_tag == s[1:0]) begin
          wptr_gray[7*s +: 7] <= wptr_next ^ (wptr_next >> 1);
        end
      end
    end
  end

  // OVERFLOW CLEAR HANDSHAKE
  logic [3:0] clr_req_sync;
  logic [3:0] clr_rise;

  sync_bits #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_clr_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ovf_clr_req),
    .q     (clr_req_sync)
  );

  // The acknowledge is the request delayed by one flop, so it rises together
  // with the clear and never ahead of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovf_clr_ack <= 4'd0;
    end else begin
      ovf_clr_ack <= clr_req_sync;
    end
  end

  assign clr_rise = clr_req_sync & ~ovf_clr_ack;

  // OVERFLOW FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovf <= 4'd0;
    end else if (core_in_reset) begin
      ovf <= 4'd0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (drop && word_tag == s[1:0]) begin
          ovf[s] <= 1'b1;
        end else if (clr_rise[s]) begin
          ovf[s] <= 1'b0;
        end
      end
    end
  end

endmodule
