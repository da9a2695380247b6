// RE feeder that hands the solver one resource element per handshake.
module det_re_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic [3:0]  symbols,
  input  logic        pass_two,

  input  logic [19:0] round_tones_a,
  input  logic [19:0] round_tones_b,
  input  logic [1:0]  round_tail,
  output logic [1:0]  round_head,

  output logic        read_request,
  output logic        read_unit,
  output logic [3:0]  read_tone,
  input  logic        read_issue,

  input  logic        sample_valid,
  output logic        sample_pop,
  input  logic        soft_valid,
  output logic        soft_pop,

  output logic        unit_push,      // unit descriptor for the LLR reorder
  output logic [4:0]  unit_tones,
  input  logic        unit_full,

  output logic        re_valid,
  input  logic        re_ready,
  output logic        re_new_tone,

  output logic        idle
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    READ,
    LAND,
    FEED
  } state_t;

  state_t     state;
  logic       unit;
  logic [3:0] tone;
  logic [3:0] symbol;
  logic [4:0] tones_a;
  logic [4:0] tones_b;
  logic       handshake;
  logic       last_symbol;
  logic       last_tone;

  assign tones_a    = round_tones_a[5*round_head +: 5];
  assign tones_b    = round_tones_b[5*round_head +: 5];
  assign unit_tones = unit ? tones_b : tones_a;

  assign last_symbol = symbol == symbols - 4'd1;
  assign last_tone   = 5'(tone) == unit_tones - 5'd1;

  // RE HANDSHAKE
  assign re_valid    = state == FEED && sample_valid && (soft_valid || !pass_two);
  assign re_new_tone = symbol == 4'd0;
  assign handshake   = re_valid && re_ready;
  assign sample_pop  = handshake;
  assign soft_pop    = handshake && pass_two;

  // CHANNEL READ
  assign read_request = state == READ;
  assign read_unit    = unit;
  assign read_tone    = tone;

  // UNIT DESCRIPTOR
  assign unit_push = state == START && !unit_full;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      round_head <= 2'd0;
      unit       <= 1'b0;
      tone       <= 4'd0;
      symbol     <= 4'd0;
    end else begin
      case (state)
        IDLE:
          if (round_tail != round_head)
            state <= START;

        START:
          if (!unit_full)
            state <= READ;

        READ:
          if (read_issue)
            state <= LAND;

        LAND:
          state <= FEED;

        FEED:
          if (handshake) begin
            if (last_symbol) begin
              symbol <= 4'd0;
              if (last_tone) begin
                tone <= 4'd0;
                // unit B of no tones is skipped and never reaches the reorder
                if (!unit && tones_b != 5'd0) begin
                  unit  <= 1'b1;
                  state <= START;
                end else begin
                  unit       <= 1'b0;
                  round_head <= round_head + 2'd1;
                  state      <= IDLE;
                end
              end else begin
                tone  <= tone + 4'd1;
                state <= READ;
              end
            end else
              symbol <= symbol + 4'd1;
          end
      endcase

      if (pass_start)
        round_head <= 2'd0;
    end
  end

  assign idle = state == IDLE;

endmodule
