// Soft symbols and residual variances of both layers from one a-priori LLR word.
module det_soft_maker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_llr,
  input  logic [1:0]  in_mod,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_layer0,
  output logic [31:0] out_layer1
);

  // PIPELINE CONTROL
  // Every stage moves together, so in_ready follows out_ready in the same
  // cycle. A word takes two cycles, layer 0 then layer 1.
  logic       advance;
  logic       hold_valid;
  logic       hold_layer;
  logic       accept;
  logic [7:0] stage_valid;
  logic [7:0] stage_layer;

  assign advance = ~out_valid | out_ready;
  assign in_ready = advance & (~hold_valid | hold_layer);
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_layer <= 1'b0;
      stage_valid <= '0;
    end else if (advance) begin
      hold_valid <= accept | (hold_valid & ~hold_layer);
      hold_layer <= hold_valid & ~hold_layer;
      stage_valid <= {stage_valid[6:0], hold_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      stage_layer <= {stage_layer[6:0], hold_layer};
  end

  // INPUT
  logic [63:0] word;
  logic [1:0]  word_mod;

  always_ff @(posedge clk) begin
    if (accept) begin
      word <= in_llr;
      word_mod <= in_mod;
    end
  end

  // AXES
  // I and Q of the layer in turn
  logic [19:0] square [2];
  logic        negative [2];
  logic [10:0] mean [2];
  logic [26:0] mean_square [2];

  for (genvar a = 0; a < 2; a++) begin : g_axis
    logic [15:0] codes;

    for (genvar i = 0; i < 4; i++) begin : g_code
      assign codes[4*i +: 4] = hold_layer ? word[4 * (8 + 2 * i + a) +: 4] : word[4 * (2 * i + a) +: 4];
    end

    det_soft_axis u_axis (
      .clk         (clk),
      .advance     (advance),
      .mod         (word_mod),
      .codes       (codes),
      .square      (square[a]),
      .negative    (negative[a]),
      .mean        (mean[a]),
      .mean_square (mean_square[a])
    );
  end

  // LAYER ENERGY
  // a^2 (q_I + q_Q) in units of 2^-26, with 2^(16+2 mod) a^2 as the constant
  logic [1:0]  mod_delay [5];
  logic [3:0]  mod_late;
  logic [20:0] square_sum;
  logic [20:0] square_late;

  // the last stage holds the modulation one-hot, so that the shifts below are chosen without a decoder
  always_ff @(posedge clk) begin
    if (advance) begin
      mod_delay[0] <= word_mod;
      for (int k = 1; k < 5; k++)
        mod_delay[k] <= mod_delay[k-1];
      mod_late <= 4'b0001 << mod_delay[4];
    end
  end

  // 2^14 a^2 by shift-and-add, within 8e-5, as one adder tree with operands
  // chosen by the modulation; a negative operand enters inverted plus one
  logic [35:0] sum_wide;
  logic [27:0] energy_term [7];
  logic [2:0]  energy_ones;

  assign sum_wide = {square_late, 15'd0};

  always_comb begin
    for (int k = 0; k < 7; k++)
      energy_term[k] = '0;
    energy_ones = 3'd0;
    energy_term[0] = ({28{mod_late[0]}} & 28'(sum_wide >> 2)) | ({28{mod_late[1]}} & 28'(sum_wide >> 4))
                   | ({28{mod_late[2]}} & 28'(sum_wide >> 6)) | ({28{mod_late[3]}} & 28'(sum_wide >> 8));
    unique case (1'b1)
      mod_late[1]: begin
        energy_term[1] = ~28'(sum_wide >> 6);
        energy_term[2] = 28'(sum_wide >> 8);
        energy_term[3] = ~28'(sum_wide >> 10);
        energy_term[4] = 28'(sum_wide >> 12);
        energy_term[5] = ~28'(sum_wide >> 14);
        energy_term[6] = 28'(sum_wide >> 16);
        energy_ones = 3'd3;
      end
      mod_late[2]: begin
        energy_term[1] = ~28'(sum_wide >> 8);
        energy_term[2] = 28'(sum_wide >> 12);
        energy_term[3] = ~28'(sum_wide >> 14);
        energy_term[4] = 28'(sum_wide >> 18);
        energy_ones = 3'd2;
      end
      mod_late[3]: begin
        energy_term[1] = ~28'(sum_wide >> 10);
        energy_term[2] = 28'(sum_wide >> 16);
        energy_term[3] = ~28'(sum_wide >> 18);
        energy_ones = 3'd2;
      end
      default: ;
    endcase
  end

  // two partial sums, added a stage later
  logic [27:0] energy_low;
  logic [27:0] energy_high;
  logic [27:0] energy;

  always_ff @(posedge clk) begin
    if (advance) begin
      square_sum <= {1'b0, square[0]} + {1'b0, square[1]};
      square_late <= square_sum;
      energy_low <= energy_term[0] + energy_term[1] + energy_term[2] + energy_term[3];
      energy_high <= energy_term[4] + energy_term[5] + energy_term[6] + 28'(energy_ones);
      energy <= energy_low + energy_high;
    end
  end

  // BEATS
  logic signed [29:0] residual;
  logic [7:0]         variance;
  logic [11:0]        mean_i;
  logic [11:0]        mean_q;
  logic [31:0]        beat;

  // rounded to code / 128, clamped to 0..255
  assign residual = $signed({2'b00, energy}) - $signed({3'b000, mean_square[0]})
                  - $signed({3'b000, mean_square[1]}) + 30'sd262144;
  assign variance = residual[29] ? 8'd0 : ((residual[28:27] != '0) ? 8'd255 : residual[26:19]);
  assign mean_i = negative[0] ? 12'(-{1'b0, mean[0]}) : {1'b0, mean[0]};
  assign mean_q = negative[1] ? 12'(-{1'b0, mean[1]}) : {1'b0, mean[1]};
  assign beat = {variance, mean_q, mean_i};

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= stage_valid[7] & stage_layer[7];
  end

  always_ff @(posedge clk) begin
    if (advance & stage_valid[7]) begin
      if (stage_layer[7])
        out_layer1 <= beat;
      else
        out_layer0 <= beat;
    end
  end

endmodule
