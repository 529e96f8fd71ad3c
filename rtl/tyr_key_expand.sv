module tyr_key_expand (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic [255:0]       key,
  // slices of one bank run on separate gated clocks
  // verilator lint_off MULTIDRIVEN
  output logic [14:0][127:0] round_key,
  // verilator lint_on MULTIDRIVEN
  output logic               busy,
  output logic               key_loaded
);

  logic [3:0]   step;
  logic         substituted;
  logic [31:0]  last_word;
  logic [31:0]  sub_in;
  logic [31:0]  sub_out;
  logic [7:0]   rcon;
  logic [31:0]  sub_held;
  logic [31:0]  temp;
  logic [127:0] previous;
  logic [127:0] next_key;
  logic         sub_clk;
  logic         substitute;
  logic         advance;
  logic         head_enable;
  logic         tail_enable;
  logic [12:0][127:0] tail_next;
  logic [1:0][127:0]  head_next;

  // 64 registers behind each gate
  localparam int TAIL_SLICES = 26;
  localparam int HEAD_SLICES = 4;

  // The round keys shift down one place per step, so the two newest always sit in
  // entries 13 and 14 and no mux is needed to reach them. Round key r lands in entry r
  // with the last step.
  assign previous = round_key[13];
  assign last_word = round_key[14][31:0];

  // even steps rotate and add rcon, odd steps only substitute
  assign sub_in = step[0] ? last_word : {last_word[23:0], last_word[31:24]};

  for (genvar b = 0; b < 4; b++) begin : g_sbox
    tyr_aes_sbox u_sbox (
      .in_byte  (sub_in[8*b +: 8]),
      .out_byte (sub_out[8*b +: 8])
    );
  end

  always_comb begin
    case (step)
      4'd2: rcon = 8'h01;
      4'd4: rcon = 8'h02;
      4'd6: rcon = 8'h04;
      4'd8: rcon = 8'h08;
      4'd10: rcon = 8'h10;
      4'd12: rcon = 8'h20;
      4'd14: rcon = 8'h40;
      default: rcon = 8'h00;
    endcase
  end

  // A step takes two cycles, because the s-box and the XOR chain together miss the
  // core clock. The s-box word is registered at the end of the first, and the round
  // constant and the older words are added in the second.
  assign substitute = busy && !substituted;
  assign advance = busy && substituted;

  tyr_clock_gate u_sub_gate (
    .clk         (clk),
    .enable      (substitute),
    .test_enable (scan_en),
    .gated_clk   (sub_clk)
  );

  always_ff @(posedge sub_clk) begin
    sub_held <= sub_out;
  end

  assign temp = sub_held ^ {rcon, 24'h0};

  // prefix sums of the older words
  assign next_key[127:96] = temp ^ previous[127:96];
  assign next_key[95:64] = temp ^ previous[127:96] ^ previous[95:64];
  assign next_key[63:32] = temp ^ previous[127:96] ^ previous[95:64] ^ previous[63:32];
  assign next_key[31:0] = temp ^ previous[127:96] ^ previous[95:64] ^ previous[63:32] ^ previous[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd0;
      substituted <= 1'b0;
      busy <= 1'b0;
      key_loaded <= 1'b0;
    end else if (load) begin
      step <= 4'd2;
      substituted <= 1'b0;
      busy <= 1'b1;
      key_loaded <= 1'b0;
    end else if (substitute) begin
      substituted <= 1'b1;
    end else if (busy) begin
      substituted <= 1'b0;
      step <= step + 4'd1;
      if (step == 4'd14) begin
        busy <= 1'b0;
        key_loaded <= 1'b1;
      end
    end
  end

  // round key banks
  // The two newest entries take the key on a load, and the older ones only shift,
  // so they sit behind gates of their own. The reset clear needs the clock too.
  assign head_enable = !rst_n || load || advance;
  assign tail_enable = !rst_n || (advance && !load);

  // entry 14 above entry 13 in both
  always_comb begin
    for (int i = 0; i < 13; i++)
      tail_next[i] = rst_n ? round_key[i + 1] : '0;
    if (!rst_n)
      head_next = '0;
    else if (load)
      head_next = {key[127:0], key[255:128]};
    else
      head_next = {next_key, round_key[14]};
  end

  for (genvar s = 0; s < TAIL_SLICES; s++) begin : g_tail
    logic slice_clk;

    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (tail_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      round_key[s / 2][64 * (s % 2) +: 64] <= tail_next[s / 2][64 * (s % 2) +: 64];
    end
  end

  for (genvar s = 0; s < HEAD_SLICES; s++) begin : g_head
    logic slice_clk;

    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      round_key[13 + s / 2][64 * (s % 2) +: 64] <= head_next[s / 2][64 * (s % 2) +: 64];
    end
  end

endmodule
