// Complex product a * b or a * conj(b) in three stages: Booth digits, carry-save rows, final sum.
module det_complex_multiply #(
  parameter int MANT = 16
) (
  input  logic                   clk,
  input  logic signed [MANT-1:0] a_i,
  input  logic signed [MANT-1:0] a_q,
  input  logic signed [MANT-1:0] b_i,
  input  logic signed [MANT-1:0] b_q,
  input  logic                   conj,
  output logic signed [2*MANT:0] product_i,
  output logic signed [2*MANT:0] product_q
);

  localparam int PRODUCT = 2 * MANT + 1;
  localparam int DIGITS = MANT / 2;
  localparam int ROW = MANT + 1;
  localparam int ROWS = 2 * DIGITS + 3;

  // BOOTH DIGITS
  // radix-4 digits of b: one and two select the multiple of a, negate its
  // sign; a b_q digit carries one sign for the real and one for the imaginary
  // part, so that conj costs nothing after this stage
  typedef struct packed {
    logic one;
    logic two;
    logic negate;
  } digit_t;

  function automatic digit_t encode(input logic [MANT-1:0] b, input int index);
    logic high;
    logic middle;
    logic low;
    digit_t digit;
    high = b[2*index+1];
    middle = b[2*index];
    low = (index == 0) ? 1'b0 : b[2*index-1];
    digit.one = middle ^ low;
    digit.two = (high && !middle && !low) || (!high && middle && low);
    digit.negate = high;
    return digit;
  endfunction

  logic signed [MANT-1:0] held_a_i;
  logic signed [MANT-1:0] held_a_q;
  digit_t                 digit_i [DIGITS];
  digit_t                 digit_q [DIGITS];
  logic                   flip_q_real;
  logic                   flip_q_imag;

  always_ff @(posedge clk) begin
    held_a_i <= a_i;
    held_a_q <= a_q;
    for (int digit = 0; digit < DIGITS; digit++) begin
      digit_i[digit] <= encode(b_i, digit);
      digit_q[digit] <= encode(b_q, digit);
    end
    // the real part takes -a_q b_q, or +a_q b_q when b is conjugated
    flip_q_real <= !conj;
    flip_q_imag <= conj;
  end

  // PARTIAL PRODUCTS
  // a row is digit * a in ROW bits; a negated row is inverted here and gets
  // its +1 in a correction row. The row's sign bit is inverted and the
  // constant row takes away 2^(ROW-1) for each row, so no row is sign-extended
  function automatic logic [PRODUCT-1:0] row(input logic signed [MANT-1:0] a, input digit_t digit,
                                             input logic flip, input int index);
    logic [ROW-1:0] multiple;
    logic           negate;
    negate = digit.negate ^ flip;
    multiple = digit.one ? ROW'(a) : (digit.two ? ROW'(a) << 1 : '0);
    if (negate)
      multiple = ~multiple;
    multiple[ROW-1] = ~multiple[ROW-1];
    return PRODUCT'(multiple) << (2 * index);
  endfunction

  function automatic logic [PRODUCT-1:0] correction(input digit_t digits [DIGITS], input logic flip);
    logic [PRODUCT-1:0] value;
    value = '0;
    for (int position = 0; position < DIGITS; position++)
      value[2*position] = digits[position].negate ^ flip;
    return value;
  endfunction

  function automatic logic [PRODUCT-1:0] offset();
    logic [PRODUCT-1:0] value;
    value = '0;
    for (int position = 0; position < 2 * DIGITS; position++)
      value = value - (PRODUCT'(1) << (ROW - 1 + 2 * (position % DIGITS)));
    return value;
  endfunction

  // CARRY-SAVE REDUCTION
  function automatic logic [2*PRODUCT-1:0] compress(input logic [PRODUCT-1:0] x,
                                                   input logic [PRODUCT-1:0] y,
                                                   input logic [PRODUCT-1:0] z);
    logic [PRODUCT-1:0] carry;
    carry = (x & y) | (x & z) | (y & z);
    return {carry << 1, x ^ y ^ z};
  endfunction

  // 19 rows to 3 in five levels of 3:2 counters
  function automatic logic [3*PRODUCT-1:0] reduce(input logic [PRODUCT-1:0] rows [ROWS]);
    logic [PRODUCT-1:0] first [13];
    logic [PRODUCT-1:0] second [9];
    logic [PRODUCT-1:0] third [6];
    logic [PRODUCT-1:0] fourth [4];
    logic [PRODUCT-1:0] fifth [3];
    for (int index = 0; index < 6; index++)
      {first[2*index+1], first[2*index]} = compress(rows[3*index], rows[3*index+1], rows[3*index+2]);
    first[12] = rows[18];
    for (int index = 0; index < 4; index++)
      {second[2*index+1], second[2*index]} = compress(first[3*index], first[3*index+1], first[3*index+2]);
    second[8] = first[12];
    for (int index = 0; index < 3; index++)
      {third[2*index+1], third[2*index]} = compress(second[3*index], second[3*index+1], second[3*index+2]);
    for (int index = 0; index < 2; index++)
      {fourth[2*index+1], fourth[2*index]} = compress(third[3*index], third[3*index+1], third[3*index+2]);
    {fifth[1], fifth[0]} = compress(fourth[0], fourth[1], fourth[2]);
    fifth[2] = fourth[3];
    return {fifth[2], fifth[1], fifth[0]};
  endfunction

  logic [PRODUCT-1:0] real_rows [ROWS];
  logic [PRODUCT-1:0] imag_rows [ROWS];

  for (genvar index = 0; index < DIGITS; index++) begin : g_row
    assign real_rows[index] = row(held_a_i, digit_i[index], 1'b0, index);
    assign real_rows[DIGITS + index] = row(held_a_q, digit_q[index], flip_q_real, index);
    assign imag_rows[index] = row(held_a_i, digit_q[index], flip_q_imag, index);
    assign imag_rows[DIGITS + index] = row(held_a_q, digit_i[index], 1'b0, index);
  end

  assign real_rows[2*DIGITS] = correction(digit_i, 1'b0);
  assign real_rows[2*DIGITS+1] = correction(digit_q, flip_q_real);
  assign real_rows[2*DIGITS+2] = offset();
  assign imag_rows[2*DIGITS] = correction(digit_q, flip_q_imag);
  assign imag_rows[2*DIGITS+1] = correction(digit_i, 1'b0);
  assign imag_rows[2*DIGITS+2] = offset();

  logic [PRODUCT-1:0] real_partial [3];
  logic [PRODUCT-1:0] imag_partial [3];

  always_ff @(posedge clk) begin
    {real_partial[2], real_partial[1], real_partial[0]} <= reduce(real_rows);
    {imag_partial[2], imag_partial[1], imag_partial[0]} <= reduce(imag_rows);
  end

  // FINAL SUM
  logic [2*PRODUCT-1:0] real_pair;
  logic [2*PRODUCT-1:0] imag_pair;

  assign real_pair = compress(real_partial[0], real_partial[1], real_partial[2]);
  assign imag_pair = compress(imag_partial[0], imag_partial[1], imag_partial[2]);

  always_ff @(posedge clk) begin
    product_i <= real_pair[PRODUCT-1:0] + real_pair[2*PRODUCT-1:PRODUCT];
    product_q <= imag_pair[PRODUCT-1:0] + imag_pair[2*PRODUCT-1:PRODUCT];
  end

endmodule
