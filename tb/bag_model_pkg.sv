package bag_model_pkg;

  // COMBINER
  localparam int PROTOTYPE [32] = '{   0,  104,  182,  199,  135,    0, -167, -305,
                                    -350, -253,    0,  382,  825, 1239, 1532, 1638,
                                    1532, 1239,  825,  382,    0, -253, -350, -305,
                                    -167,    0,  135,  199,  182,  104,    0,    0};
  localparam int TWIDDLE_COS [10] = '{16384, 13255,  5063,  -5063, -13255,
                                      -16384, -13255, -5063,  5063,  13255};
  localparam int TWIDDLE_SIN [10] = '{    0,  9630, 15582,  15582,   9630,
                                          0,  -9630, -15582, -15582, -9630};

  // TUNER PLAN TONES
  localparam int  PLAN_TONES = 17;
  localparam real TONE_MHZ [PLAN_TONES] = '{-49.60, -46.10, -36.20, -25.95, -24.00, -22.40, -11.75, -2.30, 0.00,
                                            2.15, 12.30, 21.65, 24.00, 26.20, 36.35, 45.95, 49.85};
  localparam real TONE_GAIN_DB [PLAN_TONES] = '{-23.95, -3.20, 0.50, -2.69, -4.71, -3.22, 0.50, -2.29, -4.71,
                                                -2.61, 0.49, -2.19, -4.71, -2.50, 0.49, -2.84, -27.59};
  localparam int  SPECTRUM_POINTS = 2400;
  localparam real SPECTRUM_BIN_MHZ = 0.05;
  localparam real TONE_0DB = 4096.0;                  // output of a 256 LSB tuner tone at 0 dB
  localparam real TONE_TOLERANCE_DB = 0.3;
  localparam real SPUR_LIMIT_DB = -20.0;

  // REGISTER MAP
  localparam logic [13:0] ID_ADDR       = 14'h000;
  localparam logic [13:0] CTRL_ADDR     = 14'h004;
  localparam logic [13:0] STATUS_ADDR   = 14'h008;
  localparam logic [13:0] RATE_NOM_ADDR = 14'h00C;
  localparam logic [13:0] TLOOP_ADDR    = 14'h010;
  localparam logic [13:0] PLOOP_ADDR    = 14'h014;
  localparam logic [13:0] PDELAY_ADDR   = 14'h018;
  localparam logic [13:0] FILL_ADDR     = 14'h01C;
  localparam logic [13:0] RATE_ADDR     = 14'h020;
  localparam logic [13:0] FREQ_ADDR     = 14'h030;
  localparam logic [13:0] DELAY_ADDR    = 14'h040;
  localparam logic [13:0] TAPSET_ADDR   = 14'h050;
  localparam logic [13:0] PCORR_ADDR    = 14'h060;
  localparam logic [13:0] SINE_ADDR     = 14'h400;
  localparam logic [13:0] TAP0_ADDR     = 14'h800;
  localparam logic [13:0] TAP1_ADDR     = 14'hC00;
  localparam logic [13:0] TAP2_ADDR     = 14'h1000;

  localparam logic [31:0] ID_VALUE = 32'h4F42_4147;

  localparam logic [31:0] STATUS_SAT = 32'h0000_0400;

  localparam logic [31:0] RUN      = 32'h1;
  localparam logic [31:0] TLOOP_EN = 32'h2;
  localparam logic [31:0] PLOOP_EN = 32'h4;

  localparam logic [23:0] RATE_NOM_RESET = 24'hEEEEEF;
  localparam logic [31:0] TLOOP_RESET    = 32'h0000_030A;
  localparam logic [31:0] PLOOP_RESET    = 32'h0000_0A0F;

  // DATAPATH ARITHMETIC
  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int farrow(int h0, int h1, int h2, int h3, int mu);
    longint c1, c2, c3, t0, t1, t2, m;
    m  = longint'(mu);
    c1 = -2 * longint'(h0) - 3 * longint'(h1) + 6 * longint'(h2) - longint'(h3);
    c2 = 3 * longint'(h0) - 6 * longint'(h1) + 3 * longint'(h2);
    c3 = -longint'(h0) + 3 * longint'(h1) - 3 * longint'(h2) + longint'(h3);
    t2 = c2 + ((m * c3) >>> 16);
    t1 = c1 + ((m * t2) >>> 16);
    t0 = (m * t1) >>> 16;
    return sat16((longint'(h1) <<< 4) + ((t0 * 21845 + 4096) >>> 13));
  endfunction

  function automatic void rotate(input int xi, input int xq, input logic [31:0] phase,
                                 input logic [31:0] word, output int yi, output int yq);
    longint c, s, pic, pis, pqc, pqs, sum_i, sum_q;
    c   = longint'($signed(word[31:16]));
    s   = longint'($signed(word[15:0]));
    pic = longint'(xi) * c;
    pis = longint'(xi) * s;
    pqc = longint'(xq) * c;
    pqs = longint'(xq) * s;
    case (phase[31:30])
      2'd0: begin sum_i = pic + pqs;  sum_q = pqc - pis;  end
      2'd1: begin sum_i = pqc - pis;  sum_q = -pqs - pic; end
      2'd2: begin sum_i = -pic - pqs; sum_q = pis - pqc;  end
      default: begin sum_i = pis - pqc; sum_q = pqs + pic; end
    endcase
    yi = sat16((sum_i + 16384) >>> 15);
    yq = sat16((sum_q + 16384) >>> 15);
  endfunction

  function automatic int modulo(int value, int base);
    int r;
    r = value % base;
    return (r < 0) ? r + base : r;
  endfunction

  // Output samples from the rotator output to the prototype centre
  function automatic int combiner_delay(int taps);
    return 4 * ((taps - 1) / 2) + 15;
  endfunction

  function automatic int tap_of(logic [31:0] word0, logic [31:0] word1, logic [31:0] word2, int j);
    case (j)
      0: return int'($signed(word0[15:0]));
      1: return int'($signed(word0[31:16]));
      2: return int'($signed(word1[15:0]));
      3: return int'($signed(word1[31:16]));
      default: return int'($signed(word2[15:0]));
    endcase
  endfunction

  function automatic bit on_rail(logic [15:0] value);
    return value == 16'h7FFF || value == 16'h8000;
  endfunction

  function automatic int sign12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sign16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  // Pseudo-random test word {I, Q} for sample k of slice s
  function automatic logic [23:0] stimulus_word(int s, int k);
    logic [31:0] x;
    x = 32'(k) * 32'h9E37_79B1 + 32'(s) * 32'h85EB_CA77 + 32'h2545_F491;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x[23:0];
  endfunction

endpackage
