`timescale 1ns/1ps

module scan_top_tb;

  logic clk = 1'b0;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // Both shift clocks in phase
  always #5 clk = ~clk;

  det_top dut (
    .clk               (clk),
    .clk_fe            (clk),
    .rst_n             (1'b1),
    .rst_fe_n          (1'b1),
    .fe_chan_valid     (1'b0),
    .fe_chan_ready     (),
    .fe_chan_data      (256'h0),
    .fe_smp_valid      (1'b0),
    .fe_smp_ready      (),
    .fe_smp_data       (128'h0),
    .fe_smp_cfg        (1'b0),
    .dec_apriori_valid (1'b0),
    .dec_apriori_ready (),
    .dec_apriori_data  (64'h0),
    .dec_llr_valid     (),
    .dec_llr_ready     (1'b0),
    .dec_llr_data      (),
    .dec_llr_last      (),
    .dec_restart       (),
    .dec_restart_ack   (1'b0),
    .pwr_south_req     (1'b0),
    .pwr_south_iso     (1'b0),
    .pwr_south_rst_n   (1'b1),
    .pwr_south_idle    (),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  scan_checker #(.WIDTH(36)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
