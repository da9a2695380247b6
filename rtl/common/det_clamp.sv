// Isolation gate that holds one output of a switched lane at a fixed level.
module det_clamp #(
  parameter logic CLAMP_VALUE = 1'b0
) (
  input  logic d,
  input  logic clamp,
  output logic q
);

  if (CLAMP_VALUE) begin : g_high
    assign q = d | clamp;
  end else begin : g_low
    assign q = d & ~clamp;
  end

endmodule
