module tyr_builder
  import tyr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 step_data,
  input  logic                 step_header,
  input  logic                 step_prime,
  input  logic                 step_first,
  input  logic                 step_last,
  input  logic [2:0]           step_stream,
  input  logic                 step_last_stream,
  input  logic [2:0]           step_symbol,
  input  logic [12:0]          step_tone,
  input  logic [3*LANES-1:0]   step_keys,
  output logic                 busy,

  input  logic [2:0]           ndp_bw,
  input  logic [2:0]           ndp_nss,
  input  logic [2:0]           ndp_nltf,
  input  logic                 ndp_smooth,
  input  logic [15:0]          ndp_punct,
  input  logic [7:0][9:0]      csd_step,

  // slices of one bank run on separate gated clocks
  // verilator lint_off MULTIDRIVEN
  output logic [BC_BITS-1:0]   bc_data,
  // verilator lint_on MULTIDRIVEN

  input  logic                 tbl_req,
  input  logic                 tbl_write,
  input  logic                 tbl_sel,
  input  logic [8:0]           tbl_index,
  input  logic [31:0]          tbl_wdata,
  output logic                 tbl_done,
  output logic [31:0]          tbl_rdata,

  input  bist_bus_t            bist,
  output logic [1:0]           bist_fail
);

  localparam int CODE_BITS = 2 * LANES;
  localparam int KEY_BITS = 3 * LANES;

  // lanes a gate: three in stages 3 and 4, two at the sine and cosine
  localparam int LANE_GROUPS = (LANES + 2) / 3;
  localparam int SINCOS_GROUPS = (LANES + 1) / 2;

  // output slices of 64 bits, the last with the control field
  localparam int WORD_GROUPS = (BC_VALID + 63) / 64;
  localparam int WORD_TOP = 64 * (WORD_GROUPS - 1);

  typedef struct packed {
    logic       data;
    logic       header;
    logic       first;
    logic       last;
    logic       last_stream;
    logic [2:0] stream;
  } control_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_DATA,
    ACCESS_WRITE
  } access_state_t;

  // first table word of each bandwidth
  logic [7:0] base_word;

  always_comb begin
    unique case (ndp_bw)
      3'd0: base_word = 8'd0;
      3'd1: base_word = 8'd8;
      3'd2: base_word = 8'd24;
      3'd3: base_word = 8'd56;
      default: base_word = 8'd120;
    endcase
  end

  // table macros
  logic        mem_ltf_ce;
  logic        mem_mask_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] ltf_rdata;
  logic [63:0] mask_rdata;
  logic        ltf_m_ce;
  logic        ltf_m_we;
  logic [7:0]  ltf_m_addr;
  logic [63:0] ltf_m_wdata;
  logic [63:0] ltf_m_rdata;
  logic        mask_m_ce;
  logic        mask_m_we;
  logic [7:0]  mask_m_addr;
  logic [63:0] mask_m_wdata;
  logic [63:0] mask_m_rdata;

  tyr_bist_collar #(
    .WIDTH (64),
    .ABITS (8)
  ) u_ltf_collar (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .bist    (bist),
    .f_ce    (mem_ltf_ce),
    .f_we    (mem_we),
    .f_addr  (mem_addr),
    .f_wdata (mem_wdata),
    .f_rdata (ltf_rdata),
    .m_ce    (ltf_m_ce),
    .m_we    (ltf_m_we),
    .m_addr  (ltf_m_addr),
    .m_wdata (ltf_m_wdata),
    .m_rdata (ltf_m_rdata),
    .fail    (bist_fail[0])
  );

  tyr_sram_256x64 u_ltf (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ltf_m_ce),
    .we      (ltf_m_we),
    .addr    (ltf_m_addr),
    .wdata   (ltf_m_wdata),
    .rdata   (ltf_m_rdata)
  );

  tyr_bist_collar #(
    .WIDTH (64),
    .ABITS (8)
  ) u_mask_collar (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .bist    (bist),
    .f_ce    (mem_mask_ce),
    .f_we    (mem_we),
    .f_addr  (mem_addr),
    .f_wdata (mem_wdata),
    .f_rdata (mask_rdata),
    .m_ce    (mask_m_ce),
    .m_we    (mask_m_we),
    .m_addr  (mask_m_addr),
    .m_wdata (mask_m_wdata),
    .m_rdata (mask_m_rdata),
    .fail    (bist_fail[1])
  );

  tyr_sram_256x64 u_mask (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mask_m_ce),
    .we      (mask_m_we),
    .addr    (mask_m_addr),
    .wdata   (mask_m_wdata),
    .rdata   (mask_m_rdata)
  );

  // table word window
  // The low word holds the tones of the step's group start and the high word the next 32 tones.
  // A step whose tone crosses into the high word shifts the window and reads the word after it,
  // which lands two cycles later, well before the first group that straddles the new pair.
  logic [63:0]   ltf_low;
  logic [63:0]   ltf_high;
  logic [63:0]   mask_low;
  logic [63:0]   mask_high;
  logic          window_odd;
  logic [7:0]    fetch_word;
  logic          prime_second;
  logic          read_low;
  logic          read_high;
  logic          load_low;
  logic          load_high;
  logic          advance;
  access_state_t access_state;
  logic          access_start;
  logic          access_write;
  logic          access_sel;
  logic          access_half;
  logic [31:0]   access_wdata;
  logic [63:0]   access_word;
  logic          access_clk;
  logic          access_data;
  logic [1:0]    access_data_clk;
  logic          low_load;
  logic [63:0]   ltf_low_next;
  logic [63:0]   mask_low_next;
  logic [1:0]    low_clk;
  logic [1:0]    high_clk;

  // gated clocks of the stages
  logic                     s1_clk;
  logic [1:0]               s2_clk;
  logic [LANE_GROUPS-1:0]   s3_clk;
  logic [LANE_GROUPS-1:0]   s4_clk;
  logic [SINCOS_GROUPS-1:0] sincos_clk;
  logic [WORD_GROUPS-1:0]   word_clk;
  logic                     word_load;
  logic [BC_BITS-1:0]       word_next;

  assign advance = step_data && step_tone[5] != window_odd;
  assign access_start = access_state == ACCESS_IDLE && tbl_req;
  assign access_word = access_sel ? mask_rdata : ltf_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ltf_ce <= 1'b0;
      mem_mask_ce <= 1'b0;
      mem_we <= 1'b0;
      prime_second <= 1'b0;
      read_low <= 1'b0;
      read_high <= 1'b0;
      load_low <= 1'b0;
      load_high <= 1'b0;
      access_state <= ACCESS_IDLE;
      tbl_done <= 1'b0;
    end else begin
      mem_ltf_ce <= 1'b0;
      mem_mask_ce <= 1'b0;
      mem_we <= 1'b0;
      prime_second <= 1'b0;
      read_low <= 1'b0;
      read_high <= 1'b0;
      load_low <= read_low;
      load_high <= read_high;
      tbl_done <= 1'b0;

      // walk reads
      if (step_prime) begin
        mem_ltf_ce <= 1'b1;
        mem_mask_ce <= 1'b1;
        read_low <= 1'b1;
        prime_second <= 1'b1;
      end else if (prime_second || advance) begin
        mem_ltf_ce <= 1'b1;
        mem_mask_ce <= 1'b1;
        read_high <= 1'b1;
      end

      // access port, used only while no NDP runs
      unique case (access_state)
        ACCESS_IDLE: begin
          if (tbl_req) begin
            mem_ltf_ce <= !tbl_sel;
            mem_mask_ce <= tbl_sel;
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          access_state <= ACCESS_DATA;
        end
        ACCESS_DATA: begin
          if (access_write) begin
            mem_ltf_ce <= !access_sel;
            mem_mask_ce <= access_sel;
            mem_we <= 1'b1;
            access_state <= ACCESS_WRITE;
          end else begin
            tbl_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          tbl_done <= 1'b1;
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step_prime) begin
      mem_addr <= base_word;
      fetch_word <= base_word + 8'd2;
      window_odd <= 1'b0;
    end else if (prime_second) begin
      mem_addr <= base_word + 8'd1;
    end else if (advance) begin
      mem_addr <= fetch_word;
      fetch_word <= fetch_word + 8'd1;
      window_odd <= !window_odd;
    end else if (access_start) begin
      mem_addr <= tbl_index[8:1];
    end

  end

  // access port registers
  tyr_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= tbl_write;
    access_sel <= tbl_sel;
    access_half <= tbl_index[0];
    access_wdata <= tbl_wdata;
  end

  // read-modify-write, the macros have no write mask
  assign access_data = access_state == ACCESS_DATA;

  for (genvar s = 0; s < 2; s++) begin : g_access_data
    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (access_data),
      .test_enable (scan_en),
      .gated_clk   (access_data_clk[s])
    );
  end

  always_ff @(posedge access_data_clk[0]) begin
    mem_wdata <= access_half ? {access_wdata, access_word[31:0]} : {access_word[63:32], access_wdata};
  end

  always_ff @(posedge access_data_clk[1]) begin
    tbl_rdata <= access_half ? access_word[63:32] : access_word[31:0];
  end

  // table word window, the low half from a read or from the high half
  assign low_load = load_low || advance;
  assign ltf_low_next = load_low ? ltf_rdata : ltf_high;
  assign mask_low_next = load_low ? mask_rdata : mask_high;

  for (genvar s = 0; s < 2; s++) begin : g_window_gate
    tyr_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_load),
      .test_enable (scan_en),
      .gated_clk   (low_clk[s])
    );

    tyr_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (load_high),
      .test_enable (scan_en),
      .gated_clk   (high_clk[s])
    );
  end

  always_ff @(posedge low_clk[0]) begin
    ltf_low <= ltf_low_next;
  end

  always_ff @(posedge low_clk[1]) begin
    mask_low <= mask_low_next;
  end

  always_ff @(posedge high_clk[0]) begin
    ltf_high <= ltf_rdata;
  end

  always_ff @(posedge high_clk[1]) begin
    mask_high <= mask_rdata;
  end

  // stage 1: stream step and P-matrix sign
  control_t            s1_control;
  logic                s1_prime;
  logic [12:0]         s1_tone;
  logic [2:0]          s1_symbol;
  logic [KEY_BITS-1:0] s1_keys;
  logic [9:0]          s1_step;
  logic [9:0]          s1_group_step;
  logic                s1_p_minus;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_control <= '0;
      s1_prime <= 1'b0;
    end else begin
      s1_control.data <= step_data;
      s1_control.header <= step_header;
      s1_control.first <= step_first;
      s1_control.last <= step_last;
      s1_control.last_stream <= step_last_stream;
      s1_control.stream <= step_stream;
      s1_prime <= step_prime;
    end
  end

  // Each stage's datapath registers are read only in the cycle after a data word, so
  // they load with the stage's data flag alone and hold otherwise.
  tyr_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (step_data),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_tone <= step_tone;
    s1_symbol <= step_symbol;
    s1_keys <= step_keys;
    s1_step <= csd_step[step_stream];
    s1_group_step <= 10'(csd_step[step_stream] * 10'(LANES));
  end

  // P8 = [[P4, P4], [P4, -P4]], and P4 has -1 where the column is the row plus one
  assign s1_p_minus = (s1_symbol[1:0] == s1_control.stream[1:0] + 2'd1) ^ (s1_symbol[2] && s1_control.stream[2]);

  // stage 2: phase of the group start, table codes
  // Each stream keeps the cyclic-shift phase of its next group start, so no multiplier is needed.
  logic [7:0][9:0]      start_phase;
  // verilator lint_off MULTIDRIVEN
  logic [7:0][9:0]      phase_acc;
  // verilator lint_on MULTIDRIVEN
  logic [127:0]         ltf_window;
  logic [127:0]         mask_window;
  control_t             s2_control;
  logic [KEY_BITS-1:0]  s2_keys;
  logic                 s2_p_minus;
  logic [9:0]           s2_phase;
  logic [9:0]           s2_step;
  logic [CODE_BITS-1:0] s2_ltf;
  logic [CODE_BITS-1:0] s2_mask;
  logic [LANES-1:0]     s2_outside;
  logic [LANES-1:0]     s2_punct;
  logic                 s2_first_group;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      unique case (ndp_bw)
        3'd0: start_phase[s] = 10'd0 - {csd_step[s][2:0], 7'd0};
        3'd1: start_phase[s] = 10'd0 - {csd_step[s][1:0], 8'd0};
        3'd2: start_phase[s] = {csd_step[s][0], 9'd0};
        default: start_phase[s] = 10'd0;
      endcase
    end
  end

  // phase accumulators, one gate per stream
  for (genvar s = 0; s < 8; s++) begin : g_phase
    logic enable;
    logic stream_clk;

    assign enable = s1_prime || (s1_control.data && s1_control.stream == 3'(s));

    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      phase_acc[s] <= s1_prime ? start_phase[s] : phase_acc[s] + s1_group_step;
    end
  end

  assign ltf_window = {ltf_high, ltf_low};
  assign mask_window = {mask_high, mask_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_control <= '0;
    end else begin
      s2_control <= s1_control;
    end
  end

  // lane subchannels, punctured or past the band
  for (genvar l = 0; l < LANES; l++) begin : g_lane_band
    logic [4:0] subchannel;

    assign subchannel = 5'((s1_tone + 13'(l)) >> 8);

    always_ff @(posedge s2_clk[1]) begin
      s2_outside[l] <= (subchannel >> ndp_bw) != 5'd0;
      s2_punct[l] <= ndp_punct[subchannel[3:0]];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_s2_gate
    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (s1_control.data),
      .test_enable (scan_en),
      .gated_clk   (s2_clk[s])
    );
  end

  always_ff @(posedge s2_clk[0]) begin
    s2_first_group <= s1_tone == 13'd0;
    s2_keys <= s1_keys;
    s2_p_minus <= s1_p_minus;
    s2_phase <= phase_acc[s1_control.stream];
    s2_step <= s1_step;
  end

  always_ff @(posedge s2_clk[1]) begin
    s2_ltf <= CODE_BITS'(ltf_window >> {s1_tone[4:0], 1'b0});
    s2_mask <= CODE_BITS'(mask_window >> {s1_tone[4:0], 1'b0});
  end

  // stage 3: lane phases, zero and sign
  control_t              s3_control;
  logic [KEY_BITS-1:0]   s3_keys;
  // verilator lint_off MULTIDRIVEN
  logic [LANES-1:0][9:0] s3_phase;
  logic [LANES-1:0]      s3_zero;
  logic [LANES-1:0]      s3_minus;
  logic [LANES-1:0]      s3_start;
  // verilator lint_on MULTIDRIVEN

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_control <= '0;
    end else begin
      s3_control <= s2_control;
    end
  end

  for (genvar s = 0; s < LANE_GROUPS; s++) begin : g_s3_gate
    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (s2_control.data),
      .test_enable (scan_en),
      .gated_clk   (s3_clk[s])
    );
  end

  always_ff @(posedge s3_clk[0]) begin
    s3_keys <= s2_keys;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_zero
    logic [1:0] ltf_code;
    logic [1:0] mask_code;

    assign ltf_code = s2_ltf[2*l +: 2];
    assign mask_code = s2_mask[2*l +: 2];

    always_ff @(posedge s3_clk[l / 3]) begin
      s3_phase[l] <= s2_phase + 10'(s2_step * 10'(l));
      s3_zero[l] <= s2_outside[l] || ltf_code[1] || (mask_code[0] && s2_punct[l]);
      s3_minus[l] <= ltf_code[0] ^ s2_p_minus;
      s3_start[l] <= !ndp_smooth || mask_code[1] || (l == 0 && s2_first_group);
    end
  end

  // stage 4: smoothing groups and phase sum
  // verilator lint_off MULTIDRIVEN
  logic [7:0][9:0]       smooth_carry;
  // verilator lint_on MULTIDRIVEN
  logic [LANES-1:0][9:0] held_phase;
  control_t              s4_control;
  // verilator lint_off MULTIDRIVEN
  logic [LANES-1:0][9:0] s4_phi;
  logic [LANES-1:0]      s4_zero;
  // verilator lint_on MULTIDRIVEN

  always_comb begin
    logic [9:0] held;
    held = smooth_carry[s3_control.stream];
    for (int l = 0; l < LANES; l++) begin
      if (s3_start[l]) begin
        held = s3_phase[l];
      end
      held_phase[l] = held;
    end
  end

  // smoothing carries, one gate per stream
  for (genvar s = 0; s < 8; s++) begin : g_carry
    logic enable;
    logic stream_clk;

    assign enable = s3_control.data && s3_control.stream == 3'(s);

    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      smooth_carry[s] <= held_phase[LANES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_control <= '0;
    end else begin
      s4_control <= s3_control;
    end
  end

  for (genvar s = 0; s < LANE_GROUPS; s++) begin : g_s4
    localparam int LAST = 3 * s + 2 < LANES - 1 ? 3 * s + 2 : LANES - 1;

    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (s3_control.data),
      .test_enable (scan_en),
      .gated_clk   (s4_clk[s])
    );

    always_ff @(posedge s4_clk[s]) begin
      for (int l = 3 * s; l <= LAST; l++) begin
        s4_phi[l] <= held_phase[l] + {s3_minus[l], 9'd0} + {s3_keys[3*l +: 3], 7'd0};
        s4_zero[l] <= s3_zero[l];
      end
    end
  end

  // stage 5: sine and cosine
  control_t              s5_control;
  logic [LANES-1:0][10:0] lane_i;
  logic [LANES-1:0][10:0] lane_q;

  // the look-up registers inside each lane's sine and cosine run on a gated clock
  for (genvar s = 0; s < SINCOS_GROUPS; s++) begin : g_sincos_gate
    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (s4_control.data),
      .test_enable (scan_en),
      .gated_clk   (sincos_clk[s])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_sincos
    tyr_sincos u_sincos (
      .clk     (sincos_clk[l / 2]),
      .phase   (s4_phi[l]),
      .zero    (s4_zero[l]),
      .i_value (lane_i[l]),
      .q_value (lane_q[l])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_control <= '0;
    end else begin
      s5_control <= s4_control;
    end
  end

  // output register, broadcast cycle 0
  // Only valid is cleared between words. The other fields keep the last word, so the
  // broadcast wires do not toggle back to zero.
  assign word_load = !rst_n || s5_control.data || s5_control.header;

  always_comb begin
    word_next = '0;
    if (rst_n && s5_control.data) begin
      for (int l = 0; l < LANES; l++) begin
        word_next[VALUE_BITS*l +: VALUE_BITS] = {lane_q[l], lane_i[l]};
      end
      word_next[BC_VALID] = 1'b1;
      word_next[BC_FIRST] = s5_control.first;
      word_next[BC_LAST] = s5_control.last;
      word_next[BC_STREAM +: 3] = s5_control.stream;
      word_next[BC_LAST_STREAM] = s5_control.last_stream;
    end else if (rst_n && s5_control.header) begin
      word_next[8:0] = {ndp_nltf, ndp_nss, ndp_bw};
      word_next[BC_VALID] = 1'b1;
      word_next[BC_HEADER] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    bc_data[BC_VALID] <= word_next[BC_VALID];
  end

  for (genvar s = 0; s < WORD_GROUPS; s++) begin : g_word_gate
    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk[s])
    );
  end

  for (genvar s = 0; s < WORD_GROUPS - 1; s++) begin : g_word
    always_ff @(posedge word_clk[s]) begin
      bc_data[64*s +: 64] <= word_next[64*s +: 64];
    end
  end

  always_ff @(posedge word_clk[WORD_GROUPS-1]) begin
    bc_data[BC_VALID-1:WORD_TOP] <= word_next[BC_VALID-1:WORD_TOP];
    bc_data[BC_BITS-1:BC_HEADER] <= word_next[BC_BITS-1:BC_HEADER];
  end

  assign busy = step_data || step_header || step_prime
             || s1_control.data || s1_control.header || s1_prime
             || s2_control.data || s2_control.header
             || s3_control.data || s3_control.header
             || s4_control.data || s4_control.header
             || s5_control.data || s5_control.header
             || bc_data[BC_VALID];

endmodule
