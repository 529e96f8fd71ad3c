module tyr_grid_writer #(
  parameter int LANES = 6
) (
  input  logic                        clk,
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
  logic [1:0][3:0][31:0]  carry;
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

  // tones of this group placed at their slots, after the carried ones
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 12; k++) begin
        window[c][k] = '0;
        if (k < 4 && 2'(k) < offset) begin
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

  // bank data and the open word
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 4; j++) begin
        if (write_req[j]) begin
          if (first_done && first_word[1:0] == 2'(j)) begin
            write_data[c][j] <= window[c][3:0];
          end else begin
            write_data[c][j] <= window[c][7:4];
          end
        end
      end
      if (group_done) begin
        case (open_word)
          2'd0:    carry[c] <= window[c][3:0];
          2'd1:    carry[c] <= window[c][7:4];
          default: carry[c] <= window[c][11:8];
        endcase
      end
    end
  end

endmodule
