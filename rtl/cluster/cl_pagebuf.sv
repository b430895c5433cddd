// Page buffers and streams of one engine

module cl_pagebuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fill from the spine bus; write data arrives one stage after the control
  input  logic         fill_valid,
  input  logic         fill_buffer,
  input  logic [7:0]   fill_row,
  input  logic         fill_first,
  input  logic         fill_last,
  input  logic         fill_frame,
  input  logic         fill_store,
  input  logic [11:0]  fill_limit,
  input  logic [1:0]   fill_inject_mask,
  input  logic [1:0]   fill_inject_passes,
  input  logic [127:0] fill_data,
  output logic [1:0]   buffer_free,

  output logic [1:0]   buffer_busy,
  output logic [1:0]   buffer_full,
  output logic [1:0]   buffer_store,
  output logic [1:0]   buffer_frame,
  output logic [1:0]   buffer_retry,
  output logic [23:0]  buffer_limit,

  // Engine streams
  output logic [31:0]  cmp_data,
  output logic         cmp_valid,
  output logic         cmp_last,
  input  logic         cmp_ready,
  output logic [63:0]  ref_data,
  output logic         ref_valid,
  output logic         ref_last,
  input  logic         ref_ready,
  output logic         ctl_start,
  output logic [1:0]   ctl_inject,
  output logic         ctl_flush,

  // Passes under way, oldest at the head
  output logic         pass_start,
  output logic [1:0]   pass_tag,
  output logic [8:0]   pass_capacity,
  output logic [3:0]   live_tags,
  output logic         head_valid,
  output logic         head_buffer,
  output logic [1:0]   head_tag,
  input  logic         pass_pop,
  input  logic         flush,
  input  logic         flush_buffer,
  input  logic [1:0]   flush_repend,
  input  logic         hold,
  input  logic [1:0]   release_buffer,

  // Raw reads for stored pages
  input  logic         raw_request,
  input  logic         raw_buffer,
  input  logic [7:0]   raw_row,
  output logic         raw_grant,
  output logic [255:0] read_data
);

  // Page state of each buffer
  logic [1:0]   busy;
  logic [1:0]   full;
  logic [1:0]   store;
  logic [1:0]   frame;
  logic [1:0]   retry;
  logic [1:0]   pend;
  logic [1:0]   releasing;
  logic [1:0]   visited;
  logic         newest;
  logic [1:0]   inject_mask   [2];
  logic [1:0]   inject_passes [2];
  logic [11:0]  limit         [2];
  logic [8:0]   capacity      [2];
  logic [1:0]   ref_needs;
  logic [1:0]   arrive;

  // Macro commands
  logic [1:0]   cmd_enable;
  logic [1:0]   cmd_write;
  logic [7:0]   cmd_address [2];
  logic [127:0] macro_data  [2];
  logic [1:0]   fill_hit;
  logic [1:0]   cmp_hit;
  logic [1:0]   ref_hit;
  logic [1:0]   raw_hit;
  logic [1:0]   cmp_go;
  logic [1:0]   ref_go;
  logic [1:0]   raw_go;

  logic         cmp_ready_q;
  logic         ref_ready_q;

  // Compress stream
  logic         next_buffer;
  logic         start_reader;
  logic         skip_buffer;
  logic [1:0]   start_mask;
  logic         cmp_reader_active;
  logic         cmp_reader_buffer;
  logic [7:0]   cmp_reader_row;
  logic [1:0]   cmp_reader_mask;
  logic         cmp_want;
  logic         cmp_grant;
  logic         cmp_refused;
  logic [1:0]   cmp_used;
  logic         cmp_s1_valid;
  logic         cmp_s1_slot;
  logic         cmp_s1_buffer;
  logic         cmp_s1_first;
  logic         cmp_s1_last;
  logic [1:0]   cmp_s1_mask;
  logic         cmp_s2_valid;
  logic         cmp_s2_slot;
  logic         cmp_s2_buffer;
  logic         cmp_s2_first;
  logic         cmp_s2_last;
  logic [1:0]   cmp_s2_mask;
  logic [1:0]   cmp_row_valid;
  logic [127:0] cmp_row_data  [2];
  logic         cmp_row_first [2];
  logic         cmp_row_last  [2];
  logic         cmp_row_buffer [2];
  logic [1:0]   cmp_row_mask  [2];
  logic         cmp_write_slot;
  logic         cmp_read_slot;
  logic [1:0]   cmp_word;
  logic         cmp_send;
  logic         cmp_send_first;
  logic [31:0]  cmp_word_data;

  // Reference stream
  logic         ref_reader_active;
  logic         ref_reader_buffer;
  logic [7:0]   ref_reader_row;
  logic         ref_wait_valid;
  logic         ref_wait_buffer;
  logic         ref_reader_free;
  logic         ref_want;
  logic         ref_grant;
  logic [1:0]   ref_used;
  logic         ref_s1_valid;
  logic         ref_s1_slot;
  logic         ref_s1_buffer;
  logic         ref_s1_last;
  logic         ref_s2_valid;
  logic         ref_s2_slot;
  logic         ref_s2_buffer;
  logic         ref_s2_last;
  logic [1:0]   ref_row_valid;
  logic [127:0] ref_row_data [2];
  logic         ref_row_last [2];
  logic         ref_write_slot;
  logic         ref_read_slot;
  logic         ref_word;
  logic         ref_from_row;
  logic         ref_avail;
  logic         ref_send;
  logic [127:0] ref_land_data;
  logic [63:0]  ref_word_data;
  logic         ref_word_last;

  // Passes
  logic [1:0]   tag_count;
  logic [1:0]   list_valid;
  logic         list_buffer [2];
  logic [1:0]   list_tag    [2];
  logic         list_read;
  logic         list_write;

  assign buffer_free  = ~busy;
  assign buffer_busy  = busy;
  assign buffer_full  = full;
  assign buffer_store = store;
  assign buffer_frame = frame;
  assign buffer_retry = retry;
  assign buffer_limit = {limit[1], limit[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_ready_q <= 1'b0;
      ref_ready_q <= 1'b0;
    end else begin
      cmp_ready_q <= cmp_ready;
      ref_ready_q <= ref_ready;
    end
  end

  // Pick the next page to compress in page order, passing once over each store-all page
  assign start_mask = (retry[next_buffer] ? (inject_passes[next_buffer] == 2'd2) :
                                            (inject_passes[next_buffer] != 2'd0)) ?
                      inject_mask[next_buffer] : 2'd0;

  assign start_reader = !cmp_reader_active && !hold && !flush && !ref_wait_valid && pend[next_buffer];
  assign skip_buffer  = !cmp_reader_active && !pend[next_buffer] && full[next_buffer] && store[next_buffer] &&
                        !visited[next_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= 1'b1;
    end else if (fill_valid && fill_first) begin
      newest <= fill_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_buffer <= 1'b0;
    end else if (flush) begin
      next_buffer <= flush_buffer;
    end else if (start_reader || skip_buffer) begin
      next_buffer <= !next_buffer;
    end
  end

  // Track each buffer from fill to release
  for (genvar b = 0; b < 2; b++) begin : g_state
    assign ref_needs[b] = (ref_reader_active && (ref_reader_buffer == 1'(b))) ||
                          (ref_wait_valid && (ref_wait_buffer == 1'(b)));
    assign arrive[b]    = fill_valid && fill_last && (fill_buffer == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[b]          <= 1'b0;
        full[b]          <= 1'b0;
        store[b]         <= 1'b0;
        frame[b]         <= 1'b0;
        retry[b]         <= 1'b0;
        pend[b]          <= 1'b0;
        releasing[b]     <= 1'b0;
        visited[b]       <= 1'b0;
        inject_mask[b]   <= 2'd0;
        inject_passes[b] <= 2'd0;
        limit[b]         <= 12'd0;
      end else begin
        if (fill_valid && fill_first && (fill_buffer == 1'(b))) begin
          busy[b]          <= 1'b1;
          store[b]         <= fill_store;
          limit[b]         <= fill_limit;
          frame[b]         <= 1'b0;
          retry[b]         <= 1'b0;
          visited[b]       <= 1'b0;
          inject_mask[b]   <= fill_inject_mask;
          inject_passes[b] <= fill_inject_passes;
        end
        if (arrive[b]) begin
          full[b]  <= 1'b1;
          frame[b] <= fill_frame;
        end
        if (flush) begin
          pend[b] <= pend[b] || flush_repend[b] || (arrive[b] && !store[b]);
          if (flush_buffer == 1'(b)) begin
            retry[b] <= 1'b1;
          end
        end else if (start_reader && (next_buffer == 1'(b))) begin
          pend[b] <= 1'b0;
        end else if (arrive[b]) begin
          pend[b] <= !store[b];
        end
        if ((start_reader || skip_buffer) && (next_buffer == 1'(b))) begin
          visited[b] <= 1'b1;
        end

        // Walk again over the failed page and any newer one after a flush
        if (flush && ((flush_buffer == 1'(b)) || (newest == 1'(b)))) begin
          visited[b] <= 1'b0;
        end
        if (release_buffer[b]) begin
          releasing[b] <= 1'b1;
        end
        if (releasing[b] && !ref_needs[b]) begin
          busy[b]      <= 1'b0;
          full[b]      <= 1'b0;
          pend[b]      <= 1'b0;
          releasing[b] <= 1'b0;
        end
      end
    end
  end

  // Give each macro to the fill, then the reference, compress and raw reads
  // The reference read goes before the compress read, because its two rows of
  // read-ahead leave no cycle to spare at one word a cycle. A compress row
  // lands one cycle before it is needed, and the reference reader asks in two
  // cycles running only at its pass's start, while the compress reader still
  // holds both rows of that page, so a compress read waits at most one cycle.
  assign cmp_used = 2'(cmp_row_valid[0]) + 2'(cmp_row_valid[1]) + 2'(cmp_s1_valid) + 2'(cmp_s2_valid);
  assign ref_used = 2'(ref_row_valid[0]) + 2'(ref_row_valid[1]) + 2'(ref_s1_valid) + 2'(ref_s2_valid);
  assign cmp_want = cmp_reader_active && (cmp_used < 2'd2) && !flush;
  assign ref_want = ref_reader_active && (ref_used < 2'd2) && !flush;

  for (genvar b = 0; b < 2; b++) begin : g_buf
    assign fill_hit[b] = fill_valid && (fill_buffer == 1'(b));
    assign cmp_hit[b]  = cmp_want && (cmp_reader_buffer == 1'(b));
    assign ref_hit[b]  = ref_want && (ref_reader_buffer == 1'(b));
    assign raw_hit[b]  = raw_request && (raw_buffer == 1'(b));
    assign ref_go[b]   = ref_hit[b] && !fill_hit[b];
    assign cmp_go[b]   = cmp_hit[b] && !fill_hit[b] && !ref_hit[b];
    assign raw_go[b]   = raw_hit[b] && !fill_hit[b] && !cmp_hit[b] && !ref_hit[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cmd_enable[b] <= 1'b0;
        cmd_write[b]  <= 1'b0;
      end else begin
        cmd_enable[b] <= fill_hit[b] || cmp_go[b] || ref_go[b] || raw_go[b];
        cmd_write[b]  <= fill_hit[b];
      end
    end

    always_ff @(posedge clk) begin
      if (fill_hit[b]) begin
        cmd_address[b] <= fill_row;
      end else if (cmp_go[b]) begin
        cmd_address[b] <= cmp_reader_row;
      end else if (ref_go[b]) begin
        cmd_address[b] <= ref_reader_row;
      end else begin
        cmd_address[b] <= raw_row;
      end
    end

    sram_sp_256x128 u_ram (
      .clk        (clk),
      .test_enable (scan_en),
      .enable     (cmd_enable[b]),
      .write      (cmd_write[b]),
      .address    (cmd_address[b]),
      .write_data (fill_data),
      .read_data  (macro_data[b])
    );

    assign read_data[128 * b +: 128] = macro_data[b];
  end

  assign cmp_grant = |cmp_go;
  assign ref_grant = |ref_go;
  assign raw_grant = |raw_go;

  // Read the compress rows ahead, one page after the other
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cmp_reader_active <= 1'b0;
      cmp_reader_buffer <= 1'b0;
      cmp_reader_row    <= 8'd0;
      cmp_reader_mask   <= 2'd0;
      cmp_write_slot    <= 1'b0;
      cmp_s1_valid      <= 1'b0;
      cmp_s2_valid      <= 1'b0;
    end else begin
      if (start_reader) begin
        cmp_reader_active <= 1'b1;
        cmp_reader_buffer <= next_buffer;
        cmp_reader_row    <= 8'd0;
        cmp_reader_mask   <= start_mask;
      end else if (cmp_grant) begin
        cmp_reader_row <= cmp_reader_row + 8'd1;
        if (cmp_reader_row == 8'd255) begin
          cmp_reader_active <= 1'b0;
        end
      end
      if (cmp_grant) begin
        cmp_write_slot <= !cmp_write_slot;
      end
      cmp_s1_valid <= cmp_grant;
      cmp_s2_valid <= cmp_s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmp_s1_slot   <= cmp_write_slot;
    cmp_s1_buffer <= cmp_reader_buffer;
    cmp_s1_first  <= (cmp_reader_row == 8'd0);
    cmp_s1_last   <= (cmp_reader_row == 8'd255);
    cmp_s1_mask   <= cmp_reader_mask;
    cmp_s2_slot   <= cmp_s1_slot;
    cmp_s2_buffer <= cmp_s1_buffer;
    cmp_s2_first  <= cmp_s1_first;
    cmp_s2_last   <= cmp_s1_last;
    cmp_s2_mask   <= cmp_s1_mask;
  end

  for (genvar s = 0; s < 2; s++) begin : g_cmp_row
    logic         row_clk;
    logic [127:0] data;
    logic         first;
    logic         last;
    logic         source;
    logic [1:0]   mask;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (cmp_s2_valid && (cmp_s2_slot == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      data   <= macro_data[cmp_s2_buffer];
      first  <= cmp_s2_first;
      last   <= cmp_s2_last;
      source <= cmp_s2_buffer;
      mask   <= cmp_s2_mask;
    end

    assign cmp_row_data[s]   = data;
    assign cmp_row_first[s]  = first;
    assign cmp_row_last[s]   = last;
    assign cmp_row_buffer[s] = source;
    assign cmp_row_mask[s]   = mask;
  end

  // Send one compress word a cycle while the engine is ready
  assign cmp_send       = cmp_ready_q && cmp_row_valid[cmp_read_slot] && !flush;
  assign cmp_send_first = cmp_send && (cmp_word == 2'd0) && cmp_row_first[cmp_read_slot];
  assign cmp_word_data  = cmp_row_data[cmp_read_slot][32 * cmp_word +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cmp_row_valid <= 2'b00;
      cmp_read_slot <= 1'b0;
      cmp_word      <= 2'd0;
    end else begin
      if (cmp_s2_valid) begin
        cmp_row_valid[cmp_s2_slot] <= 1'b1;
      end
      if (cmp_send) begin
        cmp_word <= cmp_word + 2'd1;
        if (cmp_word == 2'd3) begin
          cmp_row_valid[cmp_read_slot] <= 1'b0;
          cmp_read_slot                <= !cmp_read_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid  <= 1'b0;
      cmp_last   <= 1'b0;
      ctl_start  <= 1'b0;
      ctl_inject <= 2'd0;
      ctl_flush  <= 1'b0;
    end else begin
      cmp_valid  <= cmp_send;
      cmp_last   <= cmp_send && (cmp_word == 2'd3) && cmp_row_last[cmp_read_slot];
      ctl_start  <= cmp_send_first;
      ctl_inject <= cmp_send_first ? cmp_row_mask[cmp_read_slot] : 2'd0;
      ctl_flush  <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_send) begin
      cmp_data <= cmp_word_data;
    end
  end

  // Open a pass with its first compress word
  assign pass_start = cmp_send_first;
  assign pass_tag   = tag_count + 2'd1;

  // Give the ring the words that a page within its limit can need
  for (genvar b = 0; b < 2; b++) begin : g_capacity
    assign capacity[b] = 9'(limit[b][11:4]) + 9'(limit[b][3:0] != 4'd0);
  end

  assign pass_capacity = capacity[cmp_row_buffer[cmp_read_slot]];
  assign head_valid  = list_valid[list_read];
  assign head_buffer = list_buffer[list_read];
  assign head_tag    = list_tag[list_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_count <= 2'd0;
    end else if (pass_start) begin
      tag_count <= pass_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      list_valid <= 2'b00;
      list_read  <= 1'b0;
      list_write <= 1'b0;
      live_tags  <= 4'd0;
    end else begin
      if (pass_pop && head_valid) begin
        list_valid[list_read] <= 1'b0;
        list_read             <= !list_read;
        live_tags[head_tag]   <= 1'b0;
      end
      if (pass_start) begin
        list_valid[list_write] <= 1'b1;
        list_write             <= !list_write;
        live_tags[pass_tag]    <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      list_buffer[list_write] <= cmp_row_buffer[cmp_read_slot];
      list_tag[list_write]    <= pass_tag;
    end
  end

  // Queue the reference stream of each pass behind the one before
  assign ref_reader_free = !ref_reader_active || (ref_grant && (ref_reader_row == 8'd255));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ref_reader_active <= 1'b0;
      ref_reader_buffer <= 1'b0;
      ref_reader_row    <= 8'd0;
      ref_wait_valid    <= 1'b0;
      ref_wait_buffer   <= 1'b0;
      ref_write_slot    <= 1'b0;
      ref_s1_valid      <= 1'b0;
      ref_s2_valid      <= 1'b0;
    end else begin
      if (ref_grant) begin
        ref_reader_row <= ref_reader_row + 8'd1;
        ref_write_slot <= !ref_write_slot;
      end
      if (ref_reader_free) begin
        if (ref_wait_valid) begin
          ref_reader_active <= 1'b1;
          ref_reader_buffer <= ref_wait_buffer;
          ref_reader_row    <= 8'd0;
          ref_wait_valid    <= pass_start;
          ref_wait_buffer   <= cmp_row_buffer[cmp_read_slot];
        end else if (pass_start) begin
          ref_reader_active <= 1'b1;
          ref_reader_buffer <= cmp_row_buffer[cmp_read_slot];
          ref_reader_row    <= 8'd0;
        end else begin
          ref_reader_active <= 1'b0;
        end
      end else if (pass_start) begin
        ref_wait_valid  <= 1'b1;
        ref_wait_buffer <= cmp_row_buffer[cmp_read_slot];
      end
      ref_s1_valid <= ref_grant;
      ref_s2_valid <= ref_s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    ref_s1_slot   <= ref_write_slot;
    ref_s1_buffer <= ref_reader_buffer;
    ref_s1_last   <= (ref_reader_row == 8'd255);
    ref_s2_slot   <= ref_s1_slot;
    ref_s2_buffer <= ref_s1_buffer;
    ref_s2_last   <= ref_s1_last;
  end

  assign ref_land_data = macro_data[ref_s2_buffer];

  for (genvar s = 0; s < 2; s++) begin : g_ref_row
    logic         row_clk;
    logic [127:0] data;
    logic         last;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ref_s2_valid && (ref_s2_slot == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      data <= ref_land_data;
      last <= ref_s2_last;
    end

    assign ref_row_data[s] = data;
    assign ref_row_last[s] = last;
  end

  // Send the first word of a landing row straight from the macro
  assign ref_from_row  = ref_row_valid[ref_read_slot];
  assign ref_avail     = ref_from_row || (ref_s2_valid && (ref_s2_slot == ref_read_slot));
  assign ref_send      = ref_ready_q && ref_avail && !flush;
  assign ref_word_data = !ref_from_row ? ref_land_data[63:0] :
                         ref_word ? ref_row_data[ref_read_slot][127:64] : ref_row_data[ref_read_slot][63:0];
  assign ref_word_last = ref_word && ref_row_last[ref_read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ref_row_valid <= 2'b00;
      ref_read_slot <= 1'b0;
      ref_word      <= 1'b0;
    end else begin
      if (ref_s2_valid) begin
        ref_row_valid[ref_s2_slot] <= 1'b1;
      end
      if (ref_send) begin
        ref_word <= !ref_word;
        if (ref_word) begin
          ref_row_valid[ref_read_slot] <= 1'b0;
          ref_read_slot                <= !ref_read_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_last  <= 1'b0;
    end else begin
      ref_valid <= ref_send;
      ref_last  <= ref_send && ref_word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_send) begin
      ref_data <= ref_word_data;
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

  always_ff @(posedge clk) begin
    cmp_refused <= rst_n && cmp_want && !cmp_grant;
  end

  // Check the arbitration assumptions
  always_ff @(posedge clk) begin
    if (rst_n && reset_signature == RESET_SIGNATURE) begin
      fill_alone: assert (!(|(fill_hit & (cmp_hit | ref_hit | raw_hit))));
      pass_room: assert (!(pass_start && list_valid[list_write] && !(pass_pop && head_valid)));
      reference_room: assert (!(pass_start && ref_wait_valid && !ref_reader_free));
      release_idle: assert (!(|(release_buffer & ~busy)));
      compress_wait: assert (!(cmp_refused && cmp_want && !cmp_grant));
    end
  end

endmodule
