// Pivot reciprocal: count and normalize, seed, then one Newton step in two sliced multiplies.
module det_recip #(
  parameter int MANT = 16,
  parameter int SEED_BITS = (MANT - 2) / 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [15:0]          n0,
  input  logic                 request,
  input  logic [2:0]           request_cell,
  input  logic [2:0]           request_index,
  input  logic [2*MANT+1:0]    request_sum,
  input  logic [9:0]           request_exp,
  output logic                 result_valid,
  output logic [2:0]           result_cell,
  output logic [2:0]           result_index,
  output logic [MANT+7:0]      result_value
);

  localparam int SUM = 2 * MANT + 2;
  localparam int SEED_WIDTH = SEED_BITS + 3;
  localparam int PRODUCT = MANT + SEED_WIDTH;

  // NOISE FLOOR
  logic [15:0]        floor_code;
  logic [4:0]         floor_length;
  logic [MANT-1:0]    floor_mant;

  assign floor_code = (n0 == 16'd0) ? 16'd1 : n0;

  always_comb begin
    floor_length = 5'd0;
    for (int position = 0; position < 16; position++) begin
      if (floor_code[position])
        floor_length = 5'(position + 1);
    end
  end

  assign floor_mant = MANT'(floor_code) << (MANT - floor_length);

  // n0 holds still through a pass, so the floor and its seed are registered
  // and leave the reciprocal loop
  logic [SEED_WIDTH-1:0] floor_seed;
  logic [MANT-1:0]       floor_mant_held;
  logic [4:0]            floor_length_held;
  logic signed [10:0]    floor_exp_held;
  logic [SEED_WIDTH-1:0] floor_seed_held;

  det_recip_seed u_floor_seed (
    .index (floor_mant_held[MANT-2 -: SEED_BITS]),
    .seed  (floor_seed)
  );

  // two register stages: the first reciprocal of a pass comes many cycles
  // after n0 is latched
  always_ff @(posedge clk) begin
    floor_mant_held <= floor_mant;
    floor_length_held <= floor_length;
    floor_seed_held <= floor_seed;
  end

  // only the length is held: the exponent's upper six bits are constant, and
  // synthesis merged their flops into one that the RTL comparison cannot pair
  assign floor_exp_held = 11'(floor_length_held) - 11'(14 + MANT);

  // COUNT
  logic [6:0] leading;

  det_leading_zeros #(
    .WIDTH (SUM)
  ) u_leading (
    .value (request_sum),
    .count (leading)
  );

  logic               count_valid;
  logic [2:0]         count_cell;
  logic [2:0]         count_index;
  logic [SUM-1:0]     count_sum;
  logic [6:0]         count_leading;
  logic signed [10:0] count_exp;
  logic               count_negative;
  logic               count_below;
  logic               count_equal;
  logic signed [10:0] value_exp;

  assign value_exp = 11'(signed'(request_exp)) + 11'(SUM - MANT) - 11'(leading);

  // Only the pivots of R (indices 0 to 3) are floored at N0. The terms 1 + A' of the filter are
  // not pivots and fall below N0 at low SINR, so they keep their own value.
  logic pivot;

  assign pivot = request_index < 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_valid <= 1'b0;
    else
      count_valid <= request;
  end

  always_ff @(posedge clk) begin
    count_cell <= request_cell;
    count_index <= request_index;
    count_sum <= request_sum;
    count_leading <= leading;
    count_exp <= value_exp;
    count_negative <= request_sum[SUM-1] || request_sum == '0;
    count_below <= pivot && value_exp < floor_exp_held;
    count_equal <= pivot && value_exp == floor_exp_held;
  end

  // NORMALIZE AND SEED
  logic [SUM-1:0]        shifted;
  logic [MANT-1:0]       value_mant;
  logic                  use_floor;
  logic [MANT-1:0]       divisor_mant;
  logic signed [10:0]    divisor_exp;
  logic [SEED_WIDTH-1:0] value_seed;
  logic [SEED_WIDTH-1:0] seed;

  assign shifted = count_sum << count_leading;
  assign value_mant = shifted[SUM-1 -: MANT];
  assign use_floor = count_negative || count_below || (count_equal && value_mant < floor_mant_held);
  assign divisor_mant = use_floor ? floor_mant_held : value_mant;
  assign divisor_exp = use_floor ? floor_exp_held : count_exp;
  assign seed = use_floor ? floor_seed_held : value_seed;

  det_recip_seed u_seed (
    .index (value_mant[MANT-2 -: SEED_BITS]),
    .seed  (value_seed)
  );

  logic                  seed_valid;
  logic [2:0]            seed_cell;
  logic [2:0]            seed_index;
  logic [MANT-1:0]       seed_divisor;
  logic [SEED_WIDTH-1:0] seed_value;
  logic signed [10:0]    seed_exp;

  always_ff @(posedge clk) begin
    if (!rst_n)
      seed_valid <= 1'b0;
    else
      seed_valid <= count_valid;
  end

  always_ff @(posedge clk) begin
    seed_cell <= count_cell;
    seed_index <= count_index;
    seed_divisor <= divisor_mant;
    seed_value <= seed;
    seed_exp <= -11'(2 * (MANT - 1)) - divisor_exp;
  end

  // NEWTON STEP, FIRST MULTIPLY
  // each multiply is cut into byte slices, summed in the following stage
  logic                        estimate_valid;
  logic [2:0]                  estimate_cell;
  logic [2:0]                  estimate_index;
  logic [SEED_WIDTH-1:0]       estimate_seed;
  logic signed [10:0]          estimate_exp;
  logic [SEED_WIDTH+7:0]       estimate_slice [3];
  logic [23:0]                 divisor_wide;

  assign divisor_wide = 24'(seed_divisor);

  always_ff @(posedge clk) begin
    if (!rst_n)
      estimate_valid <= 1'b0;
    else
      estimate_valid <= seed_valid;
  end

  always_ff @(posedge clk) begin
    estimate_cell <= seed_cell;
    estimate_index <= seed_index;
    estimate_seed <= seed_value;
    estimate_exp <= seed_exp;
    estimate_slice[0] <= seed_value * divisor_wide[7:0];
    estimate_slice[1] <= seed_value * divisor_wide[15:8];
    estimate_slice[2] <= seed_value * divisor_wide[23:16];
  end

  logic [PRODUCT-1:0] estimate;
  logic [MANT-1:0]    correction;

  // 2 - d * x0 is taken as the one's complement of d * x0; the missing
  // least significant one is below the kept bits
  assign estimate = PRODUCT'(estimate_slice[0]) + (PRODUCT'(estimate_slice[1]) << 8)
                    + (PRODUCT'(estimate_slice[2]) << 16);
  assign correction = MANT'((~estimate) >> SEED_WIDTH);

  logic                  newton_valid;
  logic [2:0]            newton_cell;
  logic [2:0]            newton_index;
  logic [SEED_WIDTH-1:0] newton_seed;
  logic [MANT-1:0]       newton_correction;
  logic signed [10:0]    newton_exp;

  always_ff @(posedge clk) begin
    if (!rst_n)
      newton_valid <= 1'b0;
    else
      newton_valid <= estimate_valid;
  end

  always_ff @(posedge clk) begin
    newton_cell <= estimate_cell;
    newton_index <= estimate_index;
    newton_seed <= estimate_seed;
    newton_correction <= correction;
    newton_exp <= estimate_exp;
  end

  // NEWTON STEP, SECOND MULTIPLY
  logic                  refine_valid;
  logic [2:0]            refine_cell;
  logic [2:0]            refine_index;
  logic signed [10:0]    refine_exp;
  logic [SEED_WIDTH+7:0] refine_slice [3];
  logic [23:0]           correction_wide;

  assign correction_wide = 24'(newton_correction);

  always_ff @(posedge clk) begin
    if (!rst_n)
      refine_valid <= 1'b0;
    else
      refine_valid <= newton_valid;
  end

  always_ff @(posedge clk) begin
    refine_cell <= newton_cell;
    refine_index <= newton_index;
    refine_exp <= newton_exp;
    refine_slice[0] <= newton_seed * correction_wide[7:0];
    refine_slice[1] <= newton_seed * correction_wide[15:8];
    refine_slice[2] <= newton_seed * correction_wide[23:16];
  end

  logic [PRODUCT-1:0] refined_full;
  logic [MANT-1:0]    refined;

  assign refined_full = PRODUCT'(refine_slice[0]) + (PRODUCT'(refine_slice[1]) << 8)
                        + (PRODUCT'(refine_slice[2]) << 16);
  assign refined = refined_full[MANT-1+SEED_WIDTH] ? {1'b0, {(MANT-1){1'b1}}} : refined_full[SEED_WIDTH +: MANT];

  always_comb begin
    result_value = {8'(refine_exp), refined};
    if (refine_exp > 11'sd127)
      result_value[MANT+7:MANT] = 8'd127;
    if (refine_exp < -11'sd128 || refined == '0)
      result_value = {8'h80, {MANT{1'b0}}};
  end

  assign result_valid = refine_valid;
  assign result_cell = refine_cell;
  assign result_index = refine_index;

endmodule
