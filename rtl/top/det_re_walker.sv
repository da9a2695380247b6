// Walks the resource elements of a pass in detector order and names the lane of each.
module det_re_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] tones,
  input  logic [3:0]  symbols,
  input  logic        lanes8,
  input  logic        step,
  output logic        active,
  output logic [2:0]  lane,
  output logic [4:0]  round,
  output logic        unit,          // 0 unit A, 1 unit B
  output logic        round_last     // last RE of this lane in this round
);

  logic [11:0] remaining;            // tones from the start of this round
  logic [3:0]  tone;
  logic [3:0]  symbol;
  logic [3:0]  symbol_count;
  logic        eight;

  // chunk k of a round holds a tone t when 16 k + t is below the tones left
  function automatic logic holds(input logic [3:0] chunk, input logic [3:0] tone_index,
                                 input logic [11:0] left);
    return {4'd0, chunk, tone_index} < left;
  endfunction

  function automatic logic [3:0] chunk_of(input logic unit_b, input logic [2:0] lane_index,
                                          input logic lanes_eight);
    if (!unit_b)
      return {1'b0, lane_index};
    else if (lanes_eight)
      return {1'b1, lane_index};
    else
      return {2'b01, lane_index[1:0]};
  endfunction

  // NEXT POSITION
  logic [2:0]  lane_up;
  logic        lane_more;
  logic        symbol_more;
  logic        tone_more;
  logic        unit_more;
  logic [11:0] remaining_next;

  assign lane_up = lane + 1'b1;
  assign lane_more = (eight ? lane != 3'd7 : lane[1:0] != 2'd3)
                   & holds(chunk_of(unit, lane_up, eight), tone, remaining);
  assign symbol_more = symbol != symbol_count - 1'b1;
  assign tone_more = tone != 4'd15 & holds(chunk_of(unit, 3'd0, eight), tone + 1'b1, remaining);
  assign unit_more = ~unit & holds(chunk_of(1'b1, 3'd0, eight), 4'd0, remaining);
  assign remaining_next = remaining > {3'd0, eight, ~eight, 7'd0}
                        ? remaining - {3'd0, eight, ~eight, 7'd0}
                        : 12'd0;

  // LAST RE OF THE LANE IN THIS ROUND
  assign round_last = ~symbol_more
                    & (tone == 4'd15 | ~holds(chunk_of(unit, lane, eight), tone + 1'b1, remaining))
                    & (unit | ~holds(chunk_of(1'b1, lane, eight), 4'd0, remaining));

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      remaining <= '0;
      round <= '0;
      unit <= 1'b0;
      tone <= '0;
      symbol <= '0;
      lane <= '0;
      symbol_count <= '0;
      eight <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      remaining <= tones;
      round <= '0;
      unit <= 1'b0;
      tone <= '0;
      symbol <= '0;
      lane <= '0;
      symbol_count <= symbols;
      eight <= lanes8;
    end else if (step && active) begin
      lane <= '0;
      if (lane_more) begin
        lane <= lane_up;
      end else if (symbol_more) begin
        symbol <= symbol + 1'b1;
      end else if (tone_more) begin
        symbol <= '0;
        tone <= tone + 1'b1;
      end else if (unit_more) begin
        symbol <= '0;
        tone <= '0;
        unit <= 1'b1;
      end else begin
        symbol <= '0;
        tone <= '0;
        unit <= 1'b0;
        round <= round + 1'b1;
        remaining <= remaining_next;
        active <= remaining_next != 12'd0;
      end
    end
  end

endmodule
