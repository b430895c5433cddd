// Input stream slice unit testbench
`timescale 1ns/1ps

module tb_cl_axis_in;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic         store_all;
  logic [11:0]  compressed_limit;
  logic [1:0]   inject_engine;
  logic [1:0]   inject_passes;
  logic [1:0]   inject_mask;
  logic         inject_take;
  logic         input_stall;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [7:0]   beat_row;
  logic         beat_first;
  logic         beat_last;
  logic         beat_frame;
  logic         beat_store;
  logic [11:0]  beat_limit;
  logic [1:0]   beat_inject_mask;
  logic [1:0]   beat_inject_passes;
  logic         beat_ready;
  logic [7:0]   buffer_free;

  cl_axis_in dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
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

  localparam int NEVER = 32'h7fff_ffff;

  longint cycle;

  // Results, by check
  int passed;
  int failed;
  int failures [string];

  function automatic void check(bit ok, string name, string detail);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failures.exists(name)) begin
        failures[name]++;
      end else begin
        failures[name] = 1;
      end
      if (failed <= 20) begin
        $error("tb_cl_axis_in: %s: %s (cycle %0d)", name, detail, cycle);
      end
    end
  endfunction

  function automatic void report();
    foreach (failures[name]) begin
      $display("tb_cl_axis_in: %s check failed %0d times", name, failures[name]);
    end
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  // Page buffers and the distributor
  // A buffer turns busy when the distributor takes its page's first beat. The tests add
  // busy buffers of their own through hold_mask, and free a buffer through release_due.
  logic [7:0] busy;
  logic [7:0] hold_mask;
  logic [1:0] spine_engine;
  logic       spine_buffer;
  logic       spine_stall;
  int         release_due [8];
  bit         auto_release;
  int         release_min;
  int         release_max;
  int         stall_percent;

  assign buffer_free = ~(busy | hold_mask);
  assign beat_ready  = !spine_stall && (!beat_first || buffer_free[{spine_engine, spine_buffer}]);

  // Sender, which keeps a beat on the pins until it is taken
  logic [127:0] send_data [$];
  bit           send_last [$];
  int           valid_percent;

  always @(posedge clk) begin : sender
    bit taken;
    taken = s_axis_tvalid && s_axis_tready;
    if (taken) begin
      void'(send_data.pop_front());
      void'(send_last.pop_front());
    end
    if (s_axis_tvalid && !taken) begin
      s_axis_tvalid <= 1'b1;
    end else if (send_data.size() > 0 && $urandom_range(99) < valid_percent) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= send_data[0];
      s_axis_tlast  <= send_last[0];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= {$urandom, $urandom, $urandom, $urandom};
      s_axis_tlast  <= 1'($urandom);
    end
  end

  // Random configuration for the random runs
  bit config_random;

  always @(posedge clk) begin : configuration
    if (config_random && $urandom_range(99) < 4) begin
      store_all        <= ($urandom_range(3) == 0);
      compressed_limit <= 12'($urandom);
      inject_engine    <= 2'($urandom);
      inject_passes    <= 2'($urandom);
      inject_mask      <= 2'($urandom);
    end
  end

  // Expected beats on beat_*
  typedef struct {
    logic [127:0] data;
    logic [7:0]   row;
    logic         first;
    logic         pad;
    logic         frame;
    logic         store;
    logic [11:0]  limit;
    logic [1:0]   mask;
    logic [1:0]   passes;
    int           page;
  } beat_t;

  beat_t expected [$];

  // Reference state at the pins: beats of the open page, drop state and pages since reset
  int ref_count;
  bit ref_drop;
  int ref_page;

  // Zero rows of short pages still expected on beat_*
  int pad_rows;

  // Cycle history
  logic [7:0] free_before;
  bit         reset_before;
  bit         stall_before;
  bit         blocked_1;
  bit         blocked_2;
  bit         crowded_1;
  bit         held_before;
  bit         padded_wait;
  int         free_wait;

  // Figures for the tests and the summary
  int     pins_taken;
  int     beats_out;
  int     pages_out;
  int     stall_cycles;
  int     held_cycles;
  int     hold_releases;
  int     padded_cycles;
  int     padding_releases;
  int     last_row_takes;
  int     short_pages;
  int     long_pages;
  int     dropped_beats;
  int     take_pulses;
  int     resets;
  longint first_cycle_after_reset;
  longint last_accept_cycle;

  // First-beat fields seen on beat_*, by page since reset
  logic        seen_store  [64];
  logic [11:0] seen_limit  [64];
  logic [1:0]  seen_mask   [64];
  logic [1:0]  seen_passes [64];
  bit          seen_take   [64];

  // Accept cycle of each first beat, and the stall cycles counted before it, by page since reset
  longint first_accept [64];
  int     first_stalls [64];

  function automatic int buffer_of(int page);
    return 2 * (page % 4) + (page / 4) % 2;
  endfunction

  always @(posedge clk) begin : monitor
    bit         accept;
    bit         take;
    bit         next_first;
    bit         blocked;
    bit         crowded;
    bit         want_take;
    bit         held;
    bit         padded;
    int         rows_ahead;
    int         target;
    int         spine_index;
    logic [7:0] busy_next;
    beat_t      beat;
    beat_t      want;
    bit         ok;

    cycle++;
    accept    = s_axis_tvalid && s_axis_tready;
    take      = beat_valid && beat_ready;
    busy_next = busy;
    if (accept) begin
      pins_taken++;
      last_accept_cycle = cycle;
    end

    // Check that the ports are quiet after a reset edge
    if (reset_before) begin
      check(!s_axis_tready, "reset", "s_axis_tready is high after a reset edge");
      check(!beat_valid, "reset", "beat_valid is high after a reset edge");
      check(!input_stall && !inject_take, "reset", "input_stall or inject_take is high after a reset edge");
    end

    if (!rst_n) begin
      if (!reset_before) begin
        resets++;
      end
      ref_count = 0;
      ref_drop  = 1'b0;
      ref_page  = 0;
      pad_rows  = 0;
      expected.delete();
      busy_next = 8'd0;
      foreach (release_due[b]) begin
        release_due[b] = NEVER;
      end
      spine_engine <= 2'd0;
      spine_buffer <= 1'b0;
      free_wait    = 0;
      blocked_1    = 1'b0;
      blocked_2    = 1'b0;
      crowded_1    = 1'b0;
      held_before  = 1'b0;
      padded_wait  = 1'b0;
      foreach (seen_take[p]) begin
        seen_take[p] = 1'b0;
      end
      reset_before = 1'b1;
    end else begin
      if (reset_before) begin
        first_cycle_after_reset = cycle;
      end
      next_first = (ref_count == 0) && !ref_drop;
      target     = buffer_of(ref_page);
      rows_ahead = pad_rows - ((expected.size() > 0 && expected[0].pad) ? 1 : 0);
      blocked    = beat_valid && !beat_ready;

      // A stalled zero row keeps no first beat out while the slice holds no beat
      crowded    = blocked && (expected.size() > pad_rows);
      if (s_axis_tvalid && !s_axis_tready) begin
        stall_cycles++;
      end

      // Hold the first beat while its buffer was busy the cycle before
      if (next_first && s_axis_tready) begin
        if (free_before[target]) begin
          passed++;
        end else begin
          check(1'b0, "hold", $sformatf("s_axis_tready is high for page %0d, whose buffer %0d was busy the cycle before",
                                        ref_page, target));
        end
      end
      held = next_first && s_axis_tvalid && !s_axis_tready && !free_before[target];
      if (held) begin
        held_cycles++;
      end
      if (accept && held_before) begin
        hold_releases++;
      end

      // Hold the first beat while a short page ahead has zero rows left beyond the one on beat_*
      if (next_first && s_axis_tready) begin
        if (rows_ahead == 0) begin
          passed++;
        end else begin
          check(1'b0, "padding hold",
                $sformatf("s_axis_tready is high for page %0d with %0d zero rows of a short page still to come",
                          ref_page, rows_ahead));
        end
      end
      padded = next_first && s_axis_tvalid && !s_axis_tready && rows_ahead > 0;
      if (padded) begin
        padded_cycles++;
        padded_wait = 1'b1;
      end
      if (accept && padded_wait) begin
        padding_releases++;
        padded_wait = 1'b0;
      end
      if (accept && next_first && pad_rows > 0) begin
        last_row_takes++;
      end

      // Take the first beat by the second cycle in which its buffer is free and the padding is on its last row
      if (next_first && s_axis_tvalid && buffer_free[target] && rows_ahead == 0 && !crowded && !crowded_1 &&
          !reset_before) begin
        if (accept) begin
          passed++;
          free_wait = 0;
        end else begin
          free_wait++;
          if (free_wait == 2) begin
            check(1'b0, "release", $sformatf("page %0d waits two cycles with buffer %0d free and no padding ahead",
                                             ref_page, target));
          end
        end
      end else begin
        free_wait = 0;
      end

      // Keep tready high inside a page and over dropped beats while the slice drains
      if (!next_first && !blocked_1 && !blocked_2 && !reset_before) begin
        if (s_axis_tready) begin
          passed++;
        end else begin
          check(1'b0, "inside page",
                $sformatf("s_axis_tready is low at beat %0d of page %0d (dropping %0d)", ref_count, ref_page, ref_drop));
        end
      end

      // Count a stall a cycle later
      if (!reset_before) begin
        check(input_stall === stall_before, "stall flag", "input_stall does not follow tvalid without tready");
      end

      // Take an injection setting with the first beat of a page of the named engine
      want_take = accept && next_first && !store_all && (inject_passes != 2'd0) &&
                  (inject_engine == 2'(ref_page % 4));
      if (inject_take === want_take) begin
        passed++;
      end else begin
        check(1'b0, "inject", $sformatf("inject_take is %b for page %0d, expected %b", inject_take, ref_page, want_take));
      end
      if (inject_take) begin
        take_pulses++;
      end

      // Start no page in the slice before its buffer is free
      spine_index = 2 * spine_engine + spine_buffer;
      if (beat_valid && beat_first) begin
        if (buffer_free[spine_index]) begin
          passed++;
        end else begin
          check(1'b0, "slice", $sformatf("a first beat waits in the slice for buffer %0d", spine_index));
        end
      end

      // Compare each beat that leaves
      if (take) begin
        beats_out++;
        if (expected.size() == 0) begin
          check(1'b0, "beat", $sformatf("a beat leaves that was never accepted (row %0d)", beat_row));
        end else begin
          want = expected.pop_front();
          if (want.pad) begin
            pad_rows--;
          end
          ok = (beat_data === want.data) && (beat_row === want.row) && (beat_first === want.first) &&
               (beat_last === (want.row == 8'd255));
          if (want.pad || want.row == 8'd255) begin
            ok = ok && (beat_frame === want.frame);
          end
          if (want.first) begin
            ok = ok && (beat_store === want.store) && (beat_limit === want.limit) &&
                 (beat_inject_mask === want.mask) && (beat_inject_passes === want.passes);
          end
          if (ok) begin
            passed++;
          end else begin
            check(1'b0, "beat", $sformatf({"page %0d row %0d: got data %h row %0d first %b last %b frame %b ",
                                       "store %b limit %h mask %b passes %0d, expected data %h row %0d ",
                                       "first %b frame %b store %b limit %h mask %b passes %0d"},
                                      want.page, want.row, beat_data, beat_row, beat_first, beat_last,
                                      beat_frame, beat_store, beat_limit, beat_inject_mask, beat_inject_passes,
                                      want.data, want.row, want.first, want.frame, want.store, want.limit,
                                      want.mask, want.passes));
          end
          if (want.first) begin
            check(spine_index == buffer_of(want.page), "beat",
                  $sformatf("page %0d starts in buffer %0d", want.page, spine_index));
            busy_next[spine_index]   = 1'b1;
            release_due[spine_index] = NEVER;
            seen_store[want.page % 64]  = beat_store;
            seen_limit[want.page % 64]  = beat_limit;
            seen_mask[want.page % 64]   = beat_inject_mask;
            seen_passes[want.page % 64] = beat_inject_passes;
          end
        end
        if (beat_last) begin
          pages_out++;
          {spine_engine, spine_buffer} <= (spine_engine == 2'd3) ? {2'd0, !spine_buffer} :
                                                                   {spine_engine + 2'd1, spine_buffer};
          if (auto_release) begin
            release_due[spine_index] = int'(cycle) + $urandom_range(release_max, release_min);
          end
        end
      end

      // Frame the beats accepted at the pins
      if (accept && next_first) begin
        first_accept[ref_page % 64] = cycle;
        first_stalls[ref_page % 64] = stall_cycles;
      end
      if (accept) begin
        if (ref_drop) begin
          dropped_beats++;
          ref_drop = !s_axis_tlast;
        end else begin
          beat.data   = s_axis_tdata;
          beat.row    = 8'(ref_count);
          beat.first  = (ref_count == 0);
          beat.pad    = 1'b0;
          beat.frame  = (ref_count == 255) && !s_axis_tlast;
          beat.store  = store_all;
          beat.limit  = compressed_limit;
          beat.mask   = want_take ? inject_mask : 2'd0;
          beat.passes = want_take ? ((inject_passes == 2'd1) ? 2'd1 : 2'd2) : 2'd0;
          beat.page   = ref_page;
          expected.push_back(beat);
          if (inject_take) begin
            seen_take[ref_page % 64] = 1'b1;
          end
          if (s_axis_tlast && ref_count < 255) begin
            short_pages++;
            pad_rows += 255 - ref_count;
            for (int r = ref_count + 1; r < 256; r++) begin
              beat.data  = 128'd0;
              beat.row   = 8'(r);
              beat.first = 1'b0;
              beat.pad   = 1'b1;
              beat.frame = 1'b1;
              expected.push_back(beat);
            end
          end
          if (s_axis_tlast || ref_count == 255) begin
            if (!s_axis_tlast) begin
              long_pages++;
            end
            ref_drop  = !s_axis_tlast;
            ref_count = 0;
            ref_page++;
          end else begin
            ref_count++;
          end
        end
      end

      // Free buffers when they are due
      for (int b = 0; b < 8; b++) begin
        if (busy[b] && cycle >= release_due[b]) begin
          busy_next[b] = 1'b0;
        end
      end

      held_before  = held;
      blocked_2    = blocked_1;
      blocked_1    = blocked;
      crowded_1    = crowded;
      reset_before = 1'b0;
    end

    busy         <= busy_next;
    spine_stall  <= rst_n && ($urandom_range(99) < stall_percent);
    free_before  = buffer_free;
    stall_before = s_axis_tvalid && !s_axis_tready;
  end

  // Stimulus steps
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic push_beats(int count, bit last_at_end);
    for (int i = 0; i < count; i++) begin
      send_data.push_back({$urandom, $urandom, $urandom, $urandom});
      send_last.push_back(last_at_end && (i == count - 1));
    end
  endtask

  // Queue a page of `beats` beats and `dropped` beats after it, with tlast on the final one
  // unless the page runs to beat 256 without it
  task automatic push_page(int beats, int dropped);
    if (dropped == 0) begin
      push_beats(beats, 1'b1);
    end else begin
      push_beats(256, 1'b0);
      push_beats(dropped, 1'b1);
    end
  endtask

  task automatic core_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) step();
    rst_n = 1'b1;
  endtask

  // Wait until `left` beats are still to be sent
  task automatic wait_left(int left, string what);
    int waited;
    waited = 0;
    while (send_data.size() > left) begin
      step();
      waited++;
      if (waited > 20000) begin
        report();
        $fatal(1, "tb_cl_axis_in: %s: the sender is stuck with %0d beats", what, send_data.size());
      end
    end
  endtask

  task automatic free(int buffer);
    release_due[buffer] = 0;
  endtask

  // Send everything, free every buffer and let the slice empty
  task automatic drain(string what);
    int waited;
    auto_release   = 1'b1;
    release_min    = 0;
    release_max    = 40;
    stall_percent  = 0;
    valid_percent  = 100;
    hold_mask      = 8'd0;
    waited = 0;
    while (send_data.size() > 0 || s_axis_tvalid || expected.size() > 0 || beat_valid) begin
      for (int b = 0; b < 8; b++) begin
        if (busy[b] && release_due[b] > int'(cycle) + 40) begin
          free(b);
        end
      end
      step();
      waited++;
      if (waited > 20000) begin
        report();
        $fatal(1, "tb_cl_axis_in: %s: no drain, %0d beats to send and %0d expected", what,
               send_data.size(), expected.size());
      end
    end
    repeat (4) step();
  endtask

  // Hold a page at the pins on its own buffer alone, then free it alone with every other buffer
  // busy. The caller marks the buffer busy before the page's first beat can reach the pins.
  task automatic probe(int page, int page_beats, string what);
    logic [7:0] own;
    int         waited;
    own = 8'd1 << buffer_of(page);
    wait_left(page_beats, what);
    repeat (6) step();

    // Let the padding of a short page ahead end first
    waited = 0;
    while (pad_rows > 0 && waited < 300) begin
      step();
      waited++;
    end
    check(pad_rows == 0, "padding", $sformatf("%s: the padding ahead of page %0d does not end", what, page));
    repeat (2) step();
    check(send_data.size() == page_beats && !s_axis_tready, "target",
          $sformatf("%s: page %0d is not held by its buffer %0d", what, page, buffer_of(page)));
    hold_mask = ~own;
    waited = 0;
    while (send_data.size() == page_beats && waited < 3) begin
      step();
      waited++;
    end
    check(waited <= 2, "target",
          $sformatf("%s: page %0d is not taken when buffer %0d alone is free", what, page, buffer_of(page)));
  endtask

  // Release points ahead of a page's first beat, in beats, and the stall cycles that each costs
  int release_offset [4] = '{3, 1, 0, -2};
  int release_cost   [4] = '{0, 1, 2, 4};

  // Input cycles of a short page at line rate, from its first beat to the next page's first beat
  localparam int SHORT_PAGE_CYCLES = 257;

  // Accept every page at line rate, then check each page's cost and the wait of the page behind it
  task automatic line_rate_pages(int beats [], int dropped [], string what);
    int page_cost;
    int page_wait;
    int want_cost;
    int want_wait;
    core_reset(3);
    repeat (2) step();
    auto_release  = 1'b1;
    release_min   = 0;
    release_max   = 40;
    stall_percent = 0;
    valid_percent = 100;
    hold_mask     = 8'd0;
    foreach (beats[p]) begin
      push_page(beats[p], dropped[p]);
    end
    push_page(256, 0);
    wait_left(0, what);
    for (int p = 0; p < beats.size(); p++) begin
      page_cost = int'(first_accept[p + 1] - first_accept[p]);
      page_wait = first_stalls[p + 1] - first_stalls[p];
      want_cost = (beats[p] < 256) ? SHORT_PAGE_CYCLES : 256 + dropped[p];
      want_wait = (beats[p] < 256) ? SHORT_PAGE_CYCLES - beats[p] : 0;
      $display("tb_cl_axis_in:   page %0d of %0d beats and %0d dropped costs %0d input cycles, page %0d waits %0d",
               p, beats[p], dropped[p], page_cost, p + 1, page_wait);
      check(page_cost == want_cost && page_wait == want_wait, "padding cost",
            $sformatf("%s: page %0d of %0d beats costs %0d cycles and page %0d waits %0d, expected %0d and %0d",
                      what, p, beats[p], page_cost, p + 1, page_wait, want_cost, want_wait));
    end
    drain(what);
  endtask

  // Directed page sequence: beats and dropped beats of each page
  int page_beats   [18] = '{256, 1, 100, 256, 256, 255, 256, 2, 256, 256, 17, 1, 256, 256, 40, 256, 3, 256};
  int page_dropped [18] = '{0,   0, 0,   1,   0,   0,   20,  0, 0,   3,   0,  0, 40,  0,   0,  1,   0, 0};

  task automatic random_page();
    int kind;
    kind = $urandom_range(99);
    valid_percent = $urandom_range(100, 60);
    if (kind < 55) begin
      push_page(256, 0);
    end else if (kind < 70) begin
      push_page($urandom_range(255, 1), 0);
    end else if (kind < 80) begin
      push_page(256, $urandom_range(40, 1));
    end else if (kind < 85) begin
      push_page(256, 1);
    end else if (kind < 92) begin
      push_page(1, 0);
    end else begin
      push_page(255, 0);
    end
  endtask

  task automatic random_run(int cycles, int stalls, int resets_wanted, int release_from, int release_to,
                            int hold_releases_wanted, int padding_releases_wanted, string what);
    longint stop;
    longint next_reset;
    int     held_start;
    int     releases_start;
    int     padded_start;
    int     padding_start;
    int     last_row_start;
    int     short_start;
    int     long_start;
    int     dropped_start;
    int     takes_start;
    int     resets_start;
    int     pages_start;
    held_start     = held_cycles;
    releases_start = hold_releases;
    padded_start   = padded_cycles;
    padding_start  = padding_releases;
    last_row_start = last_row_takes;
    short_start    = short_pages;
    long_start     = long_pages;
    dropped_start  = dropped_beats;
    takes_start    = take_pulses;
    resets_start   = resets;
    pages_start    = pages_out;
    auto_release   = 1'b1;
    release_min    = release_from;
    release_max    = release_to;
    stall_percent  = stalls;
    config_random  = 1'b1;
    stop = cycle + cycles;
    next_reset = cycle + $urandom_range(cycles / (resets_wanted + 1), 1);
    while (cycle < stop) begin
      if (send_data.size() < 64) begin
        random_page();
      end
      if (cycle >= next_reset) begin
        core_reset($urandom_range(5, 1));
        next_reset = (resets - resets_start < resets_wanted) ? cycle + $urandom_range(cycles / resets_wanted, 1) : stop;
      end
      step();
    end
    config_random = 1'b0;
    drain(what);
    $display("tb_cl_axis_in:   %0d pages, %0d held cycles, %0d holds released, %0d short and %0d long pages,",
             pages_out - pages_start, held_cycles - held_start, hold_releases - releases_start, short_pages - short_start,
             long_pages - long_start);
    $display("tb_cl_axis_in:   %0d cycles held by padding, %0d first beats taken after padding,",
             padded_cycles - padded_start, padding_releases - padding_start);
    $display("tb_cl_axis_in:   %0d first beats taken while the last zero row stalls,", last_row_takes - last_row_start);
    $display("tb_cl_axis_in:   %0d dropped beats, %0d injections taken, %0d resets",
             dropped_beats - dropped_start, take_pulses - takes_start, resets - resets_start);
    check(hold_releases - releases_start >= hold_releases_wanted &&
          padding_releases - padding_start >= padding_releases_wanted &&
          (stalls == 0 || last_row_takes - last_row_start > 0) &&
          short_pages - short_start > 2 && long_pages - long_start > 2 &&
          dropped_beats - dropped_start > 0 && take_pulses - takes_start > 0 &&
          resets - resets_start >= ((resets_wanted > 0) ? 1 : 0),
          "coverage", $sformatf("%s missed a case", what));
  endtask

  initial begin
    int     left;
    int     stalls;
    int     waited;
    longint start;

    rst_n            = 1'b0;
    s_axis_tvalid    = 1'b0;
    s_axis_tdata     = 128'd0;
    s_axis_tlast     = 1'b0;
    store_all        = 1'b0;
    compressed_limit = 12'hE00;
    inject_engine    = 2'd0;
    inject_passes    = 2'd0;
    inject_mask      = 2'd0;
    busy             = 8'd0;
    hold_mask        = 8'd0;
    spine_engine     = 2'd0;
    spine_buffer     = 1'b0;
    spine_stall      = 1'b0;
    auto_release     = 1'b1;
    release_min      = 0;
    release_max      = 40;
    stall_percent    = 0;
    valid_percent    = 100;
    config_random    = 1'b0;
    free_before      = 8'hFF;
    foreach (release_due[b]) begin
      release_due[b] = NEVER;
    end

    $display("tb_cl_axis_in: ten full pages at one beat a cycle with every buffer free");
    core_reset(4);
    repeat (2) step();
    for (int p = 0; p < 10; p++) begin
      push_page(256, 0);
    end
    wait_left(2559, "line rate");
    start = last_accept_cycle;
    wait_left(0, "line rate");
    check(last_accept_cycle - start == 2559, "timing",
          $sformatf("2,560 beats take %0d cycles", last_accept_cycle - start + 1));
    drain("line rate");

    $display("tb_cl_axis_in: each page waits on its own buffer, over short pages and dropped beats");
    core_reset(3);
    hold_mask = 8'd1 << buffer_of(0);
    for (int p = 0; p < 18; p++) begin
      push_page(page_beats[p], page_dropped[p]);
      probe(p, page_beats[p] + page_dropped[p], $sformatf("page %0d", p));
      hold_mask = 8'd1 << buffer_of(p + 1);
    end
    drain("page order");

    $display("tb_cl_axis_in: page 8 waits at the pins while pages 0 to 7 fill every buffer");
    core_reset(3);
    auto_release = 1'b0;
    repeat (2) step();
    start = stall_cycles;
    for (int p = 0; p < 10; p++) begin
      push_page(256, 0);
    end
    wait_left(512, "buffers full");
    check(stall_cycles == start, "timing", $sformatf("%0d stall cycles in pages 0 to 7", stall_cycles - start));
    repeat (20) step();
    check(send_data.size() == 512 && !s_axis_tready && !beat_valid, "hold",
          "page 8 is not held at the pins with buffer 0 busy");
    for (int b = 1; b < 8; b++) begin
      free(b);
    end
    repeat (6) step();
    check(send_data.size() == 512 && !s_axis_tready, "hold", "page 8 is taken while buffer 0 is busy");
    free(0);
    waited = 0;
    while (send_data.size() == 512 && waited < 4) begin
      step();
      waited++;
    end
    check(waited == 3, "timing", $sformatf("page 8 is taken %0d cycles after the free of its buffer", waited));
    wait_left(256, "page 9");
    step();
    check(send_data.size() == 255, "timing", "page 9 waits although its buffer is free");

    $display("tb_cl_axis_in: buffers freed 3 and 1 beats ahead of a page, as its first beat arrives and 2 cycles later");
    for (int p = 10; p < 20; p++) begin
      push_page(256, 0);
    end
    for (int i = 0; i < 4; i++) begin
      left = (20 - (16 + i)) * 256;
      wait_left(left + 256, $sformatf("page %0d", 15 + i));
      start = stall_cycles;
      if (release_offset[i] >= 0) begin
        wait_left(left + release_offset[i], $sformatf("page %0d", 16 + i));
      end else begin
        wait_left(left, $sformatf("page %0d", 16 + i));
        repeat (-release_offset[i]) step();
      end
      free(buffer_of(16 + i));
      while (send_data.size() >= left) begin
        step();
      end
      stalls = stall_cycles - int'(start);
      check(stalls == release_cost[i], "timing",
            $sformatf("page %0d freed %0d beats ahead stalls %0d cycles, expected %0d", 16 + i, release_offset[i], stalls,
                      release_cost[i]));
    end
    drain("chosen release times");

    $display("tb_cl_axis_in: short pages of 1, 2, 100 and 255 beats at line rate, each followed by a full page");
    line_rate_pages('{1, 256, 2, 256, 100, 256, 255, 256}, '{0, 0, 0, 0, 0, 0, 0, 0}, "short pages");

    $display("tb_cl_axis_in: short pages back to back");
    line_rate_pages('{1, 1, 2, 255, 100, 1, 255, 256}, '{0, 0, 0, 0, 0, 0, 0, 0}, "short pages back to back");

    $display("tb_cl_axis_in: short pages around a page of 256 beats and 20 dropped ones");
    start = dropped_beats;
    line_rate_pages('{10, 256, 5, 256, 1}, '{0, 20, 0, 0, 0}, "short pages and dropped beats");
    check(dropped_beats - start == 20, "beat", $sformatf("%0d beats dropped, expected 20", dropped_beats - start));

    $display("tb_cl_axis_in: store_all, compressed_limit and injection go with the accepted first beat");
    core_reset(3);
    compressed_limit = 12'h123;
    inject_engine    = 2'd2;
    inject_passes    = 2'd1;
    inject_mask      = 2'b01;
    for (int p = 0; p < 4; p++) begin
      push_page(8, 0);
    end
    drain("injection once");
    compressed_limit = 12'h456;
    inject_passes    = 2'd3;
    inject_mask      = 2'b10;
    for (int p = 4; p < 8; p++) begin
      push_page(8, 0);
    end
    drain("injection twice");
    store_all = 1'b1;
    for (int p = 8; p < 12; p++) begin
      push_page(8, 0);
    end
    drain("store all");
    for (int p = 0; p < 12; p++) begin
      check(seen_take[p] == (p == 2 || p == 6) && seen_store[p] == (p >= 8) &&
            seen_limit[p] == ((p < 4) ? 12'h123 : 12'h456) &&
            seen_mask[p] == ((p == 2) ? 2'b01 : (p == 6) ? 2'b10 : 2'b00) &&
            seen_passes[p] == ((p == 2) ? 2'd1 : (p == 6) ? 2'd2 : 2'd0), "config",
            $sformatf("page %0d: take %b store %b limit %h mask %b passes %0d", p, seen_take[p], seen_store[p],
                      seen_limit[p], seen_mask[p], seen_passes[p]));
    end

    // Change the settings while page 12 waits, and again once it is taken
    store_all        = 1'b1;
    compressed_limit = 12'h0AA;
    inject_engine    = 2'd1;
    inject_passes    = 2'd2;
    inject_mask      = 2'b11;
    hold_mask = 8'd1 << buffer_of(12);
    push_page(8, 0);
    push_page(8, 0);
    wait_left(16, "page 12");
    repeat (6) step();
    check(send_data.size() == 16, "hold", "page 12 is taken while its buffer is busy");
    hold_mask        = 8'd0;
    store_all        = 1'b0;
    compressed_limit = 12'hFFF;
    inject_engine    = 2'd0;
    inject_passes    = 2'd1;
    inject_mask      = 2'b10;
    wait_left(15, "page 12");
    compressed_limit = 12'h001;
    inject_engine    = 2'd1;
    inject_passes    = 2'd2;
    inject_mask      = 2'b01;
    drain("settings while held");
    check(seen_take[12] == 1'b1 && seen_store[12] == 1'b0 && seen_limit[12] == 12'hFFF &&
          seen_mask[12] == 2'b10 && seen_passes[12] == 2'd1, "config",
          $sformatf("page 12: take %b store %b limit %h mask %b passes %0d", seen_take[12], seen_store[12],
                    seen_limit[12], seen_mask[12], seen_passes[12]));
    check(seen_take[13] == 1'b1 && seen_store[13] == 1'b0 && seen_limit[13] == 12'h001 &&
          seen_mask[13] == 2'b01 && seen_passes[13] == 2'd2, "config",
          $sformatf("page 13: take %b store %b limit %h mask %b passes %0d", seen_take[13], seen_store[13],
                    seen_limit[13], seen_mask[13], seen_passes[13]));
    inject_passes = 2'd1;
    inject_engine = 2'd2;
    hold_mask     = 8'd1 << buffer_of(14);
    push_page(8, 0);
    wait_left(8, "page 14");
    repeat (6) step();
    store_all = 1'b1;
    hold_mask = 8'd0;
    wait_left(7, "page 14");
    store_all = 1'b0;
    drain("store all while held");
    check(seen_take[14] == 1'b0 && seen_store[14] == 1'b1 && seen_mask[14] == 2'b00, "config",
          "page 14 takes an injection although store_all is set when it is accepted");
    inject_passes = 2'd0;

    $display("tb_cl_axis_in: a core reset in mid-page, while a page is held, in padding and in dropped beats");
    core_reset(3);
    push_page(256, 0);
    push_page(256, 0);
    wait_left(156, "mid-page");
    hold_mask = 8'd1 << buffer_of(0);
    core_reset(3);
    probe(0, send_data.size(), "after a reset in mid-page");
    hold_mask = 8'd1 << buffer_of(1);
    push_page(256, 0);
    probe(1, 256, "second page after the reset");
    hold_mask = 8'd1 << buffer_of(2);
    push_page(40, 0);
    wait_left(40, "held page");
    repeat (5) step();
    hold_mask = 8'd1 << buffer_of(0);
    core_reset(2);
    check(send_data.size() == 40, "hold", "a held page is taken as a reset starts");
    probe(0, 40, "after a reset while held");
    hold_mask = 8'd0;
    push_page(1, 0);
    push_page(256, 0);
    wait_left(256, "padding");
    repeat (20) step();
    check(send_data.size() == 256 && !s_axis_tready && beat_valid && beat_data == 128'd0 && pad_rows > 200,
          "padding hold", "the page behind a one-beat page is not held at the pins during its padding");
    hold_mask = 8'd1 << buffer_of(0);
    core_reset(4);
    probe(0, 256, "after a reset in padding");
    hold_mask = 8'd0;
    push_page(256, 50);
    wait_left(30, "dropped beats");
    hold_mask = 8'd1 << buffer_of(0);
    core_reset(1);
    probe(0, send_data.size(), "after a one-cycle reset in dropped beats");
    hold_mask = 8'd1 << buffer_of(1);
    push_page(256, 0);
    probe(1, 256, "page 1 after the reset in dropped beats");
    hold_mask = 8'd0;
    drain("resets");

    // A beat waits on the pins as the reset ends, and is taken in the second cycle after it
    push_page(256, 0);
    wait_left(200, "access after reset");
    rst_n = 1'b0;
    repeat (2) step();
    start = pins_taken;
    rst_n = 1'b1;
    while (pins_taken == start) begin
      step();
    end
    check(last_accept_cycle == first_cycle_after_reset + 1, "reset",
          $sformatf("the first beat after a reset is taken %0d cycles after its end",
                    last_accept_cycle - first_cycle_after_reset + 1));
    drain("access after reset");

    // A first beat held by padding alone is taken in the second cycle after a reset
    push_page(2, 0);
    push_page(256, 0);
    wait_left(256, "padding before a reset");
    repeat (30) step();
    check(send_data.size() == 256 && !s_axis_tready && pad_rows > 200, "padding hold",
          "the page behind a two-beat page is not held at the pins during its padding");
    rst_n = 1'b0;
    repeat (2) step();
    start = pins_taken;
    rst_n = 1'b1;
    while (pins_taken == start) begin
      step();
    end
    check(last_accept_cycle == first_cycle_after_reset + 1, "reset",
          $sformatf("the first beat held by padding is taken %0d cycles after the end of a reset",
                    last_accept_cycle - first_cycle_after_reset + 1));
    drain("access after a reset in padding");

    $display("tb_cl_axis_in: random run of 100,000 cycles");
    random_run(100000, 0, 8, 2000, 3000, 25, 10, "random run");

    $display("tb_cl_axis_in: random run of 40,000 cycles with the spine stalling a fifth of the beats");
    random_run(40000, 20, 3, 2200, 3200, 10, 5, "random run with stalls");

    $display("tb_cl_axis_in: random run of 40,000 cycles with buffers freed early, so that padding holds first beats");
    random_run(40000, 10, 3, 0, 40, 0, 20, "random run held by padding");

    check(expected.size() == 0 && send_data.size() == 0, "beat", "beats are left after the last drain");
    $display("tb_cl_axis_in: %0d beats and %0d pages out, %0d pages padded, %0d beats dropped, %0d held cycles",
             beats_out, pages_out, short_pages, dropped_beats, held_cycles);
    $display("tb_cl_axis_in: %0d cycles held by padding, %0d first beats taken after padding", padded_cycles,
             padding_releases);
    report();
    if (failed != 0) begin
      $fatal(1, "tb_cl_axis_in: FAIL");
    end
    $finish;
  end

  initial begin
    #400us;
    report();
    $fatal(1, "tb_cl_axis_in: timeout");
  end

endmodule
