// Synthesis view of det_clamp on one kit gate, so that the switched input meets no other logic.
module det_clamp #(
  parameter CLAMP_VALUE = 1'b0
) (
  input  d,
  input  clamp,
  output q
);

  generate
    if (CLAMP_VALUE) begin : g_high
      OR2x2_ASAP7_75t_R u_gate (
        .A (d),
        .B (clamp),
        .Y (q)
      );
    end else begin : g_low
      wire clamp_n;

      // The inverter is on the enable, which stays powered, never on the switched input
      INVx1_ASAP7_75t_R u_enable (
        .A (clamp),
        .Y (clamp_n)
      );

      AND2x2_ASAP7_75t_R u_gate (
        .A (d),
        .B (clamp_n),
        .Y (q)
      );
    end
  endgenerate

endmodule
