// Soft symbol and second moment of one PAM axis from its a-priori LLR codes.
module det_soft_axis (
  input  logic        clk,
  input  logic        advance,
  input  logic [1:0]  mod,          // of the word in the input register
  input  logic [15:0] codes,        // LLR code of axis bit i at [4i +: 4]
  output logic [19:0] square,       // E[A^2] of the amplitude, 12 fraction bits, four stages on
  output logic        negative,     // eight stages on, with the two below
  output logic [10:0] mean,         // |E[x]|, code / 1024
  output logic [26:0] mean_square   // E[x]^2, 26 fraction bits
);

  // TABLES
  // 4096 tanh(L / 2)
  function automatic logic signed [12:0] tanh_half(input logic [3:0] code);
    case (code)
      4'h8:    return -13'sd4093;
      4'h9:    return -13'sd4089;
      4'hA:    return -13'sd4076;
      4'hB:    return -13'sd4041;
      4'hC:    return -13'sd3949;
      4'hD:    return -13'sd3707;
      4'hE:    return -13'sd3119;
      4'hF:    return -13'sd1893;
      4'h0:    return 13'sd0;
      4'h1:    return 13'sd1893;
      4'h2:    return 13'sd3119;
      4'h3:    return 13'sd3707;
      4'h4:    return 13'sd3949;
      4'h5:    return 13'sd4041;
      4'h6:    return 13'sd4076;
      default: return 13'sd4089;
    endcase
  endfunction

  // 2^(15+mod) a tanh(|L| / 2), a = 1 / sqrt(2, 10, 42, 170)
  function automatic logic [14:0] sign_gain(input logic [1:0] mod_sel, input logic [3:0] code);
    logic [3:0] size;
    case (code)
      4'h8:       size = 4'd8;
      4'h9, 4'h7: size = 4'd7;
      4'hA, 4'h6: size = 4'd6;
      4'hB, 4'h5: size = 4'd5;
      4'hC, 4'h4: size = 4'd4;
      4'hD, 4'h3: size = 4'd3;
      4'hE, 4'h2: size = 4'd2;
      4'hF, 4'h1: size = 4'd1;
      default:    size = 4'd0;
    endcase
    case ({mod_sel, size})
      {2'd0, 4'd1}: return 15'd10707;
      {2'd0, 4'd2}: return 15'd17646;
      {2'd0, 4'd3}: return 15'd20973;
      {2'd0, 4'd4}: return 15'd22337;
      {2'd0, 4'd5}: return 15'd22860;
      {2'd0, 4'd6}: return 15'd23056;
      {2'd0, 4'd7}: return 15'd23128;
      {2'd0, 4'd8}: return 15'd23155;
      {2'd1, 4'd1}: return 15'd9577;
      {2'd1, 4'd2}: return 15'd15784;
      {2'd1, 4'd3}: return 15'd18759;
      {2'd1, 4'd4}: return 15'd19979;
      {2'd1, 4'd5}: return 15'd20447;
      {2'd1, 4'd6}: return 15'd20622;
      {2'd1, 4'd7}: return 15'd20687;
      {2'd1, 4'd8}: return 15'd20710;
      {2'd2, 4'd1}: return 15'd9346;
      {2'd2, 4'd2}: return 15'd15403;
      {2'd2, 4'd3}: return 15'd18306;
      {2'd2, 4'd4}: return 15'd19497;
      {2'd2, 4'd5}: return 15'd19954;
      {2'd2, 4'd6}: return 15'd20125;
      {2'd2, 4'd7}: return 15'd20188;
      {2'd2, 4'd8}: return 15'd20211;
      {2'd3, 4'd1}: return 15'd9291;
      {2'd3, 4'd2}: return 15'd15312;
      {2'd3, 4'd3}: return 15'd18198;
      {2'd3, 4'd4}: return 15'd19382;
      {2'd3, 4'd5}: return 15'd19836;
      {2'd3, 4'd6}: return 15'd20006;
      {2'd3, 4'd7}: return 15'd20069;
      {2'd3, 4'd8}: return 15'd20092;
      default:      return 15'd0;
    endcase
  endfunction

  // 2^14 - t2 (2 - t1) for LLR codes {outer, inner}, the product with 12 fraction bits and rounded down
  function automatic logic [14:0] second_entry(input int index);
    logic signed [26:0] product;
    product = 27'(tanh_half(4'(index / 16))) * (27'sd8192 - 27'(tanh_half(4'(index % 16))));
    return 15'(16'sd16384 - 16'(product[26:12]));
  endfunction

  logic [14:0] second_table [256];

  for (genvar n = 0; n < 256; n++) begin : g_second
    assign second_table[n] = second_entry(n);
  end

  // FIRST STEP
  // The innermost bit is the last one of the axis, so the bit feeding each step depends on mod.
  logic [3:0]         code_first;
  logic [3:0]         code_second;
  logic signed [12:0] tanh_first;

  always_comb begin
    case (mod)
      2'd1:    code_first = codes[7:4];
      2'd2:    code_first = codes[11:8];
      default: code_first = codes[15:12];
    endcase
  end

  assign code_second = (mod == 2'd3) ? codes[11:8] : codes[7:4];
  assign tanh_first = tanh_half(code_first);

  logic [1:0]         first_mod;
  logic [14:0]        first_rest;
  logic signed [12:0] first_tanh_third;
  logic [14:0]        first_gain;
  logic               first_negative;
  logic [15:0]        first_mean;
  logic [19:0]        first_square;

  always_ff @(posedge clk) begin
    if (advance) begin
      first_mod <= mod;
      first_rest <= second_table[{code_second, code_first}];
      first_tanh_third <= tanh_half(codes[7:4]);
      first_gain <= sign_gain(mod, codes[3:0]);
      first_negative <= codes[3];
      if (mod == 2'd0) begin
        first_mean <= 16'd4096;
        first_square <= 20'd4096;
      end else begin
        first_mean <= 16'(16'sd8192 - 16'(tanh_first));
        first_square <= 20'(20'sd20480 - (20'(tanh_first) <<< 2));
      end
    end
  end

  // SECOND STEP
  // t3 (2^14 - p2) as two partial products over the halves of the rest
  logic [17:0]        second_square;
  logic signed [8:0]  rest_low;
  logic signed [7:0]  rest_high;

  assign second_square = 18'(first_square + (20'(first_rest) <<< 3) - 20'd65536);
  assign rest_low = {1'b0, first_rest[7:0]};
  assign rest_high = {1'b0, first_rest[14:8]};

  logic [1:0]         partial_mod;
  logic signed [21:0] partial_low;
  logic signed [20:0] partial_high;
  logic [14:0]        partial_gain;
  logic               partial_negative;
  logic [15:0]        partial_mean;
  logic [19:0]        partial_square;

  always_ff @(posedge clk) begin
    if (advance) begin
      partial_mod <= first_mod;
      partial_low <= first_tanh_third * rest_low;
      partial_high <= first_tanh_third * rest_high;
      partial_gain <= first_gain;
      partial_negative <= first_negative;
      if (first_mod[1]) begin
        partial_mean <= {1'b0, first_rest};
        partial_square <= {2'b00, second_square};
      end else begin
        partial_mean <= first_mean;
        partial_square <= first_square;
      end
    end
  end

  logic signed [27:0] third_product;

  assign third_product = (28'(partial_high) <<< 8) + 28'(partial_low);

  logic [1:0]         middle_mod;
  logic signed [15:0] middle_product;
  logic [14:0]        middle_gain;
  logic               middle_negative;
  logic [15:0]        middle_mean;
  logic [19:0]        middle_square;

  always_ff @(posedge clk) begin
    if (advance) begin
      middle_mod <= partial_mod;
      middle_product <= third_product[27:12];
      middle_gain <= partial_gain;
      middle_negative <= partial_negative;
      middle_mean <= partial_mean;
      middle_square <= partial_square;
    end
  end

  // THIRD STEP
  logic [15:0] third_mean;
  logic [19:0] third_square;

  assign third_mean = 16'(17'sd32768 - 17'(middle_product));
  assign third_square = 20'(middle_square + 20'd262144 - (20'(middle_product) <<< 4));

  logic [1:0]  last_mod;
  logic [14:0] last_gain;
  logic        last_negative;
  logic [15:0] last_mean;

  always_ff @(posedge clk) begin
    if (advance) begin
      last_mod <= middle_mod;
      last_gain <= middle_gain;
      last_negative <= middle_negative;
      if (middle_mod == 2'd3) begin
        last_mean <= third_mean;
        square <= third_square;
      end else begin
        last_mean <= middle_mean;
        square <= middle_square;
      end
    end
  end

  // MEAN
  // G m as two partial products over the halves of m
  logic [1:0]  split_mod;
  logic        split_negative;
  logic [22:0] split_low;
  logic [22:0] split_high;

  always_ff @(posedge clk) begin
    if (advance) begin
      split_mod <= last_mod;
      split_negative <= last_negative;
      split_low <= last_gain * last_mean[7:0];
      split_high <= last_gain * last_mean[15:8];
    end
  end

  // brought to 27 fraction bits here, so the rounding below needs no shift by mod
  logic [30:0] full_product;
  logic        full_negative;
  logic [30:0] full_mean;

  assign full_product = (31'(split_high) << 8) + 31'(split_low);

  always_ff @(posedge clk) begin
    if (advance) begin
      full_negative <= split_negative;
      full_mean <= full_product >> split_mod;
    end
  end

  // ROUNDING AND SQUARE
  logic [30:0] mean_rounded;
  logic [13:0] mean_fine;

  assign mean_rounded = full_mean + 31'(1 << 16);
  assign mean_fine = 14'(full_mean >> 14);

  // The square is summed from its folded partial products, about half those of a multiplier.
  logic [27:0] square_rows [14];

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      square_rows[i] = '0;
      if (mean_fine[i]) begin
        square_rows[i][2*i] = 1'b1;
        for (int k = i + 1; k < 14; k++)
          square_rows[i][i+k+1] = mean_fine[k];
      end
    end
  end

  logic        round_negative;
  logic [10:0] round_mean;
  logic [26:0] square_low;
  logic [26:0] square_high;

  always_ff @(posedge clk) begin
    if (advance) begin
      round_negative <= full_negative;
      round_mean <= 11'(mean_rounded >> 17);
      square_low <= 27'(square_rows[0] + square_rows[1] + square_rows[2] + square_rows[3] + square_rows[4]
                      + square_rows[5] + square_rows[6]);
      square_high <= 27'(square_rows[7] + square_rows[8] + square_rows[9] + square_rows[10] + square_rows[11]
                       + square_rows[12] + square_rows[13]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      negative <= round_negative;
      mean <= round_mean;
      mean_square <= square_low + square_high;
    end
  end

endmodule
