// Shadow decompressor and checker

module eng_decomp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         tok_valid,
  input  logic [159:0] tok_data,
  input  logic [4:0]   tok_count,
  input  logic         tok_end,
  input  logic [1:0]   tok_pass,
  input  logic [1:0]   tok_inject,
  output logic         tok_ready,

  input  logic [63:0]  ref_data,
  input  logic         ref_valid,
  input  logic         ref_last,
  output logic         ref_ready,

  output logic         check_done,
  output logic [1:0]   check_pass,
  output logic         check_match
);

  localparam int SLOTS  = 6;
  localparam int PIECES = 4;
  localparam int PAGE   = 4096;

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_COPY    = 2'd1;
  localparam logic [1:0] KIND_END     = 2'd2;

  localparam logic [1:0] SOURCE_LITERAL = 2'd0;
  localparam logic [1:0] SOURCE_HISTORY = 2'd1;
  localparam logic [1:0] SOURCE_WINDOW  = 2'd2;

  // Token fields from the header and the bytes behind it
  function automatic logic [4:0] token_size(input logic [7:0] header);
    if (!header[7]) begin
      return {1'b0, header[3:0]} + 5'd2;
    end else if (header[6:4] == 3'b111) begin
      return 5'd3;
    end else begin
      return 5'd2;
    end
  endfunction

  function automatic logic [8:0] token_length(input logic [7:0] header, input logic [7:0] extra);
    if (!header[7]) begin
      return {5'd0, header[3:0]} + 9'd1;
    end else if (header[6:4] == 3'b111) begin
      return {1'b0, extra} + 9'd11;
    end else begin
      return {6'd0, header[6:4]} + 9'd4;
    end
  endfunction

  function automatic logic token_bad(input logic [7:0]  header,
                                     input logic [11:0] distance,
                                     input logic [7:0]  extra,
                                     input logic [12:0] position,
                                     input logic [8:0]  length);
    logic bad;
    bad = 1'b0;
    if (!header[7] && (header[6:4] != 3'd0)) begin
      bad = 1'b1;
    end
    if (header[7] && ((distance == 12'd0) || ({1'b0, distance} > position))) begin
      bad = 1'b1;
    end
    if (header[7] && (header[6:4] == 3'b111) && (extra > 8'd248)) begin
      bad = 1'b1;
    end
    if (({1'b0, position} + {5'd0, length}) > 14'(PAGE)) begin
      bad = 1'b1;
    end
    return bad;
  endfunction

  // Token queue
  logic [159:0] head_bytes;
  logic [7:0]   head_avail;
  logic         head_ended;
  logic [1:0]   head_tag;
  logic [4:0]   pop_count;
  logic         pass_done;

  eng_decomp_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .tok_valid  (tok_valid),
    .tok_data   (tok_data),
    .tok_count  (tok_count),
    .tok_end    (tok_end),
    .tok_pass   (tok_pass),
    .tok_inject (tok_inject),
    .tok_ready  (tok_ready),
    .head_bytes (head_bytes),
    .head_avail (head_avail),
    .head_ended (head_ended),
    .head_tag   (head_tag),
    .pop_count  (pop_count),
    .pass_done  (pass_done)
  );

  // Literal bytes of the parsed tokens
  logic [127:0] literal_bytes;
  logic [4:0]   literal_count;
  logic         literal_room;
  logic [63:0]  literal_head;
  logic [3:0]   literal_pop;

  eng_decomp_literals u_literals (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .push_bytes (literal_bytes),
    .push_count (literal_count),
    .push_room  (literal_room),
    .head_bytes (literal_head),
    .pop_count  (literal_pop)
  );

  // Reference stream
  logic        ref_head_valid;
  logic [63:0] ref_head_data;
  logic        ref_head_last;
  logic        ref_pop;

  eng_decomp_refbuf u_refbuf (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .ref_data   (ref_data),
    .ref_valid  (ref_valid),
    .ref_last   (ref_last),
    .ref_ready  (ref_ready),
    .head_valid (ref_head_valid),
    .head_data  (ref_head_data),
    .head_last  (ref_head_last),
    .pop        (ref_pop)
  );

  // Parse up to two tokens a cycle from the queue head

  logic [12:0]  parse_position;
  logic         parse_error;
  logic [2:0]   slot_count;

  logic [7:0]   first_header;
  logic [11:0]  first_distance;
  logic [7:0]   first_extra;
  logic [4:0]   first_size;
  logic [8:0]   first_length;
  logic         first_literal;
  logic         first_bad;
  logic [12:0]  second_position;
  logic [7:0]   second_header;
  logic [11:0]  second_distance;
  logic [7:0]   second_extra;
  logic [4:0]   second_size;
  logic [8:0]   second_length;
  logic         second_literal;
  logic         second_bad;
  logic [5:0]   pair_size;
  logic [4:0]   pair_literals;

  logic         parse_go;
  logic         push_first;
  logic         push_second;
  logic         push_end;
  logic         end_error;
  logic         end_drain;
  logic         set_error;
  logic [1:0]   push_count;
  logic [1:0]   record_kind     [2];
  logic [8:0]   record_length   [2];
  logic [11:0]  record_distance [2];

  assign first_header   = head_bytes[7:0];
  assign first_distance = {head_bytes[3:0], head_bytes[15:8]};
  assign first_extra    = head_bytes[23:16];
  assign first_size     = token_size(first_header);
  assign first_length   = token_length(first_header, first_extra);
  assign first_literal  = !first_header[7];
  assign first_bad      = token_bad(first_header, first_distance, first_extra, parse_position, first_length);

  assign second_position = parse_position + {4'd0, first_length};
  assign second_header   = head_bytes[8*first_size +: 8];
  assign second_distance = {second_header[3:0], head_bytes[8*(first_size + 5'd1) +: 8]};
  assign second_extra    = head_bytes[8*(first_size + 5'd2) +: 8];
  assign second_size     = token_size(second_header);
  assign second_length   = token_length(second_header, second_extra);
  assign second_literal  = !second_header[7];
  assign second_bad      = token_bad(second_header, second_distance, second_extra, second_position, second_length);
  assign pair_size       = {1'b0, first_size} + {1'b0, second_size};
  assign pair_literals   = (first_literal ? first_length[4:0] : 5'd0) + (second_literal ? second_length[4:0] : 5'd0);

  assign parse_go = (slot_count <= 3'(SLOTS - 2)) && literal_room;

  always_comb begin
    push_first  = 1'b0;
    push_second = 1'b0;
    push_end    = 1'b0;
    end_error   = 1'b0;
    end_drain   = 1'b0;
    set_error   = 1'b0;
    pass_done   = 1'b0;
    pop_count   = 5'd0;

    if (!parse_go) begin
      pop_count = 5'd0;
    end else if (parse_error) begin
      // Drop the rest of a failed pass, then close it
      pop_count = (head_avail > 8'd20) ? 5'd20 : head_avail[4:0];
      if (head_ended && (head_avail <= 8'd20)) begin
        push_end  = 1'b1;
        end_error = 1'b1;
        pass_done = 1'b1;
      end
    end else if (head_avail == 8'd0) begin
      if (head_ended) begin
        push_end  = 1'b1;
        end_error = (parse_position != 13'(PAGE));
        pass_done = 1'b1;
      end
    end else if ((({3'd0, first_size} > head_avail) && head_ended) || (({3'd0, first_size} <= head_avail) && first_bad)) begin
      // Send a marker ahead that drains the pass's reference words as they come
      set_error = 1'b1;
      push_end  = 1'b1;
      end_drain = 1'b1;
    end else if ({3'd0, first_size} > head_avail) begin
      pop_count = 5'd0;
    end else begin
      push_first = 1'b1;
      pop_count  = first_size;
      if (({2'd0, pair_size} <= head_avail) && (pair_size <= 6'd20) && (pair_literals <= 5'd16) && !second_bad) begin
        push_second = 1'b1;
        pop_count   = pair_size[4:0];
      end
    end
  end

  assign push_count = {1'b0, push_first || push_end} + {1'b0, push_second};

  always_comb begin
    record_kind[0]     = push_end ? KIND_END : (first_literal ? KIND_LITERAL : KIND_COPY);
    record_length[0]   = first_length;
    record_distance[0] = push_end ? {8'd0, end_drain, end_error, head_tag} : first_distance;
    record_kind[1]     = second_literal ? KIND_LITERAL : KIND_COPY;
    record_length[1]   = second_length;
    record_distance[1] = second_distance;
  end

  // Gather the literal bytes of both tokens behind each other
  // Literal byte m lies one to four bytes after head byte m, because a match
  // token is two or three bytes long.
  always_comb begin
    logic [1:0]  skip;
    logic [31:0] nearby;
    literal_count = 5'd0;
    if (push_first && first_literal) begin
      literal_count = first_length[4:0];
    end
    if (push_second && second_literal) begin
      literal_count = literal_count + second_length[4:0];
    end
    for (int m = 0; m < 16; m++) begin
      if (!first_literal) begin
        skip = first_size[1:0];
      end else if (5'(m) < first_length[4:0]) begin
        skip = 2'd0;
      end else begin
        skip = 2'd1;
      end
      nearby                  = head_bytes[8*(m + 1) +: 32];
      literal_bytes[8*m +: 8] = nearby[8*skip +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      parse_position <= 13'd0;
      parse_error    <= 1'b0;
    end else if (pass_done) begin
      parse_position <= 13'd0;
      parse_error    <= 1'b0;
    end else begin
      if (push_first) begin
        parse_position <= push_second ? second_position + {4'd0, second_length} : second_position;
      end
      if (set_error) begin
        parse_error <= 1'b1;
      end
    end
  end

  // Token slots between parse and cut
  // An end record keeps its drain flag, error flag and pass tag in the
  // distance field.
  // A slot's length counts the bytes that the cut has not yet taken.

  logic [1:0]   slot_kind     [SLOTS];
  logic [8:0]   slot_length   [SLOTS];
  logic [11:0]  slot_distance [SLOTS];
  logic [1:0]   ahead_kind     [SLOTS];
  logic [8:0]   ahead_length   [SLOTS];
  logic [11:0]  ahead_distance [SLOTS];
  logic         record_pick    [SLOTS];
  logic [2:0]   done_count;
  logic [3:0]   partial_take;
  logic [2:0]   keep_count;
  logic         slot_load;
  logic         slot_clk;

  assign keep_count = slot_count - done_count;
  assign slot_load  = (done_count != 3'd0) || (partial_take != 4'd0) || (push_count != 2'd0);

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // Pick the slot or record that moves into each place
  // The low bit of s - keep_count picks the record, also for a slot that
  // takes none.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ahead_kind[s]     = slot_kind[s];
      ahead_length[s]   = slot_length[s];
      ahead_distance[s] = slot_distance[s];
      record_pick[s]    = 1'(s) ^ keep_count[0];
      for (int d = 1; s + d < SLOTS; d++) begin
        if (done_count == 3'(d)) begin
          ahead_kind[s]     = slot_kind[s + d];
          ahead_length[s]   = slot_length[s + d];
          ahead_distance[s] = slot_distance[s + d];
        end
      end
    end
  end

  always_ff @(posedge slot_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if ((s < int'(keep_count)) && (s + int'(done_count) < SLOTS)) begin
        slot_kind[s]     <= ahead_kind[s];
        slot_length[s]   <= ahead_length[s] - ((s == 0) ? {5'd0, partial_take} : 9'd0);
        slot_distance[s] <= ahead_distance[s];
      end else begin
        slot_kind[s]     <= record_kind[record_pick[s]];
        slot_length[s]   <= record_length[record_pick[s]];
        slot_distance[s] <= record_distance[record_pick[s]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      slot_count <= 3'd0;
    end else begin
      slot_count <= keep_count + {1'b0, push_count};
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

  // Never fill or cut past the slots
  always_ff @(posedge clk) begin
    if (rst_n && reset_signature == RESET_SIGNATURE && !flush) begin
      slot_room: assert (slot_count <= 3'(SLOTS));
      slot_cut: assert (done_count <= slot_count);
    end
  end

  // Cut the head tokens into one operation on one output word

  logic [12:0] cut_position;
  logic [2:0]  cut_first;
  logic        cut_go;
  logic        cut_end;
  logic        addr_ready;

  logic        piece_ok    [PIECES];
  logic [3:0]  piece_start [PIECES];
  logic [3:0]  piece_take  [PIECES];
  logic        piece_done  [PIECES];
  logic [3:0]  cut_total;
  logic [11:0] piece_base  [PIECES];
  logic [3:0]  piece_literal_base [PIECES];
  logic [3:0]  cut_literals;

  logic [7:0]  lane_literal;
  logic [7:0]  lane_byte  [8];
  logic [11:0] lane_root  [8];

  assign cut_first = cut_position[2:0];
  assign cut_go    = (slot_count != 3'd0) && addr_ready;
  assign cut_end   = (slot_kind[0] == KIND_END);

  // Take pieces in order until the word is full
  always_comb begin
    logic [3:0] start;
    logic [3:0] room;
    logic       open;
    logic [8:0] remaining;
    logic [4:0] limit;
    logic [3:0] take;

    logic [3:0] literals;
    start    = {1'b0, cut_first};
    room     = 4'd8 - {1'b0, cut_first};
    open     = 1'b1;
    literals = 4'd0;
    for (int k = 0; k < PIECES; k++) begin
      piece_ok[k] = open && (k < int'(slot_count)) && (slot_kind[k] != KIND_END);
      remaining   = slot_length[k];

      // A later copy may read only bytes before the operation
      limit = 5'd8;
      if ((k > 0) && (slot_kind[k] == KIND_COPY) && (slot_distance[k] < 12'd8)) begin
        if (({2'd0, cut_first} + {2'd0, slot_distance[k][2:0]}) > {1'b0, start}) begin
          limit = {2'd0, cut_first} + {2'd0, slot_distance[k][2:0]} - {1'b0, start};
        end else begin
          limit = 5'd0;
        end
      end

      take = room;
      if (remaining < {5'd0, take}) begin
        take = remaining[3:0];
      end
      if (limit < {1'b0, take}) begin
        take = limit[3:0];
      end
      if (!piece_ok[k]) begin
        take = 4'd0;
      end

      piece_start[k]        = start;
      piece_take[k]         = take;
      piece_literal_base[k] = literals;
      piece_done[k]         = piece_ok[k] && ({5'd0, take} == remaining);
      start                 = start + take;
      room                  = room - take;
      open                  = piece_done[k] && (room != 4'd0);
      if (slot_kind[k] == KIND_LITERAL) begin
        literals = literals + take;
      end
    end
    cut_total    = start - {1'b0, cut_first};
    cut_literals = literals;
  end

  // Finished slots and the bytes taken from the first unfinished one
  always_comb begin
    logic leading;
    leading      = 1'b1;
    done_count   = 3'd0;
    partial_take = 4'd0;
    if (cut_go && cut_end) begin
      done_count = 3'd1;
    end else if (cut_go) begin
      for (int k = 0; k < PIECES; k++) begin
        if (leading && piece_done[k]) begin
          done_count = done_count + 3'd1;
        end else if (leading) begin
          partial_take = piece_take[k];
          leading      = 1'b0;
        end
      end
    end
  end

  // Literal bytes and copy sources of each lane
  // Literal lanes take the literal queue's bytes in order.
  always_comb begin
    logic [2:0]  relative;
    logic [2:0]  offset;
    logic [11:0] base;
    logic [2:0]  index;
    for (int k = 0; k < PIECES; k++) begin
      piece_base[k] = cut_position[11:0] - slot_distance[k];
    end
    for (int i = 0; i < 8; i++) begin
      lane_literal[i] = 1'b1;
      relative        = 3'(i) - cut_first;
      base            = 12'd0;
      offset          = 3'd0;
      index           = 3'd0;
      for (int k = 0; k < PIECES; k++) begin
        if (piece_ok[k] && (4'(i) >= piece_start[k]) && (4'(i) < piece_start[k] + piece_take[k])) begin
          base            = piece_base[k];
          index           = 3'(piece_literal_base[k] + 4'(i) - piece_start[k]);
          lane_literal[i] = (slot_kind[k] == KIND_LITERAL);
          offset          = relative;
          // Repeat the last bytes before the operation for a short distance
          if ((k == 0) && (slot_kind[k] == KIND_COPY) && (slot_distance[k] < 12'd8)) begin
            offset = relative % slot_distance[k][2:0];
          end
        end
      end
      lane_byte[i] = literal_head[8*index +: 8];
      lane_root[i] = base + {9'd0, offset};
    end
  end

  assign literal_pop = (cut_go && !cut_end) ? cut_literals : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cut_position <= 13'd0;
    end else if (cut_go && cut_end) begin
      cut_position <= 13'd0;
    end else if (cut_go) begin
      cut_position <= cut_position + {9'd0, cut_total};
    end
  end

  // Address stage: choose window or bypass, grant banks, read ahead

  logic        addr_valid;
  logic        addr_end;
  logic [3:0]  addr_result;
  logic [8:0]  addr_word;
  logic [2:0]  addr_last;
  logic [7:0]  addr_literal;
  logic [7:0]  addr_byte [8];
  logic [11:0] addr_root [8];
  logic [2:0]  addr_from;
  logic        addr_clk;

  logic        x_ready;
  logic        addr_go;
  logic        addr_split;
  logic [2:0]  issue_last;
  logic [7:0]  issue_mask;
  logic [7:0]  lane_window;
  logic [8:0]  lane_delta [8];
  logic [1:0]  lane_source [8];
  logic [4:0]  lane_select [8];
  logic [2:0]  lane_turn [8];
  logic [3:0]  bank_read;
  logic [6:0]  bank_row [4];
  logic [2:0]  bank_turn [4];

  clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (cut_go),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_end     <= cut_end;
    addr_result    <= slot_distance[0][3:0];
    addr_word    <= cut_position[11:3];
    addr_last    <= 3'(cut_first + cut_total[2:0] - 3'd1);
    addr_literal <= lane_literal;
    addr_byte    <= lane_byte;
    addr_root    <= lane_root;
  end

  // Split where a lane needs another word of a bank already granted, or the
  // same word turned by another amount
  always_comb begin
    logic conflict;
    logic [2:0] slot;
    addr_split = 1'b0;
    issue_last = addr_last;
    for (int i = 0; i < 8; i++) begin
      lane_delta[i]  = addr_word - addr_root[i][11:3];
      lane_window[i] = (3'(i) >= addr_from) && (3'(i) <= addr_last) && !addr_literal[i] && (lane_delta[i] >= 9'd3);
      lane_turn[i]   = 3'(i) - addr_root[i][2:0];
    end
    for (int i = 1; i < 8; i++) begin
      conflict = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (lane_window[i] && lane_window[j] && (addr_root[i][4:3] == addr_root[j][4:3])
            && ((addr_root[i][11:3] != addr_root[j][11:3]) || (lane_turn[i] != lane_turn[j]))) begin
          conflict = 1'b1;
        end
      end
      if (conflict && !addr_split) begin
        addr_split = 1'b1;
        issue_last = 3'(i - 1);
      end
    end

    for (int i = 0; i < 8; i++) begin
      issue_mask[i] = (3'(i) >= addr_from) && (3'(i) <= issue_last);
      // Bypass slots follow the history shift that this operation makes
      if (addr_from == 3'd0) begin
        slot = (lane_delta[i] == 9'd1) ? 3'd2 : 3'd1;
      end else begin
        slot = (lane_delta[i] == 9'd0) ? 3'd2 : ((lane_delta[i] == 9'd1) ? 3'd1 : 3'd0);
      end
      if (addr_literal[i]) begin
        lane_source[i] = SOURCE_LITERAL;
        lane_select[i] = 5'd0;
      end else if (lane_window[i]) begin
        lane_source[i] = SOURCE_WINDOW;
        lane_select[i] = {3'd0, addr_root[i][4:3]};
      end else begin
        lane_source[i] = SOURCE_HISTORY;
        lane_select[i] = {slot[1:0], addr_root[i][2:0]};
      end
    end
  end

  assign addr_go    = addr_valid && x_ready;
  assign addr_ready = !addr_valid || (addr_go && (addr_end || !addr_split));

  // Window reads for the issued lanes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = 1'b0;
      bank_row[b]  = 7'd0;
      bank_turn[b] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (issue_mask[i] && lane_window[i] && (addr_root[i][4:3] == 2'(b))) begin
          bank_read[b] = addr_go && !addr_end;
          bank_row[b]  = addr_root[i][11:5];
          bank_turn[b] = lane_turn[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      addr_valid <= 1'b0;
      addr_from  <= 3'd0;
    end else if (addr_ready) begin
      addr_valid <= cut_go;
      addr_from  <= cut_first;
    end else if (addr_go) begin
      addr_from  <= issue_last + 3'd1;
    end
  end

  // Rebuild stage: the one-cycle loop through the history register

  logic        x_valid;
  logic        x_end;
  logic [3:0]  x_result;
  logic [8:0]  x_word;
  logic [7:0]  x_mask;
  logic        x_shift;
  logic        x_complete;
  logic [1:0]  x_source [8];
  logic [7:0]  x_byte   [8];
  logic [4:0]  x_select [8];
  logic [2:0]  x_turn   [4];
  logic        x_clk;

  logic [63:0] history [3];
  logic        history_clk;
  logic [63:0] history_word [8];
  logic [63:0] bank_data [4];
  logic [63:0] bank_turned [4];
  logic [63:0] rebuilt;
  logic [7:0]  differ;

  logic        x_go;
  logic        x_done;
  logic        x_step;
  logic        x_finish;
  logic        x_mismatch;
  logic        x_frame;
  logic        ref_seen;
  logic        ref_drain;
  logic        x_marker;
  logic        pass_bad;

  clock_gate u_x_gate (
    .clk         (clk),
    .enable      (addr_go),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_end      <= addr_end;
    x_result     <= addr_result;
    x_word     <= addr_word;
    x_mask     <= issue_mask;
    x_shift    <= (addr_from == 3'd0);
    x_complete <= (issue_last == 3'd7);
    x_source   <= lane_source;
    x_byte     <= addr_byte;
    x_select   <= lane_select;
    x_turn     <= bank_turn;
  end

  // Turn each window word so that its bytes sit in the lanes that take them
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_turned[b] = (bank_data[b] << {x_turn[b], 3'b000}) | (bank_data[b] >> (7'd64 - {1'b0, x_turn[b], 3'b000}));
    end
  end

  // Merge literal, bypass and window bytes
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      history_word[i] = x_select[i][4] ? history[2] : (x_select[i][3] ? history[1] : history[0]);
      case (x_source[i])
        SOURCE_LITERAL: rebuilt[8*i +: 8] = x_byte[i];
        SOURCE_HISTORY: rebuilt[8*i +: 8] = history_word[i][8*x_select[i][2:0] +: 8];
        default:        rebuilt[8*i +: 8] = bank_turned[x_select[i][1:0]][8*i +: 8];
      endcase
      differ[i] = x_mask[i] && (rebuilt[8*i +: 8] != ref_head_data[8*i +: 8]);
    end
  end

  // Wait for a reference word unless the pass has seen its last one
  assign x_go       = x_valid && (ref_seen || ref_head_valid);
  assign x_step     = x_go && !x_end;
  assign x_marker   = x_valid && x_end && x_result[3];
  assign x_finish   = x_go && x_end && !x_result[3] && (ref_seen || ref_head_last);
  assign x_done     = x_step || x_marker || x_finish;
  assign x_ready    = !x_valid || x_done;
  assign ref_pop    = ref_head_valid && !ref_seen && (ref_drain || (x_go && ((x_end && !x_result[3]) || x_complete)));
  assign x_mismatch = x_step && (differ != 8'd0);
  assign x_frame    = x_step && ref_pop && (ref_head_last != (x_word == 9'd511));

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (x_step),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (x_shift) begin
      history[0] <= history[1];
      history[1] <= history[2];
    end
    for (int i = 0; i < 8; i++) begin
      if (x_mask[i]) begin
        history[2][8*i +: 8] <= rebuilt[8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      x_valid     <= 1'b0;
      ref_seen    <= 1'b0;
      ref_drain   <= 1'b0;
      pass_bad    <= 1'b0;
      check_done  <= 1'b0;
      check_pass  <= 2'd0;
      check_match <= 1'b0;
    end else begin
      if (x_ready) begin
        x_valid <= addr_go;
      end

      if (x_finish) begin
        ref_seen  <= 1'b0;
        ref_drain <= 1'b0;
        pass_bad  <= 1'b0;
      end else begin
        if (x_marker) begin
          ref_drain <= 1'b1;
        end
        if (ref_pop && ref_head_last) begin
          ref_seen <= 1'b1;
        end
        if (x_mismatch || x_frame) begin
          pass_bad <= 1'b1;
        end
      end

      check_done <= x_finish;
      if (x_finish) begin
        check_pass  <= x_result[1:0];
        check_match <= !x_result[2] && !pass_bad;
      end
    end
  end

  // Window write one cycle after the rebuild

  logic       write_valid;
  logic [8:0] write_word;
  logic [7:0] write_mask;
  logic [63:0] write_bits;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= x_step;
    end
  end

  always_ff @(posedge clk) begin
    if (x_step) begin
      write_word <= x_word;
      write_mask <= x_mask;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_bits[8*i +: 8] = {8{write_mask[i]}};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_dwin_bank
    sram_1r1w_128x64 u_ram (
      .clk           (clk),
      .read_enable   (bank_read[b]),
      .read_address  (bank_row[b]),
      .read_data     (bank_data[b]),
      .write_enable  (write_valid && (write_word[1:0] == 2'(b))),
      .write_address (write_word[8:2]),
      .write_data    (history[2]),
      .write_mask    (write_bits)
    );
  end

`ifndef SYNTHESIS
  // Token timing for the assertions alone
  // A token's stamp is the cycle in which it stands whole at the queue head
  // before the parser, and it follows the token's first byte through the
  // slots, the cut and the address stage. Cycles in which the rebuild waits
  // for a reference word are left out of the bound, because the top paces
  // that stream, and the raw count is kept beside it.
  localparam int TOKEN_BOUND = 5;
  localparam int LONGEST     = 259;

  int unsigned trace_cycle;
  int unsigned trace_time;
  int unsigned trace_in_total;
  int unsigned trace_out_total;
  int unsigned trace_arrival [256];
  int unsigned trace_paced   [256];
  logic        head_whole;
  logic        head_seen;
  int unsigned head_cycle;
  int unsigned head_time;
  int unsigned first_cycle;
  int unsigned first_time;
  int unsigned first_wait;
  int unsigned second_wait;
  logic        first_behind;
  logic        second_behind;
  logic        last_long;

  int unsigned record_cycle  [2];
  int unsigned record_time   [2];
  logic        record_behind [2];
  int unsigned slot_cycle    [SLOTS];
  int unsigned slot_time     [SLOTS];
  logic        slot_behind   [SLOTS];
  logic        slot_started  [SLOTS];
  int unsigned ahead_cycle   [SLOTS];
  int unsigned ahead_time    [SLOTS];
  logic        ahead_behind  [SLOTS];
  logic        ahead_started [SLOTS];

  logic [7:0]  lane_start;
  int unsigned lane_cycle  [8];
  int unsigned lane_time   [8];
  logic [7:0]  lane_behind;
  logic [7:0]  addr_start;
  int unsigned addr_cycle  [8];
  int unsigned addr_time   [8];
  logic [7:0]  addr_behind;
  logic [7:0]  x_start;
  int unsigned x_cycle     [8];
  int unsigned x_time      [8];
  logic [7:0]  x_behind;
  int unsigned addr_cut;
  int unsigned x_cut;
  int unsigned cut_bound_max;

  int unsigned bound_max;
  int unsigned bound_raw_max;
  int unsigned behind_bound_max;
  int unsigned wait_max;
  int unsigned behind_wait_max;
  int unsigned token_total;

  // Count cycles, and stamp each queue byte with its arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_cycle <= 0;
      trace_time  <= 0;
    end else begin
      trace_cycle <= trace_cycle + 1;
      if (!(x_valid && !x_done)) begin
        trace_time <= trace_time + 1;
      end
    end

    if (!rst_n || flush) begin
      trace_in_total  <= 0;
      trace_out_total <= 0;
    end else begin
      // Take every chunk that is offered, since ready only asks the packer to
      // stop a cycle later and the queue keeps room for that chunk
      if (tok_valid) begin
        trace_in_total <= trace_in_total + int'(tok_count);
        for (int k = 0; k < 20; k++) begin
          if (5'(k) < tok_count) begin
            trace_arrival[8'(trace_in_total + k)] <= trace_cycle;
            trace_paced[8'(trace_in_total + k)]   <= trace_time;
          end
        end
      end
      trace_out_total <= trace_out_total + int'(pop_count);
    end
  end

  // Note the first cycle in which the head token stands whole before the parser
  assign head_whole = !parse_error && (head_avail != 8'd0) && ({3'd0, first_size} <= head_avail);

  always_ff @(posedge clk) begin
    if (!rst_n || flush || (pop_count != 5'd0) || !head_whole) begin
      head_seen <= 1'b0;
    end else if (!head_seen) begin
      head_seen  <= 1'b1;
      head_cycle <= trace_cycle;
      head_time  <= trace_time;
    end
  end

  assign first_cycle = head_seen ? head_cycle : trace_cycle;
  assign first_time  = head_seen ? head_time : trace_time;

  // Wait in the queue from each token's last byte to the parser
  assign first_wait  = first_time - trace_paced[8'(trace_out_total + int'(first_size) - 1)];
  assign second_wait = trace_time - trace_paced[8'(trace_out_total + int'(pair_size) - 1)];

  // Mark the token straight behind a 259-byte match
  assign first_behind  = last_long;
  assign second_behind = !first_literal && (int'(first_length) == LONGEST);

  always_ff @(posedge clk) begin
    if (!rst_n || flush || push_end) begin
      last_long <= 1'b0;
    end else if (push_second) begin
      last_long <= !second_literal && (int'(second_length) == LONGEST);
    end else if (push_first) begin
      last_long <= second_behind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_max        <= 0;
      behind_wait_max <= 0;
      token_total     <= 0;
    end else if (!flush && push_first) begin
      if ((first_wait > wait_max) && (!push_second || (first_wait >= second_wait))) begin
        wait_max <= first_wait;
      end else if (push_second && (second_wait > wait_max)) begin
        wait_max <= second_wait;
      end
      if (first_behind && (first_wait > behind_wait_max)) begin
        behind_wait_max <= first_wait;
      end else if (push_second && second_behind && (second_wait > behind_wait_max)) begin
        behind_wait_max <= second_wait;
      end
      token_total <= token_total + (push_second ? 2 : 1);
    end
  end

  // Follow the slots as they shift
  always_comb begin
    record_cycle[0]  = first_cycle;
    record_time[0]   = first_time;
    record_behind[0] = first_behind;
    record_cycle[1]  = trace_cycle;
    record_time[1]   = trace_time;
    record_behind[1] = second_behind;
    for (int s = 0; s < SLOTS; s++) begin
      ahead_cycle[s]   = slot_cycle[s];
      ahead_time[s]    = slot_time[s];
      ahead_behind[s]  = slot_behind[s];
      ahead_started[s] = slot_started[s];
      for (int d = 1; s + d < SLOTS; d++) begin
        if (done_count == 3'(d)) begin
          ahead_cycle[s]   = slot_cycle[s + d];
          ahead_time[s]    = slot_time[s + d];
          ahead_behind[s]  = slot_behind[s + d];
          ahead_started[s] = slot_started[s + d];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      for (int s = 0; s < SLOTS; s++) begin
        if ((s < int'(keep_count)) && (s + int'(done_count) < SLOTS)) begin
          slot_cycle[s]   <= ahead_cycle[s];
          slot_time[s]    <= ahead_time[s];
          slot_behind[s]  <= ahead_behind[s];
          slot_started[s] <= ahead_started[s] || ((s == 0) && (partial_take != 4'd0));
        end else begin
          slot_cycle[s]   <= record_cycle[record_pick[s]];
          slot_time[s]    <= record_time[record_pick[s]];
          slot_behind[s]  <= record_behind[record_pick[s]];
          slot_started[s] <= 1'b0;
        end
      end
    end
  end

  // Mark the lane of each token's first byte in the cut
  always_comb begin
    lane_start  = 8'd0;
    lane_behind = 8'd0;
    for (int i = 0; i < 8; i++) begin
      lane_cycle[i] = 0;
      lane_time[i]  = 0;
    end
    for (int k = 0; k < PIECES; k++) begin
      if (cut_go && !cut_end && piece_ok[k] && (piece_take[k] != 4'd0) && !slot_started[k]) begin
        lane_start[piece_start[k][2:0]]  = 1'b1;
        lane_behind[piece_start[k][2:0]] = slot_behind[k];
        lane_cycle[piece_start[k][2:0]]  = slot_cycle[k];
        lane_time[piece_start[k][2:0]]   = slot_time[k];
      end
    end
  end

  // Carry the marks with the lanes that each issue takes
  always_ff @(posedge clk) begin
    if (cut_go) begin
      addr_start  <= lane_start;
      addr_behind <= lane_behind;
      addr_cycle  <= lane_cycle;
      addr_time   <= lane_time;
      addr_cut    <= trace_time;
    end
    if (addr_go) begin
      x_start  <= addr_start & issue_mask;
      x_behind <= addr_behind;
      x_cycle  <= addr_cycle;
      x_time   <= addr_time;
      x_cut    <= addr_cut;
    end
  end

  // Count to the cycle whose edge loads the first byte into the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_max        <= 0;
      bound_raw_max    <= 0;
      behind_bound_max <= 0;
      cut_bound_max    <= 0;
    end else if (x_step && !flush) begin
      if ((x_start != 8'd0) && ((trace_time - x_cut) > cut_bound_max)) begin
        cut_bound_max <= trace_time - x_cut;
      end
      for (int i = 0; i < 8; i++) begin
        if (x_start[i] && ((trace_time - x_time[i]) > bound_max)) begin
          bound_max <= trace_time - x_time[i];
        end
        if (x_start[i] && ((trace_cycle - x_cycle[i]) > bound_raw_max)) begin
          bound_raw_max <= trace_cycle - x_cycle[i];
        end
        if (x_start[i] && x_behind[i] && ((trace_time - x_time[i]) > behind_bound_max)) begin
          behind_bound_max <= trace_time - x_time[i];
        end
      end
    end
  end

  // Count the tokens rebuilt past the bound from the parser
  // A miss is reported at the end of the run and fails it there, so that the
  // run still gives every figure and check that follows the first miss.
  int bound_misses = 0;

  always_ff @(posedge clk) begin
    int misses;
    misses = 0;
    if (rst_n && reset_signature == RESET_SIGNATURE && !flush && x_step) begin
      for (int i = 0; i < 8; i++) begin
        if (x_start[i] && ((trace_time - x_time[i]) > TOKEN_BOUND)) begin
          if (bound_misses + misses < 3) begin
            $display("%m: token of cycle %0d reaches the output register after %0d cycles, %0d of them from the cut%s",
                     x_cycle[i], trace_time - x_time[i], trace_time - x_cut, x_behind[i] ? ", behind a 259-byte match" : "");
          end
          misses = misses + 1;
        end
      end
    end
    bound_misses <= bound_misses + misses;
  end

  // Report the longest bound and queue wait, and fail on a miss
  final begin
    $display("%m: %0d tokens, bound %0d cycles at most (%0d with reference waits, %0d from the cut), queue wait %0d cycles at most, behind a 259-byte match wait %0d and bound %0d",
             token_total, bound_max, bound_raw_max, cut_bound_max, wait_max, behind_wait_max, behind_bound_max);
    token_bound: assert (bound_misses == 0)
      else $error("%m: %0d tokens reached the output register more than %0d cycles after the parser", bound_misses, TOKEN_BOUND);
  end
`endif

endmodule
