module tyr_grid_writer #(
  parameter int LANES = 6
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        group_done,
  input  logic [11:0]                 base,
  input  logic [LANES-1:0]            in_band,
  input  logic [LANES-1:0][1:0][31:0] tone,
  output logic [3:0]                  write_req,
  output logic [3:0][7:0]             write_addr,
  output logic [1:0][3:0][127:0]      write_data
);

  logic [1:0]  offset;
  logic [9:0]  first_word;
  logic [9:0]  second_word;
  logic        first_done;
  logic        second_done;
  logic [1:0]  open_word;
  logic [3:0]  bank_load;
  logic [1:0][2:0][31:0]  carry;
  logic [1:0][11:0][31:0] window;

  assign offset = base[1:0];
  assign first_word = base[11:2];
  assign second_word = first_word + 1'b1;

  // a word is complete when the lane of its slot 3 is present and in the band
  always_comb begin
    first_done = 1'b0;
    second_done = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (3'(l) == 3'd3 - 3'(offset) && in_band[l]) begin
        first_done = 1'b1;
      end
      if (3'(l) == 3'd7 - 3'(offset) && in_band[l]) begin
        second_done = 1'b1;
      end
    end
    open_word = 2'((4'(offset) + 4'(LANES)) >> 2);
  end

  // tones of this group placed at their slots, after the carried ones; the
  // carry holds at most three tones, since the offset is at most 3
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 12; k++) begin
        window[c][k] = '0;
        if (k < 3 && 2'(k) < offset) begin
          window[c][k] = carry[c][k];
        end
        for (int l = 0; l < LANES; l++) begin
          if (k - l >= 0 && k - l < 4 && 2'(k - l) == offset) begin
            window[c][k] = tone[l][c];
          end
        end
      end
    end
  end

  // bank requests
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (first_done && first_word[1:0] == 2'(j)) begin
        write_req[j] = group_done;
        write_addr[j] = first_word[9:2];
      end else begin
        write_req[j] = group_done && second_done && second_word[1:0] == 2'(j);
        write_addr[j] = second_word[9:2];
      end
    end
  end

  // a group can write only the banks of its first and second word. their
  // data loads without the done flags, which keeps the enables two gates
  // from the tag registers.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      bank_load[j] = group_done && (first_word[1:0] == 2'(j) || second_word[1:0] == 2'(j));
    end
  end

  // bank data, two tones a gate
  for (genvar j = 0; j < 4; j++) begin : g_bank
    for (genvar c = 0; c < 2; c++) begin : g_chain
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic data_clk;

        tyr_clock_gate u_gate (
          .clk         (clk),
          .enable      (bank_load[j]),
          .test_enable (scan_en),
          .gated_clk   (data_clk)
        );

        logic [63:0] data_half;

        always_ff @(posedge data_clk) begin
          if (first_done && first_word[1:0] == 2'(j)) begin
            data_half <= window[c][2*h +: 2];
          end else begin
            data_half <= window[c][4+2*h +: 2];
          end
        end

        assign write_data[c][j][64*h +: 64] = data_half;
      end
    end
  end

  // the open word, one tone slot of both chains a gate
  for (genvar k = 0; k < 3; k++) begin : g_carry
    logic carry_clk;

    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_done),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    logic [1:0][31:0] carry_slot;

    always_ff @(posedge carry_clk) begin
      for (int c = 0; c < 2; c++) begin
        case (open_word)
          2'd0:    carry_slot[c] <= window[c][k];
          2'd1:    carry_slot[c] <= window[c][4+k];
          default: carry_slot[c] <= window[c][8+k];
        endcase
      end
    end

    assign carry[0][k] = carry_slot[0];
    assign carry[1][k] = carry_slot[1];
  end

endmodule
