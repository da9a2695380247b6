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
  output logic        north_ready,     // registered, the word follows a cycle later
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

  // LANE LINKS
  // A lane word moves in a cycle in which the lane's valid is high and the stage's ready was high in
  // the cycle before, so the word must be taken whatever else happens in that cycle. The spare entry
  // holds it when the slice is full. Ready is raised only while the slice, the spare entry and the
  // words already allowed leave room for one more, counting the slice's word that leaves this cycle.
  logic        north_allowed;
  logic        south_allowed;
  logic        lane_allowed;
  logic        lane_take;
  logic        lane_last;
  logic [63:0] lane_data;
  logic        lane_done;
  logic        spare_valid;
  logic [64:0] spare_data;
  logic [2:0]  load;
  logic        room;
  logic        in_valid;
  logic        in_ready;
  logic [65:0] in_data;

  assign lane_allowed = north_allowed | south_allowed;
  assign lane_take = north_allowed & north_valid | south_allowed & south_valid;
  assign lane_last = south_allowed ? south_last : north_last;
  assign lane_data = south_allowed ? south_data : north_data;
  assign lane_done = lane_take & lane_last;

  // words held and allowed, less the word leaving east
  assign load = 3'(east_valid) + 3'(!in_ready) + 3'(spare_valid) + 3'(lane_allowed)
              - 3'(east_valid & east_ready) + 3'(north_ready | south_ready);
  assign room = load <= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_ready <= 1'b0;
      south_ready <= 1'b0;
      north_allowed <= 1'b0;
      south_allowed <= 1'b0;
    end else begin
      north_ready <= granted & ~row & ~lane_done & ~pass_start & room;
      south_ready <= granted & row & ~lane_done & ~pass_start & room;
      north_allowed <= north_ready;
      south_allowed <= south_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      spare_valid <= 1'b0;
    else if (in_ready)
      spare_valid <= spare_valid & lane_take;
    else
      spare_valid <= spare_valid | lane_take;
  end

  // The spare entry loads only a word that is taken. Loaded at every free edge, it took the unknown
  // word of a lane that sent nothing, which the four-state power cycle found in a top register.
  always_ff @(posedge clk) begin
    if (lane_take && (!spare_valid || in_ready))
      spare_data <= {lane_last, lane_data};
  end

  // INPUT CHOICE
  logic        west_turn;
  logic        trigger;

  assign west_turn = ~granted & ~spare_valid & ~lane_allowed;

  always_comb begin
    if (spare_valid)
      in_data = {1'b1, spare_data};
    else if (lane_allowed)
      in_data = {1'b1, lane_last, lane_data};
    else
      in_data = {1'b0, west_data[64:0]};
  end

  assign in_valid = spare_valid | lane_take | west_turn & west_valid;
  assign west_ready = west_turn & in_ready;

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
