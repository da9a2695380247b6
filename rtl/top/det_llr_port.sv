// LLR output port with its two entries, and the count of chunks that closes a pass.
module det_llr_port (
  input  logic        clk,
  input  logic        rst_n,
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
  // dec_llr_ready feeds only ready_seen and its copies, because the pin leaves 330 ps inside the block and reached
  // the 65 output word registers at -60.3 ps. Both entries are loaded at each edge for the cycle after
  // it: stay with the word shown, which is shown again if it was not taken, and step with the word
  // after it, shown if it was. With no word shown, both take the first word, and ahead stays low
  // until step holds the word after stay. The outputs choose between the entries by the copies.
  logic        open;
  logic        ready_seen;
  logic        stay_valid;
  logic [64:0] stay_data;
  logic        step_valid;
  logic [64:0] step_data;
  logic        ahead;
  logic        room;
  logic        accept;

  assign room = ready_seen | ~ahead;
  assign in_ready = open & room;
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk)
    ready_seen <= dec_llr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      stay_valid <= 1'b0;
      step_valid <= 1'b0;
      ahead <= 1'b0;
    end else begin
      open <= dec_open;
      stay_valid <= dec_open & (dec_llr_valid | accept);
      if (room) begin
        step_valid <= dec_open & accept;
        ahead <= dec_open & dec_llr_valid & accept;
      end else begin
        step_valid <= dec_open;
        ahead <= dec_open;
      end
    end
  end

  // OUTPUT WORDS
  // The last bits are reset so that dec_llr_last is never unknown.
  always_ff @(posedge clk) begin
    if (!rst_n)
      stay_data[64] <= 1'b0;
    else if (dec_llr_valid | in_valid)
      stay_data[64] <= dec_llr_valid ? dec_llr_last : in_data[64];
  end

  always_ff @(posedge clk) begin
    if (dec_llr_valid | in_valid)
      stay_data[63:0] <= dec_llr_valid ? dec_llr_data : in_data[63:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_data[64] <= 1'b0;
    else if (room & in_valid)
      step_data[64] <= in_data[64];
  end

  always_ff @(posedge clk) begin
    if (room & in_valid)
      step_data[63:0] <= in_data[63:0];
  end

  // Each byte of the word and the valid and last pair take their select from a copy of ready_seen, kept
  // apart in synthesis. With one flop for all 66 selects, the outputs missed their budget by 17.1 ps.
  logic [8:0] show_step;

  for (genvar c = 0; c < 9; c++) begin : g_select
    logic select;

    (* keep *)
    always_ff @(posedge clk) begin
      select <= dec_llr_ready;
    end

    assign show_step[c] = select;
  end

  assign dec_llr_valid = show_step[8] ? step_valid : stay_valid;
  assign dec_llr_last = show_step[8] ? step_data[64] : stay_data[64];

  for (genvar c = 0; c < 8; c++) begin : g_byte
    assign dec_llr_data[8*c +: 8] = show_step[c] ? step_data[8*c +: 8] : stay_data[8*c +: 8];
  end

  // CHUNK COUNT
  // A last word shown in the cycle before has left when ready_seen is high.
  logic       shown_last;
  logic       chunk_out;
  logic [7:0] chunks_left;

  assign chunk_out = ready_seen & shown_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown_last <= 1'b0;
      chunks_left <= '0;
      pass_done <= 1'b0;
    end else begin
      shown_last <= dec_llr_valid & dec_llr_last;
      pass_done <= chunk_out & chunks_left == 8'd1;
      if (pass_start)
        chunks_left <= 8'(({1'b0, tones} + 13'd15) >> 4);
      else if (chunk_out)
        chunks_left <= chunks_left - 1'b1;
    end
  end

endmodule
