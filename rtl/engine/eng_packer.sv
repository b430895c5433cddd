// Engine token packer

module eng_packer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          flush,
  output logic          advance,
  input  logic          select_valid,
  input  logic          select_last,
  input  logic          select_first,
  input  logic [1:0]    select_pass,
  input  logic [1:0]    select_inject,
  input  logic [31:0]   select_literal,
  input  logic [1:0]    select_literal_low,
  input  logic [2:0]    select_literal_count,
  input  logic          select_start,
  input  logic          select_old_final,
  input  logic [11:0]   select_old_distance,
  input  logic [8:0]    select_old_length,
  input  logic          select_new_final,
  input  logic [11:0]   select_new_distance,
  input  logic [2:0]    select_new_code,
  input  logic          tok_ready,
  output logic          tok_valid,
  output logic [159:0]  tok_data,
  output logic [4:0]    tok_count,
  output logic          tok_end,
  output logic [1:0]    tok_pass,
  output logic [1:0]    tok_inject,
  input  logic          pk_credit,
  output logic          pk_valid,
  output logic [127:0]  pk_data,
  output logic          pk_last,
  output logic [4:0]    pk_bytes,
  output logic [1:0]    pk_pass,
  output logic          pack_done,
  output logic [1:0]    pack_pass,
  output logic [12:0]   pack_length,
  output logic          pack_expand
);

  // Open literal token and carried bytes
  logic [4:0]   held_count;
  logic [7:0]   held [16];
  logic [1:0]   tail_count;
  logic [7:0]   tail [2];
  logic [1:0]   tail_pass;
  logic [1:0]   tail_inject;
  logic         tail_end;

  // Word assembly
  logic [383:0] assembly;
  logic [5:0]   assembly_count;
  logic         end_pending;
  logic [5:0]   end_at;
  logic         end_expand;
  logic [1:0]   end_pass;
  logic [12:0]  end_length;
  logic [12:0]  pass_total;
  logic         pass_expanded;
  logic [1:0]   current_pass;
  logic [8:0]   credits;
  logic         room;

  logic         merge_tail;
  logic         tail_alone;
  logic [7:0]   literal_byte [4];
  logic [7:0]   stream [20];
  logic [4:0]   literal_total;
  logic         full_token;
  logic [4:0]   rest;
  logic         close;
  logic         old_long;
  logic [7:0]   old_token [3];
  logic [7:0]   new_token [2];
  logic [1:0]   prefix_count;
  logic [7:0]   prefix [3];
  logic [4:0]   close_offset;
  logic [4:0]   close_count;
  logic [4:0]   match_offset;
  logic [4:0]   match_count;
  logic [4:0]   string_count;
  logic [7:0]   string_byte [22];
  logic [4:0]   stream_index;

  logic         chunk_valid;
  logic [159:0] chunk;
  logic [4:0]   chunk_count;
  logic         chunk_end;
  logic [1:0]   chunk_pass;
  logic [1:0]   chunk_inject;

  logic         emit;
  logic         last_word;
  logic [5:0]   base;
  logic         append;
  logic [12:0]  total_next;
  logic         expand_now;
  logic [5:0]   count_after;
  logic [383:0] kept;
  logic [383:0] keep_mask;
  logic [383:0] inserted;
  logic [5:0]   count_next;
  logic         end_pending_next;
  logic [5:0]   end_at_next;
  logic [8:0]   credits_next;
  logic         emit_next;
  logic         stage_clk;

  // Stall the pipeline without word room or queue room
  assign advance = room && tok_ready;

  // Take carried bytes in front of the next group of the same pass
  assign merge_tail = tail_count != 2'd0 && select_valid && !select_first;
  assign tail_alone = tail_count != 2'd0 && !merge_tail;

  // Join the open literal token and the group's literals
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      literal_byte[k] = select_literal[8*k +: 8];
    end
    for (int j = 0; j < 20; j++) begin
      if (j < 16 && 5'(j) < held_count) begin
        stream[j] = held[j < 16 ? j : 0];
      end else if (5'(j) < held_count + 5'(select_literal_count)) begin
        stream[j] = literal_byte[2'(5'(j) - held_count + 5'(select_literal_low))];
      end else begin
        stream[j] = 8'd0;
      end
    end
    literal_total = held_count + 5'(select_literal_count);
    full_token = literal_total >= 5'd16;
    rest = {1'b0, literal_total[3:0]};
    close = (select_start || select_last) && rest != 5'd0;
  end

  // Encode the match tokens
  always_comb begin
    old_long = select_old_length > 9'd10;
    if (old_long) begin
      old_token[0] = {4'hf, select_old_distance[11:8]};
    end else begin
      old_token[0] = {1'b1, 3'(select_old_length - 9'd4), select_old_distance[11:8]};
    end
    old_token[1] = select_old_distance[7:0];
    old_token[2] = 8'(select_old_length - 9'd11);
    new_token[0] = {1'b1, select_new_code, select_new_distance[11:8]};
    new_token[1] = select_new_distance[7:0];
  end

  // Lay out the group's bytes in stream order
  // Each output byte takes one of a few sources by a decoded select, so the
  // literal bytes pass one small multiplexer on their way to the word.
  always_comb begin
    if (merge_tail) begin
      prefix_count = tail_count;
      prefix[0] = tail[0];
      prefix[1] = tail[1];
      prefix[2] = 8'd0;
    end else if (select_old_final) begin
      prefix_count = old_long ? 2'd3 : 2'd2;
      prefix = old_token;
    end else begin
      prefix_count = 2'd0;
      prefix = old_token;
    end
    close_offset = full_token ? 5'd17 : 5'(prefix_count);
    close_count = close ? rest + 5'd1 : 5'd0;
    match_offset = close_offset + close_count;
    match_count = select_new_final ? 5'd2 : 5'd0;
    string_count = select_valid ? match_offset + match_count : 5'd0;
    for (int j = 0; j < 22; j++) begin
      if (full_token) begin
        stream_index = (j <= 16) ? 5'(j) - 5'd1 : 5'(j) - 5'd2;
      end else begin
        stream_index = 5'(j) - 5'd1 - 5'(prefix_count);
      end
      string_byte[j] = 8'd0;
      if (5'(j) < 5'(prefix_count)) begin
        string_byte[j] = string_byte[j] | prefix[j < 3 ? j : 0];
      end
      if (full_token && j == 0) begin
        string_byte[j] = string_byte[j] | 8'h0f;
      end
      if (close && 5'(j) == close_offset) begin
        string_byte[j] = string_byte[j] | 8'(rest - 5'd1);
      end
      if ((full_token && j >= 1 && j <= 16) || (close && 5'(j) > close_offset && 5'(j) <= close_offset + rest)) begin
        string_byte[j] = string_byte[j] | stream[stream_index < 5'd20 ? stream_index : 5'd0];
      end
      if (select_new_final && 5'(j) == match_offset) begin
        string_byte[j] = string_byte[j] | new_token[0];
      end
      if (select_new_final && 5'(j) == match_offset + 5'd1) begin
        string_byte[j] = string_byte[j] | new_token[1];
      end
    end
  end

  // Choose this cycle's chunk for the decompressor and the words
  always_comb begin
    if (tail_alone) begin
      chunk_valid = 1'b1;
      chunk = {144'd0, (tail_count == 2'd2) ? tail[1] : 8'd0, tail[0]};
      chunk_count = 5'(tail_count);
      chunk_end = tail_end;
      chunk_pass = tail_pass;
      chunk_inject = tail_inject;
    end else begin
      for (int j = 0; j < 20; j++) begin
        chunk[8*j +: 8] = string_byte[j];
      end
      chunk_count = (string_count > 5'd20) ? 5'd20 : string_count;
      chunk_end = select_valid && select_last && string_count <= 5'd20;
      chunk_valid = chunk_count != 5'd0 || chunk_end;
      chunk_pass = select_pass;
      chunk_inject = select_inject;
    end
  end

  // Update the literal token and carried bytes as the group is taken
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held_count <= 5'd0;
      tail_count <= 2'd0;
      tail_end <= 1'b0;
    end else if (advance) begin
      if (select_valid) begin
        held_count <= close ? 5'd0 : rest;
      end
      if (!tail_alone && string_count > 5'd20) begin
        tail_count <= 2'(string_count - 5'd20);
        tail_end <= select_last;
      end else if (tail_count != 2'd0) begin
        tail_count <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && select_valid) begin
      for (int m = 0; m < 16; m++) begin
        held[m] <= stream[full_token ? (m < 4 ? m + 16 : 0) : m];
      end
    end
    if (advance && !tail_alone && string_count > 5'd20) begin
      tail[0] <= string_byte[20];
      tail[1] <= string_byte[21];
      tail_pass <= select_pass;
      tail_inject <= select_inject;
    end
  end

  // Chunk register towards the decompressor
  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tok_valid <= 1'b0;
    end else begin
      tok_valid <= advance && chunk_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    tok_data <= chunk;
    tok_count <= chunk_count;
    tok_end <= chunk_end;
    tok_pass <= chunk_pass;
    tok_inject <= chunk_inject;
  end

  // Send a word once bytes follow it or its pass has ended
  // A full word waits for the next byte, so the last word of a pass is always
  // known when it leaves and carries pk_last.
  assign last_word = end_pending && end_at <= 6'd16;
  assign emit = credits != 9'd0 && (assembly_count >= 6'd17 || last_word);
  assign pk_valid = emit;
  assign pk_data = assembly[127:0];
  assign pk_last = last_word && !end_expand;
  assign pk_bytes = last_word ? end_at[4:0] : 5'd16;
  assign pk_pass = end_pending ? end_pass : current_pass;

  // Append the chunk behind the bytes that stay
  // A pass that reaches 4096 bytes keeps only its words below byte 4080: the
  // word that would reach 4096 is dropped with everything after it.
  always_comb begin
    base = emit ? assembly_count - 6'd16 : assembly_count;
    append = advance && chunk_valid && !pass_expanded;
    total_next = pass_total + 13'(chunk_count);
    expand_now = append && total_next >= 13'd4096;
    if (expand_now) begin
      count_after = 6'(13'(base) + 13'd4080 - pass_total);
    end else if (append) begin
      count_after = base + 6'(chunk_count);
    end else begin
      count_after = base;
    end
    kept = emit ? {128'd0, assembly[383:128]} : assembly;
    keep_mask = ~({384{1'b1}} << {base, 3'b000});
    inserted = append ? 384'(chunk) << {base, 3'b000} : 384'd0;
  end

  // Pad a pass's last word so the next pass starts on a word
  always_comb begin
    count_next = count_after;
    end_pending_next = end_pending && !(emit && last_word);
    end_at_next = (end_pending && emit) ? end_at - 6'd16 : end_at;
    if (advance && chunk_valid && chunk_end && count_after != 6'd0) begin
      end_pending_next = 1'b1;
      end_at_next = count_after;
      count_next = (count_after + 6'd15) & 6'b110000;
    end
    credits_next = credits - 9'(emit) + 9'(pk_credit);
    emit_next = credits_next != 9'd0
             && (count_next >= 6'd17 || (end_pending_next && end_at_next <= 6'd16));
  end

  always_ff @(posedge clk) begin
    assembly <= (kept & keep_mask) | inserted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 9'd256;
    end else begin
      credits <= credits_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      assembly_count <= 6'd0;
      end_pending <= 1'b0;
      end_at <= 6'd0;
      end_expand <= 1'b0;
      end_pass <= 2'd0;
      end_length <= 13'd0;
      pass_total <= 13'd0;
      pass_expanded <= 1'b0;
      current_pass <= 2'd0;
      room <= 1'b1;
    end else begin
      assembly_count <= count_next;
      end_pending <= end_pending_next;
      end_at <= end_at_next;
      // Leave room for a 20-byte chunk behind whatever stays next cycle
      room <= count_next - (emit_next ? 6'd16 : 6'd0) <= 6'd28;
      if (append) begin
        current_pass <= chunk_pass;
      end
      if (advance && chunk_valid && chunk_end) begin
        end_expand <= pass_expanded || expand_now;
        end_pass <= chunk_pass;
        end_length <= (pass_expanded || expand_now) ? 13'd4096 : total_next;
        pass_total <= 13'd0;
        pass_expanded <= 1'b0;
      end else if (append) begin
        pass_total <= total_next;
        pass_expanded <= expand_now;
      end
    end
  end

  // Report a pass once its last word has left
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pack_done <= 1'b0;
      pack_pass <= 2'd0;
      pack_length <= 13'd0;
      pack_expand <= 1'b0;
    end else begin
      pack_done <= 1'b0;
      if (emit && last_word) begin
        pack_done <= 1'b1;
        pack_pass <= end_pass;
        pack_length <= end_length;
        pack_expand <= end_expand;
      end else if (advance && chunk_valid && chunk_end && count_after == 6'd0) begin
        pack_done <= 1'b1;
        pack_pass <= chunk_pass;
        pack_length <= 13'd4096;
        pack_expand <= 1'b1;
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

  // Only one pass end waits at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_signature !== RESET_SIGNATURE)
    !(advance && chunk_valid && chunk_end && end_pending && !(emit && last_word)));

  // A pass's first group has no bytes to send
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_signature !== RESET_SIGNATURE)
    !(advance && tail_alone && string_count != 5'd0));

`ifndef SYNTHESIS
  // Track the word spacing that the cluster's staging write queues are sized for
  // The level gains 3 for each word and loses 1 in each cycle, so it passes 8
  // exactly when some L consecutive cycles hold more than (L + 8) / 3 words.
  logic [3:0] spacing_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_level <= 4'd0;
    end else if (emit || spacing_level != 4'd0) begin
      spacing_level <= spacing_level + (emit ? 4'd3 : 4'd0) - 4'd1;
    end
  end

  word_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_signature !== RESET_SIGNATURE)
    spacing_level + (emit ? 4'd3 : 4'd0) <= 4'd9);

  // Mark the cycles whose queue ready follows neither a reset nor a flush
  // The decompressor's queue holds its ready low in the first cycle after
  // either, so that cycle is no stall on a full queue.
  logic tok_ready_known;

  always_ff @(posedge clk) begin
    tok_ready_known <= rst_n && !flush;
  end

  // Follow an injected pass from its first chunk in the queue to its last
  // The flipped bytes can make the decompressor read a stream that the packer
  // never produces, whose parse falls behind the pass, so the queue may stop
  // the packer for it. Stalls on such a pass's own chunks are counted apart.
  logic inject_open;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      inject_open <= 1'b0;
    end else if (advance && chunk_valid) begin
      inject_open <= (chunk_inject != 2'd0) && !chunk_end;
    end
  end

  // Count the cycles stalled on a full token queue outside a flush
  // A group that waits without a chunk to send is stalled as well. A stall is
  // reported at the end of the run and fails it there, so that the run still
  // gives its throughput figures.
  int stall_cycles = 0;
  int first_stall = 0;
  int inject_stall_cycles = 0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_signature === RESET_SIGNATURE && !flush) begin
      if (tok_ready_known && room && (select_valid || chunk_valid) && !tok_ready) begin
        if (inject_open) begin
          inject_stall_cycles <= inject_stall_cycles + 1;
        end else begin
          if (stall_cycles == 0) begin
            first_stall <= int'($time);
          end
          stall_cycles <= stall_cycles + 1;
        end
      end
    end
  end

  final begin
    if (inject_stall_cycles != 0) begin
      $display("%m: the compressor stalled %0d cycles on a full token queue inside injected passes", inject_stall_cycles);
    end
    token_queue_stall: assert (stall_cycles == 0)
      else $error("%m: the compressor stalled %0d cycles on a full token queue, the first at %0t", stall_cycles, first_stall);
  end
`endif

endmodule
