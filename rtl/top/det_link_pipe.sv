// Chain of register slices on a link along the spine.
module det_link_pipe #(
  parameter int WIDTH = 32,
  parameter int STAGES = 1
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

  logic             valid [STAGES+1];
  logic             ready [STAGES+1];
  logic [WIDTH-1:0] data  [STAGES+1];

  assign valid[0] = in_valid;
  assign in_ready = ready[0];
  assign data[0] = in_data;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    det_link_slice #(
      .WIDTH (WIDTH)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (valid[stage]),
      .in_ready  (ready[stage]),
      .in_data   (data[stage]),
      .out_valid (valid[stage+1]),
      .out_ready (ready[stage+1]),
      .out_data  (data[stage+1])
    );
  end

  assign out_valid = valid[STAGES];
  assign ready[STAGES] = out_ready;
  assign out_data = data[STAGES];

endmodule
