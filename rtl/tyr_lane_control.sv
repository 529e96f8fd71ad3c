module tyr_lane_control #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0]           control,
  input  logic [2:0]           header_bw,
  output logic                 load_all,
  output logic                 swap,
  output logic [3:0]           next_sub,
  output logic [2:0]           lane_stream,
  output logic [LANES-1:0]     lane_use_next,
  output logic                 product_valid,
  output logic                 product_first_stream,
  output logic                 write_group_done,
  output logic                 write_first,
  output logic                 write_last,
  output logic [11:0]          write_base,
  output logic [LANES-1:0]     write_in_band,
  output logic [2:0]           bandwidth
);

  // stage 3 to 6 tags
  typedef struct packed {
    logic             valid;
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
  tag_t                  tag_lane;
  tag_t                  tag_coef;
  tag_t                  tag_product;
  tag_t                  tag_sum;

  assign word_valid = control[0];
  assign header = word_valid && control[1];
  assign data_word = word_valid && !control[1];

  // header fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bandwidth <= '0;
      sub_mask <= '0;
    end else if (header) begin
      bandwidth <= header_bw;
      sub_mask <= 4'((5'd1 << header_bw) - 5'd1);
    end
  end

  // tone position of the word
  assign word_base = control[2] ? '0 : group_base;
  assign word_sub = word_base[11:8];
  assign sub_count = 5'd1 << bandwidth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_base <= '0;
    end else if (data_word) begin
      group_base <= control[7] ? word_base + 12'(LANES) : word_base;
    end
  end

  // next subchannel words become current
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_sub <= '0;
    end else if (header) begin
      cur_sub <= '0;
    end else if (swap) begin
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
    tag_next.valid = data_word;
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

  // tag pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_lane.valid <= 1'b0;
      tag_coef.valid <= 1'b0;
      tag_product.valid <= 1'b0;
      tag_sum.valid <= 1'b0;
    end else begin
      tag_lane.valid <= tag_next.valid;
      tag_coef.valid <= tag_lane.valid;
      tag_product.valid <= tag_coef.valid;
      tag_sum.valid <= tag_product.valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_lane[$bits(tag_t)-2:0] <= tag_next[$bits(tag_t)-2:0];
    tag_coef[$bits(tag_t)-2:0] <= tag_lane[$bits(tag_t)-2:0];
    tag_product[$bits(tag_t)-2:0] <= tag_coef[$bits(tag_t)-2:0];
    tag_sum[$bits(tag_t)-2:0] <= tag_product[$bits(tag_t)-2:0];
    lane_use_next <= use_next;
  end

  assign lane_stream = tag_lane.stream;
  assign product_valid = tag_product.valid;
  assign product_first_stream = tag_product.first_stream;
  assign write_group_done = tag_sum.valid && tag_sum.last_stream;
  assign write_first = tag_sum.valid && tag_sum.first;
  assign write_last = tag_sum.valid && tag_sum.last;
  assign write_base = tag_sum.base;
  assign write_in_band = tag_sum.in_band;

endmodule
