// In-order page emitter and output slice

module cl_emit (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Head of each engine's page queue
  input  logic [3:0]    page_valid,
  input  logic [7:0]    page_form,
  input  logic [3:0]    page_frame,
  input  logic [35:0]   page_words,
  input  logic [15:0]   page_tail,
  input  logic [3:0]    page_buffer,
  output logic [3:0]    page_pop,

  // Staging ring reads
  output logic          ring_request,
  output logic [1:0]    ring_engine,
  input  logic          ring_grant,
  input  logic [1:0]    ring_macro,
  input  logic [511:0]  stage_data,

  // Page buffer reads, bit 2e+b of the release for buffer b of engine e
  output logic [3:0]    raw_request,
  output logic          raw_buffer,
  output logic [7:0]    raw_row,
  input  logic [3:0]    raw_grant,
  output logic [7:0]    raw_release,
  input  logic [1023:0] buffer_data,

  output logic [127:0]  m_axis_tdata,
  output logic [15:0]   m_axis_tkeep,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,
  output logic [2:0]    m_axis_tuser,

  output logic          page_done,
  output logic [1:0]    page_done_form,
  output logic          page_done_frame
);

  localparam int FIFO_DEPTH = 4;
  localparam logic [1:0] FORM_STORED = 2'd2;

  // Page being read
  logic [1:0]   engine;
  logic [1:0]   next_engine;
  logic         active;
  logic [1:0]   form;
  logic         frame;
  logic [3:0]   tail;
  logic [8:0]   words;
  logic         buffer;
  logic [8:0]   count;
  logic         raw;
  logic         start;
  logic         chain;
  logic         take;
  logic [1:0]   take_engine;
  logic         issue;
  logic         granted;
  logic         issue_last;

  // Reads in flight
  logic         s1_valid;
  logic [3:0]   s1_source;
  logic         s1_last;
  logic [1:0]   s1_form;
  logic         s1_frame;
  logic [3:0]   s1_tail;
  logic         s2_valid;
  logic [3:0]   s2_source;
  logic         s2_last;
  logic [1:0]   s2_form;
  logic         s2_frame;
  logic [3:0]   s2_tail;
  logic [127:0] land_data;

  // Output queue
  logic [127:0] entry_data  [FIFO_DEPTH];
  logic         entry_last  [FIFO_DEPTH];
  logic [1:0]   entry_form  [FIFO_DEPTH];
  logic         entry_frame [FIFO_DEPTH];
  logic [3:0]   entry_tail  [FIFO_DEPTH];
  logic [1:0]   fifo_write;
  logic [1:0]   fifo_read;
  logic [2:0]   fifo_count;
  logic         load;
  logic         fifo_pop;
  logic [15:0]  head_keep;
  logic [127:0] head_mask;
  logic         out_clk;

  // Take the pages round-robin, in arrival order
  // The next engine's page is taken in the cycle of the last read, so that a
  // stream of stored pages leaves with no idle beat between pages.
  assign raw         = (form == FORM_STORED);
  assign next_engine = engine + 2'd1;
  assign start       = !active && page_valid[engine];
  assign chain       = granted && issue_last && page_valid[next_engine];
  assign take        = start || chain;
  assign take_engine = start ? engine : next_engine;

  // Issue a read only when the queue has room for everything in flight
  assign issue      = active && ((fifo_count + 3'(s1_valid) + 3'(s2_valid)) < 3'(FIFO_DEPTH));
  assign issue_last = raw ? (count[7:0] == 8'd255) : (count == words - 9'd1);

  assign ring_request = issue && !raw;
  assign ring_engine  = engine;
  assign raw_buffer   = buffer;
  assign raw_row      = count[7:0];

  for (genvar e = 0; e < 4; e++) begin : g_engine
    assign raw_request[e] = issue && raw && (engine == 2'(e));
    assign page_pop[e]    = granted && issue_last && (engine == 2'(e));

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      assign raw_release[2 * e + b] = granted && issue_last && raw && (engine == 2'(e)) && (buffer == 1'(b));
    end
  end

  assign granted = raw ? raw_grant[engine] : ring_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine <= 2'd0;
      active <= 1'b0;
      count  <= 9'd0;
    end else if (start) begin
      active <= 1'b1;
      count  <= 9'd0;
    end else if (granted) begin
      count <= count + 9'd1;
      if (issue_last) begin
        active <= chain;
        engine <= next_engine;
        count  <= 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      form   <= page_form[2 * take_engine +: 2];
      frame  <= page_frame[take_engine];
      tail   <= page_tail[4 * take_engine +: 4];
      words  <= page_words[9 * take_engine +: 9];
      buffer <= page_buffer[take_engine];
    end
  end

  // Follow each read to its macro's output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= granted;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_source <= raw ? {1'b1, engine, buffer} : {2'b00, ring_macro};
    s1_last   <= issue_last;
    s1_form   <= form;
    s1_frame  <= frame;
    s1_tail   <= tail;
    s2_source <= s1_source;
    s2_last   <= s1_last;
    s2_form   <= s1_form;
    s2_frame  <= s1_frame;
    s2_tail   <= s1_tail;
  end

  assign land_data = s2_source[3] ? buffer_data[128 * s2_source[2:0] +: 128] : stage_data[128 * s2_source[1:0] +: 128];

  for (genvar q = 0; q < FIFO_DEPTH; q++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;
    logic         last;
    logic [1:0]   form_stored;
    logic         frame_stored;
    logic [3:0]   tail_stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (s2_valid && (fifo_write == 2'(q))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data         <= land_data;
      last         <= s2_last;
      form_stored  <= s2_form;
      frame_stored <= s2_frame;
      tail_stored  <= s2_tail;
    end

    assign entry_data[q]  = data;
    assign entry_last[q]  = last;
    assign entry_form[q]  = form_stored;
    assign entry_frame[q] = frame_stored;
    assign entry_tail[q]  = tail_stored;
  end

  // Mark the bytes of a compressed page's last beat and clear the rest
  assign head_keep = (entry_last[fifo_read] && (entry_form[fifo_read] != FORM_STORED)) ?
                     16'((17'd2 << entry_tail[fifo_read]) - 17'd1) : 16'hFFFF;

  for (genvar j = 0; j < 16; j++) begin : g_mask
    assign head_mask[8 * j +: 8] = {8{head_keep[j]}};
  end

  // Move the head into the output register when it is empty or taken
  assign load     = !m_axis_tvalid || m_axis_tready;
  assign fifo_pop = load && (fifo_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (s2_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(s2_valid) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tkeep  <= 16'd0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 3'd0;
    end else if (load) begin
      m_axis_tvalid <= (fifo_count != 3'd0);
      if (fifo_pop) begin
        m_axis_tkeep <= head_keep;
        m_axis_tlast <= entry_last[fifo_read];
        m_axis_tuser <= {entry_frame[fifo_read], entry_form[fifo_read]};
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= entry_data[fifo_read] & head_mask;
  end

  // Report each page as its last beat leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_done       <= 1'b0;
      page_done_form  <= 2'd0;
      page_done_frame <= 1'b0;
    end else begin
      page_done       <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      page_done_form  <= m_axis_tuser[1:0];
      page_done_frame <= m_axis_tuser[2];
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
    if (rst_n && reset_signature == RESET_SIGNATURE) begin
      fifo_room: assert (!(s2_valid && fifo_count == 3'(FIFO_DEPTH) && !fifo_pop));
    end
  end

endmodule
