// Leading-zero count as a tree of two-way merges, log2 levels deep.
module det_leading_zeros #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] value,
  output logic [6:0]       count
);

  // the padding holds a one below the value, so zero counts as WIDTH
  logic [63:0] padded;
  assign padded = {value, 1'b1, {(63 - WIDTH){1'b0}}};

  logic [31:0]      any1;
  logic [31:0][0:0] count1;
  logic [15:0]      any2;
  logic [15:0][1:0] count2;
  logic [7:0]       any3;
  logic [7:0][2:0]  count3;
  logic [3:0]       any4;
  logic [3:0][3:0]  count4;
  logic [1:0]       any5;
  logic [1:0][4:0]  count5;

  always_comb begin
    for (int group = 0; group < 32; group++) begin
      any1[group] = padded[2*group+1] | padded[2*group];
      count1[group] = !padded[2*group+1];
    end
    for (int group = 0; group < 16; group++) begin
      any2[group] = any1[2*group+1] | any1[2*group];
      count2[group] = any1[2*group+1] ? {1'b0, count1[2*group+1]} : {1'b1, count1[2*group]};
    end
    for (int group = 0; group < 8; group++) begin
      any3[group] = any2[2*group+1] | any2[2*group];
      count3[group] = any2[2*group+1] ? {1'b0, count2[2*group+1]} : {1'b1, count2[2*group]};
    end
    for (int group = 0; group < 4; group++) begin
      any4[group] = any3[2*group+1] | any3[2*group];
      count4[group] = any3[2*group+1] ? {1'b0, count3[2*group+1]} : {1'b1, count3[2*group]};
    end
    for (int group = 0; group < 2; group++) begin
      any5[group] = any4[2*group+1] | any4[2*group];
      count5[group] = any4[2*group+1] ? {1'b0, count4[2*group+1]} : {1'b1, count4[2*group]};
    end
    count = any5[1] ? {2'b00, count5[1]} : {2'b01, count5[0]};
  end

endmodule
