// Complex floating-point MAC cell with its own register file.
module det_mac_cell #(
  parameter int MANT = 16,
  parameter int REGISTERS = 34
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [44:0]           instruction,
  input  logic [44:0]           next_instruction,
  input  logic [REGISTERS+8:0]  sources_a,
  input  logic [REGISTERS+8:0]  sources_b,
  input  logic [REGISTERS+8:0]  sources_c,
  input  logic [REGISTERS-1:0]  load_targets,
  input  logic [REGISTERS-1:0]  result_targets,
  input  logic                  group,
  input  logic                  pass_two_mode,
  input  logic [2*MANT+7:0]     load_value,
  input  logic [2*MANT+7:0]     n0_value,
  input  logic                  recip_write,
  input  logic [2:0]            recip_index,
  input  logic [MANT+7:0]       recip_value,
  output logic                  recip_request,
  output logic [2:0]            recip_request_index,
  output logic [2*MANT+1:0]     recip_sum,
  output logic [9:0]            recip_exp,
  output logic [2*MANT+7:0]     out_value [8]
);

  localparam int VALUE = 2 * MANT + 8;
  localparam int PRODUCT = 2 * MANT + 1;
  localparam int SUM = 2 * MANT + 2;
  localparam int DROP = SUM - MANT;

  localparam logic [5:0] CODE_ONE = 6'd49;
  localparam logic [5:0] CODE_N0 = 6'd50;
  localparam logic [5:0] CODE_RECIP = 6'd56;

  // INSTRUCTION FIELDS
  logic       mac_valid;
  logic [5:0] destination;
  logic       write;
  logic       conj;
  logic       subtract;
  logic       real_only;
  logic       to_recip;
  logic [2:0] to_recip_index;
  logic       load_valid;
  logic [4:0] load_item;
  logic [5:0] load_destination;

  assign mac_valid = instruction[0];
  assign destination = instruction[24:19];
  assign write = instruction[25];
  assign conj = instruction[26];
  assign subtract = instruction[27];
  assign real_only = instruction[28];
  assign to_recip = instruction[29];
  assign to_recip_index = instruction[32:30];
  // a load lands one cycle after its step, when the slot value is converted
  always_ff @(posedge clk) begin
    if (!rst_n)
      load_valid <= 1'b0;
    else
      load_valid <= instruction[33];
  end

  always_ff @(posedge clk) begin
    load_item <= instruction[38:34];
    load_destination <= instruction[44:39];
  end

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

  // operand codes are decoded one cycle early into one-hot selects, so that
  // the wide read multiplexers see no decoder
  function automatic logic [SOURCES-1:0] decode(input logic [5:0] code);
    logic [SOURCES-1:0] select;
    select = '0;
    if (code < 6'(REGISTERS))
      select[code] = 1'b1;
    else if (code >= CODE_RECIP && code < CODE_RECIP + 6'd6)
      select[REGISTERS + 32'(code - CODE_RECIP)] = 1'b1;
    else if (code == CODE_ONE)
      select[REGISTERS + 7] = 1'b1;
    else if (code == CODE_N0)
      select[REGISTERS + 8] = 1'b1;
    else
      select[REGISTERS + 6] = 1'b1;
    return select;
  endfunction

  logic [SOURCES-1:0] select_a;
  logic [SOURCES-1:0] select_b;
  logic [SOURCES-1:0] select_c;

  // a source that the program never reads on a port is masked out, so its
  // select flop is constant and synthesis drops that multiplexer input
  always_ff @(posedge clk) begin
    select_a <= decode(next_instruction[6:1]) & sources_a;
    select_b <= decode(next_instruction[12:7]) & sources_b;
    select_c <= decode(next_instruction[18:13]) & sources_c;
  end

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

  logic                   read_valid;
  logic signed [7:0]      read_a_exp;
  logic signed [7:0]      read_b_exp;
  logic [VALUE-1:0]       read_c;
  logic [5:0]             read_destination;
  logic                   read_write;
  logic                   read_subtract;
  logic                   read_real;
  logic                   read_recip;
  logic [2:0]             read_recip_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= mac_valid;
  end

  always_ff @(posedge clk) begin
    read_a_exp <= operand_a[VALUE-1 -: 8];
    read_b_exp <= operand_b[VALUE-1 -: 8];
    read_c <= operand_c;
    read_destination <= destination;
    read_write <= write;
    read_subtract <= subtract;
    read_real <= real_only;
    read_recip <= to_recip;
    read_recip_index <= to_recip_index;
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

  logic                   slice_valid;
  logic signed [MANT-1:0] slice_c_i;
  logic signed [MANT-1:0] slice_c_q;
  logic                   slice_product_larger;
  logic [5:0]             slice_shift;
  logic signed [9:0]      slice_exp;
  logic [5:0]             slice_destination;
  logic                   slice_write;
  logic                   slice_subtract;
  logic                   slice_real;
  logic                   slice_recip;
  logic [2:0]             slice_recip_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slice_valid <= 1'b0;
    else
      slice_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    slice_c_i <= read_c[MANT-1:0];
    slice_c_q <= read_c[2*MANT-1:MANT];
    slice_product_larger <= !exp_difference[10];
    if (!exp_difference[10])
      slice_shift <= (exp_difference > 11'sd63) ? 6'd63 : exp_difference[5:0];
    else
      slice_shift <= (exp_difference < -11'sd63) ? 6'd63 : 6'(-exp_difference);
    slice_exp <= exp_difference[10] ? accumulator_exp : product_exp;
    slice_destination <= read_destination;
    slice_write <= read_write;
    slice_subtract <= read_subtract;
    slice_real <= read_real;
    slice_recip <= read_recip;
    slice_recip_index <= read_recip_index;
  end

  logic                      multiply_valid;
  logic signed [MANT-1:0]    multiply_c_i;
  logic signed [MANT-1:0]    multiply_c_q;
  logic                      multiply_product_larger;
  logic [5:0]                multiply_shift;
  logic signed [9:0]         multiply_exp;
  logic [5:0]                multiply_destination;
  logic                      multiply_write;
  logic                      multiply_subtract;
  logic                      multiply_real;
  logic                      multiply_recip;
  logic [2:0]                multiply_recip_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      multiply_valid <= 1'b0;
    else
      multiply_valid <= slice_valid;
  end

  always_ff @(posedge clk) begin
    multiply_c_i <= slice_c_i;
    multiply_c_q <= slice_c_q;
    multiply_product_larger <= slice_product_larger;
    multiply_shift <= slice_shift;
    multiply_exp <= slice_exp;
    multiply_destination <= slice_destination;
    multiply_write <= slice_write;
    multiply_subtract <= slice_subtract;
    multiply_real <= slice_real;
    multiply_recip <= slice_recip;
    multiply_recip_index <= slice_recip_index;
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

  logic                  align_valid;
  logic signed [SUM-1:0] align_acc_i;
  logic signed [SUM-1:0] align_acc_q;
  logic signed [SUM-1:0] align_add_i;
  logic signed [SUM-1:0] align_add_q;
  logic signed [9:0]     align_exp;
  logic [5:0]            align_destination;
  logic                  align_write;
  logic                  align_subtract;
  logic                  align_real;
  logic                  align_recip;
  logic [2:0]            align_recip_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      align_valid <= 1'b0;
    else
      align_valid <= multiply_valid;
  end

  always_ff @(posedge clk) begin
    align_acc_i <= multiply_product_larger ? (accumulator_i >>> multiply_shift) : accumulator_i;
    align_acc_q <= multiply_product_larger ? (accumulator_q >>> multiply_shift) : accumulator_q;
    align_add_i <= multiply_product_larger ? addend_i : (addend_i >>> multiply_shift);
    align_add_q <= multiply_product_larger ? addend_q : (addend_q >>> multiply_shift);
    align_exp <= multiply_exp;
    align_destination <= multiply_destination;
    align_write <= multiply_write;
    align_subtract <= multiply_subtract;
    align_real <= multiply_real;
    align_recip <= multiply_recip;
    align_recip_index <= multiply_recip_index;
  end

  // ADD STAGE
  logic signed [SUM-1:0] sum_i;
  logic signed [SUM-1:0] sum_q;

  assign sum_i = align_subtract ? align_acc_i - align_add_i : align_acc_i + align_add_i;
  assign sum_q = align_real ? '0 : (align_subtract ? align_acc_q - align_add_q : align_acc_q + align_add_q);

  logic                  add_valid;
  logic signed [SUM-1:0] add_i;
  logic signed [SUM-1:0] add_q;
  logic signed [9:0]     add_exp;
  logic [5:0]            add_destination;
  logic                  add_write;
  logic                  add_recip;
  logic [2:0]            add_recip_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_recip <= 1'b0;
    end else begin
      add_valid <= align_valid;
      add_recip <= align_valid && align_recip;
    end
  end

  always_ff @(posedge clk) begin
    add_i <= sum_i;
    add_q <= sum_q;
    add_exp <= align_exp;
    add_destination <= align_destination;
    add_write <= align_write;
    add_recip_index <= align_recip_index;
  end

  assign recip_request = add_recip;
  assign recip_request_index = add_recip_index;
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

  logic                  count_write;
  logic [SUM-1:0]        count_i;
  logic [SUM-1:0]        count_q;
  logic signed [9:0]     count_exp;
  logic [6:0]            count_shift;
  logic                  count_zero;
  logic [5:0]            count_destination;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_write <= 1'b0;
    else
      count_write <= add_valid && add_write;
  end

  always_ff @(posedge clk) begin
    count_i <= add_i;
    count_q <= add_q;
    count_exp <= add_exp;
    count_shift <= (run_i < run_q) ? run_i : run_q;
    count_zero <= add_i == '0 && add_q == '0;
    count_destination <= add_destination;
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
  logic       result_write;
  logic [5:0] load_target;
  logic       load_write;

  assign result_write = count_write;
  // a group 1 cell swaps each channel pair, and in pass two takes only the
  // other group's soft beats
  assign load_target = (group && load_item < 5'd16) ? (load_destination ^ 6'd1) : load_destination;
  assign load_write = load_valid && !(pass_two_mode && load_item >= 5'd24 && load_item[1] == group);

  // plain enables: a clock gate on each register doubled the simulation time
  // of the detector's testbench. A register that the program never writes
  // from one side has a constant enable there, which drops its write multiplexer
  for (genvar index = 0; index < REGISTERS; index++) begin : g_register
    logic             take_result;
    logic             take_load;
    logic [VALUE-1:0] value;

    assign take_result = result_targets[index] && result_write && count_destination == 6'(index);
    assign take_load = load_targets[index] && load_write && load_target == 6'(index);

    always_ff @(posedge clk) begin
      if (take_result || take_load)
        value <= take_result ? result : load_value;
    end

    assign registers[index] = value;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (recip_write && recip_index == 3'(index))
        recips[index] <= recip_value;
    end
  end

  // results: registers 0 to 5, and 14 and 15 for the third sample of pass one
  for (genvar index = 0; index < 6; index++) begin : g_out
    assign out_value[index] = registers[index];
  end
  assign out_value[6] = registers[14];
  assign out_value[7] = registers[15];

endmodule
