module scan_checker #(
  parameter int WIDTH = 4,
  parameter int EXTRA = 200
) (
  input  logic             clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  `include "chains.svh"

  localparam int CYCLES = MAX_LENGTH + EXTRA;

  logic [CYCLES-1:0] stream [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  int edges;
  logic started;
  logic [31:0] state;

  // PATTERN
  initial begin
    if (CHAINS != WIDTH) begin
      $display("SCAN FAIL %0d chains traced, %0d scan ports", CHAINS, WIDTH);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ chain;
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][bit_index] = state[0];
      end
      errors[chain] = 0;
      compared[chain] = 0;
    end
    scan_in = '0;
    edges = 0;
    started = 1'b0;
  end

  // SHIFT AND COMPARE
  // After c shift edges the last flop of a chain of length L holds bit c - L of the stream
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= LENGTHS[32*chain +: 32] && edges < CYCLES) begin
        compared[chain]++;
        if (scan_out[chain] !== (stream[chain][edges - LENGTHS[32*chain +: 32]] ^ INVERTED[chain])) begin
          if (errors[chain] < 3)
            $display("SCAN chain %0d edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain],
                     stream[chain][edges - LENGTHS[32*chain +: 32]] ^ INVERTED[chain]);
          errors[chain]++;
        end
      end
      if (edges < CYCLES)
        scan_in[chain] = stream[chain][edges];
    end
    if (edges == CYCLES)
      report();
    started = 1'b1;
  end

  always @(posedge clk)
    if (started)
      edges <= edges + 1;

  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d %s: %0d of %0d bits wrong", chain, LENGTHS[32*chain +: 32],
               INVERTED[chain] ? "inverting" : "non-inverting", errors[chain], compared[chain]);
      if (errors[chain] != 0 || compared[chain] < EXTRA)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS %0d chains, longest %0d", CHAINS, MAX_LENGTH);
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  endtask

endmodule
