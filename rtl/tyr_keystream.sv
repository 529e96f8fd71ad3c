module tyr_keystream (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [14:0][127:0]           round_key,
  input  logic                         start,
  input  logic [95:0]                  nonce,
  input  logic [31:0]                  ctr,
  input  logic                         stop,
  input  logic                         take,
  output logic [3*tyr_pkg::LANES-1:0]  bits,
  output logic                         avail,
  input  tyr_pkg::bist_bus_t           bist,
  output logic                         bist_fail
);

  localparam int TAKE_BITS = 3 * tyr_pkg::LANES;
  localparam int BUFFER_WORDS = 256;
  localparam int QUEUE_WORDS = 4;

  // Words written to the buffer before avail first rises. Three are the least with which
  // a take in every cycle never finds avail low at six lanes, and the fourth is margin.
  localparam int PRIME_WORDS = 4;

  logic        restart;
  logic        halt;
  logic        flush;
  logic        running;
  // slices of one bank run on separate gated clocks
  // verilator lint_off MULTIDRIVEN
  logic [95:0] block_nonce;
  // verilator lint_on MULTIDRIVEN
  logic [31:0] block_count;
  logic        pair_pending;
  logic [8:0]  reserved;
  logic        room;
  logic        even_ready;
  logic        odd_ready;
  logic        even_inject;
  logic        odd_inject;
  logic        even_done;
  logic        odd_done;
  logic [127:0] even_block;
  logic [127:0] odd_block;
  logic        count_load;
  logic [31:0] count_next;
  logic        count_clk;
  logic        wdata_clk;

  logic [1:0]  write_left;
  logic        write_odd;
  logic        write_now;
  logic        read_now;
  logic [63:0] write_word;
  logic [7:0]  write_addr;
  logic [7:0]  read_addr;
  logic [8:0]  stored;
  logic [2:0]  prime_count;
  logic        primed;
  logic        read_sent;
  logic        read_back;

  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] read_word;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  // verilator lint_off MULTIDRIVEN
  logic [QUEUE_WORDS-1:0][63:0] queue;
  // verilator lint_on MULTIDRIVEN
  logic [2:0]  queue_count;
  logic [2:0]  fill_index;
  logic [5:0]  bit_pos;
  logic [6:0]  bit_end;
  logic [127:0] window;
  logic [6:0]  window_top;
  logic [TAKE_BITS-1:0] next_bits;
  logic [TAKE_BITS-1:0] lane_bits;
  logic        enough;
  logic        advance;
  logic        pop;
  logic        consume;
  logic        bits_valid;

  // Start restarts the stream and stop ends it, both dropping all blocks in flight. They
  // act one cycle late from local flops, which keep the wide fan-out of the flush off
  // the requester's path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b0;
      halt <= 1'b0;
    end else begin
      restart <= start;
      halt <= stop;
    end
  end

  assign flush = restart || halt;

  always_ff @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else if (restart)
      running <= 1'b1;
    else if (halt)
      running <= 1'b0;
  end

  // counter blocks
  assign count_load = start || even_inject || odd_inject;
  assign count_next = start ? ctr : block_count + 32'd1;

  for (genvar s = 0; s < 2; s++) begin : g_nonce
    logic slice_clk;

    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      block_nonce[48*s +: 48] <= nonce[48*s +: 48];
    end
  end

  tyr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    block_count <= count_next;
  end

  // Engine 0 takes a block only with room for two, and engine 1 then takes the next at
  // its own turn 7 cycles later, so engine 0 always holds the even blocks.
  assign room = reserved <= 9'(BUFFER_WORDS - 4);
  assign even_inject = running && !flush && even_ready && room;
  assign odd_inject = pair_pending && !flush && odd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      pair_pending <= 1'b0;
    else if (even_inject)
      pair_pending <= 1'b1;
    else if (odd_inject)
      pair_pending <= 1'b0;
  end

  // reserved counts buffer words from injection until they are read out
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      reserved <= 9'd0;
    else
      reserved <= reserved + (even_inject ? 9'd4 : 9'd0) - (read_now ? 9'd1 : 9'd0);
  end

  // slot turns after a flush: engine 0 at cycles 0 and 15, engine 1 at 7 and 22
  tyr_aes_engine #(
    .MIX_ROUND_INIT (4'd6),
    .SUB_ROUND_INIT (4'd14)
  ) u_even (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .round_key (round_key),
    .in_ready  (even_ready),
    .in_valid  (even_inject),
    .in_block  ({block_nonce, block_count}),
    .out_valid (even_done),
    .out_block (even_block)
  );

  tyr_aes_engine #(
    .MIX_ROUND_INIT (4'd10),
    .SUB_ROUND_INIT (4'd3)
  ) u_odd (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .round_key (round_key),
    .in_ready  (odd_ready),
    .in_valid  (odd_inject),
    .in_block  ({block_nonce, block_count}),
    .out_valid (odd_done),
    .out_block (odd_block)
  );

  // Blocks finish at least 6 cycles apart and their two words take priority over reads,
  // so each output register is written out before its engine finishes again.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_left <= 2'd0;
      write_odd <= 1'b0;
    end else if (even_done || odd_done) begin
      write_left <= 2'd2;
      write_odd <= odd_done;
    end else if (write_now) begin
      write_left <= write_left - 2'd1;
    end
  end

  assign write_now = write_left != 2'd0 && !flush;


  always_comb begin
    case ({write_odd, write_left[1]})
      2'b00: write_word = even_block[63:0];
      2'b01: write_word = even_block[127:64];
      2'b10: write_word = odd_block[63:0];
      default: write_word = odd_block[127:64];
    endcase
  end

  // buffer reads, when the queue has room for the word
  assign read_now = !write_now && !flush && stored != 9'd0 &&
                    {1'b0, queue_count} + {3'd0, read_sent} + {3'd0, read_back} < 4'(QUEUE_WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_addr <= 8'd0;
      read_addr <= 8'd0;
      stored <= 9'd0;
      prime_count <= 3'd0;
      read_sent <= 1'b0;
      read_back <= 1'b0;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      if (write_now)
        write_addr <= write_addr + 8'd1;
      if (read_now)
        read_addr <= read_addr + 8'd1;
      stored <= stored + (write_now ? 9'd1 : 9'd0) - (read_now ? 9'd1 : 9'd0);
      if (write_now && !primed)
        prime_count <= prime_count + 3'd1;
      read_sent <= read_now;
      read_back <= read_sent;
      mem_ce <= write_now || read_now;
      mem_we <= write_now;
    end
  end

  // macro inputs straight from flops
  always_ff @(posedge clk) begin
    if (write_now || read_now)
      mem_addr <= write_now ? write_addr : read_addr;
  end

  tyr_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    mem_wdata <= write_word;
  end

  tyr_bist_collar #(
    .WIDTH (64),
    .ABITS (8)
  ) u_collar (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .bist    (bist),
    .f_ce    (mem_ce),
    .f_we    (mem_we),
    .f_addr  (mem_addr),
    .f_wdata (mem_wdata),
    .f_rdata (read_word),
    .m_ce    (sram_ce),
    .m_we    (sram_we),
    .m_addr  (sram_addr),
    .m_wdata (sram_wdata),
    .m_rdata (sram_rdata),
    .fail    (bist_fail)
  );

  tyr_sram_256x64 u_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  // word queue
  assign bit_end = {1'b0, bit_pos} + 7'(TAKE_BITS);
  assign enough = queue_count != 3'd0 && (bit_end <= 7'd64 || queue_count >= 3'd2);
  assign consume = take && avail;
  assign advance = enough && (!bits_valid || consume);
  assign pop = advance && bit_end >= 7'd64;
  assign fill_index = queue_count - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      queue_count <= 3'd0;
    else
      queue_count <= queue_count + {2'd0, read_back} - {2'd0, pop};
  end

  // a pop shifts every word down one place, and the top word only takes reads
  for (genvar i = 0; i < QUEUE_WORDS; i++) begin : g_queue
    logic        fill;
    logic        load;
    logic [63:0] word_next;
    logic        word_clk;

    assign fill = read_back && fill_index == 3'(i);

    if (i < QUEUE_WORDS - 1) begin : g_inner
      assign load = fill || pop;
      assign word_next = fill ? read_word : queue[i + 1];
    end else begin : g_top
      assign load = fill;
      assign word_next = read_word;
    end

    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      queue[i] <= word_next;
    end
  end

  // next bits, first keystream bit at the top of the window
  assign window = {queue[0], queue[1]};
  assign window_top = 7'd127 - {1'b0, bit_pos};
  assign next_bits = window[window_top -: TAKE_BITS];

  // lane l takes 3 bits, its first bit at 3l+2
  for (genvar l = 0; l < tyr_pkg::LANES; l++) begin : g_lane
    for (genvar k = 0; k < 3; k++) begin : g_bit
      assign lane_bits[3*l + 2 - k] = next_bits[TAKE_BITS - 1 - 3*l - k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      bit_pos <= 6'd0;
      bits_valid <= 1'b0;
    end else if (advance) begin
      bit_pos <= bit_end[5:0];
      bits_valid <= 1'b1;
    end else if (consume) begin
      bits_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      bits <= lane_bits;
  end

  assign primed = prime_count == 3'(PRIME_WORDS);
  assign avail = bits_valid && primed && !flush;

endmodule
