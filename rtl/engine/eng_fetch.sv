// Engine window fetch

module eng_fetch #(
  parameter int CANDIDATES = 2,
  localparam int COUNT = 4 * CANDIDATES,
  localparam int PAIRS = COUNT * (COUNT - 1) / 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 flush,
  input  logic                 advance,
  input  logic                 bucket_valid,
  input  logic [9:0]           bucket_index,
  input  logic [1:0]           bucket_pass,
  input  logic [1:0]           bucket_inject,
  input  logic [87:0]          bucket_bytes,
  input  logic [COUNT-1:0]     bucket_candidate,
  input  logic [12*COUNT-1:0]  bucket_position,
  input  logic                 extend_running,
  input  logic [11:0]          extend_distance,
  input  logic [11:0]          extend_cursor,
  output logic [255:0]         window_data,
  output logic                 fetch_valid,
  output logic [9:0]           fetch_index,
  output logic [1:0]           fetch_pass,
  output logic [1:0]           fetch_inject,
  output logic [87:0]          fetch_bytes,
  output logic [COUNT-1:0]     fetch_granted,
  output logic [5*COUNT-1:0]   fetch_start,
  output logic [8*COUNT-1:0]   fetch_window_mask,
  output logic [8*COUNT-1:0]   fetch_register_match,
  output logic [12*COUNT-1:0]  fetch_distance,
  output logic [12*COUNT-1:0]  fetch_cursor,
  output logic [4:0]           fetch_extend_start,
  output logic [3:0]           fetch_extend_window,
  output logic [3:0]           fetch_extend_match,
  output logic [4:0]           candidate_drops
);

  // Word requests, formed as the bucket is read
  logic [8:0]  word [COUNT];
  logic [8:0]  next_word [COUNT];
  logic        second [COUNT];
  logic [9:0]  second_limit;
  logic [PAIRS-1:0] conflict;

  // Request stage registers
  logic                request_valid;
  logic                request_late;
  logic [9:0]          request_index;
  logic [1:0]          request_pass;
  logic [1:0]          request_inject;
  logic [87:0]         request_bytes;
  logic [COUNT-1:0]    request_candidate;
  logic [11:0]         request_position [COUNT];
  logic [COUNT-1:0]    request_second;
  logic [PAIRS-1:0]    request_conflict;

  // Grants
  logic [11:0] base;
  logic        extend_on;
  logic [11:0] extend_start;
  logic [8:0]  extend_word;
  logic [8:0]  extend_next;
  logic        extend_two;
  logic [8:0]  granted_word [COUNT];
  logic [8:0]  granted_next [COUNT];
  logic [COUNT-1:0] extend_conflict;
  logic [COUNT-1:0] granted;
  logic [4:0]  drop_count;
  logic [3:0]  taken;
  logic [6:0]  taken_row [4];

  // Compare setup
  logic [7:0]  group_byte [11];
  logic        byte_equal [7][11];
  logic [11:0] near_threshold;
  logic        near [COUNT];
  logic [2:0]  behind [COUNT];
  logic [11:0] distance [COUNT];
  logic [11:0] cursor [COUNT];
  logic [7:0]  window_mask [COUNT];
  logic [7:0]  register_match [COUNT];
  logic [3:0]  extend_window;
  logic [3:0]  extend_match;
  logic        request_clk;
  logic        stage_clk;

  // Two words of the same bank and a different row cannot both be read
  function automatic logic clash(input logic [8:0] first, input logic [8:0] other);
    clash = first[1:0] == other[1:0] && first[8:2] != other[8:2];
  endfunction

  // Find each candidate's words and the pairs that cannot share the banks
  assign second_limit = bucket_index - 10'd2;

  always_comb begin
    for (int c = 0; c < COUNT; c++) begin
      word[c] = bucket_position[12*c+3 +: 9];
      next_word[c] = word[c] + 9'd1;
      second[c] = bucket_position[12*c +: 3] != 3'd0 && {word[c], 1'b0} < second_limit && bucket_index >= 10'd2;
    end
    for (int c = 1; c < COUNT; c++) begin
      for (int e = 0; e < c; e++) begin
        conflict[c * (c - 1) / 2 + e] = clash(word[e], word[c])
                                     || (second[c] && clash(word[e], next_word[c]))
                                     || (second[e] && clash(next_word[e], word[c]));
      end
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      request_valid <= 1'b0;
      request_candidate <= '0;
    end else if (advance) begin
      request_valid <= bucket_valid;
      request_candidate <= bucket_candidate;
    end
  end

  always_ff @(posedge request_clk) begin
    request_index <= bucket_index;
    request_late <= bucket_index >= 10'd2;
    request_pass <= bucket_pass;
    request_inject <= bucket_inject;
    request_bytes <= bucket_bytes;
    request_conflict <= conflict;
    for (int c = 0; c < COUNT; c++) begin
      request_position[c] <= bucket_position[12*c +: 12];
      request_second[c] <= second[c];
    end
  end

  assign base = {request_index, 2'b00};

  // Find the extension words of a running match
  // The second word is needed when the four bytes cross into it and it still
  // starts below the group, which holds when the distance exceeds 8 - offset.
  always_comb begin
    extend_on = request_valid && request_late && extend_running;
    extend_start = extend_cursor;
    extend_word = extend_start[11:3];
    extend_next = extend_word + 9'd1;
    extend_two = extend_start[2:0] >= 3'd5 && extend_distance > 12'd8 - 12'(extend_start[2:0]);
    for (int c = 0; c < COUNT; c++) begin
      granted_word[c] = request_position[c][11:3];
      granted_next[c] = granted_word[c] + 9'd1;
      extend_conflict[c] = clash(extend_word, granted_word[c])
                        || (extend_two && clash(extend_next, granted_word[c]))
                        || (request_second[c] && clash(extend_word, granted_next[c]));
    end
  end

  // Grant in lane and entry order behind the extension words
  always_comb begin
    drop_count = 5'd0;
    for (int c = 0; c < COUNT; c++) begin
      granted[c] = request_candidate[c] && !(extend_on && extend_conflict[c]);
      for (int e = 0; e < c; e++) begin
        if (granted[e] && request_conflict[c * (c - 1) / 2 + e]) begin
          granted[c] = 1'b0;
        end
      end
      if (request_candidate[c] && !granted[c]) begin
        drop_count = drop_count + 5'd1;
      end
    end
  end

  // Address each bank with the word granted in it
  // Every grant in a bank holds the same word, so the rows are simply ORed.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      taken[k] = extend_on && (extend_word[1:0] == 2'(k) || (extend_two && extend_next[1:0] == 2'(k)));
      taken_row[k] = 7'd0;
      if (extend_on && extend_word[1:0] == 2'(k)) begin
        taken_row[k] = extend_word[8:2];
      end
      if (extend_on && extend_two && extend_next[1:0] == 2'(k)) begin
        taken_row[k] = extend_next[8:2];
      end
      for (int c = 0; c < COUNT; c++) begin
        if (granted[c] && granted_word[c][1:0] == 2'(k)) begin
          taken[k] = 1'b1;
          taken_row[k] = taken_row[k] | granted_word[c][8:2];
        end
        if (granted[c] && request_second[c] && granted_next[c][1:0] == 2'(k)) begin
          taken[k] = 1'b1;
          taken_row[k] = taken_row[k] | granted_next[c][8:2];
        end
      end
    end
  end

  // Window banks, written with the group's own bytes as it reads
  for (genvar k = 0; k < 4; k++) begin : g_cwin_bank
    sram_1r1w_128x64 u_ram (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (advance && taken[k]),
      .read_address  (taken_row[k]),
      .read_data     (window_data[64*k +: 64]),
      .write_enable  (advance && request_valid && request_index[2:1] == 2'(k)),
      .write_address (request_index[9:3]),
      .write_data    ({2{request_bytes[31:0]}}),
      .write_mask    (request_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
    );
  end

  // Compare the group's own bytes pairwise
  always_comb begin
    for (int m = 0; m < 11; m++) begin
      group_byte[m] = request_bytes[8*m +: 8];
    end
    for (int m = 0; m < 7; m++) begin
      for (int step = 0; step < 11; step++) begin
        if (step >= 1 && m + step <= 10) begin
          byte_equal[m][step] = group_byte[m] == group_byte[m + step];
        end else begin
          byte_equal[m][step] = 1'b0;
        end
      end
    end
  end

  // Sort each candidate byte into window, register or past the page end
  // A candidate starts less than 8 bytes behind the group only above the
  // threshold, and then the low bits of the gap give the whole gap.
  assign near_threshold = {request_index - 10'd2, 2'b00};

  always_comb begin
    for (int c = 0; c < COUNT; c++) begin
      near[c] = request_index < 10'd2 || request_position[c] > near_threshold;
      behind[c] = {request_index[0], 2'b00} - request_position[c][2:0];
      distance[c] = {request_index, 2'(c / CANDIDATES)} - request_position[c];
      cursor[c] = request_position[c] + 12'd8 - 12'(c / CANDIDATES);
      for (int j = 0; j < 8; j++) begin
        window_mask[c][j] = (!near[c] || behind[c] > 3'(j))
                         && {1'b0, base} + 13'(c / CANDIDATES) + 13'(j) < 13'd4096;
        register_match[c][j] = 1'b0;
        for (int gap = 1; gap < 8; gap++) begin
          if (j >= gap && near[c] && behind[c] == 3'(gap)) begin
            register_match[c][j] = byte_equal[j - gap][c / CANDIDATES + gap];
          end
        end
        if ({1'b0, base} + 13'(c / CANDIDATES) + 13'(j) >= 13'd4096) begin
          register_match[c][j] = 1'b0;
        end
      end
    end
  end

  // Sort the extension bytes the same way
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      extend_window[k] = extend_distance > 12'(k);
      extend_match[k] = 1'b0;
      for (int step = 1; step < 4; step++) begin
        if (k >= step && extend_distance == 12'(step)) begin
          extend_match[k] = byte_equal[k - step][step];
        end
      end
    end
  end

  // Compare stage register
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fetch_valid <= 1'b0;
      fetch_granted <= '0;
      candidate_drops <= 5'd0;
    end else begin
      if (advance) begin
        fetch_valid <= request_valid;
        fetch_granted <= granted;
      end
      candidate_drops <= advance ? drop_count : 5'd0;
    end
  end

  always_ff @(posedge stage_clk) begin
    fetch_index <= request_index;
    fetch_pass <= request_pass;
    fetch_inject <= request_inject;
    fetch_bytes <= request_bytes;
    fetch_extend_start <= extend_start[4:0];
    fetch_extend_window <= extend_window;
    fetch_extend_match <= extend_match;
    for (int c = 0; c < COUNT; c++) begin
      fetch_start[5*c +: 5] <= request_position[c][4:0];
      fetch_window_mask[8*c +: 8] <= window_mask[c];
      fetch_register_match[8*c +: 8] <= register_match[c];
      fetch_distance[12*c +: 12] <= distance[c];
      fetch_cursor[12*c +: 12] <= cursor[c];
    end
  end

endmodule
