// Staging rings of the four engines

module cl_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Packed words, 128 bits and a tag for each engine
  input  logic [511:0] pk_data,
  input  logic [3:0]   pk_valid,
  input  logic [3:0]   pk_last,
  input  logic [19:0]  pk_bytes,
  input  logic [7:0]   pk_pass,
  output logic [3:0]   pk_credit,

  // Pass control, four tags for each engine
  input  logic [15:0]  live_tags,
  input  logic [3:0]   pass_start,
  input  logic [7:0]   pass_tag,
  input  logic [35:0]  pass_capacity,
  input  logic [3:0]   commit,
  input  logic [7:0]   commit_tag,
  input  logic [3:0]   rollback,
  input  logic [3:0]   skip_valid,
  input  logic [35:0]  skip_count,
  output logic [143:0] tag_words,

  // Emitter reads at the free pointer of one ring
  input  logic         ring_request,
  input  logic [1:0]   ring_engine,
  output logic         ring_grant,
  output logic [1:0]   ring_macro,
  output logic [511:0] read_data
);

  // Four write queue entries are enough only while every engine keeps to its
  // word spacing of at most (L + 8) / 3 words in any L consecutive cycles
  localparam int QUEUE_DEPTH = 4;

  // Engine side
  logic         word_valid [4];
  logic [127:0] word_data  [4];
  logic [1:0]   word_tag   [4];
  logic         word_last  [4];
  logic [4:0]   word_bytes [4];
  logic [3:0]   word_write;
  logic [3:0]   word_dead;
  logic [8:0]   write_pointer [4];
  logic [8:0]   committed     [4];
  logic [8:0]   free_pointer  [4];
  logic [8:0]   owed          [4];
  logic [8:0]   count         [4][4];
  logic [8:0]   capacity      [4][4];
  logic         open          [4][4];
  logic [3:0]   start_late;
  logic [1:0]   start_tag     [4];
  logic [8:0]   start_capacity [4];
  logic [3:0]   ring_hit;

  // Macro side
  logic [3:0]   push_own;
  logic [3:0]   push_partner;
  logic [3:0]   read_go;
  logic [3:0]   write_go;
  logic [7:0]   ring_row;
  logic [1:0]   target_macro;
  logic [7:0]   ring_word;

  // Locate the next word of the requested ring
  assign ring_word    = free_pointer[ring_engine][7:0];
  assign target_macro = ring_engine ^ {1'b0, ring_word[0]};
  assign ring_row     = {ring_word[0], ring_word[7:1]};
  assign ring_grant   = |read_go;
  assign ring_macro   = target_macro;

  for (genvar e = 0; e < 4; e++) begin : g_ring
    logic         word_clk;
    logic [127:0] data;
    logic [1:0]   tag;
    logic         last;
    logic [4:0]   bytes;
    logic [8:0]   rollback_amount;
    logic [8:0]   skip_amount;
    logic [8:0]   bulk;
    logic [8:0]   uncommitted;
    logic         pulse;

    // Register the engine's packed words
    clock_gate u_gate (
      .clk         (clk),
      .enable      (pk_valid[e]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data  <= pk_data[128 * e +: 128];
      tag   <= pk_pass[2 * e +: 2];
      last  <= pk_last[e];
      bytes <= pk_bytes[5 * e +: 5];
    end

    assign word_data[e]  = data;
    assign word_tag[e]   = tag;
    assign word_last[e]  = last;
    assign word_bytes[e] = bytes;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_valid[e] <= 1'b0;
      end else begin
        word_valid[e] <= pk_valid[e];
      end
    end

    // Write words of live passes up to the page's capacity, drop the rest
    // with an immediate credit
    logic [3:0] take;

    for (genvar t = 0; t < 4; t++) begin : g_take
      assign take[t] = live_tags[4 * e + t] && open[e][t];
    end

    assign word_write[e] = word_valid[e] && take[word_tag[e]];
    assign word_dead[e]  = word_valid[e] && !take[word_tag[e]];
    assign ring_hit[e]   = ring_grant && (ring_engine == 2'(e));

    // Take a pass's capacity a cycle after its start, long before its first
    // word can arrive, to keep the flush off the capacity path
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_late[e] <= 1'b0;
      end else begin
        start_late[e] <= pass_start[e];
      end
    end

    always_ff @(posedge clk) begin
      start_tag[e]      <= pass_tag[2 * e +: 2];
      start_capacity[e] <= pass_capacity[9 * e +: 9];
    end

    for (genvar t = 0; t < 4; t++) begin : g_tag
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[e][t] <= 9'd0;
        end else if (pass_start[e] && (pass_tag[2 * e +: 2] == 2'(t))) begin
          count[e][t] <= 9'd0;
        end else if (word_write[e] && (word_tag[e] == 2'(t))) begin
          count[e][t] <= count[e][t] + 9'd1;
        end
      end

      // Close a pass's ring space once it holds the words of the page's limit
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          capacity[e][t] <= 9'd0;
          open[e][t]     <= 1'b0;
        end else if (start_late[e] && (start_tag[e] == 2'(t))) begin
          capacity[e][t] <= start_capacity[e];
          open[e][t]     <= (start_capacity[e] != 9'd0);
        end else if (word_write[e] && (word_tag[e] == 2'(t))) begin
          open[e][t] <= ((count[e][t] + 9'd1) != capacity[e][t]);
        end
      end

      assign tag_words[36 * e + 9 * t +: 9] = count[e][t];
    end

    // Move the pointers; a rollback drops the words of the abandoned passes.
    // Credits for a rollback or a discarded page reach the owed count one
    // cycle late to keep its adder short. No word is written while a flush
    // waits, so the uncommitted count from the cycle before is exact.
    assign rollback_amount = rollback[e] ? uncommitted : 9'd0;
    assign skip_amount     = skip_valid[e] ? skip_count[9 * e +: 9] : 9'd0;
    assign pulse           = (owed[e] != 9'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[e] <= 9'd0;
        committed[e]     <= 9'd0;
        free_pointer[e]  <= 9'd0;
        owed[e]          <= 9'd0;
        bulk             <= 9'd0;
        uncommitted      <= 9'd0;
        pk_credit[e]     <= 1'b0;
      end else begin
        if (rollback[e]) begin
          write_pointer[e] <= committed[e];
        end else if (word_write[e]) begin
          write_pointer[e] <= write_pointer[e] + 9'd1;
        end
        if (commit[e]) begin
          committed[e] <= committed[e] + count[e][commit_tag[2 * e +: 2]];
        end
        free_pointer[e] <= free_pointer[e] + skip_amount + 9'(ring_hit[e]);
        uncommitted     <= write_pointer[e] - committed[e];
        bulk            <= rollback_amount + skip_amount;
        owed[e]         <= owed[e] + bulk + 9'(ring_hit[e]) + 9'(word_dead[e]) - 9'(pulse);
        pk_credit[e]    <= pulse;
      end
    end
  end

  localparam logic [15:0] RESET_SIGNATURE = 16'hA5C3;

  // Load a signature during reset for the assertions alone, so that they wait for
  // this unit's reset even where rst_n starts high over a random state
  logic [15:0] reset_signature;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_signature <= RESET_SIGNATURE;
    end
  end

  // Macro m holds the even words of ring m and the odd words of ring m^1
  for (genvar m = 0; m < 4; m++) begin : g_ram
    localparam int PARTNER = m ^ 1;

    logic [127:0] entry_data [QUEUE_DEPTH];
    logic [7:0]   entry_row  [QUEUE_DEPTH];
    logic [1:0]   queue_write;
    logic [1:0]   queue_read;
    logic [2:0]   queue_count;
    logic [2:0]   queue_waiting;
    logic         write_busy;
    logic         cmd_enable;
    logic         cmd_write;
    logic [7:0]   cmd_address;
    logic [1:0]   partner_slot;
    logic [1:0]   issue_slot;
    logic         read_hit;

    assign push_own[m]     = word_write[m] && !write_pointer[m][0];
    assign push_partner[m] = word_write[PARTNER] && write_pointer[PARTNER][0];
    assign partner_slot    = queue_write + 2'(push_own[m]);

    // Queue the writes of both rings, each entry behind its own clock gate
    for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_entry
      logic         entry_clk;
      logic         own;
      logic         partner;
      logic [127:0] data;
      logic [7:0]   row;

      assign own     = push_own[m] && (queue_write == 2'(q));
      assign partner = push_partner[m] && (partner_slot == 2'(q));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (own || partner),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (own) begin
          data <= word_data[m];
          row  <= {1'b0, write_pointer[m][7:1]};
        end else begin
          data <= word_data[PARTNER];
          row  <= {1'b1, write_pointer[PARTNER][7:1]};
        end
      end

      assign entry_data[q] = data;
      assign entry_row[q]  = row;
    end

    // Read for the emitter whenever it asks, and write in the other cycles
    assign queue_waiting = queue_count - 3'(write_busy);
    assign read_hit      = ring_request && (target_macro == 2'(m));
    assign read_go[m]    = read_hit;
    assign write_go[m]   = (queue_waiting != 3'd0) && !read_go[m];
    assign issue_slot    = queue_read + 2'(write_busy);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write <= 2'd0;
        queue_read  <= 2'd0;
        queue_count <= 3'd0;
        write_busy  <= 1'b0;
        cmd_enable  <= 1'b0;
        cmd_write   <= 1'b0;
      end else begin
        queue_write <= queue_write + 2'(push_own[m]) + 2'(push_partner[m]);
        queue_read  <= queue_read + 2'(write_busy);
        queue_count <= queue_count + 3'(push_own[m]) + 3'(push_partner[m]) - 3'(write_busy);
        write_busy  <= write_go[m];
        cmd_enable  <= read_go[m] || write_go[m];
        cmd_write   <= write_go[m];
      end
    end

    always_ff @(posedge clk) begin
      cmd_address <= write_go[m] ? entry_row[issue_slot] : ring_row;
    end

    // The entry under write stays at the head until its cycle ends
    sram_sp_256x128 u_ram (
      .clk        (clk),
      .test_enable (scan_en),
      .enable     (cmd_enable),
      .write      (cmd_write),
      .address    (cmd_address),
      .write_data (entry_data[queue_read]),
      .read_data  (read_data[128 * m +: 128])
    );

    // Never overfill the queue, and never read a row that still waits to be written
    always_ff @(posedge clk) begin
      if (rst_n && reset_signature == RESET_SIGNATURE) begin
        queue_room: assert (queue_count + 3'(push_own[m]) + 3'(push_partner[m]) - 3'(write_busy) <= 3'(QUEUE_DEPTH));
        for (int q = 0; q < QUEUE_DEPTH; q++) begin
          if (2'(q - queue_read) < queue_count[1:0] || queue_count == 3'(QUEUE_DEPTH)) begin
            read_after_write: assert (!(read_go[m] && entry_row[q] == ring_row));
          end
        end
      end
    end
  end

  // Never write past the free pointer, and only a pass's last word is short
  for (genvar e = 0; e < 4; e++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n && reset_signature == RESET_SIGNATURE) begin
        ring_room: assert (!(word_write[e] && ((write_pointer[e] - free_pointer[e]) >= 9'd256)));
        short_last: assert (!(word_write[e] && (word_bytes[e] != 5'd16) && !word_last[e]));
      end
    end
  end

endmodule
