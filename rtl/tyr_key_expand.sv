module tyr_key_expand (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [255:0]       key,
  output logic [14:0][127:0] round_key,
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
  // constant and the older words are added in the second. The register needs no
  // enable, since its input holds over both cycles.
  always_ff @(posedge clk) begin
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
      round_key <= '0;
      step <= 4'd0;
      substituted <= 1'b0;
      busy <= 1'b0;
      key_loaded <= 1'b0;
    end else if (load) begin
      round_key[13] <= key[255:128];
      round_key[14] <= key[127:0];
      step <= 4'd2;
      substituted <= 1'b0;
      busy <= 1'b1;
      key_loaded <= 1'b0;
    end else if (busy && !substituted) begin
      substituted <= 1'b1;
    end else if (busy) begin
      substituted <= 1'b0;
      for (int i = 0; i < 14; i++)
        round_key[i] <= round_key[i + 1];
      round_key[14] <= next_key;
      step <= step + 4'd1;
      if (step == 4'd14) begin
        busy <= 1'b0;
        key_loaded <= 1'b1;
      end
    end
  end

endmodule
