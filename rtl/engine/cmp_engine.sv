// Compress-and-verify engine

module cmp_engine #(
  parameter int CANDIDATES = 1,
  localparam int ENTRY_BITS = 64 / CANDIDATES,
  localparam int TAG_BITS = (ENTRY_BITS - 12 > 23) ? 23 : ENTRY_BITS - 12,
  localparam int COUNT = 4 * CANDIDATES
) (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic [31:0]   cmp_data,
  input  logic          cmp_valid,
  input  logic          cmp_last,
  output logic          cmp_ready,
  input  logic [63:0]   ref_data,
  input  logic          ref_valid,
  input  logic          ref_last,
  output logic          ref_ready,
  output logic [127:0]  pk_data,
  output logic          pk_valid,
  output logic          pk_last,
  output logic [4:0]    pk_bytes,
  output logic [1:0]    pk_pass,
  input  logic          pk_credit,
  output logic          vd_valid,
  output logic          vd_match,
  output logic          vd_expand,
  output logic [12:0]   vd_length,
  output logic [1:0]    vd_pass,
  output logic          vd_flushed,
  input  logic          ctl_start,
  input  logic          ctl_flush,
  input  logic [1:0]    ctl_inject,
  output logic [1:0]    ev_lookup_drop,
  output logic [4:0]    ev_candidate_drop,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  logic clk;
  logic reset_n;

  // Input registers
  logic [31:0] cmp_data_in;
  logic        cmp_valid_in;
  logic        cmp_last_in;
  logic [63:0] ref_data_in;
  logic        ref_valid_in;
  logic        ref_last_in;
  logic        pk_credit_in;
  logic        ctl_start_in;
  logic        ctl_flush_in;
  logic [1:0]  ctl_inject_in;

  // Unit outputs ahead of the output registers
  logic          cmp_ready_out;
  logic          ref_ready_out;
  logic [127:0]  pk_data_out;
  logic          pk_valid_out;
  logic          pk_last_out;
  logic [4:0]    pk_bytes_out;
  logic [1:0]    pk_pass_out;
  logic          vd_valid_out;
  logic          vd_match_out;
  logic          vd_expand_out;
  logic [12:0]   vd_length_out;
  logic [1:0]    vd_pass_out;
  logic          vd_flushed_out;
  logic [1:0]    lookup_drops;
  logic [4:0]    candidate_drops;

  // Control
  logic          flush;
  logic          advance;
  logic          pass_start;
  logic [1:0]    pass_tag;
  logic [1:0]    pass_inject;

  // Intake to hash
  logic          group_valid;
  logic [9:0]    group_index;
  logic [1:0]    group_pass;
  logic [1:0]    group_inject;
  logic [87:0]   group_bytes;

  // Hash to lookup
  logic                  hash_valid;
  logic [9:0]            hash_index;
  logic [1:0]            hash_pass;
  logic [1:0]            hash_inject;
  logic [87:0]           hash_bytes;
  logic [35:0]           hash_bucket;
  logic [4*TAG_BITS-1:0] hash_tag;
  logic [3:0]            hash_lookup;

  // Lookup to fetch
  logic                  bucket_valid;
  logic [9:0]            bucket_index;
  logic [1:0]            bucket_pass;
  logic [1:0]            bucket_inject;
  logic [87:0]           bucket_bytes;
  logic [COUNT-1:0]      bucket_candidate;
  logic [12*COUNT-1:0]   bucket_position;

  // Fetch to compare and select
  logic [255:0]          window_data;
  logic                  fetch_valid;
  logic [9:0]            fetch_index;
  logic [1:0]            fetch_pass;
  logic [1:0]            fetch_inject;
  logic [87:0]           fetch_bytes;
  logic [COUNT-1:0]      fetch_granted;
  logic [5*COUNT-1:0]    fetch_start;
  logic [8*COUNT-1:0]    fetch_window_mask;
  logic [8*COUNT-1:0]    fetch_register_match;
  logic [12*COUNT-1:0]   fetch_distance;
  logic [12*COUNT-1:0]   fetch_cursor;
  logic [4:0]            fetch_extend_start;
  logic [3:0]            fetch_extend_window;
  logic [3:0]            fetch_extend_match;
  logic                  extend_running;
  logic [11:0]           extend_distance;
  logic [11:0]           extend_cursor;

  // Compare to select
  logic [3:0]            lane_found;
  logic [3:0]            lane_full;
  logic [15:0]           lane_length;
  logic [47:0]           lane_distance;
  logic [47:0]           lane_cursor;
  logic [3:0]            extend_equal;

  // Select to packer
  logic                  select_valid;
  logic                  select_last;
  logic                  select_first;
  logic [1:0]            select_pass;
  logic [1:0]            select_inject;
  logic [31:0]           select_literal;
  logic [1:0]            select_literal_low;
  logic [2:0]            select_literal_count;
  logic                  select_start;
  logic                  select_old_final;
  logic [11:0]           select_old_distance;
  logic [8:0]            select_old_length;
  logic                  select_new_final;
  logic [11:0]           select_new_distance;
  logic [2:0]            select_new_code;

  // Packer to decompressor and control
  logic                  tok_valid;
  logic [159:0]          tok_data;
  logic [4:0]            tok_count;
  logic                  tok_end;
  logic [1:0]            tok_pass;
  logic [1:0]            tok_inject;
  logic                  tok_ready;
  logic                  pack_done;
  logic [1:0]            pack_pass;
  logic [12:0]           pack_length;
  logic                  pack_expand;
  logic                  check_done;
  logic [1:0]            check_pass;
  logic                  check_match;

  assign clk = clk_core;
  assign scan_out = 4'd0;

  // Register the reset and every input
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    cmp_data_in <= cmp_data;
    ref_data_in <= ref_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmp_valid_in <= 1'b0;
      cmp_last_in <= 1'b0;
      ref_valid_in <= 1'b0;
      ref_last_in <= 1'b0;
      pk_credit_in <= 1'b0;
      ctl_start_in <= 1'b0;
      ctl_flush_in <= 1'b0;
      ctl_inject_in <= 2'd0;
    end else begin
      cmp_valid_in <= cmp_valid;
      cmp_last_in <= cmp_last;
      ref_valid_in <= ref_valid;
      ref_last_in <= ref_last;
      pk_credit_in <= pk_credit;
      ctl_start_in <= ctl_start;
      ctl_flush_in <= ctl_flush;
      ctl_inject_in <= ctl_inject;
    end
  end

  eng_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (reset_n),
    .ctl_start    (ctl_start_in),
    .ctl_inject   (ctl_inject_in),
    .ctl_flush    (ctl_flush_in),
    .pass_start   (pass_start),
    .pass_tag     (pass_tag),
    .pass_inject  (pass_inject),
    .flush        (flush),
    .pack_done    (pack_done),
    .pack_pass    (pack_pass),
    .pack_length  (pack_length),
    .pack_expand  (pack_expand),
    .check_done   (check_done),
    .check_pass   (check_pass),
    .check_match  (check_match),
    .vd_valid     (vd_valid_out),
    .vd_match     (vd_match_out),
    .vd_expand    (vd_expand_out),
    .vd_length    (vd_length_out),
    .vd_pass      (vd_pass_out),
    .vd_flushed   (vd_flushed_out)
  );

  eng_intake u_intake (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .advance      (advance),
    .cmp_data     (cmp_data_in),
    .cmp_valid    (cmp_valid_in),
    .cmp_ready    (cmp_ready_out),
    .pass_start   (pass_start),
    .pass_tag     (pass_tag),
    .pass_inject  (pass_inject),
    .group_valid  (group_valid),
    .group_index  (group_index),
    .group_pass   (group_pass),
    .group_inject (group_inject),
    .group_bytes  (group_bytes)
  );

  eng_hash #(
    .CANDIDATES (CANDIDATES)
  ) u_hash (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .advance      (advance),
    .group_valid  (group_valid),
    .group_index  (group_index),
    .group_pass   (group_pass),
    .group_inject (group_inject),
    .group_bytes  (group_bytes),
    .hash_valid   (hash_valid),
    .hash_index   (hash_index),
    .hash_pass    (hash_pass),
    .hash_inject  (hash_inject),
    .hash_bytes   (hash_bytes),
    .hash_bucket  (hash_bucket),
    .hash_tag     (hash_tag),
    .hash_lookup  (hash_lookup)
  );

  eng_bucket #(
    .CANDIDATES (CANDIDATES)
  ) u_bucket (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .advance          (advance),
    .hash_valid       (hash_valid),
    .hash_index       (hash_index),
    .hash_pass        (hash_pass),
    .hash_inject      (hash_inject),
    .hash_bytes       (hash_bytes),
    .hash_bucket      (hash_bucket),
    .hash_tag         (hash_tag),
    .hash_lookup      (hash_lookup),
    .bucket_valid     (bucket_valid),
    .bucket_index     (bucket_index),
    .bucket_pass      (bucket_pass),
    .bucket_inject    (bucket_inject),
    .bucket_bytes     (bucket_bytes),
    .bucket_candidate (bucket_candidate),
    .bucket_position  (bucket_position),
    .lookup_drops     (lookup_drops)
  );

  eng_fetch #(
    .CANDIDATES (CANDIDATES)
  ) u_fetch (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .flush                (flush),
    .advance              (advance),
    .bucket_valid         (bucket_valid),
    .bucket_index         (bucket_index),
    .bucket_pass          (bucket_pass),
    .bucket_inject        (bucket_inject),
    .bucket_bytes         (bucket_bytes),
    .bucket_candidate     (bucket_candidate),
    .bucket_position      (bucket_position),
    .extend_running       (extend_running),
    .extend_distance      (extend_distance),
    .extend_cursor        (extend_cursor),
    .window_data          (window_data),
    .fetch_valid          (fetch_valid),
    .fetch_index          (fetch_index),
    .fetch_pass           (fetch_pass),
    .fetch_inject         (fetch_inject),
    .fetch_bytes          (fetch_bytes),
    .fetch_granted        (fetch_granted),
    .fetch_start          (fetch_start),
    .fetch_window_mask    (fetch_window_mask),
    .fetch_register_match (fetch_register_match),
    .fetch_distance       (fetch_distance),
    .fetch_cursor         (fetch_cursor),
    .fetch_extend_start   (fetch_extend_start),
    .fetch_extend_window  (fetch_extend_window),
    .fetch_extend_match   (fetch_extend_match),
    .candidate_drops      (candidate_drops)
  );

  eng_compare #(
    .CANDIDATES (CANDIDATES)
  ) u_compare (
    .window_data          (window_data),
    .fetch_bytes          (fetch_bytes),
    .fetch_granted        (fetch_granted),
    .fetch_start          (fetch_start),
    .fetch_window_mask    (fetch_window_mask),
    .fetch_register_match (fetch_register_match),
    .fetch_distance       (fetch_distance),
    .fetch_cursor         (fetch_cursor),
    .fetch_extend_start   (fetch_extend_start),
    .fetch_extend_window  (fetch_extend_window),
    .fetch_extend_match   (fetch_extend_match),
    .lane_found           (lane_found),
    .lane_full            (lane_full),
    .lane_length          (lane_length),
    .lane_distance        (lane_distance),
    .lane_cursor          (lane_cursor),
    .extend_equal         (extend_equal)
  );

  eng_select u_select (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .flush                (flush),
    .advance              (advance),
    .fetch_valid          (fetch_valid),
    .fetch_index          (fetch_index),
    .fetch_pass           (fetch_pass),
    .fetch_inject         (fetch_inject),
    .fetch_literal        (fetch_bytes[31:0]),
    .lane_found           (lane_found),
    .lane_full            (lane_full),
    .lane_length          (lane_length),
    .lane_distance        (lane_distance),
    .lane_cursor          (lane_cursor),
    .extend_equal         (extend_equal),
    .extend_running       (extend_running),
    .extend_distance      (extend_distance),
    .extend_cursor        (extend_cursor),
    .select_valid         (select_valid),
    .select_last          (select_last),
    .select_first         (select_first),
    .select_pass          (select_pass),
    .select_inject        (select_inject),
    .select_literal       (select_literal),
    .select_literal_low   (select_literal_low),
    .select_literal_count (select_literal_count),
    .select_start         (select_start),
    .select_old_final     (select_old_final),
    .select_old_distance  (select_old_distance),
    .select_old_length    (select_old_length),
    .select_new_final     (select_new_final),
    .select_new_distance  (select_new_distance),
    .select_new_code      (select_new_code)
  );

  eng_packer u_packer (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .flush                (flush),
    .advance              (advance),
    .select_valid         (select_valid),
    .select_last          (select_last),
    .select_first         (select_first),
    .select_pass          (select_pass),
    .select_inject        (select_inject),
    .select_literal       (select_literal),
    .select_literal_low   (select_literal_low),
    .select_literal_count (select_literal_count),
    .select_start         (select_start),
    .select_old_final     (select_old_final),
    .select_old_distance  (select_old_distance),
    .select_old_length    (select_old_length),
    .select_new_final     (select_new_final),
    .select_new_distance  (select_new_distance),
    .select_new_code      (select_new_code),
    .tok_ready            (tok_ready),
    .tok_valid            (tok_valid),
    .tok_data             (tok_data),
    .tok_count            (tok_count),
    .tok_end              (tok_end),
    .tok_pass             (tok_pass),
    .tok_inject           (tok_inject),
    .pk_credit            (pk_credit_in),
    .pk_valid             (pk_valid_out),
    .pk_data              (pk_data_out),
    .pk_last              (pk_last_out),
    .pk_bytes             (pk_bytes_out),
    .pk_pass              (pk_pass_out),
    .pack_done            (pack_done),
    .pack_pass            (pack_pass),
    .pack_length          (pack_length),
    .pack_expand          (pack_expand)
  );

  eng_decomp u_decomp (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .ref_data     (ref_data_in),
    .ref_valid    (ref_valid_in),
    .ref_last     (ref_last_in),
    .ref_ready    (ref_ready_out),
    .tok_valid    (tok_valid),
    .tok_data     (tok_data),
    .tok_count    (tok_count),
    .tok_end      (tok_end),
    .tok_pass     (tok_pass),
    .tok_inject   (tok_inject),
    .tok_ready    (tok_ready),
    .check_done   (check_done),
    .check_pass   (check_pass),
    .check_match  (check_match)
  );

  // Register every output
  always_ff @(posedge clk) begin
    pk_data <= pk_data_out;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmp_ready <= 1'b0;
      ref_ready <= 1'b0;
      pk_valid <= 1'b0;
      pk_last <= 1'b0;
      pk_bytes <= 5'd0;
      pk_pass <= 2'd0;
      vd_valid <= 1'b0;
      vd_match <= 1'b0;
      vd_expand <= 1'b0;
      vd_length <= 13'd0;
      vd_pass <= 2'd0;
      vd_flushed <= 1'b0;
      ev_lookup_drop <= 2'd0;
      ev_candidate_drop <= 5'd0;
    end else begin
      cmp_ready <= cmp_ready_out;
      ref_ready <= ref_ready_out;
      pk_valid <= pk_valid_out;
      pk_last <= pk_last_out;
      pk_bytes <= pk_bytes_out;
      pk_pass <= pk_pass_out;
      vd_valid <= vd_valid_out;
      vd_match <= vd_match_out;
      vd_expand <= vd_expand_out;
      vd_length <= vd_length_out;
      vd_pass <= vd_pass_out;
      vd_flushed <= vd_flushed_out;
      ev_lookup_drop <= lookup_drops;
      ev_candidate_drop <= candidate_drops;
    end
  end

