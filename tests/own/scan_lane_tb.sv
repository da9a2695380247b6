`timescale 1ns/1ps

module scan_lane_tb;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #5 clk = ~clk;

  det_lane dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .wk_valid  (1'b0),
    .wk_type   (2'b00),
    .wk_data   (32'h0),
    .wk_ready  (),
    .sf_valid  (1'b0),
    .sf_data   (32'h0),
    .sf_ready  (),
    .llr_valid (),
    .llr_ready (1'b0),
    .llr_data  (),
    .llr_last  (),
    .idle      (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_checker #(.WIDTH(4)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
