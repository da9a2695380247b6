// Configuration word decode and the open pass.
module det_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic         head_cfg,
  input  logic [55:0]  head_data,
  output logic         head_take,       // configuration word consumed
  input  logic         head_moved,      // the head word was consumed this cycle
  input  logic         pass_done,       // last LLR word of the pass left the port
  input  logic         south_busy,      // N = 8 may not open now
  output logic         pass_start,
  output logic         pass_open,
  output logic [11:0]  tones,
  output logic [3:0]   symbols,
  output logic         pass_two,
  output logic         lanes8,
  output logic [1:0]   mod0,
  output logic [1:0]   mod1,
  output logic [7:0]   scale0,
  output logic [7:0]   scale1,
  output logic [15:0]  n0
);

  // FIELDS OF THE HEAD WORD
  logic [11:0] word_tones;
  logic [3:0]  word_symbols;
  logic        word_pass_two;
  logic        word_lanes8;

  assign word_tones = head_data[11:0];
  assign word_symbols = head_data[15:12];
  assign word_pass_two = head_data[16];
  assign word_lanes8 = head_data[17];

  // residue modulo 3 from base-4 digits, since 4 is 1 modulo 3
  function automatic logic [1:0] modulo3(input logic [11:0] value);
    logic [4:0] digit_sum;
    digit_sum = '0;
    for (int i = 0; i < 6; i++)
      digit_sum = digit_sum + 5'(value[2*i +: 2]);
    return 2'(digit_sum % 3);
  endfunction

  // The range check is registered, so a new head word is judged one cycle after it arrives.
  logic bad;
  logic checked;
  logic wants_eight;
  logic accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad <= 1'b0;
      checked <= 1'b0;
    end else begin
      bad <= word_tones == 12'd0
           | word_tones[1:0] != 2'd0
           | modulo3(word_tones) != 2'd0
           | word_tones > 12'd3276
           | word_symbols == 4'd0
           | word_symbols > 4'd14;
      checked <= head_valid & ~head_moved;
    end
  end

  assign wants_eight = word_pass_two ? lanes8 : word_lanes8;
  assign accept = checked & head_cfg & ~bad & ~pass_open & ~(wants_eight & south_busy);
  assign head_take = checked & head_cfg & (bad | accept);

  // PASS STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_open <= 1'b0;
      lanes8 <= 1'b0;
    end else begin
      pass_start <= accept;
      if (accept)
        pass_open <= 1'b1;
      else if (pass_done)
        pass_open <= 1'b0;
      if (accept && !word_pass_two)
        lanes8 <= word_lanes8;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tones <= word_tones;
      symbols <= word_symbols;
      pass_two <= word_pass_two;
      mod0 <= head_data[19:18];
      mod1 <= head_data[21:20];
      scale0 <= head_data[31:24];
      scale1 <= head_data[39:32];
      n0 <= head_data[55:40];
    end
  end

endmodule
