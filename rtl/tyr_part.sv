module tyr_part
  import tyr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [BC_BITS-1:0] bc_data,
  output logic               bc_credit,
  input  logic               cfg_valid,
  input  logic               cfg_write,
  input  logic [7:0]         cfg_addr,
  input  logic [19:0]        cfg_wdata,
  output logic               cfg_done,
  output logic [19:0]        cfg_rdata,
  input  logic               bist_mode,
  input  logic               bist_start,
  output logic               bist_done,
  output logic [16:0]        bist_fail,
  output logic               ifft0_valid,
  input  logic               ifft0_ready,
  output logic [127:0]       ifft0_data,
  output logic               ifft0_last,
  output logic               ifft1_valid,
  input  logic               ifft1_ready,
  output logic [127:0]       ifft1_data,
  output logic               ifft1_last,
  input  logic [11:0]        scan_in,
  output logic [11:0]        scan_out,
  input  logic               scan_en,
  input  logic               test_mode
);

  logic               bc_valid;
  logic [BC_BITS-2:0] bc_word;

  logic                  load_all;
  logic                  swap;
  logic [3:0]            next_sub;
  logic [2:0]            lane_stream;
  logic [LANES-1:0]      lane_bank;
  logic                  lane_valid;
  logic                  coef_valid;
  logic                  product_valid;
  logic                  product_first_stream;
  logic                  group_done;
  logic                  symbol_start;
  logic                  symbol_end;
  logic [11:0]           write_base;
  logic [LANES-1:0]      write_in_band;
  logic [2:0]            bandwidth;
  logic                  current_bank;
  logic [1:0][39:0]      bank_coef;

  logic [LANES-1:0][1:0][31:0] tone;
  logic [3:0]                  write_req;
  logic [3:0][7:0]             write_addr;
  logic [1:0][3:0][127:0]      write_data;

  logic [1:0][1:0] full;
  logic [1:0][2:0] buffer_bw;
  logic            write_buffer;
  logic [1:0][1:0] release_buffer;

  logic [1:0]            read_req;
  logic [1:0]            read_buffer;
  logic [1:0][1:0]       read_bank;
  logic [1:0][7:0]       read_addr;
  logic [1:0][1:0][3:0][127:0] rdata;
  logic [1:0]            ifft_valid;
  logic [1:0]            ifft_ready;
  logic [1:0][127:0]     ifft_data;
  logic [1:0]            ifft_last;

  bist_bus_t engine_bus;
  bist_bus_t bist_bus;
  logic      bist_busy;
  logic      bist_mode_stage;
  logic      bist_start_stage;

  // input register, cycle 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= bc_data[BC_VALID];
    end
  end

  always_ff @(posedge clk) begin
    bc_word <= {bc_data[BC_BITS-1:BC_VALID+1], bc_data[BC_VALID-1:0]};
  end

  // tone tracking and stage tags
  tyr_lane_control #(
    .LANES (LANES)
  ) u_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .control              ({bc_word[BC_BITS-2:BC_VALID], bc_valid}),
    .header_bw            (bc_word[2:0]),
    .current_bank         (current_bank),
    .load_all             (load_all),
    .swap                 (swap),
    .next_sub             (next_sub),
    .lane_stream          (lane_stream),
    .lane_bank            (lane_bank),
    .lane_valid           (lane_valid),
    .coef_valid           (coef_valid),
    .product_valid        (product_valid),
    .product_first_stream (product_first_stream),
    .write_group_done     (group_done),
    .write_first          (symbol_start),
    .write_last           (symbol_end),
    .write_base           (write_base),
    .write_in_band        (write_in_band),
    .bandwidth            (bandwidth)
  );

  // coefficients
  tyr_coef_store u_coef (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bist         (bist_bus),
    .bist_fail    (bist_fail[16]),
    .load_all     (load_all),
    .swap         (swap),
    .next_sub     (next_sub),
    .stream       (lane_stream),
    .current_bank (current_bank),
    .bank_coef    (bank_coef),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tyr_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .value         (bc_word[VALUE_BITS*l +: VALUE_BITS]),
      .word_valid    (bc_valid),
      .bank_coef     (bank_coef),
      .bank          (lane_bank[l]),
      .lane_valid    (lane_valid),
      .coef_valid    (coef_valid),
      .product_valid (product_valid),
      .first_stream  (product_first_stream),
      .tone          (tone[l])
    );
  end

  // grid writer and buffer state
  tyr_grid_writer #(
    .LANES (LANES)
  ) u_writer (
    .clk        (clk),
    .scan_en    (scan_en),
    .group_done (group_done),
    .base       (write_base),
    .in_band    (write_in_band),
    .tone       (tone),
    .write_req  (write_req),
    .write_addr (write_addr),
    .write_data (write_data)
  );

  tyr_grid_state u_state (
    .clk            (clk),
    .rst_n          (rst_n),
    .symbol_start   (symbol_start),
    .symbol_end     (symbol_end),
    .bandwidth      (bandwidth),
    .release_buffer (release_buffer),
    .full           (full),
    .buffer_bw      (buffer_bw),
    .write_buffer   (write_buffer),
    .credit         (bc_credit)
  );

  // grid macros
  for (genvar c = 0; c < 2; c++) begin : g_chain
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      for (genvar j = 0; j < 4; j++) begin : g_bank
        tyr_grid_macro u_grid (
          .clk         (clk),
          .rst_n       (rst_n),
          .scan_en     (scan_en),
          .bist        (bist_bus),
          .port_enable (group_done || full[c][b]),
          .write_req   (write_req[j] && write_buffer == 1'(b)),
          .write_addr  (write_addr[j]),
          .write_data  (write_data[c][j]),
          .read_req    (read_req[c] && read_buffer[c] == 1'(b) && read_bank[c] == 2'(j)),
          .read_addr   (read_addr[c]),
          .rdata       (rdata[c][b][j]),
          .bist_fail   (bist_fail[8*c+4*b+j])
        );
      end
    end

    tyr_grid_reader u_reader (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .full           (full[c]),
      .buffer_bw      (buffer_bw),
      .read_req       (read_req[c]),
      .read_buffer    (read_buffer[c]),
      .read_bank      (read_bank[c]),
      .read_addr      (read_addr[c]),
      .rdata          (rdata[c]),
      .ifft_valid     (ifft_valid[c]),
      .ifft_ready     (ifft_ready[c]),
      .ifft_data      (ifft_data[c]),
      .ifft_last      (ifft_last[c]),
      .release_buffer (release_buffer[c])
    );
  end

  assign ifft_ready = {ifft1_ready, ifft0_ready};
  assign ifft0_valid = ifft_valid[0];
  assign ifft0_data = ifft_data[0];
  assign ifft0_last = ifft_last[0];
  assign ifft1_valid = ifft_valid[1];
  assign ifft1_data = ifft_data[1];
  assign ifft1_last = ifft_last[1];

  // bist controls at the pins
  // the mode selects the inputs of every macro, so it is registered here and
  // its fan-out gets a whole cycle. the start takes the same stage, so that
  // it still follows the mode by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_stage <= 1'b0;
      bist_start_stage <= 1'b0;
    end else begin
      bist_mode_stage <= bist_mode;
      bist_start_stage <= bist_start;
    end
  end

  // memory bist
  tyr_bist_engine #(
    .DEPTH (256)
  ) u_bist (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (bist_start_stage),
    .bus     (engine_bus),
    .busy    (bist_busy),
    .done    (bist_done)
  );

  always_comb begin
    bist_bus = engine_bus;
    bist_bus.mode = bist_mode_stage;
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
