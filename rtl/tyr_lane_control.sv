module tyr_lane_control #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           control,
  input  logic [2:0]           header_bw,
  input  logic                 current_bank,
  output logic                 load_all,
  output logic                 swap,
  output logic [3:0]           next_sub,
  output logic [2:0]           lane_stream,
  output logic [LANES-1:0]     lane_bank,
  output logic                 lane_valid,
  output logic                 coef_valid,
  output logic                 product_valid,
  output logic                 product_first_stream,
  output logic                 write_group_done,
  output logic                 write_first,
  output logic                 write_last,
  output logic [11:0]          write_base,
  output logic [LANES-1:0]     write_in_band,
  output logic [2:0]           bandwidth
);

  // stage 3 to 6 tags, each with a valid of its own
  typedef struct packed {
    logic             first;
    logic             last;
    logic             first_stream;
    logic             last_stream;
    logic [2:0]       stream;
    logic [11:0]      base;
    logic [LANES-1:0] in_band;
  } tag_t;

  logic       word_valid;
  logic       header;
  logic       data_word;
  logic [3:0] sub_mask;
  logic [3:0] cur_sub;
  logic [11:0] group_base;
  logic [11:0] word_base;
  logic [3:0]  word_sub;
  logic [4:0]  sub_count;

  tag_t                  tag_next;
  logic [LANES-1:0]      use_next;
  logic                  bank_next;
  tag_t                  tag_lane;
  tag_t                  tag_coef;
  tag_t                  tag_product;
  tag_t                  tag_sum;
  logic                  sum_valid;

  logic header_clk;
  logic sub_clk;
  logic word_clk;
  logic coef_clk;
  logic product_clk;
  logic sum_clk;

  assign word_valid = control[0];
  assign header = word_valid && control[1];
  assign data_word = word_valid && !control[1];

  // header fields. a gate over registers with a synchronous reset is also
  // open while rst_n is low.
  tyr_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      bandwidth <= '0;
      sub_mask <= '0;
    end else begin
      bandwidth <= header_bw;
      sub_mask <= 4'((5'd1 << header_bw) - 5'd1);
    end
  end

  // tone position of the word
  assign word_base = control[2] ? '0 : group_base;
  assign word_sub = word_base[11:8];
  assign sub_count = 5'd1 << bandwidth;

  // next subchannel words become current. a data word without a swap has
  // word_sub equal to cur_sub, so every data word may load it.
  tyr_clock_gate u_sub_gate (
    .clk         (clk),
    .enable      (word_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sub_clk)
  );

  always_ff @(posedge sub_clk) begin
    if (!rst_n || header) begin
      cur_sub <= '0;
    end else begin
      cur_sub <= word_sub;
    end
  end

  assign load_all = header;
  assign swap = data_word && word_sub != cur_sub;

  always_comb begin
    if (header) begin
      next_sub = 4'((5'd1 << header_bw) - 5'd1) & 4'd1;
    end else begin
      next_sub = (word_sub + 1'b1) & sub_mask;
    end
  end

  // per lane subchannel and band
  always_comb begin
    tag_next.first = control[2];
    tag_next.last = control[3];
    tag_next.first_stream = control[6:4] == '0;
    tag_next.last_stream = control[7];
    tag_next.stream = control[6:4];
    tag_next.base = word_base;
    for (int l = 0; l < LANES; l++) begin
      use_next[l] = 9'(word_base[7:0]) + 9'(l) >= 9'd256;
      tag_next.in_band[l] = 5'((13'(word_base) + 13'(l)) >> 8) < sub_count;
    end
  end

  // the coefficient bank that is current once this word's swap is taken
  assign bank_next = current_bank ^ swap;

  // tag pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      coef_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      lane_valid <= data_word;
      coef_valid <= lane_valid;
      product_valid <= coef_valid;
      sum_valid <= product_valid;
    end
  end

  // word position and the lane tags, which load only with a data word
  tyr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (data_word || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      group_base <= '0;
    end else begin
      group_base <= control[7] ? word_base + 12'(LANES) : word_base;
    end
  end

  always_ff @(posedge word_clk) begin
    tag_lane <= tag_next;
    for (int l = 0; l < LANES; l++) begin
      lane_bank[l] <= use_next[l] ^ bank_next;
    end
  end

  // later tags follow their valid
  tyr_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    tag_coef <= tag_lane;
  end

  tyr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (coef_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    tag_product <= tag_coef;
  end

  tyr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    tag_sum <= tag_product;
  end

  assign lane_stream = tag_lane.stream;
  assign product_first_stream = tag_product.first_stream;
  assign write_group_done = sum_valid && tag_sum.last_stream;
  assign write_first = sum_valid && tag_sum.first;
  assign write_last = sum_valid && tag_sum.last;
  assign write_base = tag_sum.base;
  assign write_in_band = tag_sum.in_band;

endmodule
