// One column of the LLR merge chain, taking its own lanes' units in decoder order and passing other words east.
module det_llr_stage #(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic [11:0] tones,
  input  logic        lanes8,
  input  logic        west_valid,
  output logic        west_ready,
  input  logic [65:0] west_data,       // {from column to the west, last, word}
  input  logic        token_in,        // a segment ended further east
  output logic        token_out,
  input  logic        north_valid,
  output logic        north_ready,
  input  logic [63:0] north_data,
  input  logic        north_last,
  input  logic        south_valid,
  output logic        south_ready,
  input  logic [63:0] south_data,
  input  logic        south_last,
  output logic        east_valid,
  input  logic        east_ready,
  output logic [65:0] east_data
);

  // UNIT SEQUENCE
  // Decoder order takes the columns of a row from west to east, as unit A north, unit A south
  // (eight lanes only), unit B north, unit B south. Each stage keeps its own copy of the sequence.
  logic [11:0] remaining;
  logic        unit;
  logic        row;
  logic        eight;
  logic        granted;
  logic        token;
  logic [3:0]  chunk;
  logic        present;
  logic        segment_end;
  logic [11:0] remaining_next;

  assign chunk = eight ? {unit, row, 2'(COLUMN)} : {1'b0, unit, 2'(COLUMN)};
  assign present = {4'd0, chunk, 4'd0} < remaining;
  assign segment_end = COLUMN == 3 || {4'd0, chunk + 4'd1, 4'd0} >= remaining;
  assign remaining_next = remaining > {3'd0, eight, ~eight, 7'd0}
                        ? remaining - {3'd0, eight, ~eight, 7'd0}
                        : 12'd0;

  // INPUT CHOICE
  logic        in_valid;
  logic        in_ready;
  logic [65:0] in_data;
  logic        lane_done;
  logic        trigger;

  always_comb begin
    if (!granted)
      in_data = {1'b0, west_data[64:0]};
    else if (row)
      in_data = {1'b1, south_last, south_data};
    else
      in_data = {1'b1, north_last, north_data};
  end

  assign in_valid = granted ? (row ? south_valid : north_valid) : west_valid;
  assign west_ready = ~granted & in_ready;
  assign north_ready = granted & ~row & in_ready;
  assign south_ready = granted & row & in_ready;
  assign lane_done = granted & in_valid & in_ready & in_data[64];

  if (COLUMN == 0) begin : g_first
    assign trigger = token;
  end else begin : g_next
    assign trigger = west_valid & west_ready & west_data[65] & west_data[64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      unit <= 1'b0;
      row <= 1'b0;
      eight <= 1'b0;
      granted <= 1'b0;
      token <= 1'b0;
    end else if (pass_start) begin
      remaining <= tones;
      unit <= 1'b0;
      row <= 1'b0;
      eight <= lanes8;
      granted <= COLUMN == 0;
      token <= 1'b0;
    end else begin
      token <= token_in | (lane_done & segment_end);
      if (lane_done) begin
        granted <= 1'b0;
        row <= eight & ~row;
        if (!eight || row) begin
          unit <= ~unit;
          if (unit)
            remaining <= remaining_next;
        end
      end else if (trigger) begin
        granted <= present;
      end
    end
  end

  assign token_out = token;

  // REGISTER SLICE
  det_link_slice #(
    .WIDTH (66)
  ) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (east_valid),
    .out_ready (east_ready),
    .out_data  (east_data)
  );

endmodule
