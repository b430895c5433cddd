// Staging ring unit testbench
`timescale 1ns/1ps

module tb_cl_stage;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic         rst_n;
  logic [511:0] pk_data;
  logic [3:0]   pk_valid;
  logic [3:0]   pk_last;
  logic [19:0]  pk_bytes;
  logic [7:0]   pk_pass;
  logic [3:0]   pk_credit;
  logic [15:0]  live_tags;
  logic [3:0]   pass_start;
  logic [7:0]   pass_tag;
  logic [35:0]  pass_capacity;
  logic [3:0]   commit;
  logic [7:0]   commit_tag;
  logic [3:0]   rollback;
  logic [3:0]   skip_valid;
  logic [35:0]  skip_count;
  logic [143:0] tag_words;
  logic         ring_request;
  logic [1:0]   ring_engine;
  logic         ring_grant;
  logic [1:0]   ring_macro;
  logic [511:0] read_data;

  cl_stage dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pk_data       (pk_data),
    .pk_valid      (pk_valid),
    .pk_last       (pk_last),
    .pk_bytes      (pk_bytes),
    .pk_pass       (pk_pass),
    .pk_credit     (pk_credit),
    .live_tags     (live_tags),
    .pass_start    (pass_start),
    .pass_tag      (pass_tag),
    .pass_capacity (pass_capacity),
    .commit        (commit),
    .commit_tag    (commit_tag),
    .rollback      (rollback),
    .skip_valid    (skip_valid),
    .skip_count    (skip_count),
    .tag_words     (tag_words),
    .ring_request  (ring_request),
    .ring_engine   (ring_engine),
    .ring_grant    (ring_grant),
    .ring_macro    (ring_macro),
    .read_data     (read_data)
  );

  typedef enum {OUTCOME_RING, OUTCOME_STORED, OUTCOME_MISMATCH} outcome_t;

  // One pass of one engine, from its start to its verdict
  class Pass;
    int       serial;
    int       engine;
    int       tag;
    int       capacity;
    int       words;
    outcome_t outcome;
    outcome_t retry_outcome;
    bit       retry;
    bit       hold;
    int       rate;
    int       gap;
    int       verdict_delay;
    longint   first_word;
    longint   done;
    int       sent;
    int       written;
    int       dropped;
    int       processed;
    int       ring_start;
  endclass

  // A committed page in ring order
  class Page;
    int  start;
    int  words;
    bit  stored;
    int  read;
  endclass

  typedef struct {
    longint       due;
    int           engine;
    int           pointer;
    int           macro;
    logic [127:0] data;
  } read_t;

  longint now;

  // Results, by check
  int passed;
  int failed;
  int failures [string];

  function automatic void fail(string name, string detail);
    failed++;
    if (failures.exists(name)) begin
      failures[name]++;
    end else begin
      failures[name] = 1;
    end
    if (failed <= 30) begin
      $error("tb_cl_stage: %s: %s (cycle %0d)", name, detail, now);
    end
  endfunction

  function automatic void report();
    foreach (failures[name]) begin
      $display("tb_cl_stage: %s check failed %0d times", name, failures[name]);
    end
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  // Engine side: passes to run, live passes, passes abandoned by a flush
  Pass plan      [4][$];
  Pass live      [4][$];
  Pass abandoned [4][$];
  Pass tag_pass  [4][4];
  Page pages     [4][$];

  int     credits     [4];
  int     tag_count   [4];
  bit     waiting     [4];
  longint flush_cycle [4];
  longint flush_stop  [4];
  longint rollback_at [4];
  longint next_start  [4];
  bit     live_bits   [4][4];
  int     serial_next;

  // Ring model, with pointers that count words since the reset
  logic [127:0] ring_data [4][256];
  int     write_pointer     [4];
  int     committed_pointer [4];
  int     free_pointer      [4];

  // Credit return model
  int     owed       [4];
  int     bulk       [4];
  bit     credit_due [4];

  // Word spacing of each engine, in thirds of a word over (L + 8) / 3 words in L cycles
  int     spacing    [4];

  // Writes waiting in each macro's queue, as the rings push them and the reads leave room
  int     queue_waiting [4];

  // What is on the pins in the current cycle
  bit           rst_next;
  Pass          send_pass  [4];
  logic [127:0] send_data  [4];
  bit           send_last  [4];
  logic [4:0]   send_bytes [4];
  Pass          stage_pass [4];
  logic [127:0] stage_data [4];
  Pass          start_pass [4];
  Pass          verdict_pass [4];
  Page          skip_page  [4];
  bit           rollback_now [4];
  bit           request_now;

  // Emitter
  Page    emit_page;
  int     emit_engine;
  read_t  reads_due [$];
  int     last_read_macro;
  longint last_read_cycle;

  // Controls
  bit random_plan;
  bit hold_emitter;
  bit hold_verdict [4];
  int read_percent;
  bit vary_reads;
  int skip_percent;
  int rate_low;
  int rate_high;

  // Counts since the last reset, by engine
  int sent_total    [4];
  int written_total [4];
  int dropped_total [4];
  int read_total    [4];
  int rolled_total  [4];
  int skipped_total [4];
  int credit_total  [4];

  // Counts of the whole run
  int words_sent;
  int words_written;
  int words_dropped;
  int words_read;
  int words_rolled;
  int words_skipped;
  int capped_passes;
  int rollbacks;
  int partial_rollbacks;
  int skips;
  int refused_reads;
  int pressed_reads;
  int switch_reads;
  int queue_peak;
  int paired_writes;
  int read_write_meets;
  int pass_count;
  int resets;

  function automatic Pass make_pass(int engine, int capacity, int words, outcome_t outcome, int rate);
    Pass p;
    p = new();
    p.serial        = serial_next;
    p.engine        = engine;
    p.capacity      = capacity;
    p.words         = words;
    p.outcome       = outcome;
    p.retry_outcome = ($urandom_range(99) < 70) ? OUTCOME_RING : OUTCOME_STORED;
    p.rate          = rate;
    p.gap           = $urandom_range(30, 1);
    p.verdict_delay = $urandom_range(60, 4);
    serial_next     = (serial_next + 1) % 4096;
    return p;
  endfunction

  // Run the same page again after a flush
  function automatic Pass rerun(Pass old, bit retry);
    Pass p;
    p = make_pass(old.engine, old.capacity, old.words, old.outcome, old.rate);
    p.retry         = old.retry || retry;
    p.retry_outcome = old.retry_outcome;
    if (retry) begin
      p.outcome = old.retry_outcome;
    end
    return p;
  endfunction

  function automatic Pass random_pass(int engine);
    int       capacity;
    int       words;
    int       kind;
    outcome_t outcome;
    kind = $urandom_range(99);
    if (kind < 45) begin
      capacity = 224;
    end else if (kind < 55) begin
      capacity = 256;
    end else if (kind < 65) begin
      capacity = 255;
    end else if (kind < 75) begin
      capacity = $urandom_range(20, 0);
    end else begin
      capacity = $urandom_range(256, 1);
    end
    kind = $urandom_range(99);
    if (kind < 25 && capacity < 256) begin
      words = $urandom_range(256, capacity + 1);
    end else if (kind < 55) begin
      words = $urandom_range(40, 1);
    end else begin
      words = $urandom_range(256, 1);
    end
    kind = $urandom_range(99);
    outcome = (kind < 65) ? OUTCOME_RING : (kind < 82) ? OUTCOME_STORED : OUTCOME_MISMATCH;
    return make_pass(engine, capacity, words, outcome, $urandom_range(rate_high, rate_low));
  endfunction

  function automatic logic [127:0] word_of(Pass p, int index);
    return {$urandom, $urandom, $urandom, 8'(p.engine), 12'(p.serial), 12'(index)};
  endfunction

  // A pass past its capacity is over the limit, which decides ahead of the check
  function automatic outcome_t verdict_of(Pass p);
    if (p.words > p.capacity) begin
      return OUTCOME_STORED;
    end
    return p.outcome;
  endfunction

  function automatic int macro_of(int engine, int pointer);
    return engine ^ (pointer & 1);
  endfunction

  // Model state after a reset
  function automatic void clear_model();
    for (int e = 0; e < 4; e++) begin
      plan[e].delete();
      live[e].delete();
      abandoned[e].delete();
      pages[e].delete();
      for (int t = 0; t < 4; t++) begin
        tag_pass[e][t]  = null;
        live_bits[e][t] = 1'b0;
      end
      credits[e]           = 256;
      tag_count[e]         = 0;
      waiting[e]           = 1'b0;
      flush_cycle[e]       = -1;
      flush_stop[e]        = -1;
      rollback_at[e]       = -1;
      next_start[e]        = 0;
      write_pointer[e]     = 0;
      committed_pointer[e] = 0;
      free_pointer[e]      = 0;
      owed[e]              = 0;
      bulk[e]              = 0;
      credit_due[e]        = 1'b0;
      spacing[e]           = 0;
      queue_waiting[e]     = 0;
      stage_pass[e]        = null;
      sent_total[e]        = 0;
      written_total[e]     = 0;
      dropped_total[e]     = 0;
      read_total[e]        = 0;
      rolled_total[e]      = 0;
      skipped_total[e]     = 0;
      credit_total[e]      = 0;
    end
    emit_page       = null;
    last_read_macro = -1;
    last_read_cycle = -1;
    reads_due.delete();
  endfunction

  // Close the cycle on the pins: check the outputs, then move the model
  function automatic void close_cycle();
    int  hit        [4];
    int  dead       [4];
    int  bulk_in    [4];
    int  pushes     [4];
    bit  clear_live [4][4];
    bit  set_live   [4][4];
    int  want;
    int  got;
    int  pointer;
    int  read_macro;
    bit  write;
    Pass p;
    Page page;

    for (int e = 0; e < 4; e++) begin
      hit[e]     = 0;
      dead[e]    = 0;
      bulk_in[e] = 0;
      pushes[e]  = 0;
      for (int t = 0; t < 4; t++) begin
        clear_live[e][t] = 1'b0;
        set_live[e][t]   = 1'b0;
      end
    end

    // Check credits and word counts
    for (int e = 0; e < 4; e++) begin
      if (pk_credit[e] !== credit_due[e]) begin
        fail("credit", $sformatf("engine %0d pk_credit is %b, expected %b with %0d credits owed", e, pk_credit[e],
                                 credit_due[e], owed[e]));
      end else begin
        passed++;
      end
      for (int t = 0; t < 4; t++) begin
        want = (tag_pass[e][t] == null) ? 0 : tag_pass[e][t].written;
        got  = tag_words[36 * e + 9 * t +: 9];
        if (got === want) begin
          passed++;
        end else if (tag_pass[e][t] != null && got > tag_pass[e][t].capacity) begin
          fail("capacity", $sformatf("engine %0d tag %0d holds %0d words, over the capacity of %0d", e, t, got,
                                     tag_pass[e][t].capacity));
        end else begin
          fail("tag words", $sformatf("engine %0d tag %0d holds %0d words, expected %0d", e, t, got, want));
        end
      end
    end

    // Check the read data due now
    while (reads_due.size() > 0 && reads_due[0].due == now) begin
      read_t r;
      r = reads_due.pop_front();
      if (read_data[128 * r.macro +: 128] === r.data) begin
        passed++;
      end else begin
        fail("data", $sformatf("engine %0d ring word %0d from macro %0d is %h, expected %h", r.engine, r.pointer,
                               r.macro, read_data[128 * r.macro +: 128], r.data));
      end
    end

    // Take the words registered at the stage
    for (int e = 0; e < 4; e++) begin
      p = stage_pass[e];
      if (p != null) begin
        p.processed++;
        if (live_bits[e][p.tag] && p.written < p.capacity) begin
          if (write_pointer[e] - free_pointer[e] >= 256) begin
            fail("credit", $sformatf("engine %0d writes with %0d words in its ring", e,
                                     write_pointer[e] - free_pointer[e]));
          end
          if (p.written == 0) begin
            p.ring_start = write_pointer[e];
          end
          ring_data[e][write_pointer[e] % 256] = stage_data[e];
          pushes[macro_of(e, write_pointer[e])]++;
          write_pointer[e]++;
          p.written++;
          written_total[e]++;
          words_written++;
        end else begin
          p.dropped++;
          dead[e] = 1;
          dropped_total[e]++;
          words_dropped++;
        end
        if (p.processed == p.words) begin
          p.done = now;
        end
      end
      stage_pass[e] = send_pass[e];
      stage_data[e] = send_data[e];
    end
    for (int m = 0; m < 4; m++) begin
      if (pushes[m] == 2) begin
        paired_writes++;
      end
    end

    // Follow the emitter's read, which must be granted in the cycle of its request
    read_macro = -1;
    if (ring_grant && !request_now) begin
      fail("read", "ring_grant without ring_request");
    end
    if (request_now && !ring_grant) begin
      refused_reads++;
      fail("grant", $sformatf("engine %0d ring word %0d in macro %0d is not granted", emit_engine,
                              free_pointer[emit_engine], macro_of(emit_engine, free_pointer[emit_engine])));
    end
    if (request_now && ring_grant) begin
      passed++;
      pointer = free_pointer[emit_engine];
      read_macro = macro_of(emit_engine, pointer);
      if (emit_page.read == 0 && last_read_macro == read_macro && last_read_cycle == now - 1) begin
        switch_reads++;
      end
      last_read_macro = read_macro;
      last_read_cycle = now;
      if (ring_macro !== 2'(macro_of(emit_engine, pointer))) begin
        fail("read", $sformatf("engine %0d ring word %0d is read from macro %0d", emit_engine, pointer, ring_macro));
      end else begin
        passed++;
      end
      if (pointer >= committed_pointer[emit_engine]) begin
        fail("bench", $sformatf("engine %0d reads ring word %0d past the committed %0d", emit_engine, pointer,
                                committed_pointer[emit_engine]));
      end
      if (pushes[macro_of(emit_engine, pointer)] > 0) begin
        read_write_meets++;
      end
      reads_due.push_back('{now + 2, emit_engine, pointer, macro_of(emit_engine, pointer),
                            ring_data[emit_engine][pointer % 256]});
      free_pointer[emit_engine]++;
      hit[emit_engine] = 1;
      read_total[emit_engine]++;
      words_read++;
      emit_page.read++;
      if (emit_page.read == emit_page.words) begin
        void'(pages[emit_engine].pop_front());
        emit_page = null;
      end
    end

    // Follow each macro's queue: a write leaves it only in a cycle without a read
    for (int m = 0; m < 4; m++) begin
      if (read_macro == m && queue_waiting[m] >= 2) begin
        pressed_reads++;
      end
      if (queue_waiting[m] + pushes[m] > queue_peak) begin
        queue_peak = queue_waiting[m] + pushes[m];
      end
      write = (queue_waiting[m] > 0) && (read_macro != m);
      queue_waiting[m] += pushes[m] - int'(write);
    end

    // Free the words of discarded pages
    for (int e = 0; e < 4; e++) begin
      page = skip_page[e];
      if (page != null) begin
        if (page.start != free_pointer[e]) begin
          fail("bench", $sformatf("engine %0d skips a page at %0d with the free pointer at %0d", e, page.start,
                                  free_pointer[e]));
        end
        void'(pages[e].pop_front());
        free_pointer[e] += page.words;
        bulk_in[e]      += page.words;
        skipped_total[e] += page.words;
        words_skipped   += page.words;
        skips++;
      end
    end

    // Open passes
    for (int e = 0; e < 4; e++) begin
      p = start_pass[e];
      if (p != null) begin
        p.first_word = now + p.gap;
        tag_pass[e][p.tag] = p;
        set_live[e][p.tag] = 1'b1;
        live[e].push_back(p);
        pass_count++;
      end
    end

    // Take verdicts
    for (int e = 0; e < 4; e++) begin
      p = verdict_pass[e];
      if (p != null) begin
        void'(live[e].pop_front());
        clear_live[e][p.tag] = 1'b1;
        if (verdict_of(p) != OUTCOME_MISMATCH) begin
          page = new();
          page.start  = committed_pointer[e];
          page.words  = p.written;
          page.stored = (verdict_of(p) == OUTCOME_STORED);
          committed_pointer[e] += p.written;
          pages[e].push_back(page);
          if (p.words > p.capacity) begin
            capped_passes++;
          end
        end else begin
          // Abandon every later pass and run them again behind the failed page
          Pass again [$];
          bit  partial;
          partial = 1'b0;
          again.push_back(rerun(p, 1'b1));
          for (int i = 0; i < live[e].size(); i++) begin
            abandoned[e].push_back(live[e][i]);
            again.push_back(rerun(live[e][i], 1'b0));
            if (live[e][i].written > 0 && live[e][i].sent < live[e][i].words) begin
              partial = 1'b1;
            end
          end
          live[e].delete();
          for (int i = again.size() - 1; i >= 0; i--) begin
            plan[e].push_front(again[i]);
          end
          waiting[e]     = 1'b1;
          flush_cycle[e] = now + 1;
          flush_stop[e]  = now + $urandom_range(3, 0);
          rollback_at[e] = now + 6 + $urandom_range(10, 0);
          rollbacks++;
          if (partial) begin
            partial_rollbacks++;
          end
        end
      end
    end

    // Move the write pointer back over abandoned passes
    for (int e = 0; e < 4; e++) begin
      if (rollback_now[e]) begin
        want = write_pointer[e] - committed_pointer[e];
        bulk_in[e]      += want;
        rolled_total[e] += want;
        words_rolled    += want;
        write_pointer[e] = committed_pointer[e];
        waiting[e]       = 1'b0;
        abandoned[e].delete();
      end
    end

    // Return credits one a cycle, those of a rollback or skip a cycle later. The engine
    // spends a credit in the cycle after its pulse, a cycle sooner than the packer, so
    // that the ring runs as full as the credits allow.
    for (int e = 0; e < 4; e++) begin
      bit pulse;
      pulse         = (owed[e] != 0);
      credit_due[e] = pulse;
      owed[e]       = owed[e] + bulk[e] + hit[e] + dead[e] - int'(pulse);
      bulk[e]       = bulk_in[e];
      if (pk_credit[e] === 1'b1) begin
        credits[e]++;
        credit_total[e]++;
        if (credits[e] > 256) begin
          fail("credit", $sformatf("engine %0d holds %0d credits", e, credits[e]));
        end
      end
    end

    // Update the live tags as the page buffer does
    for (int e = 0; e < 4; e++) begin
      for (int t = 0; t < 4; t++) begin
        if (flush_cycle[e] == now) begin
          live_bits[e][t] = 1'b0;
        end else if (set_live[e][t]) begin
          live_bits[e][t] = 1'b1;
        end else if (clear_live[e][t]) begin
          live_bits[e][t] = 1'b0;
        end
      end
    end
  endfunction

  // Choose the pins of the next cycle
  function automatic void plan_cycle();
    longint next;
    Pass    p;
    next = now + 1;
    request_now = 1'b0;
    for (int e = 0; e < 4; e++) begin
      send_pass[e]    = null;
      start_pass[e]   = null;
      verdict_pass[e] = null;
      skip_page[e]    = null;
      rollback_now[e] = 1'b0;
    end
    if (!rst_next) begin
      return;
    end

    for (int e = 0; e < 4; e++) begin
      if (random_plan && plan[e].size() < 2) begin
        plan[e].push_back(random_pass(e));
      end

      // Start a pass while fewer than two are live
      if (!waiting[e] && plan[e].size() > 0 && live[e].size() < 2 && next >= next_start[e]) begin
        p = plan[e].pop_front();
        tag_count[e] = (tag_count[e] + 1) % 4;
        p.tag = tag_count[e];
        start_pass[e] = p;
        next_start[e] = next + $urandom_range(40, 1);
      end

      // Give the oldest pass its verdict once its words are in
      if (!waiting[e] && !hold_verdict[e] && live[e].size() > 0) begin
        p = live[e][0];
        if (!p.hold && p.processed == p.words && next >= p.done + p.verdict_delay) begin
          verdict_pass[e] = p;
        end
      end

      if (waiting[e] && next == rollback_at[e]) begin
        rollback_now[e] = 1'b1;
      end

      // Free a discarded page once it is the oldest
      if (!hold_emitter) begin
        while (pages[e].size() > 0 && pages[e][0].stored && pages[e][0].words == 0) begin
          void'(pages[e].pop_front());
        end
        if (pages[e].size() > 0 && pages[e][0].stored && $urandom_range(99) < skip_percent) begin
          skip_page[e] = pages[e][0];
        end
      end

      // Send a word while a credit is left
      p = null;
      if (next <= flush_stop[e]) begin
        for (int i = 0; i < abandoned[e].size(); i++) begin
          if (p == null && abandoned[e][i].sent < abandoned[e][i].words) begin
            p = abandoned[e][i];
          end
        end
      end
      if (p == null) begin
        for (int i = 0; i < live[e].size(); i++) begin
          if (p == null && live[e][i].sent < live[e][i].words) begin
            p = live[e][i];
          end
        end
        if (p != null && next < p.first_word) begin
          p = null;
        end
      end
      if (p != null && credits[e] > 0 && spacing[e] <= 6 && $urandom_range(99) < p.rate) begin
        send_pass[e]  = p;
        send_data[e]  = word_of(p, p.sent);
        send_last[e]  = (p.sent == p.words - 1);
        send_bytes[e] = send_last[e] ? 5'($urandom_range(16, 1)) : 5'd16;
        p.sent++;
        credits[e]--;
        sent_total[e]++;
        words_sent++;
        spacing[e] += 3;
      end
      if (spacing[e] > 0) begin
        spacing[e]--;
      end
    end

    // Read the oldest page of the engines in turn
    if (!hold_emitter) begin
      for (int i = 1; i <= 4 && emit_page == null; i++) begin
        int e;
        e = (emit_engine + i) % 4;
        if (pages[e].size() > 0 && !pages[e][0].stored) begin
          emit_page   = pages[e][0];
          emit_engine = e;
          if (emit_page.start != free_pointer[e]) begin
            fail("bench", $sformatf("engine %0d page at %0d waits with the free pointer at %0d", e, emit_page.start,
                                    free_pointer[e]));
          end
        end
      end
      if (emit_page != null && $urandom_range(99) < read_percent) begin
        request_now = 1'b1;
      end
    end
  endfunction

  // Put the planned cycle on the pins, with noise on every field that is not valid
  function automatic void drive();
    rst_n = rst_next;
    for (int e = 0; e < 4; e++) begin
      pk_valid[e] = (send_pass[e] != null);
      if (send_pass[e] != null) begin
        pk_data[128 * e +: 128] = send_data[e];
        pk_pass[2 * e +: 2]     = 2'(send_pass[e].tag);
        pk_last[e]              = send_last[e];
        pk_bytes[5 * e +: 5]    = send_bytes[e];
      end else begin
        pk_data[128 * e +: 128] = {$urandom, $urandom, $urandom, $urandom};
        pk_pass[2 * e +: 2]     = 2'($urandom);
        pk_last[e]              = 1'($urandom);
        pk_bytes[5 * e +: 5]    = 5'($urandom);
      end
      pass_start[e] = (start_pass[e] != null);
      if (start_pass[e] != null) begin
        pass_tag[2 * e +: 2]      = 2'(start_pass[e].tag);
        pass_capacity[9 * e +: 9] = 9'(start_pass[e].capacity);
      end else begin
        pass_tag[2 * e +: 2]      = 2'($urandom);
        pass_capacity[9 * e +: 9] = 9'($urandom);
      end
      commit[e] = (verdict_pass[e] != null) && (verdict_of(verdict_pass[e]) != OUTCOME_MISMATCH);
      commit_tag[2 * e +: 2] = (verdict_pass[e] != null) ? 2'(verdict_pass[e].tag) : 2'($urandom);
      rollback[e]   = rollback_now[e];
      skip_valid[e] = (skip_page[e] != null);
      skip_count[9 * e +: 9] = (skip_page[e] != null) ? 9'(skip_page[e].words) : 9'($urandom);
      for (int t = 0; t < 4; t++) begin
        live_tags[4 * e + t] = live_bits[e][t];
      end
    end
    ring_request = request_now;
    ring_engine  = request_now ? 2'(emit_engine) : 2'($urandom);
  endfunction

  task automatic tick();
    @(posedge clk);
    if (rst_n !== 1'b1) begin
      clear_model();
    end else begin
      close_cycle();
    end
    plan_cycle();
    #0.1;
    now++;
    drive();
  endtask

  task automatic core_reset(int cycles);
    rst_next = 1'b0;
    repeat (cycles) tick();
    rst_next = 1'b1;
    resets++;
  endtask

  function automatic bit idle();
    if (emit_page != null || reads_due.size() > 0) begin
      return 1'b0;
    end
    for (int e = 0; e < 4; e++) begin
      if (plan[e].size() > 0 || live[e].size() > 0 || pages[e].size() > 0 || waiting[e] || owed[e] != 0 ||
          bulk[e] != 0 || credit_due[e] || stage_pass[e] != null || send_pass[e] != null || start_pass[e] != null ||
          credits[e] != 256) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Let every pass finish and every word leave, then balance each engine's credits
  task automatic drain(string what);
    int waited;
    random_plan  = 1'b0;
    hold_emitter = 1'b0;
    for (int e = 0; e < 4; e++) begin
      hold_verdict[e] = 1'b0;
    end
    waited = 0;
    while (!idle()) begin
      tick();
      waited++;
      if (waited > 40000) begin
        report();
        for (int e = 0; e < 4; e++) begin
          $display("tb_cl_stage: engine %0d: %0d planned, %0d live, %0d pages, %0d credits, %0d owed", e,
                   plan[e].size(), live[e].size(), pages[e].size(), credits[e], owed[e]);
        end
        $fatal(1, "tb_cl_stage: %s: the rings do not drain", what);
      end
    end
    repeat (3) tick();
    for (int e = 0; e < 4; e++) begin
      if (credit_total[e] == read_total[e] + dropped_total[e] + rolled_total[e] + skipped_total[e] &&
          sent_total[e] == written_total[e] + dropped_total[e] &&
          written_total[e] == read_total[e] + rolled_total[e] + skipped_total[e] &&
          write_pointer[e] == free_pointer[e]) begin
        passed++;
      end else begin
        fail("credit", $sformatf({"%s: engine %0d got %0d credits for %0d words read, %0d dropped, %0d rolled back ",
                                  "and %0d skipped, of %0d sent and %0d written"}, what, e, credit_total[e],
                                 read_total[e], dropped_total[e], rolled_total[e], skipped_total[e], sent_total[e],
                                 written_total[e]));
      end
    end
  endtask

  // Send more words than a pass's capacity with the emitter held, then read the next pass behind it
  task automatic capacity_case(int engine, int capacity, int words);
    Pass p;
    Pass next;
    int  credits_start;
    int  reads_start;
    int  want;
    int  waited;
    int  got;
    int  start;
    drain($sformatf("before the pass of capacity %0d", capacity));
    start = write_pointer[engine];
    hold_emitter         = 1'b1;
    hold_verdict[engine] = 1'b1;
    p = make_pass(engine, capacity, words, OUTCOME_RING, 100);
    p.gap = 1;
    next = make_pass(engine, 224, 24, OUTCOME_RING, 100);
    plan[engine].push_back(p);
    plan[engine].push_back(next);
    credits_start = credit_total[engine];
    reads_start   = read_total[engine];
    waited = 0;
    while (p.processed < words) begin
      tick();
      waited++;
      if (waited > 2000) begin
        report();
        $fatal(1, "tb_cl_stage: engine %0d pass of capacity %0d stops at %0d of %0d words", engine, capacity, p.sent,
               words);
      end
    end
    repeat (6) tick();

    // Check the count, and one credit for each dropped word
    want = (words < capacity) ? words : capacity;
    got  = tag_words[36 * engine + 9 * p.tag +: 9];
    if (p.written == want && got == want && p.dropped == words - want) begin
      passed++;
    end else begin
      fail("capacity", $sformatf("engine %0d pass of capacity %0d sent %0d words and holds %0d, expected %0d", engine,
                                 capacity, words, got, want));
    end
    if (credit_total[engine] - credits_start == words - want && read_total[engine] == reads_start) begin
      passed++;
    end else begin
      fail("capacity", $sformatf("engine %0d pass of capacity %0d sent %0d words and got %0d credits back, expected %0d",
                                 engine, capacity, words, credit_total[engine] - credits_start, words - want));
    end
    $display("tb_cl_stage: engine %0d pass of capacity %0d sent %0d words, %0d written and %0d dropped, %0d credits back",
             engine, capacity, words, got, words - got, credit_total[engine] - credits_start);

    hold_emitter         = 1'b0;
    hold_verdict[engine] = 1'b0;
    drain($sformatf("after the pass of capacity %0d", capacity));
    if (next.ring_start == start + want) begin
      passed++;
    end else begin
      fail("bench", $sformatf("engine %0d next pass starts at ring word %0d", engine, next.ring_start));
    end
    $display("tb_cl_stage:   next pass of %0d words read back from ring word %0d", next.written, next.ring_start % 256);
  endtask

  // A pass fails its check while the pass behind it is part written
  task automatic rollback_case(int engine);
    Pass first;
    Pass failing;
    Pass later;
    int  waited;
    int  rolled_start;
    int  failing_words;
    int  later_words;
    drain("before the rollback");
    first   = make_pass(engine, 224, 40, OUTCOME_RING, 100);
    failing = make_pass(engine, 224, 60, OUTCOME_MISMATCH, 100);
    later   = make_pass(engine, 224, 100, OUTCOME_RING, 25);
    failing.hold          = 1'b1;
    failing.retry_outcome = OUTCOME_RING;
    plan[engine].push_back(first);
    plan[engine].push_back(failing);
    plan[engine].push_back(later);
    rolled_start = rolled_total[engine];
    waited = 0;
    while (later.written < 30) begin
      tick();
      waited++;
      if (waited > 4000) begin
        report();
        $fatal(1, "tb_cl_stage: engine %0d rollback case stops", engine);
      end
    end
    failing.hold = 1'b0;
    while (live[engine].size() > 0 && live[engine][0] == failing) begin
      tick();
    end
    while (waiting[engine]) begin
      tick();
    end
    failing_words = failing.written;
    later_words   = later.written;
    if (rolled_total[engine] - rolled_start == failing_words + later_words && later.sent < later.words) begin
      passed++;
    end else begin
      fail("rollback", $sformatf("engine %0d rolls back %0d words over passes of %0d and %0d written words", engine,
                                 rolled_total[engine] - rolled_start, failing_words, later_words));
    end
    $display("tb_cl_stage: engine %0d rollback over a pass of %0d words and a later pass at %0d of %0d words frees %0d words",
             engine, failing_words, later_words, later.words, rolled_total[engine] - rolled_start);
    drain("after the rollback");
  endtask

  // Discarded pages behind a page that waits for the emitter, then a page read behind them
  task automatic skip_case(int engine);
    Pass first;
    Pass stored [2];
    Pass last;
    int  waited;
    int  skipped_start;
    drain("before the skips");
    hold_emitter = 1'b1;
    first     = make_pass(engine, 224, 50, OUTCOME_RING, 100);
    stored[0] = make_pass(engine, 224, 120, OUTCOME_STORED, 100);
    stored[1] = make_pass(engine, 17, 30, OUTCOME_RING, 100);
    last      = make_pass(engine, 224, 33, OUTCOME_RING, 100);
    plan[engine].push_back(first);
    plan[engine].push_back(stored[0]);
    plan[engine].push_back(stored[1]);
    plan[engine].push_back(last);
    skipped_start = skipped_total[engine];
    waited = 0;
    while (pages[engine].size() < 4) begin
      tick();
      waited++;
      if (waited > 4000) begin
        report();
        $fatal(1, "tb_cl_stage: engine %0d skip case stops", engine);
      end
    end
    repeat (20) tick();
    if (skipped_total[engine] == skipped_start && credits[engine] == 256 - 50 - 120 - 17 - 33) begin
      passed++;
    end else begin
      fail("skip", $sformatf("engine %0d frees %0d words, with %0d credits, while its oldest page waits", engine,
                             skipped_total[engine] - skipped_start, credits[engine]));
    end
    hold_emitter = 1'b0;
    drain("after the skips");
    if (skipped_total[engine] - skipped_start == 120 + 17) begin
      passed++;
    end else begin
      fail("skip", $sformatf("engine %0d skips %0d words", engine, skipped_total[engine] - skipped_start));
    end
    $display("tb_cl_stage: engine %0d skipped pages of %0d and %0d words behind a page of %0d, then read %0d from ring word %0d",
             engine, stored[0].written, stored[1].written, first.written, last.written, last.ring_start % 256);
  endtask

  // Partner engines push into one macro in the same cycles while the emitter reads two pages without a break
  task automatic partner_case(int engine);
    Pass    first [2];
    Pass    second [2];
    int     order [2];
    int     words [2];
    int     waited;
    int     reads_start;
    int     pressed_start;
    int     paired_start;
    int     switch_start;
    int     refused_start;
    int     reads;
    longint first_read;
    drain("before the partner writes");
    read_percent = 100;

    // Read the pages in the emitter's turn, the first ending on the macro where the second starts
    order[0] = -1;
    for (int i = 1; i <= 4 && order[0] < 0; i++) begin
      if ((emit_engine + i) % 4 == engine || (emit_engine + i) % 4 == (engine ^ 1)) begin
        order[0] = (emit_engine + i) % 4;
      end
    end
    order[1] = order[0] ^ 1;
    words[0] = 64 + ((write_pointer[order[0]] + write_pointer[order[1]]) & 1);
    words[1] = 63;

    // Leave the write pointers on opposite parities, so that both rings then push into one macro at once
    hold_emitter = 1'b1;
    for (int k = 0; k < 2; k++) begin
      first[k] = make_pass(order[k], 224, words[k], OUTCOME_RING, 100);
      plan[order[k]].push_back(first[k]);
    end
    waited = 0;
    while (pages[order[0]].size() == 0 || pages[order[1]].size() == 0) begin
      tick();
      waited++;
      if (waited > 4000) begin
        report();
        $fatal(1, "tb_cl_stage: engines %0d and %0d do not commit their first pages", order[0], order[1]);
      end
    end

    // Start both second passes in one cycle, at the densest word spacing
    for (int k = 0; k < 2; k++) begin
      second[k] = make_pass(order[k], 224, 150, OUTCOME_RING, 100);
      second[k].gap = 3;
      hold_verdict[order[k]] = 1'b1;
      next_start[order[k]] = now + 2;
      plan[order[k]].push_back(second[k]);
    end
    while (second[0].sent == 0 || second[1].sent == 0) begin
      tick();
    end

    // Read both first pages while the words arrive
    reads_start   = read_total[order[0]] + read_total[order[1]];
    pressed_start = pressed_reads;
    paired_start  = paired_writes;
    switch_start  = switch_reads;
    refused_start = refused_reads;
    first_read    = -1;
    hold_emitter  = 1'b0;
    waited = 0;
    while (read_total[order[0]] + read_total[order[1]] - reads_start < words[0] + words[1]) begin
      tick();
      if (first_read < 0 && read_total[order[0]] + read_total[order[1]] > reads_start) begin
        first_read = last_read_cycle;
      end
      waited++;
      if (waited > 2000) begin
        report();
        $fatal(1, "tb_cl_stage: engines %0d and %0d: the first pages are not read", order[0], order[1]);
      end
    end
    reads = read_total[order[0]] + read_total[order[1]] - reads_start;
    $display("tb_cl_stage: engines %0d and %0d read %0d words in %0d cycles, %0d of them refused", order[0], order[1], reads,
             last_read_cycle - first_read + 1, refused_reads - refused_start);
    $display("tb_cl_stage:   %0d cycles with both partners' writes on one macro, %0d reads with two writes waiting,",
             paired_writes - paired_start, pressed_reads - pressed_start);
    $display("tb_cl_stage:   %0d page switch onto the macro of the page before", switch_reads - switch_start);

    // Check that every read was granted in its cycle, so the pages left without a gap
    if (last_read_cycle - first_read + 1 == reads) begin
      passed++;
    end else begin
      fail("gap", $sformatf("engines %0d and %0d: %0d words read in %0d cycles", order[0], order[1], reads,
                            last_read_cycle - first_read + 1));
    end
    if (paired_writes - paired_start > 0 && pressed_reads - pressed_start > 0 && switch_reads - switch_start > 0) begin
      passed++;
    end else begin
      fail("coverage", $sformatf("engines %0d and %0d: the partner case missed a case", order[0], order[1]));
    end

    for (int k = 0; k < 2; k++) begin
      hold_verdict[order[k]] = 1'b0;
    end
    drain("after the partner writes");
  endtask

  // All four engines at once with random gaps, verdicts and reads
  task automatic random_run(int cycles, int resets_wanted, string what);
    longint stop;
    longint next_reset;
    int     capped_start;
    int     rollbacks_start;
    int     partial_start;
    int     skips_start;
    int     pressed_start;
    int     paired_start;
    int     meets_start;
    int     passes_start;
    int     resets_start;
    capped_start    = capped_passes;
    rollbacks_start = rollbacks;
    partial_start   = partial_rollbacks;
    skips_start     = skips;
    pressed_start   = pressed_reads;
    paired_start    = paired_writes;
    meets_start     = read_write_meets;
    passes_start    = pass_count;
    resets_start    = resets;
    random_plan = 1'b1;
    stop = now + cycles;
    next_reset = (resets_wanted > 0) ? now + $urandom_range(cycles / resets_wanted, cycles / (2 * resets_wanted)) : stop;
    while (now < stop) begin
      if (now >= next_reset && resets - resets_start < resets_wanted) begin
        core_reset($urandom_range(4, 1));
        random_plan = 1'b1;
        next_reset = now + $urandom_range(cycles / resets_wanted, cycles / (2 * resets_wanted));
      end
      if (vary_reads && $urandom_range(999) == 0) begin
        read_percent = $urandom_range(100, 20);
      end
      tick();
    end
    drain(what);
    $display("tb_cl_stage:   %0d passes, %0d capped, %0d rollbacks (%0d over a part-written pass), %0d skips",
             pass_count - passes_start, capped_passes - capped_start, rollbacks - rollbacks_start,
             partial_rollbacks - partial_start, skips - skips_start);
    $display("tb_cl_stage:   %0d reads with two writes waiting, %0d cycles with writes of both partners on a macro,",
             pressed_reads - pressed_start, paired_writes - paired_start);
    $display("tb_cl_stage:   %0d reads in a cycle with a write to the same macro, %0d resets",
             read_write_meets - meets_start, resets - resets_start);
    if (capped_passes - capped_start > 10 && rollbacks - rollbacks_start > 2 && partial_rollbacks - partial_start > 0 &&
        skips - skips_start > 10 && pressed_reads - pressed_start > 0 && paired_writes - paired_start > 0 &&
        read_write_meets - meets_start > 0 && resets - resets_start == resets_wanted) begin
      passed++;
    end else begin
      fail("coverage", $sformatf("%s missed a case", what));
    end
  endtask

  initial begin
    automatic int capacities [8] = '{224, 1, 17, 255, 256, 0, 224, 2};
    automatic int sent       [8] = '{240, 5, 30, 256, 256, 12, 224, 256};

    rst_next      = 1'b0;
    rst_n         = 1'b0;
    read_percent  = 100;
    vary_reads    = 1'b1;
    skip_percent  = 100;
    rate_low      = 10;
    rate_high     = 100;
    random_plan   = 1'b0;
    hold_emitter  = 1'b0;
    for (int e = 0; e < 4; e++) begin
      hold_verdict[e] = 1'b0;
      send_pass[e]    = null;
    end
    clear_model();
    drive();

    core_reset(4);

    $display("tb_cl_stage: passes that send more words than their capacity, with the emitter held");
    for (int i = 0; i < 8; i++) begin
      capacity_case((i + 2) % 4, capacities[i], sent[i]);
    end

    $display("tb_cl_stage: a pass abandoned while a later one is written, on each engine");
    for (int e = 0; e < 4; e++) begin
      rollback_case(e);
    end

    $display("tb_cl_stage: discarded pages freed in ring order, on each engine");
    for (int e = 0; e < 4; e++) begin
      skip_case(e);
    end

    $display("tb_cl_stage: partner engines writing one macro while the emitter reads without a break");
    partner_case(0);
    partner_case(2);

    $display("tb_cl_stage: random run of 30,000 cycles on all four engines");
    random_run(30000, 0, "random run");

    $display("tb_cl_stage: random run of 20,000 cycles with reads at a third of the cycles and slow skips");
    read_percent = 33;
    skip_percent = 20;
    vary_reads   = 1'b0;
    random_run(20000, 0, "random run with slow reads");
    read_percent = 100;
    skip_percent = 100;
    vary_reads   = 1'b1;

    $display("tb_cl_stage: random run of 20,000 cycles with three core resets in mid-traffic");
    random_run(20000, 3, "random run with resets");

    $display("tb_cl_stage: %0d words sent, %0d written, %0d dropped, %0d read, %0d rolled back, %0d skipped",
             words_sent, words_written, words_dropped, words_read, words_rolled, words_skipped);
    $display("tb_cl_stage: at most %0d writes in a macro's queue, %0d reads refused", queue_peak, refused_reads);
    report();
    if (failed != 0) begin
      $fatal(1, "tb_cl_stage: FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    report();
    $fatal(1, "tb_cl_stage: timeout");
  end

endmodule
