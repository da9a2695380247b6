// Lane solver: interference-whitened MMSE filter of each group-RE on the MAC array.
module det_solver #(
  parameter int MAC_CELLS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_two,
  input  logic [15:0]  n0,
  input  logic         re_valid,
  output logic         re_ready,
  input  logic         re_new_tone,
  input  logic [127:0] re_y,
  input  logic [255:0] re_h0,
  input  logic [255:0] re_h1,
  input  logic [127:0] re_soft,
  output logic         eq_valid,
  input  logic         eq_ready,
  output logic         eq_group,
  output logic [17:0]  eq_z0_i,
  output logic [17:0]  eq_z0_q,
  output logic [17:0]  eq_rho0,
  output logic [7:0]   eq_exp0,
  output logic [17:0]  eq_z1_i,
  output logic [17:0]  eq_z1_q,
  output logic [17:0]  eq_rho1,
  output logic [7:0]   eq_exp1
);

  localparam int MANT = 16;
  localparam int VALUE = 2 * MANT + 8;
  localparam int REGISTERS = 34;
  localparam int SLOTS = (MAC_CELLS + 1) / 2;

  // SIZE CHECK
  // 144 operations per group-RE over MAC_CELLS cells must stay within the
  // 46 cycles that 11,556 cycles per thousand REs leave each of eight lanes
  localparam int BUDGET_CYCLES = 144 / MAC_CELLS;
  localparam int LIMIT_CYCLES = 46;

  if (MAC_CELLS < 3 || MAC_CELLS > 5 || BUDGET_CYCLES > LIMIT_CYCLES) begin : g_size_check
    $error("det_solver: MAC_CELLS = %0d is outside 3 to 5 or misses the throughput limit", MAC_CELLS);
  end

  // SEQUENCER
  logic [7:0]  last_step;
  logic [7:0]  load_last;
  logic [7:0]  interval;
  logic        overlap;
  logic        output_busy;
  logic [2:0]  write_channel;
  logic [2:0]  write_sample;
  logic [2:0]  write_soft;
  logic [2:0]  write_third;
  logic        pass_two_mode;
  logic        soft_from_sample;
  logic [15:0] n0_latched;
  logic        running;
  logic [7:0]  step;
  logic [1:0]  program_select;
  logic        capture;
  logic        capture_apply;
  logic [2:0]  capture_slots;
  logic [1:0]  capture_cell4;
  logic [5:0]  capture_samples;
  logic [1:0]  run_cell4;

  det_sequencer #(
    .MAC_CELLS (MAC_CELLS)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .pass_two         (pass_two),
    .n0               (n0),
    .re_valid         (re_valid),
    .re_ready         (re_ready),
    .re_new_tone      (re_new_tone),
    .last_step        (last_step),
    .load_last        (load_last),
    .interval         (interval),
    .output_busy      (output_busy),
    .write_channel    (write_channel),
    .write_sample     (write_sample),
    .write_soft       (write_soft),
    .write_third      (write_third),
    .soft_from_sample (soft_from_sample),
    .n0_latched       (n0_latched),
    .running          (running),
    .step             (step),
    .program_select   (program_select),
    .overlap          (overlap),
    .capture          (capture),
    .capture_apply    (capture_apply),
    .capture_slots    (capture_slots),
    .capture_cell4    (capture_cell4),
    .capture_samples  (capture_samples),
    .pass_two_mode    (pass_two_mode),
    .run_cell4        (run_cell4)
  );

  // RESOURCE-ELEMENT SLOTS
  logic [255:0] slot_h0 [SLOTS];
  logic [255:0] slot_h1 [SLOTS];
  logic [127:0] slot_y [SLOTS];
  logic [127:0] slot_soft [SLOTS];
  logic [127:0] slot_third [SLOTS];

  // one clock gate per field, so that no slot bit needs a hold multiplexer
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic channel_clk;
    logic sample_clk;
    logic soft_clk;
    logic third_clk;

    det_clock_gate u_channel_gate (
      .clk       (clk),
      .enable    (write_channel[slot]),
      .scan_en   (scan_en),
      .gated_clk (channel_clk)
    );

    det_clock_gate u_sample_gate (
      .clk       (clk),
      .enable    (write_sample[slot]),
      .scan_en   (scan_en),
      .gated_clk (sample_clk)
    );

    det_clock_gate u_soft_gate (
      .clk       (clk),
      .enable    (write_soft[slot]),
      .scan_en   (scan_en),
      .gated_clk (soft_clk)
    );

    det_clock_gate u_third_gate (
      .clk       (clk),
      .enable    (write_third[slot]),
      .scan_en   (scan_en),
      .gated_clk (third_clk)
    );

    logic [255:0] h0_inverted;
    logic [255:0] h1_inverted;
    logic [127:0] y;
    logic [127:0] soft_word;
    logic [127:0] third;

    // The channel is held inverted. The kit's flops have only an inverted
    // output, so the channel store's registers then drive these flops
    // without an inverter a bit
    always_ff @(posedge channel_clk) begin
      h0_inverted <= ~re_h0;
      h1_inverted <= ~re_h1;
    end

    always_ff @(posedge sample_clk) begin
      y <= re_y;
    end

    always_ff @(posedge soft_clk) begin
      soft_word <= soft_from_sample ? re_y : re_soft;
    end

    always_ff @(posedge third_clk) begin
      third <= re_y;
    end

    assign slot_h0[slot] = ~h0_inverted;
    assign slot_h1[slot] = ~h1_inverted;
    assign slot_y[slot] = y;
    assign slot_soft[slot] = soft_word;
    assign slot_third[slot] = third;
  end

  // PROGRAM
  // instruction[j] holds the program word j + 1 cycles after the table gave
  // it. Cell k reads its operands with instruction[k], so stage s of cell k
  // works on instruction[k + s], and the cells share one chain of words
  localparam int DEPTH = MAC_CELLS + 6;
  localparam int SOURCES = REGISTERS + 9;

  logic [44:0]          word;
  logic [44:0]          next_word;
  logic [44:0]          instruction [DEPTH];
  logic [SOURCES-1:0]   sources_a;
  logic [SOURCES-1:0]   sources_b;
  logic [SOURCES-1:0]   sources_c;
  logic [REGISTERS-1:0] load_targets;
  logic [REGISTERS-1:0] result_targets;

  det_schedule #(
    .MAC_CELLS (MAC_CELLS)
  ) u_schedule (
    .program_select (program_select),
    .step           (step),
    .overlap        (overlap),
    .word           (word),
    .last_step      (last_step),
    .load_last      (load_last),
    .interval       (interval),
    .sources_a      (sources_a),
    .sources_b      (sources_b),
    .sources_c      (sources_c),
    .load_targets   (load_targets),
    .result_targets (result_targets)
  );

  assign next_word = running ? word : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++)
        instruction[index] <= '0;
    end else begin
      instruction[0] <= next_word;
      for (int index = 1; index < DEPTH; index++)
        instruction[index] <= instruction[index-1];
    end
  end

  // OPERAND SELECTS
  localparam logic [5:0] CODE_ONE = 6'd49;
  localparam logic [5:0] CODE_N0 = 6'd50;
  localparam logic [5:0] CODE_RECIP = 6'd56;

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

  // operand codes are decoded one cycle early into one-hot selects, so that
  // the wide read multiplexers see no decoder, and each cell takes the
  // selects of the cell before it a cycle later. A source that the program
  // never reads on a port is masked out, so its select flops are constant
  // and synthesis drops that multiplexer input
  logic [SOURCES-1:0] select_a [MAC_CELLS];
  logic [SOURCES-1:0] select_b [MAC_CELLS];
  logic [SOURCES-1:0] select_c [MAC_CELLS];

  always_ff @(posedge clk) begin
    select_a[0] <= decode(next_word[6:1]) & sources_a;
    select_b[0] <= decode(next_word[12:7]) & sources_b;
    select_c[0] <= decode(next_word[18:13]) & sources_c;
    for (int mac = 1; mac < MAC_CELLS; mac++) begin
      select_a[mac] <= select_a[mac-1];
      select_b[mac] <= select_b[mac-1];
      select_c[mac] <= select_c[mac-1];
    end
  end

  // LOAD ITEMS
  // an item is read from its slot in one cycle and converted in the next; the
  // second cell of a slot runs one cycle behind, so it takes the value
  // converted for the first cell one cycle earlier
  logic [VALUE-1:0] load_value [MAC_CELLS];
  logic [VALUE-1:0] slot_value [SLOTS];
  logic [VALUE-1:0] slot_value_late [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_item
    logic [4:0]             item;
    logic [31:0]            raw;
    logic [MANT-1:0]        read_i;
    logic [MANT-1:0]        read_q;
    logic signed [7:0]      read_exponent;
    logic [MANT-1:0]        value_i;
    logic [MANT-1:0]        value_q;
    logic signed [7:0]      exponent;
    logic [6:0]             run_i;
    logic [6:0]             run_q;
    logic [6:0]             shift;

    assign item = instruction[2*slot][38:34];

    always_comb begin
      if (item < 5'd8)
        raw = slot_h0[slot][32*item[2:0] +: 32];
      else if (item < 5'd16)
        raw = slot_h1[slot][32*item[2:0] +: 32];
      else if (item < 5'd20)
        raw = slot_y[slot][32*item[1:0] +: 32];
      else if (item < 5'd24 || pass_two_mode)
        raw = slot_soft[slot][32*item[1:0] +: 32];
      else
        raw = slot_third[slot][32*item[1:0] +: 32];
    end

    // the format is chosen in the read cycle, so that the register files see
    // the normalization alone after the load register
    always_comb begin
      if (item >= 5'd28 && pass_two_mode) begin
        read_i = MANT'(raw[31:24]);
        read_q = '0;
        read_exponent = -8'sd7;
      end else if (item >= 5'd24 && pass_two_mode) begin
        read_i = MANT'(signed'(raw[11:0]));
        read_q = MANT'(signed'(raw[23:12]));
        read_exponent = -8'sd10;
      end else begin
        read_i = MANT'(signed'(raw[15:0]));
        read_q = MANT'(signed'(raw[31:16]));
        read_exponent = -8'sd12;
      end
    end

    always_ff @(posedge clk) begin
      value_i <= read_i;
      value_q <= read_q;
      exponent <= read_exponent;
    end

    det_leading_zeros #(
      .WIDTH (MANT - 1)
    ) u_run_i (
      .value (value_i[MANT-2:0] ^ {(MANT-1){value_i[MANT-1]}}),
      .count (run_i)
    );

    det_leading_zeros #(
      .WIDTH (MANT - 1)
    ) u_run_q (
      .value (value_q[MANT-2:0] ^ {(MANT-1){value_q[MANT-1]}}),
      .count (run_q)
    );

    // inputs are normalized, because the MAC aligns operands by exponent alone
    assign shift = (run_i < run_q) ? run_i : run_q;
    assign slot_value[slot] = (value_i == '0 && value_q == '0) ? {8'h80, {(2*MANT){1'b0}}}
                              : {8'(exponent - 8'(shift)), value_q << shift, value_i << shift};

    always_ff @(posedge clk) begin
      slot_value_late[slot] <= slot_value[slot];
    end
  end

  for (genvar mac = 0; mac < MAC_CELLS; mac++) begin : g_load
    if (mac % 2 == 0) begin : g_first
      assign load_value[mac] = slot_value[mac/2];
    end else begin : g_second
      assign load_value[mac] = slot_value_late[mac/2];
    end
  end

  // NOISE CONSTANT
  // n0 is normalized in a 24-bit frame like every port code, so a code of
  // 32768 or more loses its lowest bit
  logic [6:0]       n0_run;
  logic [22:0]      n0_frame;
  logic [VALUE-1:0] n0_value;

  det_leading_zeros #(
    .WIDTH (23)
  ) u_n0_run (
    .value (23'(n0_latched)),
    .count (n0_run)
  );

  assign n0_frame = 23'(n0_latched) << n0_run;
  assign n0_value = (n0_latched == '0) ? {8'h80, {(2*MANT){1'b0}}}
                    : {8'(-8'sd14 - 8'(n0_run) + 8'(24 - MANT)), {MANT{1'b0}}, 1'b0, n0_frame[22 -: MANT-1]};

  // MAC ARRAY
  logic               recip_request [MAC_CELLS];
  logic [2:0]         recip_request_index [MAC_CELLS];
  logic [2*MANT+1:0]  recip_sum [MAC_CELLS];
  logic [9:0]         recip_exp [MAC_CELLS];
  logic               result_valid;
  logic [2:0]         result_cell;
  logic [2:0]         result_index;
  logic [MANT+7:0]    result_value;
  logic [VALUE-1:0]   cell_value [MAC_CELLS][8];

  for (genvar mac = 0; mac < MAC_CELLS; mac++) begin : g_cell
    logic group;
    if (mac == 4) begin : g_alternate
      assign group = run_cell4 == 2'd2;
    end else begin : g_fixed
      assign group = 1'(mac % 2);
    end

    // the sum of a reciprocal operation leaves the add stage, stage 5
    assign recip_request[mac] = instruction[mac+5][0] && instruction[mac+5][29];
    assign recip_request_index[mac] = instruction[mac+5][32:30];

    det_mac_cell #(
      .MANT      (MANT),
      .REGISTERS (REGISTERS)
    ) u_cell (
      .clk                (clk),
      .scan_en            (scan_en),
      .select_a           (select_a[mac]),
      .select_b           (select_b[mac]),
      .select_c           (select_c[mac]),
      .conj               (instruction[mac][26]),
      .add_subtract       (instruction[mac+3][27]),
      .add_real           (instruction[mac+4][28]),
      .result_write       (instruction[mac+6][0] && instruction[mac+6][25]),
      .result_destination (instruction[mac+6][24:19]),
      .load_valid         (instruction[mac+1][33]),
      .load_item          (instruction[mac+1][38:34]),
      .load_destination   (instruction[mac+1][44:39]),
      .load_targets       (load_targets),
      .result_targets     (result_targets),
      .group              (group),
      .pass_two_mode      (pass_two_mode),
      .load_value         (load_value[mac]),
      .n0_value           (n0_value),
      .recip_write        (result_valid && result_cell == 3'(mac)),
      .recip_index        (result_index),
      .recip_value        (result_value),
      .recip_sum          (recip_sum[mac]),
      .recip_exp          (recip_exp[mac]),
      .out_value          (cell_value[mac])
    );
  end

  // PIVOT RECIPROCAL
  // the cells are one cycle apart and the schedule spaces reciprocals by at
  // least MAC_CELLS steps, so at most one mac asks in any cycle
  logic              request;
  logic [2:0]        request_cell;
  logic [2:0]        request_index;
  logic [2*MANT+1:0] request_sum;
  logic [9:0]        request_exp;

  always_comb begin
    request = 1'b0;
    request_cell = '0;
    request_index = '0;
    request_sum = '0;
    request_exp = '0;
    for (int mac = 0; mac < MAC_CELLS; mac++) begin
      if (recip_request[mac]) begin
        request = 1'b1;
        request_cell = 3'(mac);
        request_index = recip_request_index[mac];
        request_sum = recip_sum[mac];
        request_exp = recip_exp[mac];
      end
    end
  end

  det_recip #(
    .MANT (MANT)
  ) u_recip (
    .clk           (clk),
    .rst_n         (rst_n),
    .n0            (n0_latched),
    .request       (request),
    .request_cell  (request_cell),
    .request_index (request_index),
    .request_sum   (request_sum),
    .request_exp   (request_exp),
    .result_valid  (result_valid),
    .result_cell   (result_cell),
    .result_index  (result_index),
    .result_value  (result_value)
  );

  // RESULTS
  det_solver_output #(
    .MAC_CELLS (MAC_CELLS),
    .MANT      (MANT)
  ) u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .capture     (capture),
    .apply       (capture_apply),
    .run_slots   (capture_slots),
    .run_cell4   (capture_cell4),
    .run_samples (capture_samples),
    .cell_value  (cell_value),
    .busy        (output_busy),
    .eq_valid    (eq_valid),
    .eq_ready    (eq_ready),
    .eq_group    (eq_group),
    .eq_z0_i     (eq_z0_i),
    .eq_z0_q     (eq_z0_q),
    .eq_rho0     (eq_rho0),
    .eq_exp0     (eq_exp0),
    .eq_z1_i     (eq_z1_i),
    .eq_z1_q     (eq_z1_q),
    .eq_rho1     (eq_rho1),
    .eq_exp1     (eq_exp1)
  );

endmodule
