`timescale 1ps/100fs

module reset_x_top_tb;

  logic clk = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic dec_restart_ack = 1'b0;
  logic checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  wire fe_chan_ready;
  wire fe_smp_ready;
  wire dec_apriori_ready;
  wire dec_llr_valid;
  wire dec_llr_last;
  wire dec_restart;
  wire pwr_south_idle;
  wire [63:0] dec_llr_data;
  wire [35:0] scan_out;

  always #471.5 clk = ~clk;
  always #508.5 clk_fe = ~clk_fe;

  det_top dut (
    .clk               (clk),
    .clk_fe            (clk_fe),
    .rst_n             (rst_n),
    .rst_fe_n          (rst_fe_n),
    .fe_chan_valid     (1'b0),
    .fe_chan_ready     (fe_chan_ready),
    .fe_chan_data      ({256{1'bx}}),
    .fe_smp_valid      (1'b0),
    .fe_smp_ready      (fe_smp_ready),
    .fe_smp_data       ({128{1'bx}}),
    .fe_smp_cfg        (1'bx),
    .dec_apriori_valid (1'b0),
    .dec_apriori_ready (dec_apriori_ready),
    .dec_apriori_data  ({64{1'bx}}),
    .dec_llr_valid     (dec_llr_valid),
    .dec_llr_ready     (1'b1),
    .dec_llr_data      (dec_llr_data),
    .dec_llr_last      (dec_llr_last),
    .dec_restart       (dec_restart),
    .dec_restart_ack   (dec_restart_ack),
    .pwr_south_req     (1'b0),
    .pwr_south_iso     (1'b0),
    .pwr_south_rst_n   (rst_n),
    .pwr_south_idle    (pwr_south_idle),
    .scan_en           (1'b0),
    .scan_in           ({36{1'bx}}),
    .scan_out          (scan_out)
  );

  // DECODER SIDE OF THE RESTART HANDSHAKE
  always @(posedge clk)
    dec_restart_ack <= dec_restart;

  // CONTROL OUTPUTS
  task automatic sample(input string edge_name);
    logic [6:0] control;
    control = {fe_chan_ready, fe_smp_ready, dec_apriori_ready, dec_llr_valid, dec_llr_last, dec_restart,
               pwr_south_idle};
    samples++;
    if (^control === 1'bx) begin
      if (unknown < 10)
        $display("RESETX unknown at %0t ps (%s): fe_chan_ready %b fe_smp_ready %b dec_apriori_ready %b dec_llr_valid %b dec_llr_last %b dec_restart %b pwr_south_idle %b",
                 $time, edge_name, fe_chan_ready, fe_smp_ready, dec_apriori_ready, dec_llr_valid, dec_llr_last,
                 dec_restart, pwr_south_idle);
      unknown++;
    end
  endtask

  always @(negedge clk)
    if (checking)
      sample("clk");

  always @(negedge clk_fe)
    if (checking)
      sample("clk_fe");

  // SEQUENCE
  // Power-on reset of both pins, then each pin alone, with both clocks running throughout
  initial begin
    repeat (20) @(posedge clk_fe);
    checking = 1'b1;
    repeat (10) @(posedge clk_fe);
    rst_n = 1'b1;
    rst_fe_n = 1'b1;
    repeat (300) @(posedge clk);
    rst_fe_n = 1'b0;
    repeat (20) @(posedge clk_fe);
    rst_fe_n = 1'b1;
    repeat (300) @(posedge clk);
    rst_n = 1'b0;
    repeat (20) @(posedge clk_fe);
    rst_n = 1'b1;
    repeat (300) @(posedge clk);
    if (unknown == 0 && samples > 0)
      $display("RESETX PASS %0d samples of the control outputs, none unknown", samples);
    else
      $display("RESETX FAIL %0d of %0d samples of the control outputs unknown", unknown, samples);
    $finish;
  end

endmodule
