// Queue of two 128-bit words, each filled by four 32-bit beats.
module det_beat_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [31:0]  push_data,
  output logic         full,
  output logic [3:0]   beats,        // beats held, 0 to 8
  output logic         word_valid,
  output logic [127:0] word,
  input  logic         pop
);

  wire  [255:0] slots;
  logic        write_entry;
  logic [1:0]  write_beat;
  logic        read_entry;
  logic [1:0]  words;

  // BEAT SLOTS
  for (genvar index = 0; index < 8; index++) begin : g_slot
    logic        slot_clk;
    logic [31:0] data;

    det_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && {write_entry, write_beat} == 3'(index)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk)
      data <= push_data;

    assign slots[32*index +: 32] = data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= 1'b0;
      write_beat  <= 2'd0;
      read_entry  <= 1'b0;
      words       <= 2'd0;
      beats       <= 4'd0;
    end else begin
      if (push) begin
        write_beat <= write_beat + 2'd1;
        if (write_beat == 2'd3)
          write_entry <= !write_entry;
      end

      if (pop)
        read_entry <= !read_entry;

      words <= words + 2'(push && write_beat == 2'd3) - 2'(pop);
      beats <= beats + 4'(push) - (pop ? 4'd4 : 4'd0);
    end
  end

  assign full       = words == 2'd2;
  assign word_valid = words != 2'd0;
  assign word       = read_entry ? slots[255:128] : slots[127:0];

endmodule
