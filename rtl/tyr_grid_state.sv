module tyr_grid_state (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            symbol_start,
  input  logic            symbol_end,
  input  logic [2:0]      bandwidth,
  input  logic [1:0][1:0] release_buffer,
  output logic [1:0][1:0] full,
  output logic [1:0][2:0] buffer_bw,
  output logic            write_buffer,
  output logic            credit
);

  logic [1:0][1:0] full_next;
  logic [1:0]      held;
  logic [1:0]      held_next;

  // full flags per chain and buffer
  always_comb begin
    full_next = full;
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < 2; b++) begin
        if (release_buffer[c][b]) begin
          full_next[c][b] = 1'b0;
        end
      end
      if (symbol_end) begin
        full_next[c][write_buffer] = 1'b1;
      end
    end
    for (int b = 0; b < 2; b++) begin
      held[b] = full[0][b] || full[1][b];
      held_next[b] = full_next[0][b] || full_next[1][b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      write_buffer <= 1'b0;
      credit <= 1'b0;
    end else begin
      full <= full_next;
      if (symbol_end) begin
        write_buffer <= !write_buffer;
      end
      credit <= |(held & ~held_next);
    end
  end

  // bandwidth of the symbol in each buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_bw <= '0;
    end else if (symbol_start) begin
      buffer_bw[write_buffer] <= bandwidth;
    end
  end

endmodule
