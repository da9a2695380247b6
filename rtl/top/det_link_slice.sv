// Full-rate valid/ready register slice with registered ready and a skid entry.
module det_link_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic advance;
  logic skid_valid;
  logic skid_load;
  logic out_load;

  assign in_ready = ~skid_valid;
  assign advance = ~out_valid | out_ready;
  assign skid_load = ~skid_valid & in_valid;
  assign out_load = advance & (skid_valid | in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance)
        out_valid <= skid_valid | in_valid;
      skid_valid <= ~advance & (skid_valid | in_valid);
    end
  end

  // DATA REGISTERS
  // The skid entry takes every arriving word, so only the output stage sees out_ready. Both load
  // through an enable rather than a clock gate: in_valid and out_ready come from slices up to 150 um
  // away, and a gate, clocked ahead of the registers, missed them by up to 227 ps after the tree.
  logic [WIDTH-1:0] skid_data;

  always_ff @(posedge clk) begin
    if (skid_load)
      skid_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (out_load)
      out_data <= skid_valid ? skid_data : in_data;
  end

endmodule
