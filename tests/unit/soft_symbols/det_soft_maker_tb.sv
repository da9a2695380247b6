module det_soft_maker_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_llr;
  logic [1:0]  in_mod;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_layer0;
  logic [31:0] out_layer1;

  det_soft_maker dut (.*);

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

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "build/demap/soft_vectors.hex";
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
          in_llr = vectors[next_index][63:0];
          in_mod = vectors[next_index][65:64];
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
      if (out_layer0 !== vectors[received][97:66] || out_layer1 !== vectors[received][129:98]) begin
        errors++;
        if (errors <= 10)
          $display("mismatch at vector %0d (mod %0d, word %h): got %h %h, expected %h %h", received,
                   vectors[received][65:64], vectors[received][63:0], out_layer0, out_layer1,
                   vectors[received][97:66], vectors[received][129:98]);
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
