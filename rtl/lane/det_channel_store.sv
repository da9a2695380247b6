// Channel store of the lane, with one RAM per TRP in two banks.
module det_channel_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_start,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic         beat_trp,
  input  logic [31:0]  beat_data,

  input  logic [19:0]  round_tones_a,
  input  logic [19:0]  round_tones_b,
  input  logic [1:0]   round_tail,
  input  logic [1:0]   round_head,

  input  logic         read_request,   // feeder wants the tone below, from the head round
  input  logic         read_unit,
  input  logic [3:0]   read_tone,
  output logic         read_issue,
  output logic [255:0] channel0,       // TRP 0 word of the tone read last
  output logic [255:0] channel1,

  output logic         idle
);

  logic [1:0]   written;
  logic [1:0]   write;
  logic [5:0]   write_address [2];
  wire  [511:0] assembled;
  logic [1:0]   full;
  logic [2:0]   beat [2];
  logic [255:0] read_data [2];
  logic         read_landing;

  assign read_issue = read_request && written == 2'b11;

  // PER-TRP WRITERS
  for (genvar trp = 0; trp < 2; trp++) begin : g_trp
    logic [1:0] round;
    logic       unit;
    logic [3:0] tone;
    logic [4:0] tones_a;
    logic [4:0] tones_b;
    logic [4:0] unit_tones;
    logic       bank_free;
    logic       beat_take;

    // beat assembly
    assign beat_take = beat_valid && beat_trp == trp && !full[trp];

    for (genvar index = 0; index < 8; index++) begin : g_beat
      logic        beat_clk;
      logic [31:0] data;

      det_clock_gate u_gate (
        .clk       (clk),
        .enable    (beat_take && beat[trp] == 3'(index)),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
      );

      always_ff @(posedge beat_clk)
        data <= beat_data;

      assign assembled[256*trp + 32*index +: 32] = data;
    end

    // word position
    assign tones_a    = round_tones_a[5*round +: 5];
    assign tones_b    = round_tones_b[5*round +: 5];
    assign unit_tones = unit ? tones_b : tones_a;

    // The bank of round r is taken over by round r + 2 once the feeder has left round r.
    assign bank_free = round - round_head <= 2'd1 && round != round_tail;

    assign write[trp]         = full[trp] && bank_free && !read_issue;
    assign write_address[trp] = {round[0], unit, tone};

    assign written[trp] = round != round_head || {unit, tone} > {read_unit, read_tone};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat[trp] <= 3'd0;
        full[trp] <= 1'b0;
        round     <= 2'd0;
        unit      <= 1'b0;
        tone      <= 4'd0;
      end else begin
        if (beat_take) begin
          beat[trp] <= beat[trp] + 3'd1;
          if (beat[trp] == 3'd7)
            full[trp] <= 1'b1;
        end

        if (write[trp]) begin
          full[trp] <= 1'b0;
          if (5'(tone) == unit_tones - 5'd1) begin
            tone <= 4'd0;
            if (!unit && tones_b != 5'd0)
              unit <= 1'b1;
            else begin
              unit  <= 1'b0;
              round <= round + 2'd1;
            end
          end else
            tone <= tone + 4'd1;
        end

        if (pass_start)
          round <= 2'd0;
      end
    end

    // RAM
    det_sram_64x256 u_sram (
      .clk        (clk),
      .enable     (read_issue || write[trp]),
      .write      (write[trp]),
      .address    (read_issue ? {round_head[0], read_unit, read_tone} : write_address[trp]),
      .write_data (assembled[256*trp +: 256]),
      .read_data  (read_data[trp])
    );
  end

  assign beat_ready = !full[beat_trp];

  // CHANNEL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_landing <= 1'b0;
    else
      read_landing <= read_issue;
  end

  logic channel_clk;

  det_clock_gate u_channel_gate (
    .clk       (clk),
    .enable    (read_landing),
    .scan_en   (scan_en),
    .gated_clk (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    channel0 <= read_data[0];
    channel1 <= read_data[1];
  end

  assign idle = full == 2'b00 && beat[0] == 3'd0 && beat[1] == 3'd0;

endmodule
