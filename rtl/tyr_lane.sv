module tyr_lane (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [21:0]      value,
  input  logic             word_valid,
  input  logic [1:0][39:0] bank_coef,
  input  logic             bank,
  input  logic             lane_valid,
  input  logic             coef_valid,
  input  logic             product_valid,
  input  logic             first_stream,
  output logic [1:0][31:0] tone
);

  // radix-4 booth digit: {negative, two, one}
  typedef logic [4:0][2:0] digits_t;

  localparam logic signed [23:0] ROUND = 24'sd128;

  // rows hold {~sign, low bits}, so each product owes 2^11 per row; this pays it for ten rows
  localparam logic [23:0] ROW_OFFSET = 24'(-2 * (2 ** 11 + 2 ** 13 + 2 ** 15 + 2 ** 17 + 2 ** 19));

  function automatic digits_t booth(input logic [9:0] coef);
    logic [10:0] bits;
    bits = {coef, 1'b0};
    for (int k = 0; k < 5; k++) begin
      booth[k][2] = bits[2*k+2];
      booth[k][1] = bits[2*k +: 3] == 3'b100 || bits[2*k +: 3] == 3'b011;
      booth[k][0] = bits[2*k+1] ^ bits[2*k];
    end
  endfunction

  function automatic digits_t negate(input digits_t digits);
    negate = digits;
    for (int k = 0; k < 5; k++) begin
      negate[k][2] = !digits[k][2];
    end
  endfunction

  function automatic logic [47:0] add3(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // va x da + vb x db in carry-save form, exact modulo 2^24
  function automatic logic [47:0] product_sum(input logic [10:0] va, input digits_t da,
                                              input logic [10:0] vb, input digits_t db);
    logic [12:0][23:0] rows;
    logic [8:0][23:0]  level1;
    logic [5:0][23:0]  level2;
    logic [3:0][23:0]  level3;
    logic [2:0][23:0]  level4;
    logic [11:0]       wide_a;
    logic [11:0]       wide_b;
    logic [11:0]       part;

    wide_a = {va[10], va};
    wide_b = {vb[10], vb};
    rows = '0;
    for (int k = 0; k < 5; k++) begin
      part = da[k][0] ? wide_a : da[k][1] ? wide_a << 1 : '0;
      part = part ^ {12{da[k][2]}};
      rows[k] = 24'({!part[11], part[10:0]}) << (2 * k);
      rows[10][2*k] = da[k][2];
      part = db[k][0] ? wide_b : db[k][1] ? wide_b << 1 : '0;
      part = part ^ {12{db[k][2]}};
      rows[5+k] = 24'({!part[11], part[10:0]}) << (2 * k);
      rows[11][2*k] = db[k][2];
    end
    rows[12] = ROW_OFFSET;

    level1[1:0] = add3(rows[0], rows[1], rows[2]);
    level1[3:2] = add3(rows[3], rows[4], rows[5]);
    level1[5:4] = add3(rows[6], rows[7], rows[8]);
    level1[7:6] = add3(rows[9], rows[10], rows[11]);
    level1[8] = rows[12];
    level2[1:0] = add3(level1[0], level1[1], level1[2]);
    level2[3:2] = add3(level1[3], level1[4], level1[5]);
    level2[5:4] = add3(level1[6], level1[7], level1[8]);
    level3[1:0] = add3(level2[0], level2[1], level2[2]);
    level3[3:2] = add3(level2[3], level2[4], level2[5]);
    level4[1:0] = add3(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return add3(level4[0], level4[1], level4[2]);
  endfunction

  logic [21:0] value_lane;
  logic [21:0] value_coef;
  logic [39:0] coef;
  logic        value_clk;
  logic        coef_clk;

  // each stage loads only with a word in the stage before it, so the lanes
  // stop between NDPs

  // lane register, cycle 3
  tyr_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_lane <= value;
  end

  // coefficient of this lane's subchannel, booth coded
  assign coef = bank ? bank_coef[1] : bank_coef[0];

  tyr_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    value_coef <= value_lane;
  end

  // complex multiply in carry-save form, then accumulate over streams
  for (genvar c = 0; c < 2; c++) begin : g_chain
    digits_t            digits_real;
    digits_t            digits_imag;
    logic [47:0]        real_part;
    logic [47:0]        imag_part;
    logic signed [23:0] real_base;
    logic signed [23:0] imag_base;
    logic signed [23:0] real_sum;
    logic signed [23:0] imag_sum;
    logic               digits_clk;
    logic               real_clk;
    logic               imag_clk;
    logic               sum_clk;

    tyr_clock_gate u_digits_gate (
      .clk         (clk),
      .enable      (lane_valid),
      .test_enable (scan_en),
      .gated_clk   (digits_clk)
    );

    always_ff @(posedge digits_clk) begin
      digits_real <= booth(coef[20*c +: 10]);
      digits_imag <= booth(coef[20*c+10 +: 10]);
    end

    tyr_clock_gate u_real_gate (
      .clk         (clk),
      .enable      (coef_valid),
      .test_enable (scan_en),
      .gated_clk   (real_clk)
    );

    tyr_clock_gate u_imag_gate (
      .clk         (clk),
      .enable      (coef_valid),
      .test_enable (scan_en),
      .gated_clk   (imag_clk)
    );

    always_ff @(posedge real_clk) begin
      real_part <= product_sum(value_coef[10:0], digits_real, value_coef[21:11], negate(digits_imag));
    end

    always_ff @(posedge imag_clk) begin
      imag_part <= product_sum(value_coef[10:0], digits_imag, value_coef[21:11], digits_real);
    end

    // the rounding constant seeds the first stream
    assign real_base = first_stream ? ROUND : real_sum;
    assign imag_base = first_stream ? ROUND : imag_sum;

    tyr_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (product_valid),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      real_sum <= real_base + $signed(real_part[47:24]) + $signed(real_part[23:0]);
      imag_sum <= imag_base + $signed(imag_part[47:24]) + $signed(imag_part[23:0]);
    end

    // eight products stay within 2^23 - 129, so the top 16 bits never need saturation
    assign tone[c] = {imag_sum[23:8], real_sum[23:8]};
  end

endmodule
