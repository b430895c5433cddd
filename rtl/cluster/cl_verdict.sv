// Verdict table and page queue of one engine

module cl_verdict (
  input  logic         clk,
  input  logic         rst_n,

  // Engine verdict port
  input  logic         vd_valid,
  input  logic         vd_match,
  input  logic         vd_expand,
  input  logic [12:0]  vd_length,
  input  logic [1:0]   vd_pass,
  input  logic         vd_flushed,

  // Oldest pass and the page buffers
  input  logic         head_valid,
  input  logic         head_buffer,
  input  logic [1:0]   head_tag,
  input  logic [1:0]   buffer_busy,
  input  logic [1:0]   buffer_full,
  input  logic [1:0]   buffer_store,
  input  logic [1:0]   buffer_frame,
  input  logic [1:0]   buffer_retry,
  input  logic [23:0]  buffer_limit,
  output logic         pass_pop,
  output logic         flush,
  output logic         flush_buffer,
  output logic [1:0]   flush_repend,
  output logic         hold,
  output logic [1:0]   release_buffer,

  // Staging ring of this engine
  input  logic [35:0]  tag_words,
  output logic         commit,
  output logic [1:0]   commit_tag,
  output logic         rollback,
  output logic         skip_valid,
  output logic [8:0]   skip_count,

  // Pages in order for the emitter
  output logic         page_valid,
  output logic [1:0]   page_form,
  output logic         page_frame,
  output logic [8:0]   page_words,
  output logic [3:0]   page_tail,
  output logic         page_buffer,
  input  logic         page_pop,

  output logic         mismatch_event,
  output logic         expand_event,
  output logic         low_saving_event
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [1:0] FORM_COMPRESSED   = 2'd0;
  localparam logic [1:0] FORM_RECOMPRESSED = 2'd1;
  localparam logic [1:0] FORM_STORED       = 2'd2;

  logic         verdict_valid;
  logic         verdict_match;
  logic         verdict_expand;
  logic [12:0]  verdict_length;
  logic [1:0]   verdict_pass;
  logic         flushed;
  logic         waiting;
  logic [1:0]   over;
  logic         over_limit;

  logic         accept;
  logic         mismatch;
  logic         second;
  logic         first_fail;
  logic         final_verdict;
  logic [8:0]   pass_words;

  logic [1:0]   final_seen;
  logic [1:0]   queued;
  logic [1:0]   final_form  [2];
  logic [8:0]   final_words [2];
  logic [3:0]   final_tail  [2];

  logic         enqueue_buffer;
  logic         record_ready;
  logic         enqueue;
  logic [1:0]   record_form;

  logic [1:0]   entry_form  [QUEUE_DEPTH];
  logic         entry_frame [QUEUE_DEPTH];
  logic [8:0]   entry_words [QUEUE_DEPTH];
  logic [3:0]   entry_tail  [QUEUE_DEPTH];
  logic         entry_buffer [QUEUE_DEPTH];
  logic [2:0]   queue_write;
  logic [2:0]   queue_emit;
  logic [2:0]   queue_free;
  logic         free_stored;
  logic         free_ring;

  // Register the verdict port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      flushed       <= 1'b0;
    end else begin
      verdict_valid <= vd_valid;
      flushed       <= vd_flushed;
    end
  end

  always_ff @(posedge clk) begin
    verdict_match  <= vd_match;
    verdict_expand <= vd_expand;
    verdict_length <= vd_length;
    verdict_pass   <= vd_pass;
  end

  // Compare the length with both buffers' limits ahead of the head's verdict
  for (genvar b = 0; b < 2; b++) begin : g_over
    always_ff @(posedge clk) begin
      over[b] <= (vd_length > {1'b0, buffer_limit[12 * b +: 12]});
    end
  end

  assign over_limit = over[head_buffer] && !verdict_expand;

  // Take the verdict of the oldest pass; others belong to abandoned passes
  assign accept        = verdict_valid && head_valid && (verdict_pass == head_tag) && !waiting;
  assign mismatch      = !verdict_expand && !over_limit && !verdict_match;
  assign second        = buffer_retry[head_buffer];
  assign first_fail    = accept && mismatch && !second;
  assign final_verdict = accept && !first_fail;
  assign pass_words    = tag_words[9 * head_tag +: 9];

  assign pass_pop       = accept;
  assign commit         = final_verdict;
  assign commit_tag     = head_tag;
  assign mismatch_event = accept && mismatch;
  assign expand_event   = accept && verdict_expand;
  assign low_saving_event = accept && over_limit;

  // Flush one cycle after a first mismatch and rerun every page without a final verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush        <= 1'b0;
      flush_buffer <= 1'b0;
      flush_repend <= 2'b00;
    end else begin
      flush        <= first_fail;
      flush_buffer <= head_buffer;
      flush_repend <= buffer_full & ~buffer_store & ~final_seen;
    end
  end

  assign hold     = waiting;
  assign rollback = waiting && flushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (first_fail) begin
      waiting <= 1'b1;
    end else if (rollback) begin
      waiting <= 1'b0;
    end
  end

  // Keep each buffer's final verdict until the buffer is free again
  for (genvar b = 0; b < 2; b++) begin : g_final
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        final_seen[b] <= 1'b0;
        queued[b]     <= 1'b0;
      end else if (!buffer_busy[b]) begin
        final_seen[b] <= 1'b0;
        queued[b]     <= 1'b0;
      end else begin
        if (final_verdict && (head_buffer == 1'(b))) begin
          final_seen[b] <= 1'b1;
        end
        if (enqueue && (enqueue_buffer == 1'(b))) begin
          queued[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (final_verdict && (head_buffer == 1'(b))) begin
        final_words[b] <= pass_words;
        final_tail[b]  <= verdict_length[3:0] - 4'd1;
        if (verdict_match && !verdict_expand && !over_limit) begin
          final_form[b] <= second ? FORM_RECOMPRESSED : FORM_COMPRESSED;
        end else begin
          final_form[b] <= FORM_STORED;
        end
      end
    end
  end

  // Queue the pages in order; a page that leaves from the ring frees its buffer now
  assign record_ready = buffer_busy[enqueue_buffer] && !queued[enqueue_buffer] &&
                        (final_seen[enqueue_buffer] ||
                         (buffer_full[enqueue_buffer] && buffer_store[enqueue_buffer]));
  assign enqueue      = record_ready && ((queue_write - queue_emit) != 3'(QUEUE_DEPTH));
  assign record_form  = buffer_store[enqueue_buffer] ? FORM_STORED : final_form[enqueue_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_buffer <= 1'b0;
    end else if (enqueue) begin
      enqueue_buffer <= !enqueue_buffer;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_release
    assign release_buffer[b] = enqueue && (enqueue_buffer == 1'(b)) && (record_form != FORM_STORED);
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      entry_form[queue_write[1:0]]   <= record_form;
      entry_frame[queue_write[1:0]]  <= buffer_frame[enqueue_buffer];
      entry_words[queue_write[1:0]]  <= buffer_store[enqueue_buffer] ? 9'd0 : final_words[enqueue_buffer];
      entry_tail[queue_write[1:0]]   <= final_tail[enqueue_buffer];
      entry_buffer[queue_write[1:0]] <= enqueue_buffer;
    end
  end

  // Free a discarded page's ring words once every older page is freed
  assign free_stored = (queue_free != queue_write) && (entry_form[queue_free[1:0]] == FORM_STORED);
  assign free_ring   = page_pop && (entry_form[queue_emit[1:0]] != FORM_STORED);
  assign skip_valid  = free_stored && (entry_words[queue_free[1:0]] != 9'd0);
  assign skip_count  = entry_words[queue_free[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_emit  <= 3'd0;
      queue_free  <= 3'd0;
    end else begin
      if (enqueue) begin
        queue_write <= queue_write + 3'd1;
      end
      if (page_pop) begin
        queue_emit <= queue_emit + 3'd1;
      end
      if (free_stored || free_ring) begin
        queue_free <= queue_free + 3'd1;
      end
    end
  end

  // A page from the ring waits until the free pointer stands at its first word
  assign page_valid  = (queue_emit != queue_write) &&
                       ((entry_form[queue_emit[1:0]] == FORM_STORED) || (queue_free == queue_emit));
  assign page_form   = entry_form[queue_emit[1:0]];
  assign page_frame  = entry_frame[queue_emit[1:0]];
  assign page_words  = entry_words[queue_emit[1:0]];
  assign page_tail   = entry_tail[queue_emit[1:0]];
  assign page_buffer = entry_buffer[queue_emit[1:0]];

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
      pop_valid: assert (!(page_pop && !page_valid));
      ring_in_order: assert (!(free_ring && queue_free != queue_emit));
      words_agree: assert (!(final_verdict && verdict_match && !verdict_expand && !over_limit &&
                             (pass_words != 9'((verdict_length + 13'd15) >> 4))));
    end
  end

endmodule
