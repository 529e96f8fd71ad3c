module tyr_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // test mode blocks the asynchronous clear so that both flops stay in the chains
  assign clear_n = arst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // the choice between the synchronized and the raw reset is written as two
  // kept terms, each forced to 1 by test_mode or by its complement, so that a
  // constant test_mode leaves only one of them live. a plain choice was built
  // with a consensus term (arst_n | stage2) through which a timer, with
  // test_mode held low, still sees arst_n reach every register that the
  // reset clears.
  (* keep *) logic test_term_n;
  (* keep *) logic func_term_n;
  assign test_term_n = arst_n | ~test_mode;
  assign func_term_n = stage2 | test_mode;
  assign rst_n = test_term_n & func_term_n;

endmodule
