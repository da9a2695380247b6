// Lane ingress of the work and soft-symbol links.
module det_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wk_valid,
  output logic         wk_ready,
  input  logic [1:0]   wk_type,
  input  logic [31:0]  wk_data,
  input  logic         sf_valid,
  output logic         sf_ready,
  input  logic [31:0]  sf_data,

  input  logic         lane_quiet,     // no round open and nothing in flight
  output logic         pass_start,
  output logic [3:0]   symbols,
  output logic         pass_two,
  output logic [1:0]   mod0,
  output logic [1:0]   mod1,
  output logic [7:0]   scale0,
  output logic [7:0]   scale1,
  output logic [15:0]  n0,

  output logic [19:0]  round_tones_a,  // five bits per round slot
  output logic [19:0]  round_tones_b,
  output logic [1:0]   round_tail,
  input  logic [1:0]   round_head,

  output logic         chan_valid,
  input  logic         chan_ready,
  output logic         chan_trp,
  output logic [31:0]  chan_data,

  output logic         sample_valid,
  output logic [127:0] sample_word,
  input  logic         sample_pop,
  output logic         soft_valid,
  output logic [127:0] soft_word,
  input  logic         soft_pop,

  output logic         empty
);

  localparam logic [3:0] OP_PASS   = 4'd0;
  localparam logic [3:0] OP_SCALES = 4'd1;
  localparam logic [3:0] OP_NOISE  = 4'd2;
  localparam logic [3:0] OP_ROUND  = 4'd3;

  localparam logic [1:0] TYPE_CONTROL = 2'd0;
  localparam logic [1:0] TYPE_SAMPLE  = 2'd3;

  // WORK LINK CAPTURE
  logic        work_stage_valid;
  logic [1:0]  work_stage_type;
  logic [31:0] work_stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      work_stage_valid <= 1'b0;
    else
      work_stage_valid <= wk_valid && wk_ready;
  end

  always_ff @(posedge clk) begin
    work_stage_type <= wk_type;
    work_stage_data <= wk_data;
  end

  // WORK QUEUE
  wire  [135:0] work_entries;
  logic [1:0]  work_write;
  logic [1:0]  work_read;
  logic [2:0]  work_count;
  logic        work_pop;
  logic [2:0]  work_count_next;

  for (genvar index = 0; index < 4; index++) begin : g_work_entry
    logic        entry_clk;
    logic [33:0] data;

    det_clock_gate u_gate (
      .clk       (clk),
      .enable    (work_stage_valid && work_write == 2'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data <= {work_stage_type, work_stage_data};

    assign work_entries[34*index +: 34] = data;
  end

  assign work_count_next = work_count + 3'(work_stage_valid) - 3'(work_pop);

  // Ready counts a beat for every cycle in which it is high, which keeps it free of wk_valid.
  // It also ignores the pop of this cycle, to keep the dispatch logic off its path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_write <= 2'd0;
      work_read  <= 2'd0;
      work_count <= 3'd0;
      wk_ready   <= 1'b0;
    end else begin
      if (work_stage_valid)
        work_write <= work_write + 2'd1;
      if (work_pop)
        work_read <= work_read + 2'd1;
      work_count <= work_count_next;
      wk_ready   <= work_count + 3'(work_stage_valid) + 3'(wk_ready) <= 3'd3;
    end
  end

  // HEAD DISPATCH
  logic        head_valid;
  logic [1:0]  head_type;
  logic [31:0] head_data;
  logic [3:0]  opcode;
  logic        round_full;
  logic        sample_full;
  logic        take_control;
  logic        take_reserved;
  logic        take_round;
  logic        take_sample;

  assign head_valid = work_count != 3'd0;
  assign {head_type, head_data} = work_entries[34*work_read +: 34];
  assign opcode = head_data[31:28];

  assign round_full = round_tail - round_head == 2'd3;

  assign take_round   = head_valid && head_type == TYPE_CONTROL && opcode == OP_ROUND && !round_full;
  assign take_control = head_valid && head_type == TYPE_CONTROL && opcode < OP_ROUND && lane_quiet;
  assign take_sample  = head_valid && head_type == TYPE_SAMPLE && !sample_full;

  // Reserved opcodes are dropped at once. Held until the lane is quiet, one in mid-pass would
  // block the samples of an open round.
  assign take_reserved = head_valid && head_type == TYPE_CONTROL && opcode > OP_ROUND;

  assign chan_valid = head_valid && (head_type == 2'd1 || head_type == 2'd2);
  assign chan_trp   = head_type == 2'd2;
  assign chan_data  = head_data;

  assign work_pop   = take_round || take_control || take_reserved || take_sample || (chan_valid && chan_ready);
  assign pass_start = take_control && opcode == OP_PASS;

  // PASS SETTINGS
  // Settings change only while the lane is quiet, and every unit reads them directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols  <= 4'd1;
      pass_two <= 1'b0;
      mod0     <= 2'd0;
      mod1     <= 2'd0;
      scale0   <= 8'd0;
      scale1   <= 8'd0;
      n0       <= 16'd0;
    end else if (take_control) begin
      case (opcode)
        OP_PASS: begin
          symbols  <= head_data[3:0];
          pass_two <= head_data[4];
          mod0     <= head_data[6:5];
          mod1     <= head_data[8:7];
        end
        OP_SCALES: begin
          scale0 <= head_data[7:0];
          scale1 <= head_data[15:8];
        end
        OP_NOISE:
          n0 <= head_data[15:0];
        default: ;
      endcase
    end
  end

  // ROUND QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n)
      round_tail <= 2'd0;
    else if (pass_start)
      round_tail <= 2'd0;
    else if (take_round)
      round_tail <= round_tail + 2'd1;
  end

  // Each slot is written through its own decode, because a part-select at a variable offset
  // becomes a negative shift in the Yosys netlist, which Verilator evaluates wrongly.
  for (genvar slot = 0; slot < 4; slot++) begin : g_round_slot
    always_ff @(posedge clk) begin
      if (take_round && round_tail == 2'(slot)) begin
        round_tones_a[5*slot +: 5] <= head_data[4:0];
        round_tones_b[5*slot +: 5] <= head_data[9:5];
      end
    end
  end

  // SAMPLE QUEUE
  logic [3:0] sample_beats;

  det_beat_queue u_sample_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (take_sample),
    .push_data  (head_data),
    .full       (sample_full),
    .beats      (sample_beats),
    .word_valid (sample_valid),
    .word       (sample_word),
    .pop        (sample_pop)
  );

  // SOFT-SYMBOL LINK CAPTURE
  logic        soft_stage_valid;
  logic [31:0] soft_stage_data;
  logic [3:0]  soft_beats;

  always_ff @(posedge clk) begin
    if (!rst_n)
      soft_stage_valid <= 1'b0;
    else
      soft_stage_valid <= sf_valid && sf_ready;
  end

  always_ff @(posedge clk)
    soft_stage_data <= sf_data;

  // SOFT QUEUE
  det_beat_queue u_soft_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (soft_stage_valid),
    .push_data  (soft_stage_data),
    .full       (),
    .beats      (soft_beats),
    .word_valid (soft_valid),
    .word       (soft_word),
    .pop        (soft_pop)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      sf_ready <= 1'b0;
    else
      sf_ready <= soft_beats + 4'(soft_stage_valid) + 4'(sf_ready) <= 4'd7;
  end

  assign empty = !work_stage_valid && work_count == 3'd0 && sample_beats == 4'd0 &&
                 !soft_stage_valid && soft_beats == 4'd0;

endmodule
