// Solver sequencer: resource-element slots, batches and program runs.
module det_sequencer #(
  parameter int MAC_CELLS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_two,
  input  logic [15:0] n0,
  input  logic        re_valid,
  output logic        re_ready,
  input  logic        re_new_tone,
  input  logic [7:0]  last_step,
  input  logic [7:0]  load_last,
  input  logic [7:0]  interval,
  input  logic        output_busy,
  output logic [2:0]  write_channel,
  output logic [2:0]  write_sample,
  output logic [2:0]  write_soft,
  output logic [2:0]  write_third,
  output logic        soft_from_sample,
  output logic [15:0] n0_latched,
  output logic        running,
  output logic [7:0]  step,
  output logic [1:0]  program_select,
  output logic        overlap,
  output logic        capture,
  output logic        capture_apply,
  output logic [2:0]  capture_slots,
  output logic [1:0]  capture_cell4,
  output logic [5:0]  capture_samples,
  output logic        pass_two_mode,
  output logic [1:0]  run_cell4
);

  localparam logic [1:0] PROGRAM_PASS_TWO = 2'd0;
  localparam logic [1:0] PROGRAM_TONE = 2'd1;
  localparam logic [1:0] PROGRAM_APPLY = 2'd2;
  localparam logic [1:0] CELL4_NONE = 2'd0;
  localparam logic [1:0] CELL4_GROUP0 = 2'd1;
  localparam logic [1:0] CELL4_GROUP1 = 2'd2;
  localparam bit WIDE = MAC_CELLS == 5;

  // STATE
  logic       mode_pass_two;
  logic [2:0] slot_full;
  logic [2:0] slot_busy;
  logic [1:0] fill;
  logic       straddle;
  logic       tone_full;
  logic       tone_busy;
  logic [5:0] sample_full;
  logic [1:0] sample_busy;
  logic [2:0] sample_fill;
  logic       fill_slot;

  logic       empty;
  logic       mode_match;
  logic       mode;
  logic [1:0] capacity;
  logic       joins_two;
  logic       joins_one;
  logic       accept_two;
  logic       accept_new_tone;
  logic       accept_same_tone;
  logic       accept;
  logic       start;
  logic       start_two;
  logic       start_tone;
  logic       start_apply;
  logic       fresh;
  logic       follow;
  logic       launch_two;
  logic       launch_tone;
  logic       launch_apply;
  logic [7:0] capture_step;
  logic       at_capture;
  logic       finish;
  logic       head_capture;
  logic       tail_capture;
  logic [2:0] run_slots;
  logic [5:0] run_samples;
  logic       tail_active;
  logic [7:0] tail_step;
  logic [2:0] tail_slots;
  logic [1:0] tail_cell4;
  logic [5:0] tail_samples;

  assign empty = !running && !tail_active && slot_full == '0 && !straddle && !tone_full && sample_full == '0 && !output_busy;
  assign mode_match = empty || (pass_two == mode_pass_two && n0 == n0_latched);
  assign mode = empty ? pass_two : mode_pass_two;
  assign capacity = (WIDE && !straddle) ? 2'd3 : 2'd2;

  // ACCEPT
  logic [3:0] busy_padded;
  assign busy_padded = {1'b1, slot_busy};
  assign accept_two = fill < capacity && !busy_padded[fill];
  // pass one fills six sample fields: three in slot A, then three in slot B
  assign fill_slot = sample_fill >= 3'd3;
  assign accept_new_tone = re_new_tone && !tone_full && !tone_busy && sample_fill == '0 && !sample_busy[0];
  assign accept_same_tone = !re_new_tone && sample_fill < 3'd6 && !sample_busy[fill_slot];
  assign re_ready = mode_match && (mode ? accept_two : (accept_new_tone || accept_same_tone));
  assign accept = re_valid && re_ready;

  always_comb begin
    write_channel = '0;
    write_sample = '0;
    write_soft = '0;
    write_third = '0;
    soft_from_sample = !mode;
    if (accept) begin
      if (mode) begin
        write_channel[fill] = 1'b1;
        write_sample[fill] = 1'b1;
        write_soft[fill] = 1'b1;
      end else begin
        if (re_new_tone) begin
          write_channel[0] = 1'b1;
          write_channel[1] = 1'b1;
        end
        case (fill_slot ? sample_fill - 3'd3 : sample_fill)
          3'd0: write_sample[fill_slot] = 1'b1;
          3'd1: write_soft[fill_slot] = 1'b1;
          default: write_third[fill_slot] = 1'b1;
        endcase
      end
    end
  end

  // START
  assign joins_two = re_valid && mode_match && mode && fill < capacity;
  assign joins_one = re_valid && mode_match && !mode && !re_new_tone && sample_fill < 3'd6;
  assign start_two = mode_pass_two && (slot_full[0] || straddle) && (fill == capacity || !joins_two);
  assign start_tone = !mode_pass_two && tone_full;
  assign start_apply = !mode_pass_two && !tone_full && sample_full[0] && (sample_fill == 3'd6 || !joins_one);

  // a run of the same program may follow one initiation interval behind the
  // last, so it is started one step early; the output buffer is then free,
  // and stays free until the last run's capture, so that capture never waits
  assign fresh = !running;
  assign follow = running && interval != 8'd0 && step == interval - 8'd1 && !tail_active && !output_busy;
  assign launch_two = start_two && (fresh || (follow && program_select == PROGRAM_PASS_TWO));
  assign launch_tone = start_tone && fresh;
  assign launch_apply = start_apply && !start_tone && (fresh || (follow && program_select == PROGRAM_APPLY));
  assign start = launch_two || launch_tone || launch_apply;

  assign capture_step = last_step + 8'(MAC_CELLS + 1);
  assign at_capture = running && step == capture_step;
  assign finish = at_capture && (program_select == PROGRAM_TONE || !output_busy);
  assign head_capture = at_capture && program_select != PROGRAM_TONE && !output_busy;
  assign tail_capture = tail_active && tail_step == capture_step;
  assign capture = head_capture || tail_capture;
  assign capture_apply = program_select == PROGRAM_APPLY;
  assign capture_slots = tail_capture ? tail_slots : run_slots;
  assign capture_cell4 = tail_capture ? tail_cell4 : run_cell4;
  assign capture_samples = tail_capture ? tail_samples : run_samples;
  assign overlap = tail_active;
  assign pass_two_mode = mode_pass_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_pass_two <= 1'b0;
      n0_latched <= '0;
    end else if (accept && empty) begin
      mode_pass_two <= pass_two;
      n0_latched <= n0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      program_select <= PROGRAM_PASS_TWO;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
      if (launch_two)
        program_select <= PROGRAM_PASS_TWO;
      else if (launch_tone)
        program_select <= PROGRAM_TONE;
      else
        program_select <= PROGRAM_APPLY;
    end else if (finish) begin
      running <= 1'b0;
    end else if (running && !at_capture) begin
      step <= step + 8'd1;
    end
  end

  // PREVIOUS RUN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_active <= 1'b0;
      tail_step <= '0;
    end else if (start && !fresh) begin
      tail_active <= 1'b1;
      tail_step <= step + 8'd1;
    end else if (tail_capture) begin
      tail_active <= 1'b0;
    end else if (tail_active) begin
      tail_step <= tail_step + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !fresh) begin
      tail_slots <= run_slots;
      tail_cell4 <= run_cell4;
      tail_samples <= run_samples;
    end
  end

  // PASS TWO SLOTS
  // a slot is free once its last cell has loaded from it: cell 2s reads it at
  // step load_last + 1 + 2s, and cell 2s + 1 takes a registered copy
  logic [2:0] release_slot;
  for (genvar slot = 0; slot < 3; slot++) begin : g_release
    assign release_slot[slot] = running && step == load_last + 8'(2 + 2 * slot);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_busy <= '0;
      fill <= '0;
      straddle <= 1'b0;
      run_slots <= '0;
      run_cell4 <= CELL4_NONE;
    end else begin
      slot_busy <= slot_busy & ~release_slot;
      if (launch_two) begin
        run_slots <= slot_full;
        slot_full <= '0;
        fill <= '0;
        slot_busy <= slot_full | {straddle, 2'b00};
        if (straddle) begin
          run_cell4 <= CELL4_GROUP1;
          straddle <= 1'b0;
        end else if (slot_full[2]) begin
          run_cell4 <= CELL4_GROUP0;
          straddle <= 1'b1;
        end else begin
          run_cell4 <= CELL4_NONE;
        end
      end else if (accept && mode) begin
        slot_full[fill] <= 1'b1;
        fill <= fill + 2'd1;
      end
    end
  end

  // PASS ONE TONE AND SAMPLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_full <= 1'b0;
      tone_busy <= 1'b0;
      sample_full <= '0;
      sample_busy <= '0;
      sample_fill <= '0;
      run_samples <= '0;
    end else begin
      if (release_slot[1])
        tone_busy <= 1'b0;
      sample_busy <= sample_busy & ~release_slot[1:0];
      if (launch_tone) begin
        tone_full <= 1'b0;
        tone_busy <= 1'b1;
      end
      if (launch_apply) begin
        run_samples <= sample_full;
        sample_full <= '0;
        sample_fill <= '0;
        sample_busy <= 2'b11;
      end else if (accept && !mode) begin
        sample_full[sample_fill] <= 1'b1;
        sample_fill <= sample_fill + 3'd1;
      end
      if (accept && !mode && re_new_tone)
        tone_full <= 1'b1;
    end
  end

endmodule
