// LLR output port with its skid entry, and the count of chunks that closes a pass.
module det_llr_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_open,
  input  logic        pass_start,
  input  logic [11:0] tones,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [64:0] in_data,         // {last, word}
  output logic        dec_llr_valid,
  input  logic        dec_llr_ready,
  output logic [63:0] dec_llr_data,
  output logic        dec_llr_last,
  output logic        pass_done
);

  // SKID BUFFER
  // dec_llr_ready reaches only the valid flops and the enable of the output word, so its path
  // inside the block stays a few gates long.
  logic        open;
  logic        skid_valid;
  logic [64:0] skid_data;
  logic        advance;
  logic        accept;
  logic        out_load;
  logic        skid_clk;

  assign in_ready = open & ~skid_valid;
  assign accept = in_valid & in_ready;
  assign advance = ~dec_llr_valid | dec_llr_ready;
  assign out_load = advance & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      skid_valid <= 1'b0;
      dec_llr_valid <= 1'b0;
    end else begin
      open <= dec_open;
      if (advance)
        dec_llr_valid <= dec_open & (skid_valid | accept);
      else
        dec_llr_valid <= dec_open;
      skid_valid <= dec_open & ~advance & (skid_valid | accept);
    end
  end

  det_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // The output word takes a plain enable rather than a clock gate. The gate is clocked ahead of the
  // port registers, and dec_llr_ready missed its enable by 85 ps after the clock tree.
  always_ff @(posedge clk) begin
    if (!rst_n)
      dec_llr_last <= 1'b0;
    else if (out_load)
      dec_llr_last <= skid_valid ? skid_data[64] : in_data[64];
  end

  always_ff @(posedge clk) begin
    if (out_load)
      dec_llr_data <= skid_valid ? skid_data[63:0] : in_data[63:0];
  end

  // CHUNK COUNT
  logic       chunk_out;
  logic [7:0] chunks_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_out <= 1'b0;
      chunks_left <= '0;
      pass_done <= 1'b0;
    end else begin
      chunk_out <= dec_llr_valid & dec_llr_ready & dec_llr_last;
      pass_done <= chunk_out & chunks_left == 8'd1;
      if (pass_start)
        chunks_left <= 8'(({1'b0, tones} + 13'd15) >> 4);
      else if (chunk_out)
        chunks_left <= chunks_left - 1'b1;
    end
  end

endmodule
