module tyr_aes_engine #(
  // round tags after reset or flush, which set the cycles in which the two slots take blocks
  parameter logic [3:0] MIX_ROUND_INIT = 4'd6,
  parameter logic [3:0] SUB_ROUND_INIT = 4'd14
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              flush,
  input  logic [14:0][127:0] round_key,
  output logic              in_ready,
  input  logic              in_valid,
  input  logic [127:0]      in_block,
  output logic              out_valid,
  // slices of one bank run on separate gated clocks
  // verilator lint_off MULTIDRIVEN
  output logic [127:0]      out_block
  // verilator lint_on MULTIDRIVEN
);

  // verilator lint_off MULTIDRIVEN
  logic [127:0] mix_state;
  // verilator lint_on MULTIDRIVEN
  logic [3:0]   mix_round;
  logic         mix_valid;
  // verilator lint_off MULTIDRIVEN
  logic [127:0] sub_state;
  logic [127:0] sub_key;
  // verilator lint_on MULTIDRIVEN
  logic [3:0]   sub_round;
  logic         sub_valid;
  logic [127:0] sub_bytes;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [3:0]   next_round;
  logic [15:0][127:0] key_table;
  logic         last_round;
  logic [3:0]   key_select;
  logic         mix_load;
  logic         out_load;
  logic [1:0]   mix_clk;
  logic [3:0]   sub_clk;
  logic [1:0]   out_clk;
  logic [127:0] mix_next;

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // sub bytes stage
  for (genvar b = 0; b < 16; b++) begin : g_sbox
    tyr_aes_sbox u_sbox (
      .in_byte  (mix_state[8*b +: 8]),
      .out_byte (sub_bytes[8*b +: 8])
    );
  end

  assign next_round = mix_round + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sub_round <= SUB_ROUND_INIT;
      sub_valid <= 1'b0;
    end else begin
      sub_round <= next_round;
      sub_valid <= mix_valid;
    end
  end

  // a sixteenth entry keeps the 4-bit round index inside the table
  assign key_table = {128'h0, round_key};

  // The key select rests at 0 between blocks so that the wide table mux stays
  // quiet while the round counters run on.
  assign key_select = mix_valid ? next_round : 4'd0;

  // round state and key, taken only with a block in the slot
  for (genvar s = 0; s < 2; s++) begin : g_sub
    tyr_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (mix_valid),
      .test_enable (scan_en),
      .gated_clk   (sub_clk[s])
    );

    always_ff @(posedge sub_clk[s]) begin
      sub_state[64*s +: 64] <= sub_bytes[64*s +: 64];
    end

    tyr_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (mix_valid),
      .test_enable (scan_en),
      .gated_clk   (sub_clk[2 + s])
    );

    always_ff @(posedge sub_clk[2 + s]) begin
      sub_key[64*s +: 64] <= key_table[key_select][64*s +: 64];
    end
  end

  // shift rows, byte n of the state at bits 127-8n
  for (genvar c = 0; c < 4; c++) begin : g_column
    for (genvar r = 0; r < 4; r++) begin : g_row
      assign shifted[127 - 8*(4*c + r) -: 8] = sub_state[127 - 8*(4*((c + r) % 4) + r) -: 8];
    end

    // mix columns
    for (genvar r = 0; r < 4; r++) begin : g_mix
      logic [7:0] a0;
      logic [7:0] a1;
      logic [7:0] a2;
      logic [7:0] a3;

      assign a0 = shifted[127 - 8*(4*c + r) -: 8];
      assign a1 = shifted[127 - 8*(4*c + (r + 1) % 4) -: 8];
      assign a2 = shifted[127 - 8*(4*c + (r + 2) % 4) -: 8];
      assign a3 = shifted[127 - 8*(4*c + (r + 3) % 4) -: 8];
      assign mixed[127 - 8*(4*c + r) -: 8] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
    end
  end

  // mix columns and round key stage
  assign last_round = sub_round == 4'd14;
  assign in_ready = last_round;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      mix_round <= MIX_ROUND_INIT;
      mix_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= last_round && sub_valid;
      if (last_round) begin
        mix_round <= 4'd0;
        mix_valid <= in_valid;
      end else begin
        mix_round <= sub_round;
        mix_valid <= sub_valid;
      end
    end
  end

  // round state loads
  assign mix_load = last_round ? in_valid : sub_valid;
  assign mix_next = last_round ? in_block ^ round_key[0] : mixed ^ sub_key;
  assign out_load = last_round && sub_valid;

  for (genvar s = 0; s < 2; s++) begin : g_state
    tyr_clock_gate u_mix_gate (
      .clk         (clk),
      .enable      (mix_load),
      .test_enable (scan_en),
      .gated_clk   (mix_clk[s])
    );

    always_ff @(posedge mix_clk[s]) begin
      mix_state[64*s +: 64] <= mix_next[64*s +: 64];
    end

    tyr_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (out_clk[s])
    );

    always_ff @(posedge out_clk[s]) begin
      out_block[64*s +: 64] <= shifted[64*s +: 64] ^ sub_key[64*s +: 64];
    end
  end

endmodule
