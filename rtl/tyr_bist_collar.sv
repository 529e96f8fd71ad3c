module tyr_bist_collar #(
  parameter int WIDTH = 128,
  parameter int ABITS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  tyr_pkg::bist_bus_t bist,
  input  logic               f_ce,
  input  logic               f_we,
  input  logic [ABITS-1:0]   f_addr,
  input  logic [WIDTH-1:0]   f_wdata,
  output logic [WIDTH-1:0]   f_rdata,
  output logic               m_ce,
  output logic               m_we,
  output logic [ABITS-1:0]   m_addr,
  output logic [WIDTH-1:0]   m_wdata,
  input  logic [WIDTH-1:0]   m_rdata,
  output logic               fail
);

  logic access_in_range;
  logic check_in_range;
  logic mode_before;
  logic mismatch;
  logic status_clk;

  // a shallower macro takes only the low part of the engine's address range
  if (ABITS < 8) begin : g_shallow
    assign access_in_range = bist.addr[7:ABITS] == '0;
    assign check_in_range = bist.check_addr[7:ABITS] == '0;
  end else begin : g_full
    assign access_in_range = 1'b1;
    assign check_in_range = 1'b1;
  end

  // input multiplexer
  assign m_ce = bist.mode ? bist.ce && access_in_range : f_ce;
  assign m_we = bist.mode ? bist.we : f_we;
  assign m_addr = bist.mode ? bist.addr[ABITS-1:0] : f_addr;
  assign m_wdata = bist.mode ? bist.wdata[WIDTH-1:0] : f_wdata;
  assign f_rdata = m_rdata;

  assign mismatch = m_rdata != bist.expected[WIDTH-1:0];

  // the fail flag clears when bist.mode rises, so a new run starts clean.
  // both flags hold while the mode is low and was low.
  tyr_clock_gate u_gate (
    .clk         (clk),
    .enable      (bist.mode || mode_before || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      mode_before <= 1'b0;
      fail <= 1'b0;
    end else begin
      mode_before <= bist.mode;
      if (bist.mode && !mode_before) begin
        fail <= 1'b0;
      end else if (bist.mode && bist.check && check_in_range && mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
