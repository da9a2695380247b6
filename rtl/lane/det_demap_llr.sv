// One bit's max-log LLR from the scaled threshold distance and rho of its axis, in two stages.
module det_demap_llr #(
  parameter int AXIS_BIT = 0
) (
  input  logic        clk,
  input  logic        advance,
  input  logic [1:0]  mod,
  input  logic [2:0]  region,      // nearest folded level is 2 region + 1
  input  logic        near_above,  // the nearer threshold lies above
  input  logic        negative,    // z of the axis below zero
  input  logic [11:0] near,        // distance to the nearer threshold, 8 fraction bits
  input  logic [13:0] energy,      // rho, 10 fraction bits
  output logic [3:0]  code
);

  // OTHER LEVEL
  // the nearest level whose bit differs from that of the nearest level
  logic [3:0] step;            // half its distance
  logic       upper;           // it lies above
  logic       one_bit;         // bit at the nearest level
  logic       used;

  if (AXIS_BIT == 0) begin : g_sign
    always_comb begin
      step = {1'b0, region} + 4'd1;
      upper = 1'b0;
      one_bit = negative;
      used = 1'b1;
    end
  end else if (AXIS_BIT == 1) begin : g_first
    always_comb begin
      used = mod != 2'd0;
      case ({mod, region})
        {2'd1, 3'd0}: {step, upper, one_bit} = {4'd1, 1'b1, 1'b0};
        {2'd1, 3'd1}: {step, upper, one_bit} = {4'd1, 1'b0, 1'b1};
        {2'd2, 3'd0}: {step, upper, one_bit} = {4'd2, 1'b1, 1'b0};
        {2'd2, 3'd1}: {step, upper, one_bit} = {4'd1, 1'b1, 1'b0};
        {2'd2, 3'd2}: {step, upper, one_bit} = {4'd1, 1'b0, 1'b1};
        {2'd2, 3'd3}: {step, upper, one_bit} = {4'd2, 1'b0, 1'b1};
        {2'd3, 3'd0}: {step, upper, one_bit} = {4'd4, 1'b1, 1'b0};
        {2'd3, 3'd1}: {step, upper, one_bit} = {4'd3, 1'b1, 1'b0};
        {2'd3, 3'd2}: {step, upper, one_bit} = {4'd2, 1'b1, 1'b0};
        {2'd3, 3'd3}: {step, upper, one_bit} = {4'd1, 1'b1, 1'b0};
        {2'd3, 3'd4}: {step, upper, one_bit} = {4'd1, 1'b0, 1'b1};
        {2'd3, 3'd5}: {step, upper, one_bit} = {4'd2, 1'b0, 1'b1};
        {2'd3, 3'd6}: {step, upper, one_bit} = {4'd3, 1'b0, 1'b1};
        {2'd3, 3'd7}: {step, upper, one_bit} = {4'd4, 1'b0, 1'b1};
        default:      {step, upper, one_bit} = {4'd1, 1'b0, 1'b0};
      endcase
    end
  end else if (AXIS_BIT == 2) begin : g_second
    always_comb begin
      used = mod[1];
      case ({mod, region})
        {2'd2, 3'd0}: {step, upper, one_bit} = {4'd1, 1'b1, 1'b1};
        {2'd2, 3'd1}: {step, upper, one_bit} = {4'd1, 1'b0, 1'b0};
        {2'd2, 3'd2}: {step, upper, one_bit} = {4'd1, 1'b1, 1'b0};
        {2'd2, 3'd3}: {step, upper, one_bit} = {4'd1, 1'b0, 1'b1};
        {2'd3, 3'd0}: {step, upper, one_bit} = {4'd2, 1'b1, 1'b1};
        {2'd3, 3'd1}: {step, upper, one_bit} = {4'd1, 1'b1, 1'b1};
        {2'd3, 3'd2}: {step, upper, one_bit} = {4'd1, 1'b0, 1'b0};
        {2'd3, 3'd3}: {step, upper, one_bit} = {4'd2, 1'b0, 1'b0};
        {2'd3, 3'd4}: {step, upper, one_bit} = {4'd2, 1'b1, 1'b0};
        {2'd3, 3'd5}: {step, upper, one_bit} = {4'd1, 1'b1, 1'b0};
        {2'd3, 3'd6}: {step, upper, one_bit} = {4'd1, 1'b0, 1'b1};
        {2'd3, 3'd7}: {step, upper, one_bit} = {4'd2, 1'b0, 1'b1};
        default:      {step, upper, one_bit} = {4'd1, 1'b0, 1'b0};
      endcase
    end
  end else begin : g_third
    // the bit changes at thresholds 2, 6, 10 and 14 only, so the other level is a neighbour
    always_comb begin
      used = mod == 2'd3;
      step = 4'd1;
      upper = ~region[0];
      one_bit = ~(region[0] ^ region[1]);
    end
  end

  // DISTANCE PLUS WEIGHTED RHO
  // The far threshold lies 2 rho beyond the near one, so its sum is (step + 1) rho - near.
  logic               near_side;
  logic [3:0]         weight;
  logic [17:0]        multiple;
  logic [13:0]        near_fine;
  logic signed [18:0] sum;

  assign near_side = upper == near_above;
  assign weight = near_side ? step - 4'd1 : step + 4'd1;
  assign multiple = energy * weight;
  assign near_fine = {near, 2'b00};
  assign sum = near_side ? $signed({1'b0, multiple}) + $signed({5'd0, near_fine})
                         : $signed({1'b0, multiple}) - $signed({5'd0, near_fine});

  logic [12:0] inner;
  logic        inner_full;
  logic [3:0]  inner_step;
  logic        inner_negative;
  logic        inner_used;

  always_ff @(posedge clk) begin
    if (advance) begin
      inner <= sum[18] ? 13'd0 : sum[12:0];
      inner_full <= ~sum[18] & (sum[17:13] != '0);
      inner_step <= step;
      inner_negative <= used & one_bit;
      inner_used <= used;
    end
  end

  // STEP AND ROUNDING
  // step * inner plus one half, 10 fraction bits, saturated at 7
  logic [16:0] total;
  logic [2:0]  magnitude;

  assign total = inner_step * inner + 17'd512;
  assign magnitude = (inner_full | (total[16:13] != '0)) ? 3'd7 : total[12:10];
  assign code = ~inner_used ? 4'd0 : inner_negative ? 4'(-{1'b0, magnitude}) : {1'b0, magnitude};

endmodule
