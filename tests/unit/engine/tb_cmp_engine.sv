// Engine unit bench

module tb_cmp_engine #(
  parameter int CANDIDATES = 2
);

  localparam int MAX_PAGES = 16;
  localparam int MAX_WORDS = MAX_PAGES * 256;
  localparam int MAX_PASSES = MAX_PAGES + 1;

  logic clk = 1'b0;
  logic rst_n;

  logic [31:0]  cmp_data;
  logic         cmp_valid;
  logic         cmp_last;
  logic         cmp_ready;
  logic [63:0]  ref_data;
  logic         ref_valid;
  logic         ref_last;
  logic         ref_ready;
  logic [127:0] pk_data;
  logic         pk_valid;
  logic         pk_last;
  logic [4:0]   pk_bytes;
  logic [1:0]   pk_pass;
  logic         pk_credit;
  logic         vd_valid;
  logic         vd_match;
  logic         vd_expand;
  logic [12:0]  vd_length;
  logic [1:0]   vd_pass;
  logic         vd_flushed;
  logic         ctl_start;
  logic         ctl_flush;
  logic [1:0]   ctl_inject;
  logic [1:0]   ev_lookup_drop;
  logic [4:0]   ev_candidate_drop;
  logic [3:0]   scan_out;

  cmp_engine #(
    .CANDIDATES (CANDIDATES)
  ) dut (
    .clk_core          (clk),
    .rst_n             (rst_n),
    .cmp_data          (cmp_data),
    .cmp_valid         (cmp_valid),
    .cmp_last          (cmp_last),
    .cmp_ready         (cmp_ready),
    .ref_data          (ref_data),
    .ref_valid         (ref_valid),
    .ref_last          (ref_last),
    .ref_ready         (ref_ready),
    .pk_data           (pk_data),
    .pk_valid          (pk_valid),
    .pk_last           (pk_last),
    .pk_bytes          (pk_bytes),
    .pk_pass           (pk_pass),
    .pk_credit         (pk_credit),
    .vd_valid          (vd_valid),
    .vd_match          (vd_match),
    .vd_expand         (vd_expand),
    .vd_length         (vd_length),
    .vd_pass           (vd_pass),
    .vd_flushed        (vd_flushed),
    .ctl_start         (ctl_start),
    .ctl_flush         (ctl_flush),
    .ctl_inject        (ctl_inject),
    .ev_lookup_drop    (ev_lookup_drop),
    .ev_candidate_drop (ev_candidate_drop),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  always #1 clk = ~clk;

  // Vectors
  logic [31:0]  page_word [MAX_PAGES * 1024];
  logic [135:0] word_line [MAX_WORDS];
  logic [31:0]  pass_line [MAX_PAGES];
  logic [31:0]  totals [4];
  int           first_word [MAX_PAGES];

  // Settings
  string vectors;
  int    gap;
  int    ref_gap;
  int    ref_lag;
  int    ref_start;
  int    ref_lazy;
  int    credit_rate;
  int    page_gap;
  int    flush_page;
  int    inject_page;
  int    corrupt;
  int    pace;
  int    seed;
  int    pages;

  // Passes in the order they are started: the page, its tag and injection
  int          pass_page [MAX_PASSES];
  int          ref_owed [MAX_PASSES][512];
  int          ref_from [MAX_PASSES];
  logic [1:0]  pass_tag [MAX_PASSES];
  logic [1:0]  pass_mask [MAX_PASSES];
  logic        pass_flushed [MAX_PASSES];
  int          passes;

  // Stream state
  logic  ready_copy;
  logic  ref_ready_copy;
  int    send_pass;
  int    send_word;
  int    send_wait;
  logic  sending;
  int    ref_pass;
  int    ref_word;
  logic  flushing;
  logic  flush_done;
  logic [1:0] tag_count;
  int    owed;
  int    stream_cycle;
  logic  ref_due;

  // Checking state
  int    check_pass;
  int    check_word;
  int    verdict_pass;
  int    words_seen;
  int    words_ignored;
  int    errors;
  int    lookup_total;
  int    candidate_total;
  int    cycle;
  int    first_cycle;
  int    done_cycle;
  int    room_waits;

  function automatic logic [1:0] mask_of(int page);
    return (page == inject_page) ? 2'b01 : 2'b00;
  endfunction

  // Read the vectors and settings
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "tb_cmp_engine: +vectors=DIR is required");
    end
    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    if (!$value$plusargs("ref_gap=%d", ref_gap)) ref_gap = gap;
    if (!$value$plusargs("ref_lag=%d", ref_lag)) ref_lag = -1;
    if (!$value$plusargs("ref_start=%d", ref_start)) ref_start = 0;
    if (!$value$plusargs("ref_lazy=%d", ref_lazy)) ref_lazy = 0;
    if (!$value$plusargs("credit=%d", credit_rate)) credit_rate = 1000;
    if (!$value$plusargs("page_gap=%d", page_gap)) page_gap = 0;
    if (!$value$plusargs("flush=%d", flush_page)) flush_page = -1;
    if (!$value$plusargs("inject=%d", inject_page)) inject_page = -1;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    if (!$value$plusargs("pace=%d", pace)) pace = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({vectors, "/totals.hex"}, totals);
    pages = int'(totals[0]);
    if (pages < 1 || pages > MAX_PAGES) begin
      $fatal(1, "tb_cmp_engine: %0d pages in %s", pages, vectors);
    end
    $readmemh({vectors, "/pages.hex"}, page_word, 0, pages * 1024 - 1);
    $readmemh({vectors, "/passes.hex"}, pass_line, 0, pages - 1);
    $readmemh({vectors, "/words.hex"}, word_line, 0, int'(totals[1]) - 1);
    first_word[0] = 0;
    for (int page = 1; page < pages; page++) begin
      first_word[page] = first_word[page - 1] + int'(pass_line[page - 1][21:13]);
    end
    if (corrupt != 0) begin
      word_line[first_word[pages - 1]][8] = ~word_line[first_word[pages - 1]][8];
    end
    $display("tb_cmp_engine: %0d pages, %0d words, CANDIDATES %0d, gap %0d, reference gap %0d, credit %0d, flush page %0d, inject page %0d",
             pages, totals[1], CANDIDATES, gap, ref_gap, credit_rate, flush_page, inject_page);
    if (ref_lag >= 0) begin
      $display("tb_cmp_engine: reference words owed %0d cycles after their compress word, start up to %0d cycles late%s",
               ref_lag, ref_start, (ref_lazy != 0) ? ", each word held back until it is owed" : "");
    end
  end

  // Reset
  initial begin
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Drive both streams as the cluster does: behind a registered copy of ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= 1'b0;
      ref_ready_copy <= 1'b0;
      cmp_valid <= 1'b0;
      cmp_last <= 1'b0;
      ref_valid <= 1'b0;
      ref_last <= 1'b0;
      ctl_start <= 1'b0;
      ctl_flush <= 1'b0;
      ctl_inject <= 2'd0;
      pk_credit <= 1'b0;
      send_pass <= 0;
      send_word <= 0;
      send_wait <= 0;
      sending <= 1'b0;
      ref_pass <= 0;
      ref_word <= 0;
      passes <= 0;
      flushing <= 1'b0;
      flush_done <= 1'b0;
      tag_count <= 2'd0;
      owed <= 0;
      stream_cycle <= 0;
    end else begin
      stream_cycle <= stream_cycle + 1;
      ready_copy <= cmp_ready;
      ref_ready_copy <= ref_ready;
      ctl_start <= 1'b0;
      ctl_flush <= 1'b0;
      cmp_valid <= 1'b0;
      cmp_last <= 1'b0;
      ref_valid <= 1'b0;
      ref_last <= 1'b0;

      // Start the next pass, or the flushed page again
      if (!sending && !flushing && send_pass < pages + (flush_page >= 0 ? 1 : 0)) begin
        if (send_wait > 0) begin
          send_wait <= send_wait - 1;
        end else begin
          pass_page[passes] <= (flush_page >= 0 && send_pass > flush_page) ? send_pass - 1 : send_pass;
          pass_tag[passes] <= tag_count + 2'd1;
          pass_mask[passes] <= mask_of((flush_page >= 0 && send_pass > flush_page) ? send_pass - 1 : send_pass);
          pass_flushed[passes] <= 1'b0;
          passes <= passes + 1;
          tag_count <= tag_count + 2'd1;
          ref_from[passes] <= stream_cycle + 1 + ((ref_start > 0) ? int'($urandom % (ref_start + 1)) : 0);
          ctl_start <= 1'b1;
          ctl_inject <= mask_of((flush_page >= 0 && send_pass > flush_page) ? send_pass - 1 : send_pass);
          sending <= 1'b1;
          send_word <= 0;
        end
      end

      // Compress stream
      if (sending && ready_copy && ($urandom % 1000) >= gap) begin
        cmp_valid <= 1'b1;
        cmp_data <= page_word[pass_page[passes - 1] * 1024 + send_word];
        cmp_last <= send_word == 1023;
        if (send_word % 2 == 1) begin
          ref_owed[passes - 1][send_word / 2] <= stream_cycle + 1 + ref_lag;
        end
        send_word <= send_word + 1;
        if (send_word == 1023) begin
          sending <= 1'b0;
          send_pass <= send_pass + 1;
          send_wait <= (page_gap > 0) ? int'($urandom % page_gap) : 0;
        end
      end

      // Reference stream, never ahead of its pass's start, and never idle while a word is owed
      if (ref_pass < passes && ref_ready_copy && !flushing
          && (ref_due || (ref_lazy == 0 && stream_cycle + 1 >= ref_from[ref_pass] && ($urandom % 1000) >= ref_gap))) begin
        ref_valid <= 1'b1;
        ref_data <= {page_word[pass_page[ref_pass] * 1024 + 2 * ref_word + 1],
                     page_word[pass_page[ref_pass] * 1024 + 2 * ref_word]};
        ref_last <= ref_word == 511;
        if (ref_word == 511) begin
          ref_word <= 0;
          ref_pass <= ref_pass + 1;
        end else begin
          ref_word <= ref_word + 1;
        end
      end

      // Flush halfway through the flushed page's first pass, stopping both streams
      if (!flush_done && sending && passes == flush_page + 1 && send_word >= 512 && verdict_pass == passes - 1) begin
        ctl_flush <= 1'b1;
        cmp_valid <= 1'b0;
        ref_valid <= 1'b0;
        flushing <= 1'b1;
        flush_done <= 1'b1;
        sending <= 1'b0;
        send_pass <= send_pass + 1;
        pass_flushed[passes - 1] <= 1'b1;
        ref_pass <= passes;
        ref_word <= 0;
      end
      if (flushing && vd_flushed) begin
        flushing <= 1'b0;
      end

      // Return credits at the chosen rate
      if (owed + (pk_valid ? 1 : 0) > 0 && ($urandom % 1000) < credit_rate) begin
        pk_credit <= 1'b1;
        owed <= owed + (pk_valid ? 1 : 0) - 1;
      end else begin
        pk_credit <= 1'b0;
        owed <= owed + (pk_valid ? 1 : 0);
      end
    end
  end

  // Owe a reference word ref_lag cycles after the compress word with its last byte
  always_comb begin
    ref_due = 1'b0;
    if (ref_lag >= 0 && ref_pass < passes && (ref_pass < passes - 1 || 2 * ref_word + 1 < send_word)) begin
      ref_due = ref_owed[ref_pass][ref_word] <= stream_cycle + 1;
    end
  end

  // Check the packed words, verdicts and event counts
  initial begin
    errors = 0;
    check_pass = 0;
    check_word = 0;
    verdict_pass = 0;
    words_seen = 0;
    words_ignored = 0;
    lookup_total = 0;
    candidate_total = 0;
    cycle = 0;
    first_cycle = -1;
    done_cycle = 0;
    room_waits = 0;
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      cycle++;
      if (first_cycle < 0 && cmp_valid) begin
        first_cycle = cycle;
      end

      if ($isunknown({cmp_ready, ref_ready, pk_valid, vd_valid, vd_flushed, ev_lookup_drop, ev_candidate_drop})) begin
        $error("tb_cmp_engine: unknown control output at cycle %0d", cycle);
        errors++;
      end

      lookup_total += int'(ev_lookup_drop);
      if (dut.u_decomp.x_valid && !dut.u_decomp.x_go && !dut.flush) begin
        room_waits++;
      end
      candidate_total += int'(ev_candidate_drop);

      if (pk_valid) begin
        check_word_now();
      end
      if (vd_valid) begin
        check_verdict_now();
      end

      if (passes > 0 && verdict_pass == passes && !sending && send_pass == pages + (flush_page >= 0 ? 1 : 0)) begin
        done_cycle = cycle;
        finish_run();
      end
      if (cycle > 400000) begin
        $error("tb_cmp_engine: timeout with %0d of %0d verdicts", verdict_pass, passes);
        errors++;
        finish_run();
      end
    end
  end

  task automatic check_word_now();
    int page;
    logic [135:0] expected;
    logic [127:0] mask;
    while (check_pass < passes && pass_flushed[check_pass]) begin
      words_seen -= check_word;
      check_pass++;
      check_word = 0;
    end
    for (int flushed = 0; flushed < passes; flushed++) begin
      if (pass_flushed[flushed] && pk_pass == pass_tag[flushed] && !(check_pass < passes && pass_tag[check_pass] == pk_pass)) begin
        words_ignored++;
        return;
      end
    end
    if (check_pass >= passes) begin
      $error("tb_cmp_engine: word of pass %0d after every expected word", pk_pass);
      errors++;
      return;
    end
    page = pass_page[check_pass];
    expected = word_line[first_word[page] + check_word];
    mask = '0;
    for (int index = 0; index < 16; index++) begin
      if (index < int'(expected[132:128])) begin
        mask[8*index +: 8] = 8'hff;
      end
    end
    if (pk_pass != pass_tag[check_pass] || pk_bytes != expected[132:128] || pk_last != expected[133]
        || (pk_data & mask) != (expected[127:0] & mask)) begin
      $error("tb_cmp_engine: page %0d word %0d: pass %0d last %0d bytes %0d data %h, expected pass %0d last %0d bytes %0d data %h",
             page, check_word, pk_pass, pk_last, pk_bytes, pk_data & mask,
             pass_tag[check_pass], expected[133], expected[132:128], expected[127:0] & mask);
      errors++;
    end
    words_seen++;
    check_word++;
    if (check_word == int'(pass_line[page][21:13])) begin
      check_pass++;
      check_word = 0;
    end
  endtask

  task automatic check_verdict_now();
    int page;
    logic expand;
    while (verdict_pass < passes && pass_flushed[verdict_pass]) begin
      verdict_pass++;
    end
    if (verdict_pass >= passes) begin
      $error("tb_cmp_engine: verdict of pass %0d that was not started", vd_pass);
      errors++;
      return;
    end
    page = pass_page[verdict_pass];
    expand = pass_line[page][22];
    if (vd_pass != pass_tag[verdict_pass] || vd_expand != expand || vd_length != pass_line[page][12:0]
        || vd_match != (!expand && pass_mask[verdict_pass] == 2'b00)) begin
      $error("tb_cmp_engine: page %0d verdict: pass %0d match %0d expand %0d length %0d, expected pass %0d match %0d expand %0d length %0d",
             page, vd_pass, vd_match, vd_expand, vd_length, pass_tag[verdict_pass],
             !expand && pass_mask[verdict_pass] == 2'b00, expand, pass_line[page][12:0]);
      errors++;
    end
    if (check_pass <= verdict_pass) begin
      $error("tb_cmp_engine: page %0d verdict before its last word", page);
      errors++;
    end
    $display("tb_cmp_engine: page %0d pass %0d verdict at cycle %0d", page, vd_pass, cycle);
    verdict_pass++;
  endtask

  task automatic finish_run();
    if (flush_page < 0) begin
      if (lookup_total != int'(totals[2]) || candidate_total != int'(totals[3])) begin
        $error("tb_cmp_engine: %0d lookups and %0d candidates dropped, expected %0d and %0d",
               lookup_total, candidate_total, totals[2], totals[3]);
        errors++;
      end
    end else if (lookup_total < int'(totals[2]) || candidate_total < int'(totals[3])) begin
      $error("tb_cmp_engine: %0d lookups and %0d candidates dropped, expected at least %0d and %0d",
             lookup_total, candidate_total, totals[2], totals[3]);
      errors++;
    end
    if (words_seen != int'(totals[1])) begin
      $error("tb_cmp_engine: %0d words checked, expected %0d", words_seen, totals[1]);
      errors++;
    end
    // The word queue covers every reference stream that keeps the lag rule
    if (room_waits != 0) begin
      $error("tb_cmp_engine: the rebuild waited %0d cycles for room in the word queue", room_waits);
      errors++;
    end
    if (pace != 0 && done_cycle - first_cycle > pages * 1024 + 120) begin
      $error("tb_cmp_engine: %0d cycles for %0d pages, more than one group a cycle allows",
             done_cycle - first_cycle, pages);
      errors++;
    end
    $display("tb_cmp_engine: %0d words checked, %0d of flushed passes ignored, %0d lookups and %0d candidates dropped, %0d cycles",
             words_seen, words_ignored, lookup_total, candidate_total, done_cycle - first_cycle);
    $display("tb_cmp_engine: at most %0d entries in the word queue, %0d cycles in which the rebuild waited for room, token bound %0d cycles at most",
             dut.u_decomp.words_max, room_waits, dut.u_decomp.bound_max);
    $display("%0d passed, %0d failed", words_seen + verdict_pass - errors, errors);
    if (errors != 0) begin
      $fatal(1, "tb_cmp_engine: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
