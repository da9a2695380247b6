// Clock gate with a test enable, mapped to ICGx1 in synthesis.
module det_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk)
      enable_latched = enable | scan_en;
  end

  assign gated_clk = clk & enable_latched;

endmodule
