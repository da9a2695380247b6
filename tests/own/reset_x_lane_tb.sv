`timescale 1ps/100fs

module reset_x_lane_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  wire wk_ready;
  wire sf_ready;
  wire llr_valid;
  wire llr_last;
  wire idle;
  wire [63:0] llr_data;
  wire [3:0] scan_out;

  always #471.5 clk = ~clk;

  det_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .wk_valid  (1'b0),
    .wk_type   (2'bxx),
    .wk_data   ({32{1'bx}}),
    .wk_ready  (wk_ready),
    .sf_valid  (1'b0),
    .sf_data   ({32{1'bx}}),
    .sf_ready  (sf_ready),
    .llr_valid (llr_valid),
    .llr_ready (1'b1),
    .llr_data  (llr_data),
    .llr_last  (llr_last),
    .idle      (idle),
    .scan_en   (1'b0),
    .scan_in   (4'bxxxx),
    .scan_out  (scan_out)
  );

  // CONTROL OUTPUTS
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if (^{wk_ready, sf_ready, llr_valid, llr_last, idle} === 1'bx) begin
        if (unknown < 10)
          $display("RESETX unknown at %0t ps: wk_ready %b sf_ready %b llr_valid %b llr_last %b idle %b", $time,
                   wk_ready, sf_ready, llr_valid, llr_last, idle);
        unknown++;
      end
    end
  end

  // SEQUENCE
  // The reset is synchronous, so outputs are judged from the third edge of the reset on
  initial begin
    repeat (3) @(posedge clk);
    checking = 1'b1;
    repeat (13) @(posedge clk);
    rst_n = 1'b1;
    repeat (300) @(posedge clk);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (300) @(posedge clk);
    if (unknown == 0 && samples > 0)
      $display("RESETX PASS %0d samples of the control outputs, none unknown", samples);
    else
      $display("RESETX FAIL %0d of %0d samples of the control outputs unknown", unknown, samples);
    $finish;
  end

endmodule
