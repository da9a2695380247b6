// Splits channel words into work-link beats for their lanes, led by the pass and round beats.
module det_chan_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass_start,
  input  logic [11:0]  tones,
  input  logic [3:0]   symbols,
  input  logic         pass_two,
  input  logic         lanes8,
  input  logic [1:0]   mod0,
  input  logic [1:0]   mod1,
  input  logic [7:0]   scale0,
  input  logic [7:0]   scale1,
  input  logic [15:0]  n0,
  input  logic         head_valid,
  output logic         head_take,
  input  logic [255:0] head_data,
  input  logic [39:0]  sample_rounds,   // rounds whose samples each lane has been sent, 5 bits a lane
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [2:0]   beat_lane,
  output logic [1:0]   beat_type,
  output logic [31:0]  beat_data,
  output logic         beat_last,       // last beat of a control group or channel word
  output logic         beat_unit_end    // last beat of a unit's channel
);

  typedef enum logic [1:0] {
    IDLE,
    CONTROL,
    WORDS
  } state_t;

  state_t      state;
  logic [1:0]  control_beat;
  logic        round_beat_done;
  logic [2:0]  word_beat;
  logic [7:0]  beat_select;         // one-hot copy of word_beat
  logic        eight;

  // WORD POSITION
  logic [11:0] remaining;
  logic [4:0]  round;
  logic        unit;
  logic [3:0]  tone;
  logic        trp;
  logic [2:0]  lane;
  logic        active;

  function automatic logic [3:0] chunk_of(input logic unit_b, input logic [2:0] lane_index,
                                          input logic lanes_eight);
    if (!unit_b)
      return {1'b0, lane_index};
    else if (lanes_eight)
      return {1'b1, lane_index};
    else
      return {2'b01, lane_index[1:0]};
  endfunction

  function automatic logic holds(input logic [3:0] chunk, input logic [3:0] tone_index,
                                 input logic [11:0] left);
    return {4'd0, chunk, tone_index} < left;
  endfunction

  // tones of a chunk, 0 to 16
  function automatic logic [4:0] chunk_tones(input logic [3:0] chunk, input logic [11:0] left);
    logic [11:0] start;
    start = {4'd0, chunk, 4'd0};
    if (left <= start)
      return 5'd0;
    else if (left - start >= 12'd16)
      return 5'd16;
    else
      return 5'(left - start);
  endfunction

  logic [2:0]  lane_up;
  logic        tone_more;
  logic        lane_more;
  logic        unit_more;
  logic        unit_end;
  logic [11:0] remaining_next;
  logic        first_of_round;
  logic [4:0]  lane_sample_rounds;
  logic        allowed;

  assign lane_up = lane + 1'b1;
  assign tone_more = tone != 4'd15 & holds(chunk_of(unit, lane, eight), tone + 1'b1, remaining);
  assign lane_more = (eight ? lane != 3'd7 : lane[1:0] != 2'd3)
                   & holds(chunk_of(unit, lane_up, eight), 4'd0, remaining);
  assign unit_more = ~unit & holds(chunk_of(1'b1, 3'd0, eight), 4'd0, remaining);
  assign unit_end = trp & ~tone_more;
  assign remaining_next = remaining > {3'd0, eight, ~eight, 7'd0}
                        ? remaining - {3'd0, eight, ~eight, 7'd0}
                        : 12'd0;
  assign first_of_round = ~unit & tone == 4'd0 & ~trp;

  // Round r + 2 reuses the bank of round r, so it waits until the lane has all of round r's samples.
  // The check is registered for timing and cleared whenever the word position moves.
  assign lane_sample_rounds = sample_rounds[5*lane +: 5];

  // BEAT
  logic        send_round_beat;
  logic [31:0] word_part;

  assign send_round_beat = first_of_round & ~round_beat_done;

  // The word's beat is selected by a one-hot register of its own, so that word_beat, which leads to
  // the FIFO head's clock gate, does not also drive the select of 32 eight-way multiplexers.
  always_comb begin
    word_part = '0;
    for (int k = 0; k < 8; k++)
      word_part |= head_data[32*k +: 32] & {32{beat_select[k]}};
  end

  always_comb begin
    beat_valid = 1'b0;
    beat_lane = lane;
    beat_type = 2'd0;
    beat_data = '0;
    beat_last = 1'b0;
    beat_unit_end = 1'b0;
    case (state)
      CONTROL: begin
        beat_valid = 1'b1;
        beat_last = control_beat == 2'd2;
        case (control_beat)
          2'd0: beat_data = {4'd0, 19'd0, mod1, mod0, pass_two, symbols};
          2'd1: beat_data = {4'd1, 12'd0, scale1, scale0};
          default: beat_data = {4'd2, 12'd0, n0};
        endcase
      end
      WORDS: begin
        beat_valid = head_valid & active & allowed;
        if (send_round_beat) begin
          beat_data = {4'd3, 18'd0,
                       chunk_tones(chunk_of(1'b1, lane, eight), remaining),
                       chunk_tones(chunk_of(1'b0, lane, eight), remaining)};
        end else begin
          beat_type = {trp, ~trp};
          beat_data = word_part;
          beat_last = word_beat == 3'd7;
          beat_unit_end = word_beat == 3'd7 & unit_end;
        end
      end
      default: ;
    endcase
  end

  logic taken;
  logic word_done;

  assign taken = beat_valid & beat_ready;
  assign word_done = taken & state == WORDS & ~send_round_beat & word_beat == 3'd7;
  assign head_take = word_done;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start)
      allowed <= 1'b0;
    else
      allowed <= ~word_done & {1'b0, round} < {1'b0, lane_sample_rounds} + 6'd2;
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      control_beat <= '0;
      round_beat_done <= 1'b0;
      word_beat <= '0;
      beat_select <= 8'd1;
      eight <= 1'b0;
      remaining <= '0;
      round <= '0;
      unit <= 1'b0;
      tone <= '0;
      trp <= 1'b0;
      lane <= '0;
      active <= 1'b0;
    end else if (pass_start) begin
      state <= CONTROL;
      control_beat <= '0;
      round_beat_done <= 1'b0;
      word_beat <= '0;
      beat_select <= 8'd1;
      eight <= lanes8;
      remaining <= tones;
      round <= '0;
      unit <= 1'b0;
      tone <= '0;
      trp <= 1'b0;
      lane <= '0;
      active <= 1'b1;
    end else if (taken && state == CONTROL) begin
      control_beat <= control_beat + 1'b1;
      if (control_beat == 2'd2) begin
        control_beat <= '0;
        lane <= lane_up;
        if (eight ? lane == 3'd7 : lane[1:0] == 2'd3) begin
          lane <= '0;
          state <= WORDS;
        end
      end
    end else if (taken && send_round_beat) begin
      round_beat_done <= 1'b1;
    end else if (taken) begin
      word_beat <= word_beat + 1'b1;
      beat_select <= {beat_select[6:0], beat_select[7]};
      if (word_beat == 3'd7) begin
        round_beat_done <= 1'b0;
        trp <= ~trp;
        if (trp) begin
          tone <= tone + 1'b1;
          if (!tone_more) begin
            tone <= '0;
            lane <= '0;
            if (lane_more) begin
              lane <= lane_up;
            end else if (unit_more) begin
              unit <= 1'b1;
            end else begin
              unit <= 1'b0;
              round <= round + 1'b1;
              remaining <= remaining_next;
              active <= remaining_next != 12'd0;
            end
          end
        end
      end
    end
  end

endmodule
