module det_demapper_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_group;
  logic [1:0]  in_mod;
  logic [7:0]  in_scale;
  logic [17:0] in_z0_i, in_z0_q, in_rho0, in_z1_i, in_z1_q, in_rho1;
  logic [7:0]  in_exp0, in_exp1;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        out_group;
  logic [63:0] out_llr;

  det_demapper dut (.*);

  always #0.4715ns clk = ~clk;

  localparam int MAX_VECTORS = 400000;

  logic [255:0] vectors [MAX_VECTORS];
  int count;
  int received;
  int errors;
  int seed;
  int stall_mode;
  longint reset_at;
  int resets;
  longint cycles;
  longint first_cycle;
  longint last_cycle;
  string path;

  // STIMULUS
  task automatic drive(input int index);
    logic [255:0] v;
    v = vectors[index];
    in_group = v[64];
    in_mod = v[66:65];
    in_scale = v[74:67];
    in_z0_i = v[92:75];
    in_z0_q = v[110:93];
    in_rho0 = v[128:111];
    in_exp0 = v[136:129];
    in_z1_i = v[154:137];
    in_z1_q = v[172:155];
    in_rho1 = v[190:173];
    in_exp1 = v[198:191];
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "build/demap/vectors.hex";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stalls=%d", stall_mode))
      stall_mode = 1;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 0;
    resets = 0;
    void'($urandom(seed));
    for (int k = 0; k < MAX_VECTORS; k++)
      vectors[k] = '0;
    $readmemh(path, vectors);
    // the file ends with a line whose top bit is set
    count = 0;
    while (count < MAX_VECTORS && !vectors[count][255])
      count++;
    if (count == 0 || count == MAX_VECTORS) begin
      $display("BENCH FAIL no vector file ending at %s", path);
      $finish;
    end
    received = 0;
    errors = 0;
    cycles = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk)
    cycles <= cycles + 1;

  // input side: valid and data held until taken
  logic taken = 1'b0;
  int next_index = 0;

  always @(posedge clk)
    taken <= rst_n && in_valid && in_ready;

  // A reset in mid-traffic loses the words taken but not yet delivered, so
  // checking resumes at the first word not taken before it.
  always @(negedge clk) begin
    if (taken)
      next_index++;
    if (reset_at != 0 && cycles == reset_at) begin
      rst_n = 1'b0;
      in_valid = 1'b0;
    end else if (reset_at != 0 && cycles == reset_at + 3) begin
      if (out_valid || !in_ready) begin
        $display("BENCH FAIL out_valid %b in_ready %b at the end of reset", out_valid, in_ready);
        $finish;
      end
      received = next_index;
      resets++;
      rst_n = 1'b1;
    end else if (rst_n) begin
      if (!in_valid || taken) begin
        if (next_index < count && (stall_mode == 0 || $urandom_range(99) < 70)) begin
          drive(next_index);
          in_valid = 1'b1;
        end else begin
          in_valid = 1'b0;
        end
      end
    end
  end

  // output side: random ready with long stalls
  int stall_left = 0;

  // The output is held off before and during a reset, so that the reset meets
  // a full pipeline and a stalled consumer.
  always @(negedge clk) begin
    if (reset_at != 0 && cycles + 30 >= reset_at && cycles < reset_at + 3) begin
      out_ready = 1'b0;
    end else if (stall_mode == 0) begin
      out_ready = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      out_ready = 1'b0;
    end else if ($urandom_range(999) < 5) begin
      stall_left = $urandom_range(200);
      out_ready = 1'b0;
    end else begin
      out_ready = $urandom_range(99) < 60;
    end
  end

  // CHECK
  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (received == 0)
        first_cycle = cycles;
      last_cycle = cycles;
      if (out_llr !== vectors[received][63:0] || out_group !== vectors[received][64]) begin
        errors++;
        if (errors <= 10)
          $display("mismatch at vector %0d: got %h group %b, expected %h group %b", received,
                   out_llr, out_group, vectors[received][63:0], vectors[received][64]);
      end
      received++;
      if (received == count) begin
        if (reset_at != 0 && resets == 0)
          errors++;
        $display("vectors %0d, errors %0d, cycles per word %0.3f", count, errors,
                 real'(last_cycle - first_cycle) / real'(count - 1));
        if (errors == 0)
          $display("BENCH PASS");
        else
          $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycles > 64 * longint'(count) + 10000) begin
      $display("BENCH FAIL watchdog after %0d of %0d words", received, count);
      $finish;
    end
  end

endmodule
