// Complex product a * b or a * conj(b) in two stages: slice products, then their sum.
module det_complex_multiply #(
  parameter int MANT = 16
) (
  input  logic                   clk,
  input  logic signed [MANT-1:0] a_i,
  input  logic signed [MANT-1:0] a_q,
  input  logic signed [MANT-1:0] b_i,
  input  logic signed [MANT-1:0] b_q_real_term,
  input  logic signed [MANT-1:0] b_q_imag_term,
  input  logic                   conj,
  output logic signed [2*MANT:0] product_i,
  output logic signed [2*MANT:0] product_q
);

  localparam int PRODUCT = 2 * MANT + 1;
  localparam int LOW = 7;
  localparam int TOP = MANT - 2 * LOW;

  // -x is ~x + 1: a negated b_q term arrives inverted, and a is added once
  // more in the sum

  // SLICE PRODUCTS
  // each b operand is cut into two unsigned 7-bit slices and a signed top
  // slice, so that no multiplier has more than four partial-product rows
  function automatic logic signed [MANT+LOW:0] slice_low(input logic signed [MANT-1:0] a,
                                                         input logic [LOW-1:0] slice);
    return a * $signed({1'b0, slice});
  endfunction

  function automatic logic signed [MANT+TOP-1:0] slice_top(input logic signed [MANT-1:0] a,
                                                           input logic signed [TOP-1:0] slice);
    return a * slice;
  endfunction

  logic signed [MANT+LOW:0]   real_low [2][2];
  logic signed [MANT+TOP-1:0] real_top [2];
  logic signed [MANT+LOW:0]   imag_low [2][2];
  logic signed [MANT+TOP-1:0] imag_top [2];
  logic signed [MANT-1:0]     real_correction;
  logic signed [MANT-1:0]     imag_correction;

  always_ff @(posedge clk) begin
    real_low[0][0] <= slice_low(a_i, b_i[LOW-1:0]);
    real_low[0][1] <= slice_low(a_i, b_i[2*LOW-1:LOW]);
    real_top[0] <= slice_top(a_i, b_i[MANT-1:2*LOW]);
    real_low[1][0] <= slice_low(a_q, b_q_real_term[LOW-1:0]);
    real_low[1][1] <= slice_low(a_q, b_q_real_term[2*LOW-1:LOW]);
    real_top[1] <= slice_top(a_q, b_q_real_term[MANT-1:2*LOW]);
    imag_low[0][0] <= slice_low(a_i, b_q_imag_term[LOW-1:0]);
    imag_low[0][1] <= slice_low(a_i, b_q_imag_term[2*LOW-1:LOW]);
    imag_top[0] <= slice_top(a_i, b_q_imag_term[MANT-1:2*LOW]);
    imag_low[1][0] <= slice_low(a_q, b_i[LOW-1:0]);
    imag_low[1][1] <= slice_low(a_q, b_i[2*LOW-1:LOW]);
    imag_top[1] <= slice_top(a_q, b_i[MANT-1:2*LOW]);
    real_correction <= conj ? '0 : a_q;
    imag_correction <= conj ? a_i : '0;
  end

  // SUM
  // the seven terms go through carry-save adders by hand, so that only the
  // last addition has a carry chain
  function automatic logic [2*PRODUCT-1:0] compress(input logic [PRODUCT-1:0] x,
                                                   input logic [PRODUCT-1:0] y,
                                                   input logic [PRODUCT-1:0] z);
    logic [PRODUCT-1:0] carry;
    carry = (x & y) | (x & z) | (y & z);
    return {carry << 1, x ^ y ^ z};
  endfunction

  function automatic logic [PRODUCT-1:0] total(input logic [PRODUCT-1:0] terms [7]);
    logic [PRODUCT-1:0] first_sum;
    logic [PRODUCT-1:0] first_carry;
    logic [PRODUCT-1:0] second_sum;
    logic [PRODUCT-1:0] second_carry;
    logic [PRODUCT-1:0] third_sum;
    logic [PRODUCT-1:0] third_carry;
    logic [PRODUCT-1:0] fourth_sum;
    logic [PRODUCT-1:0] fourth_carry;
    logic [PRODUCT-1:0] last_sum;
    logic [PRODUCT-1:0] last_carry;
    {first_carry, first_sum} = compress(terms[0], terms[1], terms[2]);
    {second_carry, second_sum} = compress(terms[3], terms[4], terms[5]);
    {third_carry, third_sum} = compress(first_sum, first_carry, second_sum);
    {fourth_carry, fourth_sum} = compress(third_sum, third_carry, second_carry);
    {last_carry, last_sum} = compress(fourth_sum, fourth_carry, terms[6]);
    return last_sum + last_carry;
  endfunction

  logic [PRODUCT-1:0] real_terms [7];
  logic [PRODUCT-1:0] imag_terms [7];

  assign real_terms[0] = PRODUCT'(real_low[0][0]);
  assign real_terms[1] = PRODUCT'(real_low[1][0]);
  assign real_terms[2] = PRODUCT'(real_low[0][1]) <<< LOW;
  assign real_terms[3] = PRODUCT'(real_low[1][1]) <<< LOW;
  assign real_terms[4] = PRODUCT'(real_top[0]) <<< (2 * LOW);
  assign real_terms[5] = PRODUCT'(real_top[1]) <<< (2 * LOW);
  assign real_terms[6] = PRODUCT'(real_correction);
  assign imag_terms[0] = PRODUCT'(imag_low[0][0]);
  assign imag_terms[1] = PRODUCT'(imag_low[1][0]);
  assign imag_terms[2] = PRODUCT'(imag_low[0][1]) <<< LOW;
  assign imag_terms[3] = PRODUCT'(imag_low[1][1]) <<< LOW;
  assign imag_terms[4] = PRODUCT'(imag_top[0]) <<< (2 * LOW);
  assign imag_terms[5] = PRODUCT'(imag_top[1]) <<< (2 * LOW);
  assign imag_terms[6] = PRODUCT'(imag_correction);

  always_ff @(posedge clk) begin
    product_i <= total(real_terms);
    product_q <= total(imag_terms);
  end

endmodule
