module tyr_revision #(
  parameter logic [7:0] VALUE = 8'd0
) (
  output logic [7:0] revision
);

  // each bit has a tie-high and a tie-low cell of its own, so that a change
  // of metal alone can set any revision
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign revision[i] = VALUE[i] ? high : low;
  end

endmodule
