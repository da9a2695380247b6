// One bit's max-log LLR from the threshold distances of its axis, rounded and saturated to 4 bits.
module det_demap_llr #(
  parameter int AXIS_BIT = 0
) (
  input  logic        clk,
  input  logic [1:0]  mod,
  input  logic [2:0]  region,      // nearest folded level is 2 region + 1
  input  logic        negative,    // z of the axis below zero
  input  logic [14:0] below,       // |z| - 2 region rho, LLR units with 12 fraction bits
  input  logic [14:0] above,       // 2 (region + 1) rho - |z|
  input  logic [13:0] energy,      // rho
  output logic [3:0]  code
);

  // OTHER LEVEL
  // the nearest level whose bit differs from that of the nearest level
  logic [3:0] step;            // half its distance
  logic [5:0] rho_weight;      // step (step - 1)
  logic       upper;           // it lies above
  logic       one_bit;         // bit at the nearest level
  logic       used;

  if (AXIS_BIT == 0) begin : g_sign
    always_comb begin
      step = {1'b0, region} + 4'd1;
      case (region)
        3'd0:    rho_weight = 6'd0;
        3'd1:    rho_weight = 6'd2;
        3'd2:    rho_weight = 6'd6;
        3'd3:    rho_weight = 6'd12;
        3'd4:    rho_weight = 6'd20;
        3'd5:    rho_weight = 6'd30;
        3'd6:    rho_weight = 6'd42;
        default: rho_weight = 6'd56;
      endcase
      upper = 1'b0;
      one_bit = negative;
      used = 1'b1;
    end
  end else if (AXIS_BIT == 1) begin : g_first
    always_comb begin
      used = mod != 2'd0;
      case ({mod, region})
        {2'd1, 3'd0}: {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b1, 1'b0};
        {2'd1, 3'd1}: {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b0, 1'b1};
        {2'd2, 3'd0}: {step, rho_weight, upper, one_bit} = {4'd2, 6'd2, 1'b1, 1'b0};
        {2'd2, 3'd1}: {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b1, 1'b0};
        {2'd2, 3'd2}: {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b0, 1'b1};
        {2'd2, 3'd3}: {step, rho_weight, upper, one_bit} = {4'd2, 6'd2, 1'b0, 1'b1};
        {2'd3, 3'd0}: {step, rho_weight, upper, one_bit} = {4'd4, 6'd12, 1'b1, 1'b0};
        {2'd3, 3'd1}: {step, rho_weight, upper, one_bit} = {4'd3, 6'd6, 1'b1, 1'b0};
        {2'd3, 3'd2}: {step, rho_weight, upper, one_bit} = {4'd2, 6'd2, 1'b1, 1'b0};
        {2'd3, 3'd3}: {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b1, 1'b0};
        {2'd3, 3'd4}: {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b0, 1'b1};
        {2'd3, 3'd5}: {step, rho_weight, upper, one_bit} = {4'd2, 6'd2, 1'b0, 1'b1};
        {2'd3, 3'd6}: {step, rho_weight, upper, one_bit} = {4'd3, 6'd6, 1'b0, 1'b1};
        {2'd3, 3'd7}: {step, rho_weight, upper, one_bit} = {4'd4, 6'd12, 1'b0, 1'b1};
        default:      {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b0, 1'b0};
      endcase
    end
  end else if (AXIS_BIT == 2) begin : g_second
    always_comb begin
      used = mod[1];
      case ({mod, region})
        {2'd2, 3'd0}: {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b1, 1'b1};
        {2'd2, 3'd1}: {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b0, 1'b0};
        {2'd2, 3'd2}: {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b1, 1'b0};
        {2'd2, 3'd3}: {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b0, 1'b1};
        {2'd3, 3'd0}: {step, rho_weight, upper, one_bit} = {4'd2, 6'd2, 1'b1, 1'b1};
        {2'd3, 3'd1}: {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b1, 1'b1};
        {2'd3, 3'd2}: {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b0, 1'b0};
        {2'd3, 3'd3}: {step, rho_weight, upper, one_bit} = {4'd2, 6'd2, 1'b0, 1'b0};
        {2'd3, 3'd4}: {step, rho_weight, upper, one_bit} = {4'd2, 6'd2, 1'b1, 1'b0};
        {2'd3, 3'd5}: {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b1, 1'b0};
        {2'd3, 3'd6}: {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b0, 1'b1};
        {2'd3, 3'd7}: {step, rho_weight, upper, one_bit} = {4'd2, 6'd2, 1'b0, 1'b1};
        default:      {step, rho_weight, upper, one_bit} = {4'd1, 6'd0, 1'b0, 1'b0};
      endcase
    end
  end else begin : g_third
    // the bit changes at thresholds 2, 6, 10 and 14 only, so the other level is a neighbour
    always_comb begin
      used = mod == 2'd3;
      step = 4'd1;
      rho_weight = 6'd0;
      upper = ~region[0];
      one_bit = ~(region[0] ^ region[1]);
    end
  end

  // VALUE AND ROUNDING
  // step * (distance + (step - 1) rho) plus one half, 12 fraction bits
  logic [14:0] distance;
  logic [20:0] total;
  logic [2:0]  magnitude;

  assign distance = upper ? above : below;
  assign total = step * distance + rho_weight * energy + 21'd2048;
  assign magnitude = (total[20:15] != '0) ? 3'd7 : total[14:12];

  // The sign is applied after the register, which keeps the negation off the rounding path.
  logic [2:0] code_magnitude;
  logic       code_negative;

  always_ff @(posedge clk) begin
    code_magnitude <= used ? magnitude : 3'd0;
    code_negative <= used & one_bit;
  end

  assign code = code_negative ? 4'(-{1'b0, code_magnitude}) : {1'b0, code_magnitude};

endmodule
