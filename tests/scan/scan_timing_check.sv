`timescale 1ps/1ps

module scan_timing_check #(
  parameter real CORE_PERIOD = 709.0,
  parameter int MULTICYCLE = 14,
  parameter real SHIFT_PERIOD = 10000.0,
  parameter real SCAN_BUDGET = 4000.0
) (
  input logic clk,
  input logic scan_en,
  input logic strobe
);

  localparam real CAPTURE_SETTLE = MULTICYCLE * CORE_PERIOD - SCAN_BUDGET;
  localparam real SHIFT_SETTLE = SHIFT_PERIOD - SCAN_BUDGET;

  realtime settled = 0.0;
  realtime launch = 0.0;
  bit from_capture = 1'b0;

  int capture_strobes = 0;
  int shift_strobes = 0;
  realtime capture_margin = 1.0e12;
  realtime shift_margin = 1.0e12;

  // Each edge moves the time from which scan_out is settled as the
  // constraints time it: the multicycle less the scan budget after a capture
  // edge, one shift period less the budget after a shift edge. The lockup
  // latch at every chain end passes its value at the falling edge, so a
  // falling edge counts from the rising edge half a period before it. An
  // unknown scan_en counts as capture, the longer wait.
  function automatic void launch_edge(bit falling);
    bit capture = scan_en !== 1'b1;
    realtime settle = capture ? CAPTURE_SETTLE : SHIFT_SETTLE;
    realtime half = capture ? CORE_PERIOD / 2 : SHIFT_PERIOD / 2;
    realtime ready = $realtime + settle - (falling ? half : 0.0);
    if (ready > settled) begin
      settled = ready;
      launch = $realtime;
      from_capture = capture;
    end
  endfunction

  always @(posedge clk)
    launch_edge(1'b0);

  always @(negedge clk)
    launch_edge(1'b1);

  // strobes only in shift, and never before scan_out has settled
  always @(posedge strobe) begin
    realtime margin;
    margin = $realtime - settled;
    assert (scan_en === 1'b1)
      else $error("scan timing: strobe at %0t ps with scan_en %b, outside shift", $time, scan_en);
    if (from_capture) begin
      capture_strobes++;
      capture_margin = margin < capture_margin ? margin : capture_margin;
      assert (margin >= 0.0)
        else $error("scan timing: strobe at %0t ps comes %0.1f ps before scan_out settles from the capture edge at %0.1f ps (multicycle of %0d core periods less %0.0f ps)",
                    $time, -margin, launch, MULTICYCLE, SCAN_BUDGET);
    end else begin
      shift_strobes++;
      shift_margin = margin < shift_margin ? margin : shift_margin;
      assert (margin >= 0.0)
        else $error("scan timing: strobe at %0t ps comes %0.1f ps before scan_out settles from the shift edge at %0.1f ps (shift period less %0.0f ps)",
                    $time, -margin, launch, SCAN_BUDGET);
    end
  end

  function automatic void report();
    $display("scan timing: %0d strobes after a capture edge, least margin %0.1f ps; %0d after a shift edge, least margin %0.1f ps",
             capture_strobes, capture_margin, shift_strobes, shift_margin);
  endfunction

endmodule
