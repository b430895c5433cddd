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

  localparam int SLOTS  = 5;
  localparam int PIECES = 4;
  localparam int PAGE   = 4096;
  localparam int WORDS  = 4;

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

  // Cuts that take a token of this length at most, up to 4
  function automatic logic [2:0] cut_count(input logic [8:0] length);
    if (length <= 9'd8) begin
      return 3'd1;
    end else if (length <= 9'd16) begin
      return 3'd2;
    end else if (length <= 9'd24) begin
      return 3'd3;
    end else begin
      return 3'd4;
    end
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
  logic         drain_wait;
  logic [2:0]   slot_cuts;
  logic [2:0]   first_cuts;
  logic         pair_room;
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

  // Parse a token only when the slots ahead of it need three cuts or fewer
  // The cut of a token's first byte then comes within three cycles of its
  // parse, which keeps the token bound of 5 cycles to the output register.
  // Tokens further back wait in the queue, where no bound applies. This
  // cycle's cut serves only the slots, so a pair parsed into empty slots
  // counts one cut more.
  // Behind a failed pass's end record the parser waits for that pass's
  // verdict, because the verdict waits for the rest of the pass's reference
  // words, and the word queue cannot hold the next pass's words for so long.
  assign first_cuts = cut_count(first_length);
  assign pair_room  = ({1'b0, (slot_cuts == 3'd0) ? 3'd1 : slot_cuts} + {1'b0, first_cuts}) <= 4'd3;
  assign parse_go   = (slot_cuts <= 3'd3) && literal_room && !drain_wait;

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
      if (({2'd0, pair_size} <= head_avail) && (pair_size <= 6'd20) && (pair_literals <= 5'd16) && !second_bad && pair_room) begin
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

  // Count the cuts that the slots need at most
  // A cut finishes the first slot when 8 bytes or fewer are left in it, and
  // takes 8 bytes of it otherwise. An end record takes one cut.
  always_comb begin
    logic [3:0] sum;
    sum = 4'd0;
    for (int s = 0; s < 3; s++) begin
      if (s < int'(slot_count)) begin
        sum = sum + ((slot_kind[s] == KIND_END) ? 4'd1 : {1'b0, cut_count(slot_length[s])});
      end
    end
    slot_cuts = ((slot_count > 3'd3) || (sum > 4'd4)) ? 3'd4 : sum[2:0];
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

  // Cut the head tokens into one operation on the next eight bytes
  // An operation may run on into the next output word. It takes at most one
  // copy from more than 16 bytes back, so that its window reads are one or two
  // neighbouring words in two banks and never contend for a bank. A copy from
  // 16 bytes back or less reads the history registers alone.

  logic [12:0] cut_position;
  logic [2:0]  cut_first;
  logic        cut_go;
  logic        cut_end;
  logic        addr_ready;

  logic        piece_ok    [PIECES];
  logic        piece_far   [PIECES];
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

  // Take pieces in order until eight bytes are taken
  // Piece starts count from the cut position.
  always_comb begin
    logic [3:0] start;
    logic [3:0] room;
    logic       open;
    logic       far_taken;
    logic [8:0] remaining;
    logic [4:0] limit;
    logic [3:0] take;

    logic [3:0] literals;
    start     = 4'd0;
    room      = 4'd8;
    open      = 1'b1;
    far_taken = 1'b0;
    literals  = 4'd0;
    for (int k = 0; k < PIECES; k++) begin
      piece_far[k] = (slot_kind[k] == KIND_COPY) && (slot_distance[k] > 12'd16);
      piece_ok[k]  = open && (k < int'(slot_count)) && (slot_kind[k] != KIND_END) && !(far_taken && piece_far[k]);
      remaining    = slot_length[k];

      // A later copy may read only bytes before the operation
      limit = 5'd8;
      if ((k > 0) && (slot_kind[k] == KIND_COPY) && (slot_distance[k] < 12'd8)) begin
        if ({2'd0, slot_distance[k][2:0]} > {1'b0, start}) begin
          limit = {2'd0, slot_distance[k][2:0]} - {1'b0, start};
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
      far_taken             = far_taken || piece_far[k];
      if (slot_kind[k] == KIND_LITERAL) begin
        literals = literals + take;
      end
    end
    cut_total    = start;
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
        if (piece_ok[k] && ({1'b0, relative} >= piece_start[k]) && ({1'b0, relative} < piece_start[k] + piece_take[k])) begin
          base            = piece_base[k];
          index           = 3'(piece_literal_base[k] + {1'b0, relative} - piece_start[k]);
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

  // Address stage: choose window or bypass, read ahead

  logic        addr_valid;
  logic        addr_end;
  logic [3:0]  addr_result;
  logic [8:0]  addr_word;
  logic [3:0]  addr_total;
  logic [7:0]  addr_literal;
  logic [7:0]  addr_byte [8];
  logic [11:0] addr_root [8];
  logic [2:0]  addr_from;
  logic        addr_clk;

  logic        x_ready;
  logic        addr_go;
  logic        addr_complete;
  logic        addr_cross;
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
    addr_result  <= slot_distance[0][3:0];
    addr_word    <= cut_position[11:3];
    addr_total   <= cut_total;
    addr_literal <= lane_literal;
    addr_byte    <= lane_byte;
    addr_root    <= lane_root;
  end

  // Sources of the lanes that the operation covers
  always_comb begin
    logic [2:0] relative;
    logic [2:0] slot;
    for (int i = 0; i < 8; i++) begin
      relative       = 3'(i) - addr_from;
      issue_mask[i]  = ({1'b0, relative} < addr_total);
      lane_delta[i]  = addr_word - addr_root[i][11:3];
      lane_window[i] = issue_mask[i] && !addr_literal[i] && (lane_delta[i] >= 9'd3);
      lane_turn[i]   = 3'(i) - addr_root[i][2:0];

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

  // Finish the first word, and run on into the next
  assign addr_complete = ({2'd0, addr_from} + {1'b0, addr_total}) >= 5'd8;
  assign addr_cross    = ({2'd0, addr_from} + {1'b0, addr_total}) > 5'd8;

  assign addr_go    = addr_valid && x_ready;
  assign addr_ready = !addr_valid || addr_go;

  // Window reads for the operation's lanes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = 1'b0;
      bank_row[b]  = 7'd0;
      bank_turn[b] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (lane_window[i] && (addr_root[i][4:3] == 2'(b))) begin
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
    end
  end

  // Never need two words of one bank, or one word turned two ways
  always_ff @(posedge clk) begin
    if (rst_n && reset_signature == RESET_SIGNATURE && !flush && addr_valid && !addr_end) begin
      for (int i = 1; i < 8; i++) begin
        for (int j = 0; j < i; j++) begin
          bank_single: assert (!(lane_window[i] && lane_window[j] && (addr_root[i][4:3] == addr_root[j][4:3])
                                 && ((addr_root[i][11:5] != addr_root[j][11:5]) || (lane_turn[i] != lane_turn[j]))));
        end
      end
    end
  end

  // Rebuild stage: the one-cycle loop through the history register

  logic        x_valid;
  logic        x_end;
  logic [3:0]  x_result;
  logic [8:0]  x_word;
  logic [2:0]  x_from;
  logic [7:0]  x_mask;
  logic        x_shift;
  logic        x_cross;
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
  logic [7:0]  first_lanes;
  logic [63:0] finished;

  logic        x_go;
  logic        x_step;
  logic        x_leaves;
  logic        word_room;

  clock_gate u_x_gate (
    .clk         (clk),
    .enable      (addr_go),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_end      <= addr_end;
    x_result   <= addr_result;
    x_word     <= addr_word;
    x_from     <= addr_from;
    x_mask     <= issue_mask;
    x_shift    <= (addr_from == 3'd0);
    x_cross    <= addr_cross;
    x_complete <= addr_complete;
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
    end
  end

  // Lanes below the operation's first lane belong to the next word when the
  // operation runs on, and keep their earlier bytes in the finished word.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      first_lanes[i]     = x_mask[i] && (3'(i) >= x_from);
      finished[8*i +: 8] = first_lanes[i] ? rebuilt[8*i +: 8] : history[2][8*i +: 8];
    end
  end

  // Hand finished words and end records to the word queue
  // The rebuild waits only for room in that queue, never for the reference.
  assign x_leaves = x_complete || x_end;
  assign x_go     = x_valid && (word_room || !x_leaves);
  assign x_step   = x_go && !x_end;
  assign x_ready  = !x_valid || x_go;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (x_step),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // Shift the history at a new word, or when the operation runs on into one
  always_ff @(posedge history_clk) begin
    if (x_shift || x_cross) begin
      history[0] <= history[1];
      history[1] <= x_cross ? finished : history[2];
    end
    for (int i = 0; i < 8; i++) begin
      if (x_mask[i]) begin
        history[2][8*i +: 8] <= rebuilt[8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      x_valid <= 1'b0;
    end else if (x_ready) begin
      x_valid <= addr_go;
    end
  end

  // Word queue between the rebuild and the reference compare
  // A finished word is taken from the history one cycle after its rebuild, so
  // that the queue entries load no net of the overlap loop. A word that an
  // operation ran past sits in history[1], any other in history[2]. An end
  // record keeps its result bits in the note, and a word keeps its last-word
  // flag there.
  // Four entries cover every reference stream that keeps the ports' lag rule.
  // Besides the word being added, they hold one word whose reference arrives
  // just in time and two more, either for the cycles in which the reference
  // buffer runs dry while its ready comes back or behind a reference word
  // offered at the lag limit.

  logic        arrive_valid;
  logic        arrive_end;
  logic        arrive_cross;
  logic [3:0]  arrive_note;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_end;
  logic [3:0]  head_note;
  logic        head_pop;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= x_go && x_leaves;
    end
  end

  always_ff @(posedge clk) begin
    if (x_go && x_leaves) begin
      arrive_end    <= x_end;
      arrive_cross  <= x_cross;
      arrive_note   <= x_end ? x_result : {3'd0, (x_word == 9'd511)};
    end
  end

  eng_decomp_words #(
    .DEPTH (WORDS)
  ) u_words (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .room       (word_room),
    .push       (arrive_valid),
    .push_data  (arrive_cross ? history[1] : history[2]),
    .push_end   (arrive_end),
    .push_note  (arrive_note),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_end   (head_end),
    .head_note  (head_note),
    .pop        (head_pop)
  );

  // Compare the head word with the reference, and close the pass at its end record

  logic [7:0]  differ;
  logic        check_go;
  logic        check_word;
  logic        check_marker;
  logic        check_finish;
  logic        check_mismatch;
  logic        check_frame;
  logic        ref_seen;
  logic        ref_drain;
  logic        pass_bad;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      differ[i] = (head_data[8*i +: 8] != ref_head_data[8*i +: 8]);
    end
  end

  // Wait for a reference word, unless the pass has seen its last one
  assign check_go       = head_valid && (ref_seen || ref_head_valid);
  assign check_word     = check_go && !head_end;
  assign check_marker   = head_valid && head_end && head_note[3];
  assign check_finish   = check_go && head_end && !head_note[3] && (ref_seen || ref_head_last);
  assign head_pop       = check_word || check_marker || check_finish;
  assign ref_pop        = ref_head_valid && !ref_seen && (ref_drain || (check_go && !check_marker));
  assign check_mismatch = check_word && (differ != 8'd0);
  assign check_frame    = check_word && ref_pop && (ref_head_last != head_note[0]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ref_seen    <= 1'b0;
      ref_drain   <= 1'b0;
      pass_bad    <= 1'b0;
      check_done  <= 1'b0;
      check_pass  <= 2'd0;
      check_match <= 1'b0;
    end else begin
      if (check_finish) begin
        ref_seen  <= 1'b0;
        ref_drain <= 1'b0;
        pass_bad  <= 1'b0;
      end else begin
        if (check_marker) begin
          ref_drain <= 1'b1;
        end
        if (ref_pop && ref_head_last) begin
          ref_seen <= 1'b1;
        end
        if (check_mismatch || check_frame) begin
          pass_bad <= 1'b1;
        end
      end

      check_done <= check_finish;
      if (check_finish) begin
        check_pass  <= head_note[1:0];
        check_match <= !head_note[2] && !pass_bad;
      end
    end
  end

  // Hold the parser from a failed pass's end record to its verdict
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      drain_wait <= 1'b0;
    end else if (push_end && end_error) begin
      drain_wait <= 1'b1;
    end else if (check_finish && head_note[2]) begin
      drain_wait <= 1'b0;
    end
  end

  // Window write one cycle after the rebuild
  // An operation that runs on writes the next word's bank as well, which is
  // always another bank.

  logic       write_valid;
  logic [8:0] write_word;
  logic [8:0] write_next;
  logic [7:0] write_mask;
  logic [7:0] write_spill;
  logic [63:0] write_bits  [4];
  logic [3:0]  write_bank;
  logic [6:0]  write_row   [4];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= x_step;
    end
  end

  always_ff @(posedge clk) begin
    if (x_step) begin
      write_word  <= x_word;
      write_mask  <= first_lanes;
      write_spill <= x_mask & ~first_lanes;
    end
  end

  assign write_next = write_word + 9'd1;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_bank[b] = write_valid && ((write_word[1:0] == 2'(b)) || ((write_next[1:0] == 2'(b)) && (write_spill != 8'd0)));
      write_row[b]  = (write_word[1:0] == 2'(b)) ? write_word[8:2] : write_next[8:2];
      for (int i = 0; i < 8; i++) begin
        write_bits[b][8*i +: 8] = {8{(write_word[1:0] == 2'(b)) ? write_mask[i] : write_spill[i]}};
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_dwin_bank
    sram_1r1w_128x64 u_ram (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (bank_read[b]),
      .read_address  (bank_row[b]),
      .read_data     (bank_data[b]),
      .write_enable  (write_bank[b]),
      .write_address (write_row[b]),
      .write_data    (history[2]),
      .write_mask    (write_bits[b])
    );
  end

`ifndef SYNTHESIS
  // Token timing for the assertions alone
  // Each token is stamped with the cycle in which the parser takes it, and the
  // stamp follows its first byte through the slots, the cut and the address
  // stage. A queue byte is stamped with its arrival cycle. Every cycle counts.
  localparam int TOKEN_BOUND = 5;

  logic [31:0] trace_cycle;
  logic [31:0] trace_in_total;
  logic [31:0] trace_out_total;
  logic [31:0] trace_arrival [256];
  logic [31:0] slot_stamp [SLOTS];
  logic        slot_started [SLOTS];
  logic [31:0] ahead_stamp [SLOTS];
  logic        ahead_started [SLOTS];
  logic [31:0] lane_stamp [8];
  logic [7:0]  lane_start;
  logic [31:0] addr_stamp [8];
  logic [7:0]  addr_start;
  logic [31:0] x_stamp [8];
  logic [7:0]  x_start;
  logic [31:0] first_wait;
  logic [31:0] second_wait;
  logic [31:0] bound_now [8];
  int          bound_max;
  int          wait_max;
  int          wait_count;
  int          words_held;
  int          words_max;

  // Count cycles and queue bytes in and out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_cycle <= 32'd0;
    end else begin
      trace_cycle <= trace_cycle + 32'd1;
    end
    if (!rst_n || flush) begin
      trace_in_total  <= 32'd0;
      trace_out_total <= 32'd0;
    end else begin
      if (tok_valid && tok_ready) begin
        trace_in_total <= trace_in_total + 32'(tok_count);
        for (int k = 0; k < 20; k++) begin
          if (5'(k) < tok_count) begin
            trace_arrival[8'(trace_in_total + 32'(k))] <= trace_cycle;
          end
        end
      end
      trace_out_total <= trace_out_total + 32'(pop_count);
    end
  end

  // Wait of each parsed token from its last byte's arrival
  assign first_wait  = trace_cycle - trace_arrival[8'(trace_out_total + 32'(first_size) - 32'd1)];
  assign second_wait = trace_cycle - trace_arrival[8'(trace_out_total + 32'(pair_size) - 32'd1)];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_max   <= 0;
      wait_count <= 0;
    end else if (!flush && !parse_error) begin
      if (push_first && (int'(first_wait) > wait_max)) begin
        wait_max <= int'(first_wait);
      end
      if (push_second && (int'(second_wait) > wait_max) && (int'(second_wait) >= int'(first_wait))) begin
        wait_max <= int'(second_wait);
      end
      wait_count <= wait_count + int'(push_first) + int'(push_second);
    end
  end

  // Count the entries of the word queue, with the one on its way
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      words_held <= 0;
    end else begin
      words_held <= words_held + int'(x_go && x_leaves) - int'(head_pop);
    end
    if (!rst_n) begin
      words_max <= 0;
    end else if (words_held > words_max) begin
      words_max <= words_held;
    end
  end

  // Follow the slots as they shift
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ahead_stamp[s]   = slot_stamp[s];
      ahead_started[s] = slot_started[s];
      for (int d = 1; s + d < SLOTS; d++) begin
        if (done_count == 3'(d)) begin
          ahead_stamp[s]   = slot_stamp[s + d];
          ahead_started[s] = slot_started[s + d];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      for (int s = 0; s < SLOTS; s++) begin
        if ((s < int'(keep_count)) && (s + int'(done_count) < SLOTS)) begin
          slot_stamp[s]   <= ahead_stamp[s];
          slot_started[s] <= ahead_started[s] || ((s == 0) && (partial_take != 4'd0));
        end else begin
          slot_stamp[s]   <= trace_cycle;
          slot_started[s] <= 1'b0;
        end
      end
    end
  end

  // Mark the lane of each token's first byte in the cut
  always_comb begin
    lane_start = 8'd0;
    for (int i = 0; i < 8; i++) begin
      lane_stamp[i] = 32'd0;
    end
    for (int k = 0; k < PIECES; k++) begin
      if (cut_go && !cut_end && piece_ok[k] && (piece_take[k] != 4'd0) && !slot_started[k]) begin
        lane_start[3'(cut_first + piece_start[k][2:0])] = 1'b1;
        lane_stamp[3'(cut_first + piece_start[k][2:0])] = slot_stamp[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cut_go) begin
      addr_start <= lane_start;
      addr_stamp <= lane_stamp;
    end
    if (addr_go) begin
      x_start <= addr_start & issue_mask;
      x_stamp <= addr_stamp;
    end
  end

  // Count to the cycle whose edge loads the first byte into the output register
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bound_now[i] = trace_cycle - x_stamp[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_max <= 0;
    end else if (x_step && !flush) begin
      for (int i = 0; i < 8; i++) begin
        if (x_start[i] && (int'(bound_now[i]) > bound_max)) begin
          bound_max <= int'(bound_now[i]);
        end
      end
    end
  end

  // Rebuild every token's first byte within the bound from its parse
  always_ff @(posedge clk) begin
    if (rst_n && reset_signature == RESET_SIGNATURE && !flush && x_step) begin
      for (int i = 0; i < 8; i++) begin
        token_bound: assert (!x_start[i] || (bound_now[i] <= 32'(TOKEN_BOUND)));
      end
    end
  end
`endif

endmodule
