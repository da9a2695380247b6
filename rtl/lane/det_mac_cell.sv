// Complex floating-point MAC cell with its own register file.
module det_mac_cell #(
  parameter int MANT = 16,
  parameter int REGISTERS = 34
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [REGISTERS+8:0]  select_a,
  input  logic [REGISTERS+8:0]  select_b,
  input  logic [REGISTERS+8:0]  select_c,
  input  logic                  conj,
  input  logic                  add_subtract,
  input  logic                  add_real,
  input  logic                  result_write,
  input  logic [5:0]            result_destination,
  input  logic                  load_valid,
  input  logic [4:0]            load_item,
  input  logic [5:0]            load_destination,
  input  logic [REGISTERS-1:0]  load_targets,
  input  logic [REGISTERS-1:0]  result_targets,
  input  logic                  group,
  input  logic                  pass_two_mode,
  input  logic [2*MANT+7:0]     load_value,
  input  logic [2*MANT+7:0]     n0_value,
  input  logic                  recip_write,
  input  logic [2:0]            recip_index,
  input  logic [MANT+7:0]       recip_value,
  output logic [2*MANT+1:0]     recip_sum,
  output logic [9:0]            recip_exp,
  output logic [2*MANT+7:0]     out_value [8]
);

  localparam int VALUE = 2 * MANT + 8;
  localparam int PRODUCT = 2 * MANT + 1;
  localparam int SUM = 2 * MANT + 2;
  localparam int DROP = SUM - MANT;

  // REGISTER FILE
  localparam int SOURCES = REGISTERS + 9;

  logic [VALUE-1:0] registers [REGISTERS];
  logic [MANT+7:0]  recips [6];
  logic [VALUE-1:0] sources [SOURCES];

  for (genvar index = 0; index < REGISTERS; index++) begin : g_source
    assign sources[index] = registers[index];
  end
  for (genvar index = 0; index < 6; index++) begin : g_source_recip
    assign sources[REGISTERS + index] = {recips[index][MANT+7:MANT], {MANT{1'b0}}, recips[index][MANT-1:0]};
  end
  assign sources[REGISTERS + 6] = {8'h80, {(2*MANT){1'b0}}};
  assign sources[REGISTERS + 7] = {8'(-(MANT - 2)), {MANT{1'b0}}, MANT'(1) << (MANT - 2)};
  assign sources[REGISTERS + 8] = n0_value;

  function automatic logic [VALUE-1:0] operand(input logic [SOURCES-1:0] select);
    logic [VALUE-1:0] value;
    value = '0;
    for (int index = 0; index < SOURCES; index++)
      value = value | ({VALUE{select[index]}} & sources[index]);
    return value;
  endfunction

  // READ STAGE
  logic [VALUE-1:0] operand_a;
  logic [VALUE-1:0] operand_b;
  logic [VALUE-1:0] operand_c;

  assign operand_a = operand(select_a);
  assign operand_b = operand(select_b);
  assign operand_c = operand(select_c);

  logic signed [7:0] read_a_exp;
  logic signed [7:0] read_b_exp;
  logic [VALUE-1:0]  read_c;

  always_ff @(posedge clk) begin
    read_a_exp <= operand_a[VALUE-1 -: 8];
    read_b_exp <= operand_b[VALUE-1 -: 8];
    read_c <= operand_c;
  end

  // MULTIPLY STAGES
  logic signed [PRODUCT-1:0] multiply_i;
  logic signed [PRODUCT-1:0] multiply_q;
  logic signed [9:0]         product_exp;
  logic signed [9:0]         accumulator_exp;
  logic signed [10:0]        exp_difference;

  // the multiply registers its operands with the read stage
  det_complex_multiply #(
    .MANT (MANT)
  ) u_multiply (
    .clk       (clk),
    .a_i       (operand_a[MANT-1:0]),
    .a_q       (operand_a[2*MANT-1:MANT]),
    .b_i       (operand_b[MANT-1:0]),
    .b_q       (operand_b[2*MANT-1:MANT]),
    .conj      (conj),
    .product_i (multiply_i),
    .product_q (multiply_q)
  );

  assign product_exp = 10'(read_a_exp) + 10'(read_b_exp);
  assign accumulator_exp = 10'(signed'(read_c[VALUE-1 -: 8])) - 10'(MANT);
  assign exp_difference = 11'(product_exp) - 11'(accumulator_exp);

  // c waits two stages for the alignment, the first of them inverted: the
  // kit's flops have only an inverted output, so a plain copy would cost an
  // inverter a bit
  logic [MANT-1:0]        slice_c_i_inverted;
  logic [MANT-1:0]        slice_c_q_inverted;
  logic                   slice_product_larger;
  logic [5:0]             slice_shift;
  logic signed [9:0]      slice_exp;

  always_ff @(posedge clk) begin
    slice_c_i_inverted <= ~read_c[MANT-1:0];
    slice_c_q_inverted <= ~read_c[2*MANT-1:MANT];
    slice_product_larger <= !exp_difference[10];
    if (!exp_difference[10])
      slice_shift <= (exp_difference > 11'sd63) ? 6'd63 : exp_difference[5:0];
    else
      slice_shift <= (exp_difference < -11'sd63) ? 6'd63 : 6'(-exp_difference);
    slice_exp <= exp_difference[10] ? accumulator_exp : product_exp;
  end

  logic signed [MANT-1:0] multiply_c_i;
  logic signed [MANT-1:0] multiply_c_q;
  logic                   multiply_product_larger;
  logic [5:0]             multiply_shift;
  logic signed [9:0]      multiply_exp;

  always_ff @(posedge clk) begin
    multiply_c_i <= ~slice_c_i_inverted;
    multiply_c_q <= ~slice_c_q_inverted;
    multiply_product_larger <= slice_product_larger;
    multiply_shift <= slice_shift;
    multiply_exp <= slice_exp;
  end

  // ALIGN STAGE
  logic signed [SUM-1:0] accumulator_i;
  logic signed [SUM-1:0] accumulator_q;
  logic signed [SUM-1:0] addend_i;
  logic signed [SUM-1:0] addend_q;

  assign accumulator_i = SUM'(multiply_c_i) <<< MANT;
  assign accumulator_q = SUM'(multiply_c_q) <<< MANT;
  assign addend_i = SUM'(multiply_i);
  assign addend_q = SUM'(multiply_q);

  logic signed [SUM-1:0] shifted_add_i;
  logic signed [SUM-1:0] shifted_add_q;
  logic signed [SUM-1:0] align_acc_i;
  logic signed [SUM-1:0] align_acc_q;
  logic [SUM-1:0]        align_add_i;
  logic [SUM-1:0]        align_add_q;
  logic                  align_subtract;
  logic signed [9:0]     align_exp;

  assign shifted_add_i = multiply_product_larger ? addend_i : (addend_i >>> multiply_shift);
  assign shifted_add_q = multiply_product_larger ? addend_q : (addend_q >>> multiply_shift);

  // a subtraction inverts the addend here and adds the carry in the add
  // stage, so that the control, which fans out to every sum bit, is not on
  // the adder's path
  always_ff @(posedge clk) begin
    align_acc_i <= multiply_product_larger ? (accumulator_i >>> multiply_shift) : accumulator_i;
    align_acc_q <= multiply_product_larger ? (accumulator_q >>> multiply_shift) : accumulator_q;
    align_add_i <= shifted_add_i ^ {SUM{add_subtract}};
    align_add_q <= shifted_add_q ^ {SUM{add_subtract}};
    align_subtract <= add_subtract;
    align_exp <= multiply_exp;
  end

  // ADD STAGE
  logic [SUM:0]          carry_sum_i;
  logic [SUM:0]          carry_sum_q;
  logic signed [SUM-1:0] sum_i;
  logic signed [SUM-1:0] sum_q;

  assign carry_sum_i = {align_acc_i, 1'b1} + {align_add_i, align_subtract};
  assign carry_sum_q = {align_acc_q, 1'b1} + {align_add_q, align_subtract};
  assign sum_i = carry_sum_i[SUM:1];
  assign sum_q = add_real ? '0 : carry_sum_q[SUM:1];

  logic signed [SUM-1:0] add_i;
  logic signed [SUM-1:0] add_q;
  logic signed [9:0]     add_exp;

  always_ff @(posedge clk) begin
    add_i <= sum_i;
    add_q <= sum_q;
    add_exp <= align_exp;
  end

  assign recip_sum = add_i;
  assign recip_exp = add_exp;

  // COUNT STAGE
  logic [6:0] run_i;
  logic [6:0] run_q;

  // redundant sign bits are the leading zeros of each bit against the sign
  det_leading_zeros #(
    .WIDTH (SUM - 1)
  ) u_run_i (
    .value (add_i[SUM-2:0] ^ {(SUM-1){add_i[SUM-1]}}),
    .count (run_i)
  );

  det_leading_zeros #(
    .WIDTH (SUM - 1)
  ) u_run_q (
    .value (add_q[SUM-2:0] ^ {(SUM-1){add_q[SUM-1]}}),
    .count (run_q)
  );

  logic [SUM-1:0]    count_i;
  logic [SUM-1:0]    count_q;
  logic signed [9:0] count_exp;
  logic [6:0]        count_shift;
  logic              count_zero;

  always_ff @(posedge clk) begin
    count_i <= add_i;
    count_q <= add_q;
    count_exp <= add_exp;
    count_shift <= (run_i < run_q) ? run_i : run_q;
    count_zero <= add_i == '0 && add_q == '0;
  end

  // NORMALIZE STAGE
  logic [SUM-1:0]        shifted_i;
  logic [SUM-1:0]        shifted_q;
  logic signed [10:0]    normal_exp;
  logic [VALUE-1:0]      result;

  assign shifted_i = count_i << count_shift;
  assign shifted_q = count_q << count_shift;
  assign normal_exp = 11'(count_exp) + 11'(DROP) - 11'(count_shift);

  always_comb begin
    result = {8'(normal_exp), shifted_q[SUM-1 -: MANT], shifted_i[SUM-1 -: MANT]};
    if (normal_exp > 11'sd127)
      result[VALUE-1 -: 8] = 8'd127;
    if (count_zero || normal_exp < -11'sd128)
      result = {8'h80, {(2*MANT){1'b0}}};
  end

  // REGISTER WRITES
  logic [5:0] load_target;
  logic       load_write;

  // a group 1 cell swaps each channel pair, and in pass two takes only the
  // other group's soft beats
  assign load_target = (group && load_item < 5'd16) ? (load_destination ^ 6'd1) : load_destination;
  assign load_write = load_valid && !(pass_two_mode && load_item >= 5'd24 && load_item[1] == group);

  // one clock gate per register, so that no bit needs a hold multiplexer. A
  // register that the program never writes from one side has a constant
  // select there, which drops its write multiplexer
  for (genvar index = 0; index < REGISTERS; index++) begin : g_register
    logic             take_result;
    logic             take_load;
    logic             register_clk;
    logic [VALUE-1:0] value;

    assign take_result = result_targets[index] && result_write && result_destination == 6'(index);
    assign take_load = load_targets[index] && load_write && load_target == 6'(index);

    det_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_result || take_load),
      .scan_en   (scan_en),
      .gated_clk (register_clk)
    );

    always_ff @(posedge register_clk) begin
      value <= take_result ? result : load_value;
    end

    assign registers[index] = value;
  end

  for (genvar index = 0; index < 6; index++) begin : g_recip
    logic            recip_clk;
    logic [MANT+7:0] value;

    det_clock_gate u_gate (
      .clk       (clk),
      .enable    (recip_write && recip_index == 3'(index)),
      .scan_en   (scan_en),
      .gated_clk (recip_clk)
    );

    always_ff @(posedge recip_clk) begin
      value <= recip_value;
    end

    assign recips[index] = value;
  end

  // results: registers 0 to 5, and 14 and 15 for the third sample of pass one
  for (genvar index = 0; index < 6; index++) begin : g_out
    assign out_value[index] = registers[index];
  end
  assign out_value[6] = registers[14];
  assign out_value[7] = registers[15];

endmodule
