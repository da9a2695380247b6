// LLR reorder from the lane's RE order into decoder order.
module det_llr_reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  symbols,

  input  logic        unit_push,
  input  logic [4:0]  unit_tones,
  output logic        unit_full,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_group,
  input  logic [63:0] in_llr,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [63:0] llr_data,
  output logic        llr_last,

  output logic        empty
);

  // UNIT DESCRIPTORS
  logic [4:0] descriptor [4];
  logic [1:0] descriptor_write;
  logic [1:0] descriptor_read;
  logic [2:0] descriptor_count;
  logic [4:0] write_tones;
  logic       write_done;

  always_ff @(posedge clk) begin
    if (unit_push)
      descriptor[descriptor_write] <= unit_tones;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_write <= 2'd0;
      descriptor_read  <= 2'd0;
      descriptor_count <= 3'd0;
    end else begin
      if (unit_push)
        descriptor_write <= descriptor_write + 2'd1;
      if (write_done)
        descriptor_read <= descriptor_read + 2'd1;
      descriptor_count <= descriptor_count + 3'(unit_push) - 3'(write_done);
    end
  end

  assign unit_full   = descriptor_count == 3'd4;
  assign write_tones = descriptor[descriptor_read];

  // HALF STATE
  // A half is full from its unit's last write until the read of its last word is issued.
  logic [1:0] half_full;
  logic [4:0] half_tones [2];
  logic       write_half;
  logic       read_half;
  logic       read_done;

  // WRITE SIDE
  logic       write;
  logic [3:0] write_tone;
  logic [3:0] write_symbol;

  assign in_ready   = descriptor_count != 3'd0 && !half_full[write_half];
  assign write      = in_valid && in_ready;
  assign write_done = write && in_group && write_symbol == symbols - 4'd1 &&
                      5'(write_tone) == write_tones - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half   <= 1'b0;
      write_tone   <= 4'd0;
      write_symbol <= 4'd0;
    end else if (write && in_group) begin
      if (write_symbol == symbols - 4'd1) begin
        write_symbol <= 4'd0;
        if (5'(write_tone) == write_tones - 5'd1) begin
          write_tone <= 4'd0;
          write_half <= !write_half;
        end else
          write_tone <= write_tone + 4'd1;
      end else
        write_symbol <= write_symbol + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_done)
      half_tones[write_half] <= write_tones;
  end

  // READ SIDE
  logic       read;
  logic       read_group;
  logic [3:0] read_tone;
  logic [3:0] read_symbol;
  logic       read_last;
  logic [4:0] read_tones;
  logic       fetch_valid;
  logic       fetch_group;
  logic       fetch_half;
  logic       fetch_last;
  logic       land_valid;
  logic       land_group;
  logic       land_half;
  logic       land_last;
  logic [2:0] fifo_count;

  // Reads are issued on credit so that every word read has a FIFO entry three cycles later.
  assign read       = half_full[read_half] && 3'(fetch_valid) + 3'(land_valid) + fifo_count <= 3'd3;
  assign read_tones = half_tones[read_half];
  assign read_last  = read_group && 5'(read_tone) == read_tones - 5'd1 && read_symbol == symbols - 4'd1;
  assign read_done  = read && read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_half   <= 1'b0;
      read_group  <= 1'b0;
      read_tone   <= 4'd0;
      read_symbol <= 4'd0;
    end else if (read) begin
      read_group <= !read_group;
      if (read_group) begin
        if (5'(read_tone) == read_tones - 5'd1) begin
          read_tone <= 4'd0;
          if (read_symbol == symbols - 4'd1) begin
            read_symbol <= 4'd0;
            read_half   <= !read_half;
          end else
            read_symbol <= read_symbol + 4'd1;
        end else
          read_tone <= read_tone + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      half_full <= 2'b00;
    else begin
      if (write_done)
        half_full[write_half] <= 1'b1;
      if (read_done)
        half_full[read_half] <= 1'b0;
    end
  end

  // RAMS
  logic [63:0] read_data [2][2];
  logic [63:0] landed [2][2];

  for (genvar group = 0; group < 2; group++) begin : g_group
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic ram_write;
      logic ram_read;

      assign ram_write = write && in_group == group && write_half == half;
      assign ram_read  = read && read_group == group && read_half == half;

      det_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (ram_write || ram_read),
        .write      (ram_write),
        .address    (ram_write ? {write_symbol, write_tone} : {read_symbol, read_tone}),
        .write_data (in_llr),
        .read_data  (read_data[group][half])
      );

      always_ff @(posedge clk)
        landed[group][half] <= read_data[group][half];
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      land_valid  <= 1'b0;
    end else begin
      fetch_valid <= read;
      land_valid  <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_group <= read_group;
    fetch_half  <= read_half;
    fetch_last  <= read_last;
    land_group  <= fetch_group;
    land_half   <= fetch_half;
    land_last   <= fetch_last;
  end

  // OUTPUT FIFO
  // Entry 0 drives the link, and entries shift down as words leave.
  // A word leaves on the ready registered at the edge before, not on llr_ready, because llr_ready
  // arrives 60% into the cycle and still missed the 260 entry enables by 60.9 ps after the lane's tree.
  // After a unit's last word llr_valid is low for a cycle, since the top raised the ready of that
  // cycle before it saw the last word.
  // An entry's data source depends on the count alone, so the ready reaches only the load enables.
  // The entries load through an enable, not a clock gate, because a gate is clocked ahead of the
  // registers and needs more setup.
  // The entries are reset so that no unknown word reaches the top's link registers after a reset.
  wire  [259:0] entries;
  logic [3:0]  entry_valid;
  logic        ready_seen;
  logic        pop;
  logic        pop_last;
  logic        resting;
  logic [2:0]  fill_count;
  logic [64:0] land_word;

  always_ff @(posedge clk)
    ready_seen <= llr_ready;

  assign pop        = entry_valid[0] && ready_seen;
  assign pop_last   = pop && entries[64];
  assign fill_count = fifo_count - 3'(pop);
  assign land_word  = {land_last, landed[land_group][land_half]};

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_push;
    logic [64:0] entry_next;
    logic [64:0] data;
    logic        shifted_valid;

    assign entry_push = land_valid && fill_count == index;

    if (index < 3) begin : g_shift
      assign entry_next    = 3'(index + 1) >= fifo_count ? land_word : entries[65*(index + 1) +: 65];
      assign shifted_valid = entry_valid[index + 1];
    end else begin : g_top
      assign entry_next    = land_word;
      assign shifted_valid = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        data <= '0;
      else if (pop || entry_push)
        data <= entry_next;
    end

    assign entries[65*index +: 65] = data;

    // Entry 0's valid is the link's valid. It is low for the cycle after a last word, in which resting
    // marks a word that entry 0 already holds.
    if (index == 0) begin : g_head
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_valid[index] <= 1'b0;
          resting <= 1'b0;
        end else begin
          entry_valid[index] <= (entry_push || (pop ? shifted_valid : entry_valid[index] || resting)) && !pop_last;
          resting <= pop_last && (entry_push || shifted_valid);
        end
      end
    end else begin : g_rest
      always_ff @(posedge clk) begin
        if (!rst_n)
          entry_valid[index] <= 1'b0;
        else if (entry_push)
          entry_valid[index] <= 1'b1;
        else if (pop)
          entry_valid[index] <= shifted_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fifo_count <= 3'd0;
    else
      fifo_count <= fill_count + 3'(land_valid);
  end

  assign llr_valid = entry_valid[0];
  assign llr_data  = entries[63:0];
  assign llr_last  = entries[64];

  assign empty = descriptor_count == 3'd0 && half_full == 2'b00 && !fetch_valid && !land_valid &&
                 fifo_count == 3'd0;

endmodule