`ifndef SYNTHESIS
  // Reference lag rule, for the assertions alone
  // Reference word k is owed REF_LAG cycles after the compress word that carries
  // its last byte. While a word is owed, one must be offered in every cycle
  // after two cycles of ref_ready. Both streams start again at a flush.
  localparam int REF_LAG = 18;
  localparam logic [15:0] RESET_SIGNATURE = 16'hA5C3;

  logic [15:0] reset_signature;
  logic [31:0] rule_cycle;
  logic [31:0] cmp_count;
  logic [31:0] ref_count;
  logic [31:0] owed_cycle [4096];
  logic [1:0]  ready_history;
  logic        ref_owed;

  // Load a signature during reset, so that the assertion waits for this unit's reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_signature <= RESET_SIGNATURE;
    end
  end

  // Stamp every second compress word with the cycle its reference word is owed
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rule_cycle    <= 32'd0;
      ready_history <= 2'b00;
    end else begin
      rule_cycle    <= rule_cycle + 32'd1;
      ready_history <= {ready_history[0], ref_ready};
    end
    if (!reset_n || ctl_flush) begin
      cmp_count <= 32'd0;
      ref_count <= 32'd0;
    end else begin
      cmp_count <= cmp_count + 32'(cmp_valid);
      ref_count <= ref_count + 32'(ref_valid);
    end
    if (cmp_valid && cmp_count[0]) begin
      owed_cycle[cmp_count[12:1]] <= rule_cycle + 32'(REF_LAG);
    end
  end

  assign ref_owed = (ref_count < (cmp_count >> 1)) && (owed_cycle[ref_count[11:0]] <= rule_cycle);

  // Offer an owed reference word in every cycle that ready allows
  // The rule ends with rst_n, which the cluster lowers in the cycle in which
  // its own reset stops the stream, one cycle before reset_n follows.
  always_ff @(posedge clk) begin
    if (rst_n && reset_n && reset_signature == RESET_SIGNATURE && !ctl_flush) begin
      reference_lag: assert (!ref_owed || (ready_history != 2'b11) || ref_valid);
    end
  end
`endif

endmodule
