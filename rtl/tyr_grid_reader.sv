module tyr_grid_reader (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           full,
  input  logic [1:0][2:0]      buffer_bw,
  output logic                 read_req,
  output logic                 read_buffer,
  output logic [1:0]           read_bank,
  output logic [7:0]           read_addr,
  input  logic [1:0][3:0][127:0] rdata,
  output logic                 ifft_valid,
  input  logic                 ifft_ready,
  output logic [127:0]         ifft_data,
  output logic                 ifft_last,
  output logic [1:0]           release_buffer
);

  // words issued and not yet taken; four cycles of latency plus one
  localparam logic [2:0] CAPACITY = 3'd5;

  logic       issue_buffer;
  logic [9:0] word;
  logic [9:0] word_last;
  logic       last_word;
  logic [2:0] outstanding;
  logic       transfer;
  logic       done_buffer;

  logic       access_valid;
  logic       access_buffer;
  logic [1:0] access_bank;
  logic       access_last;
  logic       data_valid;
  logic       data_buffer;
  logic [1:0] data_bank;
  logic       data_last;

  logic [128:0] queue [4];
  logic [128:0] queue_in;
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic         queue_pop;
  logic         head_change;
  logic         data_at_head;
  logic         stage_clk;

  // issue in word order
  assign word_last = 10'((11'd64 << buffer_bw[issue_buffer]) - 11'd1);
  assign last_word = word == word_last;
  assign read_req = full[issue_buffer] && outstanding < CAPACITY;
  assign read_buffer = issue_buffer;
  assign read_bank = word[1:0];
  assign read_addr = word[9:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_buffer <= 1'b0;
      word <= '0;
    end else if (read_req) begin
      if (last_word) begin
        issue_buffer <= !issue_buffer;
        word <= '0;
      end else begin
        word <= word + 1'b1;
      end
    end
  end

  assign transfer = ifft_valid && ifft_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(read_req) - 3'(transfer);
    end
  end

  // macro access, then read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= read_req;
      data_valid <= access_valid;
    end
  end

  // a read needs a full buffer, which stays full until its last word is taken
  tyr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (full[0] || full[1]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    access_buffer <= issue_buffer;
    access_bank <= word[1:0];
    access_last <= last_word;
    data_buffer <= access_buffer;
    data_bank <= access_bank;
    data_last <= access_last;
  end

  // the macro output is valid for one cycle only, so it goes straight into the queue
  assign queue_in = {data_last, rdata[data_buffer][data_bank]};

  for (genvar e = 0; e < 4; e++) begin : g_entry
    for (genvar p = 0; p < 3; p++) begin : g_part
      logic entry_clk;

      tyr_clock_gate u_gate (
        .clk         (clk),
        .enable      (data_valid && queue_write == 2'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [42:0] entry_part;

      always_ff @(posedge entry_clk) begin
        entry_part <= queue_in[43*p +: 43];
      end

      assign queue[e][43*p +: 43] = entry_part;
    end
  end

  assign queue_pop = queue_count != '0 && (!ifft_valid || ifft_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (data_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + 3'(data_valid) - 3'(queue_pop);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ifft_valid <= 1'b0;
      ifft_last <= 1'b0;
    end else if (queue_pop) begin
      ifft_valid <= 1'b1;
      ifft_last <= queue[queue_read][128];
    end else if (ifft_ready) begin
      ifft_valid <= 1'b0;
    end
  end

  // the data register loads whenever it may change, which keeps the queue count off the ready path.
  // its clock stops while it already holds the queue head, so that ifft_ready stays out of the
  // gate's enable; the ready term still holds the data inside.
  assign head_change = queue_pop || (data_valid && queue_write == queue_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_at_head <= 1'b0;
    end else begin
      data_at_head <= (data_at_head || !ifft_valid || ifft_ready) && !head_change;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_data
    logic data_clk;

    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (!data_at_head),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [63:0] data_half;

    always_ff @(posedge data_clk) begin
      if (!ifft_valid || ifft_ready) begin
        data_half <= queue[queue_read][64*h +: 64];
      end
    end

    assign ifft_data[64*h +: 64] = data_half;
  end

  // buffer release after its last word is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_buffer <= 1'b0;
    end else if (transfer && ifft_last) begin
      done_buffer <= !done_buffer;
    end
  end

  always_comb begin
    release_buffer = '0;
    release_buffer[done_buffer] = transfer && ifft_last;
  end

endmodule
