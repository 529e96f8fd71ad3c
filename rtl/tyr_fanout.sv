module tyr_fanout
  import tyr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [BC_BITS-1:0]   bc_data,
  // slices of one bank run on separate gated clocks
  // verilator lint_off MULTIDRIVEN
  output logic [BC_BITS-1:0]   arm_a_bc_data,
  output logic [BC_BITS-1:0]   arm_b_bc_data,
  // verilator lint_on MULTIDRIVEN
  output logic                 arm_a_rst_n,
  output logic                 arm_b_rst_n,

  input  logic                 coef_req,
  input  logic [1:0]           coef_part,
  input  logic                 coef_write,
  input  logic [7:0]           coef_addr,
  input  logic [19:0]          coef_wdata,
  output logic                 coef_done,
  output logic [19:0]          coef_rdata,
  output logic [3:0]           part_cfg_valid,
  output logic                 arm_a_cfg_write,
  output logic [7:0]           arm_a_cfg_addr,
  output logic [19:0]          arm_a_cfg_wdata,
  output logic                 arm_b_cfg_write,
  output logic [7:0]           arm_b_cfg_addr,
  output logic [19:0]          arm_b_cfg_wdata,
  input  logic [3:0]           part_cfg_done,
  input  logic [3:0][19:0]     part_cfg_rdata,

  input  logic [3:0]           part_credit,
  output logic [3:0]           credit,

  input  logic                 bist_mode,
  input  logic                 bist_start,
  output logic                 arm_a_bist_mode,
  output logic                 arm_a_bist_start,
  output logic                 arm_b_bist_mode,
  output logic                 arm_b_bist_start,
  input  logic [3:0]           part_bist_done,
  input  logic [3:0][16:0]     part_bist_fail,
  output logic [3:0]           bist_done,
  output logic [3:0][16:0]     bist_fail
);

  localparam int WORD_GROUPS = (BC_VALID + 63) / 64;
  localparam int WORD_TOP = 64 * (WORD_GROUPS - 1);

  logic                   reset_stage;
  logic [WORD_GROUPS-1:0] arm_a_clk;
  logic [WORD_GROUPS-1:0] arm_b_clk;
  logic                   arm_a_cfg_load;
  logic                   arm_b_cfg_load;
  logic                   arm_a_cfg_clk;
  logic                   arm_b_cfg_clk;

  // partition reset, delayed like the broadcast (builder output, then arm)
  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
    arm_a_rst_n <= reset_stage;
    arm_b_rst_n <= reset_stage;
  end

  // broadcast arms, cycle 1
  // Only a valid word is taken, and the rest of an idle word keeps the last one, so the
  // arms' long wires stay quiet between words. The partitions read no field but valid
  // while it is low.
  always_ff @(posedge clk) begin
    arm_a_bc_data[BC_VALID] <= bc_data[BC_VALID];
    arm_b_bc_data[BC_VALID] <= bc_data[BC_VALID];
  end

  for (genvar s = 0; s < WORD_GROUPS; s++) begin : g_word_gate
    tyr_clock_gate u_arm_a_gate (
      .clk         (clk),
      .enable      (bc_data[BC_VALID]),
      .test_enable (scan_en),
      .gated_clk   (arm_a_clk[s])
    );

    tyr_clock_gate u_arm_b_gate (
      .clk         (clk),
      .enable      (bc_data[BC_VALID]),
      .test_enable (scan_en),
      .gated_clk   (arm_b_clk[s])
    );
  end

  // the last slice takes the top lane bits and the control field
  for (genvar s = 0; s < WORD_GROUPS - 1; s++) begin : g_word
    always_ff @(posedge arm_a_clk[s]) begin
      arm_a_bc_data[64*s +: 64] <= bc_data[64*s +: 64];
    end

    always_ff @(posedge arm_b_clk[s]) begin
      arm_b_bc_data[64*s +: 64] <= bc_data[64*s +: 64];
    end
  end

  always_ff @(posedge arm_a_clk[WORD_GROUPS-1]) begin
    arm_a_bc_data[BC_VALID-1:WORD_TOP] <= bc_data[BC_VALID-1:WORD_TOP];
    arm_a_bc_data[BC_BITS-1:BC_HEADER] <= bc_data[BC_BITS-1:BC_HEADER];
  end

  always_ff @(posedge arm_b_clk[WORD_GROUPS-1]) begin
    arm_b_bc_data[BC_VALID-1:WORD_TOP] <= bc_data[BC_VALID-1:WORD_TOP];
    arm_b_bc_data[BC_BITS-1:BC_HEADER] <= bc_data[BC_BITS-1:BC_HEADER];
  end

  // configuration requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_cfg_valid <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        part_cfg_valid[p] <= coef_req && coef_part == 2'(p);
      end
    end
  end

  assign arm_a_cfg_load = coef_req && !coef_part[1];
  assign arm_b_cfg_load = coef_req && coef_part[1];

  tyr_clock_gate u_arm_a_cfg_gate (
    .clk         (clk),
    .enable      (arm_a_cfg_load),
    .test_enable (scan_en),
    .gated_clk   (arm_a_cfg_clk)
  );

  always_ff @(posedge arm_a_cfg_clk) begin
    arm_a_cfg_write <= coef_write;
    arm_a_cfg_addr <= coef_addr;
    arm_a_cfg_wdata <= coef_wdata;
  end

  tyr_clock_gate u_arm_b_cfg_gate (
    .clk         (clk),
    .enable      (arm_b_cfg_load),
    .test_enable (scan_en),
    .gated_clk   (arm_b_cfg_clk)
  );

  always_ff @(posedge arm_b_cfg_clk) begin
    arm_b_cfg_write <= coef_write;
    arm_b_cfg_addr <= coef_addr;
    arm_b_cfg_wdata <= coef_wdata;
  end

  // returns towards the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_done <= 1'b0;
      credit <= 4'd0;
      bist_done <= 4'd0;
      bist_fail <= '0;
    end else begin
      coef_done <= |part_cfg_done;
      credit <= part_credit;
      bist_done <= part_bist_done;
      bist_fail <= part_bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    coef_rdata <= '0;
    for (int p = 0; p < 4; p++) begin
      if (part_cfg_done[p]) begin
        coef_rdata <= part_cfg_rdata[p];
      end
    end
  end

  // bist controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_a_bist_mode <= 1'b0;
      arm_a_bist_start <= 1'b0;
      arm_b_bist_mode <= 1'b0;
      arm_b_bist_start <= 1'b0;
    end else begin
      arm_a_bist_mode <= bist_mode;
      arm_a_bist_start <= bist_start;
      arm_b_bist_mode <= bist_mode;
      arm_b_bist_start <= bist_start;
    end
  end

endmodule
