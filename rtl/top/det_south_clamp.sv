// Clamps on every output of one south-row lane, idle held high and the rest low.
module det_south_clamp (
  input  logic        iso,
  input  logic        wk_ready,
  input  logic        sf_ready,
  input  logic        llr_valid,
  input  logic [63:0] llr_data,
  input  logic        llr_last,
  input  logic        idle,
  input  logic [3:0]  scan_out,
  output logic        wk_ready_clamped,
  output logic        sf_ready_clamped,
  output logic        llr_valid_clamped,
  output logic [63:0] llr_data_clamped,
  output logic        llr_last_clamped,
  output logic        idle_clamped,
  output logic [3:0]  scan_out_clamped
);

  logic [71:0] low_in;
  logic [71:0] low_out;

  assign low_in = {scan_out, llr_last, llr_data, llr_valid, sf_ready, wk_ready};
  assign {scan_out_clamped, llr_last_clamped, llr_data_clamped, llr_valid_clamped,
          sf_ready_clamped, wk_ready_clamped} = low_out;

  for (genvar i = 0; i < 72; i++) begin : g_low
    det_clamp #(
      .CLAMP_VALUE (1'b0)
    ) u_clamp (
      .d     (low_in[i]),
      .clamp (iso),
      .q     (low_out[i])
    );
  end

  det_clamp #(
    .CLAMP_VALUE (1'b1)
  ) u_clamp_idle (
    .d     (idle),
    .clamp (iso),
    .q     (idle_clamped)
  );

endmodule
