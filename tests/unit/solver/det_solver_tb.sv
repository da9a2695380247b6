// Unit testbench of det_solver against the vectors of gen_vectors.py.
module det_solver_tb;

  parameter int MAC_CELLS = 4;
  localparam int MAX_RE = 8192;

  logic         clk;
  logic         rst_n;
  logic         pass_two;
  logic [15:0]  n0;
  logic         re_valid;
  logic         re_ready;
  logic         re_new_tone;
  logic [127:0] re_y;
  logic [255:0] re_h0;
  logic [255:0] re_h1;
  logic [127:0] re_soft;
  logic         eq_valid;
  logic         eq_ready;
  logic         eq_group;
  logic [17:0]  eq_z0_i;
  logic [17:0]  eq_z0_q;
  logic [17:0]  eq_rho0;
  logic [7:0]   eq_exp0;
  logic [17:0]  eq_z1_i;
  logic [17:0]  eq_z1_q;
  logic [17:0]  eq_rho1;
  logic [7:0]   eq_exp1;

  det_solver #(
    .MAC_CELLS (MAC_CELLS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .pass_two    (pass_two),
    .n0          (n0),
    .re_valid    (re_valid),
    .re_ready    (re_ready),
    .re_new_tone (re_new_tone),
    .re_y        (re_y),
    .re_h0       (re_h0),
    .re_h1       (re_h1),
    .re_soft     (re_soft),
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

  // VECTORS
  logic         stim_pass [MAX_RE];
  logic [15:0]  stim_n0 [MAX_RE];
  logic         stim_tone [MAX_RE];
  logic [127:0] stim_y [MAX_RE];
  logic [255:0] stim_h0 [MAX_RE];
  logic [255:0] stim_h1 [MAX_RE];
  logic [127:0] stim_soft [MAX_RE];
  logic [160:0] expect_word [2*MAX_RE];
  int           stim_count;
  int           expect_count;
  int           gap_percent;
  int           stall_percent;
  int           seed;

  initial begin
    int file;
    int code;
    logic         field_pass;
    logic [15:0]  field_n0;
    logic         field_tone;
    logic [127:0] field_y;
    logic [255:0] field_h0;
    logic [255:0] field_h1;
    logic [127:0] field_soft;
    logic         field_group;
    logic [17:0]  field_z0_i;
    logic [17:0]  field_z0_q;
    logic [17:0]  field_rho0;
    logic [7:0]   field_exp0;
    logic [17:0]  field_z1_i;
    logic [17:0]  field_z1_q;
    logic [17:0]  field_rho1;
    logic [7:0]   field_exp1;
    string folder;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/solver/vectors";
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    file = $fopen({folder, "/stimulus.txt"}, "r");
    if (file == 0)
      $fatal(1, "no stimulus file in %s", folder);
    code = $fscanf(file, "%d\n", stim_count);
    for (int index = 0; index < stim_count; index++) begin
      code = $fscanf(file, "%h %h %h %h %h %h %h\n", field_pass, field_n0, field_tone, field_y,
                     field_h0, field_h1, field_soft);
      if (code != 7)
        $fatal(1, "bad stimulus line %0d", index);
      stim_pass[index] = field_pass;
      stim_n0[index] = field_n0;
      stim_tone[index] = field_tone;
      stim_y[index] = field_y;
      stim_h0[index] = field_h0;
      stim_h1[index] = field_h1;
      stim_soft[index] = field_soft;
    end
    $fclose(file);
    file = $fopen({folder, "/expected.txt"}, "r");
    if (file == 0)
      $fatal(1, "no expected file in %s", folder);
    code = $fscanf(file, "%d\n", expect_count);
    for (int index = 0; index < expect_count; index++) begin
      code = $fscanf(file, "%h %h %h %h %h %h %h %h %h\n", field_group, field_z0_i, field_z0_q, field_rho0,
                     field_exp0, field_z1_i, field_z1_q, field_rho1, field_exp1);
      if (code != 9)
        $fatal(1, "bad expected line %0d", index);
      expect_word[index] = {field_group, field_z0_i, field_z0_q, field_rho0, field_exp0,
                            field_z1_i, field_z1_q, field_rho1, field_exp1};
    end
    $fclose(file);
  end

  // CLOCK AND RESET
  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  int cycle;
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  // DRIVER
  int sent;
  int offered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 0;
      offered <= 0;
      re_valid <= 1'b0;
      pass_two <= 1'b0;
      n0 <= '0;
      re_new_tone <= 1'b0;
      re_y <= '0;
      re_h0 <= '0;
      re_h1 <= '0;
      re_soft <= '0;
    end else begin
      if (re_valid && re_ready)
        sent <= sent + 1;
      if (!re_valid || re_ready) begin
        if (offered < stim_count && ($urandom % 100) >= gap_percent) begin
          re_valid <= 1'b1;
          pass_two <= stim_pass[offered];
          n0 <= stim_n0[offered];
          re_new_tone <= stim_tone[offered];
          re_y <= stim_y[offered];
          re_h0 <= stim_h0[offered];
          re_h1 <= stim_h1[offered];
          re_soft <= stim_soft[offered];
          offered <= offered + 1;
        end else begin
          re_valid <= 1'b0;
        end
      end
    end
  end

  // CHECKER
  int checked;
  int errors;
  int first_cycle;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_ready <= 1'b0;
    end else begin
      eq_ready <= ($urandom % 100) >= stall_percent;
    end
  end

  initial begin
    checked = 0;
    errors = 0;
    first_cycle = 0;
  end

  always @(posedge clk) begin
    if (rst_n && eq_valid && eq_ready) begin
      if (checked >= expect_count) begin
        $display("BENCH FAIL unexpected result %0d", checked);
        errors++;
      end else if ({eq_group, eq_z0_i, eq_z0_q, eq_rho0, eq_exp0, eq_z1_i, eq_z1_q, eq_rho1, eq_exp1}
                   !== expect_word[checked]) begin
        if (errors < 10)
          $display("mismatch at group-RE %0d: got %h expected %h", checked,
                   {eq_group, eq_z0_i, eq_z0_q, eq_rho0, eq_exp0, eq_z1_i, eq_z1_q, eq_rho1, eq_exp1},
                   expect_word[checked]);
        errors++;
      end
      checked++;
    end
  end

  // PIVOT SPACING
  // cycles between the reciprocal requests of consecutive pivots of one cell
  int pivot_cycle [4];
  int pivot_spacing;
  always @(posedge clk) begin
    if (rst_n && dut.request && dut.request_cell == 3'd0 && dut.request_index < 3'd4) begin
      pivot_cycle[dut.request_index] = cycle;
      if (dut.request_index != 3'd0 && cycle - pivot_cycle[dut.request_index - 1] > pivot_spacing)
        pivot_spacing = cycle - pivot_cycle[dut.request_index - 1];
    end
  end

  initial begin
    pivot_spacing = 0;
  end

  // END
  initial begin
    int limit;
    @(posedge rst_n);
    limit = 400 * stim_count + 10000;
    while (checked < expect_count && cycle < limit)
      @(posedge clk);
    repeat (20) @(posedge clk);
    $display("group-REs checked %0d of %0d, errors %0d, cycles %0d, cycles per group-RE %0.2f",
             checked, expect_count, errors, cycle, real'(cycle) / real'(expect_count));
    $display("largest spacing of consecutive pivots %0d cycles", pivot_spacing);
    if (checked == expect_count && errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
