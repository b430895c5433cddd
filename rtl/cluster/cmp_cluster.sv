// Keelback-CMP cluster top

module cmp_cluster (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tuser,

  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Resets
  logic          core_rst_n;
  logic          engine_rst_n;
  logic          reg_rst_n;

  // Input and distribution
  logic          store_all;
  logic [11:0]   compressed_limit;
  logic [1:0]    inject_engine;
  logic [1:0]    inject_passes;
  logic [1:0]    inject_mask;
  logic          inject_take;
  logic          input_stall;
  logic          beat_valid;
  logic [127:0]  beat_data;
  logic [7:0]    beat_row;
  logic          beat_first;
  logic          beat_last;
  logic          beat_frame;
  logic          beat_store;
  logic [11:0]   beat_limit;
  logic [1:0]    beat_inject_mask;
  logic [1:0]    beat_inject_passes;
  logic          beat_ready;
  logic [7:0]    buffer_free;
  logic [3:0]    fill_valid;
  logic          fill_buffer;
  logic [7:0]    fill_row;
  logic          fill_first;
  logic          fill_last;
  logic          fill_frame;
  logic          fill_store;
  logic [11:0]   fill_limit;
  logic [1:0]    fill_inject_mask;
  logic [1:0]    fill_inject_passes;
  logic [127:0]  fill_data_north;
  logic [127:0]  fill_data_south;

  // Engine ports
  logic [127:0]  cmp_data;
  logic [3:0]    cmp_valid;
  logic [3:0]    cmp_last;
  logic [3:0]    cmp_ready;
  logic [255:0]  ref_data;
  logic [3:0]    ref_valid;
  logic [3:0]    ref_last;
  logic [3:0]    ref_ready;
  logic [511:0]  pk_data;
  logic [3:0]    pk_valid;
  logic [3:0]    pk_last;
  logic [19:0]   pk_bytes;
  logic [7:0]    pk_pass;
  logic [3:0]    pk_credit;
  logic [3:0]    vd_valid;
  logic [3:0]    vd_match;
  logic [3:0]    vd_expand;
  logic [51:0]   vd_length;
  logic [7:0]    vd_pass;
  logic [3:0]    vd_flushed;
  logic [3:0]    ctl_start;
  logic [3:0]    ctl_flush;
  logic [7:0]    ctl_inject;
  logic [7:0]    ev_lookup_drop;
  logic [19:0]   ev_candidate_drop;

  // Passes, verdicts and rings
  logic [3:0]    pass_start;
  logic [7:0]    pass_tag;
  logic [35:0]   pass_capacity;
  logic [15:0]   live_tags;
  logic [3:0]    head_valid;
  logic [3:0]    head_buffer;
  logic [7:0]    head_tag;
  logic [3:0]    pass_pop;
  logic [3:0]    flush;
  logic [3:0]    flush_buffer;
  logic [7:0]    flush_repend;
  logic [3:0]    hold;
  logic [7:0]    verdict_release;
  logic [7:0]    raw_release;
  logic [7:0]    buffer_busy;
  logic [7:0]    buffer_full;
  logic [7:0]    buffer_store;
  logic [7:0]    buffer_frame;
  logic [7:0]    buffer_retry;
  logic [95:0]   buffer_limit;
  logic [143:0]  tag_words;
  logic [3:0]    commit;
  logic [7:0]    commit_tag;
  logic [3:0]    rollback;
  logic [3:0]    skip_valid;
  logic [35:0]   skip_count;
  logic [3:0]    mismatch_events;
  logic [3:0]    expand_events;
  logic [3:0]    low_saving_events;

  // Emitter
  logic [3:0]    page_valid;
  logic [7:0]    page_form;
  logic [3:0]    page_frame;
  logic [35:0]   page_words;
  logic [15:0]   page_tail;
  logic [3:0]    page_buffer;
  logic [3:0]    page_pop;
  logic          ring_request;
  logic [1:0]    ring_engine;
  logic          ring_grant;
  logic [1:0]    ring_macro;
  logic [511:0]  stage_data;
  logic [3:0]    raw_request;
  logic          raw_buffer;
  logic [7:0]    raw_row;
  logic [3:0]    raw_grant;
  logic [1023:0] buffer_data;
  logic          page_done;
  logic [1:0]    page_done_form;
  logic          page_done_frame;

  // Register crossing
  logic          core_in_reset;
  logic          core_request;
  logic          core_write;
  logic [7:0]    core_address;
  logic [31:0]   core_wdata;
  logic          core_acknowledge;
  logic [31:0]   core_rdata;

  // Synchronize both resets; the engines take the core reset one stage later
  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  always_ff @(posedge clk_core) begin
    engine_rst_n <= core_rst_n;
  end

  cl_axis_in u_axis_in (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .store_all          (store_all),
    .compressed_limit   (compressed_limit),
    .inject_engine      (inject_engine),
    .inject_passes      (inject_passes),
    .inject_mask        (inject_mask),
    .inject_take        (inject_take),
    .input_stall        (input_stall),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_row           (beat_row),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_frame         (beat_frame),
    .beat_store         (beat_store),
    .beat_limit         (beat_limit),
    .beat_inject_mask   (beat_inject_mask),
    .beat_inject_passes (beat_inject_passes),
    .beat_ready         (beat_ready),
    .buffer_free        (buffer_free)
  );

  cl_distrib u_distrib (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_row           (beat_row),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_frame         (beat_frame),
    .beat_store         (beat_store),
    .beat_limit         (beat_limit),
    .beat_inject_mask   (beat_inject_mask),
    .beat_inject_passes (beat_inject_passes),
    .beat_ready         (beat_ready),
    .buffer_free        (buffer_free),
    .fill_valid         (fill_valid),
    .fill_buffer        (fill_buffer),
    .fill_row           (fill_row),
    .fill_first         (fill_first),
    .fill_last          (fill_last),
    .fill_frame         (fill_frame),
    .fill_store         (fill_store),
    .fill_limit         (fill_limit),
    .fill_inject_mask   (fill_inject_mask),
    .fill_inject_passes (fill_inject_passes),
    .fill_data_north    (fill_data_north),
    .fill_data_south    (fill_data_south)
  );

  // Page buffers and verdicts of each engine
  for (genvar e = 0; e < 4; e++) begin : g_pagebuf
    cl_pagebuf u_pagebuf (
      .clk                (clk_core),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .fill_valid         (fill_valid[e]),
      .fill_buffer        (fill_buffer),
      .fill_row           (fill_row),
      .fill_first         (fill_first),
      .fill_last          (fill_last),
      .fill_frame         (fill_frame),
      .fill_store         (fill_store),
      .fill_limit         (fill_limit),
      .fill_inject_mask   (fill_inject_mask),
      .fill_inject_passes (fill_inject_passes),
      .fill_data          ((e < 2) ? fill_data_north : fill_data_south),
      .buffer_free        (buffer_free[2 * e +: 2]),
      .buffer_busy        (buffer_busy[2 * e +: 2]),
      .buffer_full        (buffer_full[2 * e +: 2]),
      .buffer_store       (buffer_store[2 * e +: 2]),
      .buffer_frame       (buffer_frame[2 * e +: 2]),
      .buffer_retry       (buffer_retry[2 * e +: 2]),
      .buffer_limit       (buffer_limit[24 * e +: 24]),
      .cmp_data           (cmp_data[32 * e +: 32]),
      .cmp_valid          (cmp_valid[e]),
      .cmp_last           (cmp_last[e]),
      .cmp_ready          (cmp_ready[e]),
      .ref_data           (ref_data[64 * e +: 64]),
      .ref_valid          (ref_valid[e]),
      .ref_last           (ref_last[e]),
      .ref_ready          (ref_ready[e]),
      .ctl_start          (ctl_start[e]),
      .ctl_inject         (ctl_inject[2 * e +: 2]),
      .ctl_flush          (ctl_flush[e]),
      .pass_start         (pass_start[e]),
      .pass_tag           (pass_tag[2 * e +: 2]),
      .pass_capacity      (pass_capacity[9 * e +: 9]),
      .live_tags          (live_tags[4 * e +: 4]),
      .head_valid         (head_valid[e]),
      .head_buffer        (head_buffer[e]),
      .head_tag           (head_tag[2 * e +: 2]),
      .pass_pop           (pass_pop[e]),
      .flush              (flush[e]),
      .flush_buffer       (flush_buffer[e]),
      .flush_repend       (flush_repend[2 * e +: 2]),
      .hold               (hold[e]),
      .release_buffer     (verdict_release[2 * e +: 2] | raw_release[2 * e +: 2]),
      .raw_request        (raw_request[e]),
      .raw_buffer         (raw_buffer),
      .raw_row            (raw_row),
      .raw_grant          (raw_grant[e]),
      .read_data          (buffer_data[256 * e +: 256])
    );
  end

  for (genvar e = 0; e < 4; e++) begin : g_verdict
    cl_verdict u_verdict (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .vd_valid       (vd_valid[e]),
      .vd_match       (vd_match[e]),
      .vd_expand      (vd_expand[e]),
      .vd_length      (vd_length[13 * e +: 13]),
      .vd_pass        (vd_pass[2 * e +: 2]),
      .vd_flushed     (vd_flushed[e]),
      .head_valid     (head_valid[e]),
      .head_buffer    (head_buffer[e]),
      .head_tag       (head_tag[2 * e +: 2]),
      .buffer_busy    (buffer_busy[2 * e +: 2]),
      .buffer_full    (buffer_full[2 * e +: 2]),
      .buffer_store   (buffer_store[2 * e +: 2]),
      .buffer_frame   (buffer_frame[2 * e +: 2]),
      .buffer_retry   (buffer_retry[2 * e +: 2]),
      .buffer_limit   (buffer_limit[24 * e +: 24]),
      .pass_pop       (pass_pop[e]),
      .flush          (flush[e]),
      .flush_buffer   (flush_buffer[e]),
      .flush_repend   (flush_repend[2 * e +: 2]),
      .hold           (hold[e]),
      .release_buffer (verdict_release[2 * e +: 2]),
      .tag_words      (tag_words[36 * e +: 36]),
      .commit         (commit[e]),
      .commit_tag     (commit_tag[2 * e +: 2]),
      .rollback       (rollback[e]),
      .skip_valid     (skip_valid[e]),
      .skip_count     (skip_count[9 * e +: 9]),
      .page_valid     (page_valid[e]),
      .page_form      (page_form[2 * e +: 2]),
      .page_frame     (page_frame[e]),
      .page_words     (page_words[9 * e +: 9]),
      .page_tail      (page_tail[4 * e +: 4]),
      .page_buffer    (page_buffer[e]),
      .page_pop       (page_pop[e]),
      .mismatch_event (mismatch_events[e]),
      .expand_event   (expand_events[e]),
      .low_saving_event (low_saving_events[e])
    );
  end

  cl_stage u_stage (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pk_data      (pk_data),
    .pk_valid     (pk_valid),
    .pk_last      (pk_last),
    .pk_bytes     (pk_bytes),
    .pk_pass      (pk_pass),
    .pk_credit    (pk_credit),
    .live_tags    (live_tags),
    .pass_start   (pass_start),
    .pass_tag     (pass_tag),
    .pass_capacity (pass_capacity),
    .commit       (commit),
    .commit_tag   (commit_tag),
    .rollback     (rollback),
    .skip_valid   (skip_valid),
    .skip_count   (skip_count),
    .tag_words    (tag_words),
    .ring_request (ring_request),
    .ring_engine  (ring_engine),
    .ring_grant   (ring_grant),
    .ring_macro   (ring_macro),
    .read_data    (stage_data)
  );

  cl_emit u_emit (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .page_valid      (page_valid),
    .page_form       (page_form),
    .page_frame      (page_frame),
    .page_words      (page_words),
    .page_tail       (page_tail),
    .page_buffer     (page_buffer),
    .page_pop        (page_pop),
    .ring_request    (ring_request),
    .ring_engine     (ring_engine),
    .ring_grant      (ring_grant),
    .ring_macro      (ring_macro),
    .stage_data      (stage_data),
    .raw_request     (raw_request),
    .raw_buffer      (raw_buffer),
    .raw_row         (raw_row),
    .raw_grant       (raw_grant),
    .raw_release     (raw_release),
    .buffer_data     (buffer_data),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .page_done       (page_done),
    .page_done_form  (page_done_form),
    .page_done_frame (page_done_frame)
  );

  cl_csr u_csr (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (core_request),
    .request_write     (core_write),
    .request_address   (core_address),
    .request_wdata     (core_wdata),
    .acknowledge       (core_acknowledge),
    .response_rdata    (core_rdata),
    .core_in_reset     (core_in_reset),
    .store_all         (store_all),
    .compressed_limit  (compressed_limit),
    .inject_engine     (inject_engine),
    .inject_passes     (inject_passes),
    .inject_mask       (inject_mask),
    .inject_take       (inject_take),
    .page_done         (page_done),
    .page_done_form    (page_done_form),
    .page_done_frame   (page_done_frame),
    .mismatch_events   (mismatch_events),
    .expand_events     (expand_events),
    .low_saving_events (low_saving_events),
    .input_stall       (input_stall),
    .ev_lookup_drop    (ev_lookup_drop),
    .ev_candidate_drop (ev_candidate_drop)
  );

  cl_regport u_regport (
    .clk              (clk_reg),
    .rst_n            (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_in_reset    (core_in_reset),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_wdata       (core_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata)
  );

  // Engines; each takes four of the scan chains
  cmp_engine u_engine0 (
    .clk_core          (clk_core),
    .rst_n             (engine_rst_n),
    .cmp_data          (cmp_data[31:0]),
    .cmp_valid         (cmp_valid[0]),
    .cmp_last          (cmp_last[0]),
    .cmp_ready         (cmp_ready[0]),
    .ref_data          (ref_data[63:0]),
    .ref_valid         (ref_valid[0]),
    .ref_last          (ref_last[0]),
    .ref_ready         (ref_ready[0]),
    .pk_data           (pk_data[127:0]),
    .pk_valid          (pk_valid[0]),
    .pk_last           (pk_last[0]),
    .pk_bytes          (pk_bytes[4:0]),
    .pk_pass           (pk_pass[1:0]),
    .pk_credit         (pk_credit[0]),
    .vd_valid          (vd_valid[0]),
    .vd_match          (vd_match[0]),
    .vd_expand         (vd_expand[0]),
    .vd_length         (vd_length[12:0]),
    .vd_pass           (vd_pass[1:0]),
    .vd_flushed        (vd_flushed[0]),
    .ctl_start         (ctl_start[0]),
    .ctl_inject        (ctl_inject[1:0]),
    .ctl_flush         (ctl_flush[0]),
    .ev_lookup_drop    (ev_lookup_drop[1:0]),
    .ev_candidate_drop (ev_candidate_drop[4:0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  cmp_engine u_engine1 (
    .clk_core          (clk_core),
    .rst_n             (engine_rst_n),
    .cmp_data          (cmp_data[63:32]),
    .cmp_valid         (cmp_valid[1]),
    .cmp_last          (cmp_last[1]),
    .cmp_ready         (cmp_ready[1]),
    .ref_data          (ref_data[127:64]),
    .ref_valid         (ref_valid[1]),
    .ref_last          (ref_last[1]),
    .ref_ready         (ref_ready[1]),
    .pk_data           (pk_data[255:128]),
    .pk_valid          (pk_valid[1]),
    .pk_last           (pk_last[1]),
    .pk_bytes          (pk_bytes[9:5]),
    .pk_pass           (pk_pass[3:2]),
    .pk_credit         (pk_credit[1]),
    .vd_valid          (vd_valid[1]),
    .vd_match          (vd_match[1]),
    .vd_expand         (vd_expand[1]),
    .vd_length         (vd_length[25:13]),
    .vd_pass           (vd_pass[3:2]),
    .vd_flushed        (vd_flushed[1]),
    .ctl_start         (ctl_start[1]),
    .ctl_inject        (ctl_inject[3:2]),
    .ctl_flush         (ctl_flush[1]),
    .ev_lookup_drop    (ev_lookup_drop[3:2]),
    .ev_candidate_drop (ev_candidate_drop[9:5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  cmp_engine u_engine2 (
    .clk_core          (clk_core),
    .rst_n             (engine_rst_n),
    .cmp_data          (cmp_data[95:64]),
    .cmp_valid         (cmp_valid[2]),
    .cmp_last          (cmp_last[2]),
    .cmp_ready         (cmp_ready[2]),
    .ref_data          (ref_data[191:128]),
    .ref_valid         (ref_valid[2]),
    .ref_last          (ref_last[2]),
    .ref_ready         (ref_ready[2]),
    .pk_data           (pk_data[383:256]),
    .pk_valid          (pk_valid[2]),
    .pk_last           (pk_last[2]),
    .pk_bytes          (pk_bytes[14:10]),
    .pk_pass           (pk_pass[5:4]),
    .pk_credit         (pk_credit[2]),
    .vd_valid          (vd_valid[2]),
    .vd_match          (vd_match[2]),
    .vd_expand         (vd_expand[2]),
    .vd_length         (vd_length[38:26]),
    .vd_pass           (vd_pass[5:4]),
    .vd_flushed        (vd_flushed[2]),
    .ctl_start         (ctl_start[2]),
    .ctl_inject        (ctl_inject[5:4]),
    .ctl_flush         (ctl_flush[2]),
    .ev_lookup_drop    (ev_lookup_drop[5:4]),
    .ev_candidate_drop (ev_candidate_drop[14:10]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  cmp_engine u_engine3 (
    .clk_core          (clk_core),
    .rst_n             (engine_rst_n),
    .cmp_data          (cmp_data[127:96]),
    .cmp_valid         (cmp_valid[3]),
    .cmp_last          (cmp_last[3]),
    .cmp_ready         (cmp_ready[3]),
    .ref_data          (ref_data[255:192]),
    .ref_valid         (ref_valid[3]),
    .ref_last          (ref_last[3]),
    .ref_ready         (ref_ready[3]),
    .pk_data           (pk_data[511:384]),
    .pk_valid          (pk_valid[3]),
    .pk_last           (pk_last[3]),
    .pk_bytes          (pk_bytes[19:15]),
    .pk_pass           (pk_pass[7:6]),
    .pk_credit         (pk_credit[3]),
    .vd_valid          (vd_valid[3]),
    .vd_match          (vd_match[3]),
    .vd_expand         (vd_expand[3]),
    .vd_length         (vd_length[51:39]),
    .vd_pass           (vd_pass[7:6]),
    .vd_flushed        (vd_flushed[3]),
    .ctl_start         (ctl_start[3]),
    .ctl_inject        (ctl_inject[7:6]),
    .ctl_flush         (ctl_flush[3]),
    .ev_lookup_drop    (ev_lookup_drop[7:6]),
    .ev_candidate_drop (ev_candidate_drop[19:15]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // The cluster's own chains are stitched after placement
  assign scan_out[19:16] = 4'd0;

endmodule
