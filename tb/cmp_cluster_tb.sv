// Keelback-CMP cluster testbench

`timescale 1ns / 1ps

module cmp_cluster_tb;

  import token_decoder::*;

  // Minimum reset lengths in cycles of each reset's own clock
  localparam int RESET_CORE_MIN = 33;
  localparam int RESET_REG_MIN = 3;

  // Cycles from a reset pin falling to quiet ports
  localparam int RESET_CORE_GRACE = 4;
  localparam int RESET_REG_GRACE = 4;

  // Cycles after rst_core_n rises with s_axis_tready still low, and by which it is high
  localparam int RELEASE_READY_LOW = 2;
  localparam int RELEASE_READY_HIGH = 8;

  // Cycles from a page's first accepted beat to its last output beat, and what
  // a second pass after a mismatch adds: one pass and its verdict
  localparam int PAGE_LATENCY_BOUND = 2048;
  localparam int RERUN_LATENCY = 1124;

  // A page stored after its second pass also holds the output for its 256
  // beats after that late verdict
  localparam int STORED_RERUN_LATENCY = RERUN_LATENCY + 256;

  // Pages after a page with a second pass that share its allowance, since page
  // k + 8 needs page k's buffer and so cannot arrive before page k's verdicts
  localparam int RERUN_SHADOW = 7;

  // Streams: pages that the page buffers hide, the rate that every stream must
  // reach, and the cycles from a page's pass end to its first output beat
  localparam int STREAM_SETTLE = 16;
  localparam real STREAM_RATE = 15.9;
  localparam int EMISSION_DELAY = 100;

  // Bench limits
  localparam int STIM_DEPTH = 24576;
  localparam int EXPECT_DEPTH = 24576;
  localparam int EVENT_DEPTH = 256;
  localparam int PAGE_DEPTH = 96;
  localparam int REG_TIMEOUT = 1000;
  localparam int PROGRESS_LIMIT = 8000;
  localparam int MAX_MESSAGES = 20;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_SKEW_NS = 1.0;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_CONTROL = 8'h10;
  localparam logic [7:0] ADDR_INJECT = 8'h14;
  localparam logic [7:0] ADDR_COUNTERS = 8'h20;
  localparam logic [7:0] ADDR_INPUT_STALLS = 8'h40;
  localparam logic [7:0] ADDR_LIMIT = 8'h18;
  localparam logic [7:0] ADDR_LOW_SAVINGS = 8'h44;
  localparam int COUNTERS = 10;
  localparam logic [31:0] ID_VALUE = 32'h4B43_0001;

  // Output ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG_LOW = 2;

  // Ports
  logic clk_core;
  logic rst_core_n;
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic [2:0] m_axis_tuser;
  logic clk_reg;
  logic rst_reg_n;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  cmp_cluster dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name;
  string case_root;
  int seed;
  int errors;
  real core_period_ns;
  real core_skew_ns;
  real reg_phase_ns;

  // Case vectors
  logic [131:0] stim_mem [STIM_DEPTH];
  logic [151:0] expect_mem [EXPECT_DEPTH];
  logic [55:0] event_mem [EVENT_DEPTH];
  logic [35:0] counter_mem [COUNTERS];
  logic [31:0] size_mem [3];
  string case_name;
  int stim_count;
  int expect_count;
  int event_count;

  // Input pages as framed by the bench
  logic [127:0] page_mem [PAGE_DEPTH * 256];
  bit page_flag [PAGE_DEPTH];
  bit page_rerun [PAGE_DEPTH];
  bit page_stored_rerun [PAGE_DEPTH];
  int beat_page [STIM_DEPTH];
  int beat_owner [STIM_DEPTH];
  bit beat_closes [STIM_DEPTH];
  int page_count;
  int expect_page_end [PAGE_DEPTH];
  int expect_page_count;

  // Core-side monitor state
  int core_cycle;
  int core_reset_age;
  int core_reset_length;
  int core_release_age;
  bit core_judged;
  int accept_index;
  int accepted_beats;
  int first_accept_cycle;
  int last_accept_cycle;
  int page_first_accept [PAGE_DEPTH];
  int page_last_accept [PAGE_DEPTH];
  int page_input_gaps [PAGE_DEPTH];
  int page_ready_low_mark [PAGE_DEPTH];
  int page_out_first [PAGE_DEPTH];
  int page_out_last [PAGE_DEPTH];
  int open_page;
  int ready_low_cycles;
  int stall_count;
  int early_stalls;
  bit ready_seen;
  int out_index;
  int out_limit;
  int grace_beats;
  bit hold_valid;
  logic [148:0] hold_beat;
  int last_progress;
  int watchdog_cycles;

  // Output page being collected
  page_bytes_t out_stream;
  page_bytes_t rebuilt;
  int out_length;
  int out_beats;
  int pages_out;
  logic [2:0] out_user;
  int worst_latency;
  int worst_latency_page;
  int worst_allowed_latency;
  int worst_allowed_page;
  int worst_exempt_latency;
  int worst_exempt_page;
  int pages_bounded;
  int pages_allowed;
  int pages_exempt;
  int pages_gapped;

  // Register-side monitor state
  int reg_cycle;
  int reg_reset_age;
  int reg_reset_length;
  int reg_release_age;
  bit reg_judged;
  logic reg_req_prev;
  logic reg_ack_prev;
  int core_low_since_reg;

  // Register requester
  bit reg_busy;
  bit reg_hold_through_reset;
  int reg_raise_core_cycle;
  int reg_ack_core_cycle;
  bit reg_ack_in_core_reset;

  // Input driver controls
  bit input_abort;
  bit input_running;
  bit input_paused;
  bit input_resume;
  bit input_gaps;
  bit pause_after_first;
  int pause_page;
  int drain_page;
  int ready_mode;
  int ready_left;
  bit ready_level;

  // Report a fault, printing only the first few
  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_MESSAGES) $display("[%0t] ERROR %s", $time, message);
    if (errors == MAX_MESSAGES + 1) $display("[%0t] ERROR further faults are counted, not printed", $time);
  endfunction

  // End the run
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d faults in run %s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic stop_run(input string message);
    fail(message);
    finish_run();
  endtask

  // Core clock, from the period that sign-off passes
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.25;
    core_skew_ns = core_period_ns / 10.0;
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // Register clock, at a phase to the core clock that each seed moves
  initial begin : register_clock
    int phase_seed;
    int phase_ps;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    phase_ps = 310 + ((phase_seed * 7919) % 9000);
    if (phase_ps % 625 == 0) phase_ps += 137;
    reg_phase_ns = phase_ps / 1000.0;
    clk_reg = 1'b0;
    #(reg_phase_ns);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // Load one case and frame its input pages
  task automatic load_case(input string name);
    string folder;
    int beat;
    int page;
    bit dropping;
    logic tlast;
    int entry;
    bit store_all;
    logic [1:0] inject_engine;
    logic [1:0] inject_passes;

    folder = {case_root, "/", name};
    case_name = name;
    for (int i = 0; i < 3; i++) size_mem[i] = '1;
    for (int i = 0; i < COUNTERS; i++) counter_mem[i] = '1;
    for (int i = 0; i < STIM_DEPTH; i++) stim_mem[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = '1;
    for (int i = 0; i < EVENT_DEPTH; i++) event_mem[i] = '1;

    // Read the vectors
    $readmemh({folder, "/sizes.hex"}, size_mem);
    if ($isunknown(size_mem[0]) || size_mem[0] == '1 || size_mem[1] == '1 || size_mem[2] == '1)
      stop_run($sformatf("case %s has no readable sizes.hex", folder));
    stim_count = int'(size_mem[0]);
    expect_count = int'(size_mem[1]);
    event_count = int'(size_mem[2]);
    if (stim_count < 1 || stim_count > STIM_DEPTH || expect_count < 1 || expect_count > EXPECT_DEPTH
        || event_count > EVENT_DEPTH)
      stop_run($sformatf("case %s sizes %0d %0d %0d exceed the bench", name, stim_count, expect_count, event_count));
    $readmemh({folder, "/stimulus.hex"}, stim_mem);
    $readmemh({folder, "/expected.hex"}, expect_mem);
    $readmemh({folder, "/counters.hex"}, counter_mem);
    if (event_count > 0) $readmemh({folder, "/events.hex"}, event_mem);

    // Check that every line arrived
    for (int i = 0; i < stim_count; i++)
      if ($isunknown(stim_mem[i]) || stim_mem[i][131:129] != 3'd0)
        stop_run($sformatf("case %s stimulus line %0d is missing", name, i + 1));
    for (int i = 0; i < expect_count; i++)
      if ($isunknown(expect_mem[i]) || expect_mem[i][151:149] != 3'd0 || expect_mem[i][147] != 1'b0)
        stop_run($sformatf("case %s expected line %0d is missing", name, i + 1));
    for (int i = 0; i < COUNTERS; i++)
      if ($isunknown(counter_mem[i]) || counter_mem[i][35:32] > 4'd2)
        stop_run($sformatf("case %s counters line %0d is missing", name, i + 1));
    for (int i = 0; i < event_count; i++)
      if ($isunknown(event_mem[i]) || event_mem[i] == '1 || (i > 0 && event_mem[i][55:40] < event_mem[i - 1][55:40]))
        stop_run($sformatf("case %s events line %0d is missing or out of order", name, i + 1));

    // Frame the input as the cluster must
    page = 0;
    beat = 0;
    dropping = 0;
    for (int i = 0; i < stim_count; i++) begin
      tlast = stim_mem[i][128];
      beat_page[i] = -1;
      beat_owner[i] = -1;
      beat_closes[i] = 0;
      if (dropping) begin
        if (tlast) dropping = 0;
        continue;
      end
      if (beat == 0) begin
        if (page >= PAGE_DEPTH) stop_run($sformatf("case %s has more than %0d pages", name, PAGE_DEPTH));
        beat_page[i] = page;
        page_flag[page] = 0;
        for (int j = 0; j < 256; j++) page_mem[page * 256 + j] = '0;
      end
      beat_owner[i] = page;
      page_mem[page * 256 + beat] = stim_mem[i][127:0];
      beat++;
      if (tlast) begin
        page_flag[page] = (beat < 256);
        beat_closes[i] = 1;
        page++;
        beat = 0;
      end else if (beat == 256) begin
        page_flag[page] = 1;
        beat_closes[i] = 1;
        dropping = 1;
        page++;
        beat = 0;
      end
    end
    if (beat != 0) stop_run($sformatf("case %s stimulus ends inside a page", name));
    page_count = page;

    // Mark the pages that take an injection setting, which run a second pass
    store_all = 0;
    inject_engine = 0;
    inject_passes = 0;
    entry = 0;
    for (int k = 0; k < page_count; k++) begin
      while (entry < event_count && int'(event_mem[entry][55:40]) <= k) begin
        if (event_mem[entry][39:32] == ADDR_CONTROL) store_all = event_mem[entry][0];
        if (event_mem[entry][39:32] == ADDR_INJECT) begin
          inject_engine = event_mem[entry][1:0];
          inject_passes = event_mem[entry][3:2];
        end
        entry++;
      end
      page_rerun[k] = (inject_passes != 0 && inject_engine == 2'(k % 4) && !store_all);
      page_stored_rerun[k] = page_rerun[k] && inject_passes >= 2;
      if (page_rerun[k]) inject_passes = 0;
    end

    // Find where each expected page ends
    expect_page_count = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_mem[i][148]) begin
        if (expect_page_count < PAGE_DEPTH) expect_page_end[expect_page_count] = i + 1;
        expect_page_count++;
      end
    end
    if (expect_page_count != page_count)
      stop_run($sformatf("case %s expects %0d pages out, the bench frames %0d in", name, expect_page_count, page_count));

    // Start the monitors on the new case
    accept_index = 0;
    out_index = 0;
    out_limit = expect_count;
    out_length = 0;
    out_beats = 0;
    pages_out = 0;
    open_page = -1;
    for (int i = 0; i < PAGE_DEPTH; i++) begin
      page_first_accept[i] = -1;
      page_last_accept[i] = -1;
      page_input_gaps[i] = 0;
      page_ready_low_mark[i] = 0;
      page_out_first[i] = -1;
      page_out_last[i] = -1;
    end
    worst_latency = 0;
    worst_latency_page = -1;
    worst_allowed_latency = 0;
    worst_allowed_page = -1;
    worst_exempt_latency = 0;
    worst_exempt_page = -1;
    pages_bounded = 0;
    pages_allowed = 0;
    pages_exempt = 0;
    pages_gapped = 0;

    // The counters were cleared by a write or a core reset before a new case
    stall_count = 0;
    early_stalls = 0;
    $display("[%0t] case %s: %0d input beats, %0d pages, %0d output beats, %0d register events",
             $time, name, stim_count, page_count, expect_count, event_count);
  endtask

  // Count the second passes of the page and of the pages just before it, each of which delays its output
  function automatic int rerun_allowance(input int page);
    int cycles;
    cycles = 0;
    for (int k = page - RERUN_SHADOW; k <= page; k++)
      if (k >= 0 && page_rerun[k]) cycles += page_stored_rerun[k] ? STORED_RERUN_LATENCY : RERUN_LATENCY;
    return cycles;
  endfunction

  // Print the latency of the case's pages under each rule
  task automatic report_latency();
    $display("[%0t] case %s latency: %0d pages held to %0d cycles, worst %0d (page %0d)", $time, case_name,
             pages_bounded, PAGE_LATENCY_BOUND, worst_latency, worst_latency_page);
    if (pages_allowed > 0)
      $display("[%0t] case %s latency: %0d pages at or up to %0d after a second pass, held to %0d more for each (%0d when it ends stored), worst %0d (page %0d)",
               $time, case_name, pages_allowed, RERUN_SHADOW, RERUN_LATENCY, STORED_RERUN_LATENCY, worst_allowed_latency,
               worst_allowed_page);
    if (pages_exempt > 0)
      $display("[%0t] case %s latency: %0d pages exempt, since m_axis_tready held an output beat while they were inside, worst %0d (page %0d)",
               $time, case_name, pages_exempt, worst_exempt_latency, worst_exempt_page);
    if (pages_gapped > 0)
      $display("[%0t] case %s latency: %0d pages had input gaps, which their latency leaves out", $time, case_name,
               pages_gapped);
  endtask

  // Check an output page against its input page
  task automatic check_output_page();
    bit good;
    string reason;
    int page;
    int latency;
    int bound;

    page = pages_out;
    if (page >= page_count) begin
      fail($sformatf("output page %0d has no input page", page));
      return;
    end
    if (out_user[2] !== page_flag[page])
      fail($sformatf("page %0d framing flag %b, input framing gives %b", page, out_user[2], page_flag[page]));

    if (out_user[1:0] == 2'd2) begin
      if (out_beats != 256) fail($sformatf("stored page %0d has %0d beats", page, out_beats));
      for (int i = 0; i < 4096; i++) begin
        if (out_stream[i] !== page_mem[page * 256 + i / 16][8 * (i % 16) +: 8]) begin
          fail($sformatf("stored page %0d differs from its input at byte %0d", page, i));
          break;
        end
      end
    end else if (out_user[1:0] == 2'd0 || out_user[1:0] == 2'd1) begin
      good = decode_page(out_stream, out_length, rebuilt, reason);
      if (!good) begin
        fail($sformatf("page %0d form %0d does not decode: %s", page, out_user[1:0], reason));
      end else begin
        for (int i = 0; i < 4096; i++) begin
          if (rebuilt[i] !== page_mem[page * 256 + i / 16][8 * (i % 16) +: 8]) begin
            fail($sformatf("page %0d form %0d decodes to a different byte %0d", page, out_user[1:0], i));
            break;
          end
        end
      end
    end else begin
      fail($sformatf("page %0d has form %0d", page, out_user[1:0]));
    end

    // Latency from the page's first accepted beat, less the sender's gaps inside the page
    page_out_last[page] = core_cycle;
    if (page_first_accept[page] >= 0) begin
      latency = core_cycle - page_first_accept[page] - page_input_gaps[page];
      if (page_input_gaps[page] > 0) pages_gapped++;
      if (ready_low_cycles != page_ready_low_mark[page]) begin
        pages_exempt++;
        if (latency > worst_exempt_latency) begin
          worst_exempt_latency = latency;
          worst_exempt_page = page;
        end
      end else if (rerun_allowance(page) > 0) begin
        pages_allowed++;
        if (latency > worst_allowed_latency) begin
          worst_allowed_latency = latency;
          worst_allowed_page = page;
        end
        bound = PAGE_LATENCY_BOUND + rerun_allowance(page);
        if (latency > bound)
          fail($sformatf("page %0d left %0d cycles after its first beat, bound %0d after second passes", page,
                         latency, bound));
      end else begin
        pages_bounded++;
        if (latency > worst_latency) begin
          worst_latency = latency;
          worst_latency_page = page;
        end
        if (latency > PAGE_LATENCY_BOUND)
          fail($sformatf("page %0d left %0d cycles after its first beat, bound %0d", page, latency,
                         PAGE_LATENCY_BOUND));
      end
    end

    pages_out++;
    if (pages_out % 8 == 0 || pages_out == page_count)
      $display("[%0t] %0d of %0d pages out", $time, pages_out, page_count);
  endtask

  // Core-side monitor: reset behaviour, input accounting, output checks
  always @(posedge clk_core) begin : core_monitor
    logic [148:0] beat;
    logic [151:0] expected;

    core_cycle = core_cycle + 1;
    beat = {m_axis_tlast, 1'b0, m_axis_tuser, m_axis_tkeep, m_axis_tdata};

    if (rst_core_n !== 1'b1) begin
      core_reset_age = core_reset_age + 1;
      core_release_age = 0;
      stall_count = 0;
      early_stalls = 0;
      ready_seen = 0;
      hold_valid = 0;
      if (core_reset_age > RESET_CORE_GRACE) begin
        core_judged = 1;
        if (s_axis_tready !== 1'b0) fail("s_axis_tready is not low in core reset");
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not low in core reset");
      end else if (core_judged && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        grace_beats++;
      end
      if (core_judged && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) accept_index++;
    end else begin
      if (core_reset_age > 0) core_reset_length = core_reset_age;
      core_reset_age = 0;
      if (core_release_age < RELEASE_READY_HIGH + 1) core_release_age++;
    end

    if (rst_core_n === 1'b1 && core_judged) begin

      // Input ready after a core reset
      if (core_reset_length >= RESET_CORE_MIN) begin
        if (core_release_age <= RELEASE_READY_LOW && s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready is high %0d cycles after the core reset ended", core_release_age));
        if (core_release_age == RELEASE_READY_HIGH && !ready_seen && s_axis_tready !== 1'b1)
          fail($sformatf("s_axis_tready is still low %0d cycles after the core reset ended", RELEASE_READY_HIGH));
      end

      // Input side
      if ($isunknown(s_axis_tready)) fail("s_axis_tready is unknown");
      if (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1) ready_low_cycles++;
      if (open_page >= 0 && s_axis_tvalid !== 1'b1) page_input_gaps[open_page]++;
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        if (accept_index < stim_count) begin
          if ({s_axis_tlast, s_axis_tdata} !== stim_mem[accept_index][128:0])
            fail($sformatf("bench drove beat %0d wrongly", accept_index));
          if (beat_page[accept_index] >= 0) begin
            page_first_accept[beat_page[accept_index]] = core_cycle;
            page_ready_low_mark[beat_page[accept_index]] = ready_low_cycles;
          end
          if (beat_owner[accept_index] >= 0) open_page = beat_owner[accept_index];
          if (beat_closes[accept_index]) begin
            page_last_accept[beat_owner[accept_index]] = core_cycle;
            open_page = -1;
          end
        end
        if (accepted_beats == 0) first_accept_cycle = core_cycle;
        last_accept_cycle = core_cycle;
        accepted_beats++;
        accept_index++;
        last_progress = core_cycle;
      end else if (s_axis_tvalid === 1'b1) begin
        stall_count++;
        if (!ready_seen) early_stalls++;
      end
      if (s_axis_tready === 1'b1) ready_seen = 1;

      // Output held while not ready
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid is unknown");
      if (hold_valid && (m_axis_tvalid !== 1'b1 || beat !== hold_beat))
        fail($sformatf("output beat %0d changed or was withdrawn while m_axis_tready was low", out_index));
      hold_valid = (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1);
      hold_beat = beat;

      // Output beat against the expected one
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        last_progress = core_cycle;
        if (out_index >= out_limit) begin
          fail($sformatf("output beat %0d is beyond the %0d expected", out_index, out_limit));
        end else begin
          expected = expect_mem[out_index];
          if (beat !== expected[148:0]) begin
            fail($sformatf("output beat %0d (page %0d beat %0d) differs: tlast %b/%b tuser %0d/%0d tkeep %04h/%04h tdata %032h/%032h (got/expected)",
                           out_index, pages_out, out_beats, m_axis_tlast, expected[148], m_axis_tuser, expected[146:144],
                           m_axis_tkeep, expected[143:128], m_axis_tdata, expected[127:0]));
          end
        end

        // Collect the page's bytes for the decoder
        if (out_beats == 0 && pages_out < PAGE_DEPTH) page_out_first[pages_out] = core_cycle;
        if (out_beats == 0) out_user = m_axis_tuser;
        else if (m_axis_tuser !== out_user) fail($sformatf("tuser changes inside output page %0d", pages_out));
        for (int i = 0; i < 16; i++) begin
          if (m_axis_tkeep[i] === 1'b1 && out_length < 4096) begin
            out_stream[out_length] = m_axis_tdata[8 * i +: 8];
            out_length++;
          end
        end
        out_beats++;
        if (m_axis_tlast === 1'b1 || out_beats > 256) begin
          if (m_axis_tlast !== 1'b1) fail($sformatf("output page %0d has no tlast by beat 256", pages_out));
          check_output_page();
          out_length = 0;
          out_beats = 0;
        end
        out_index++;
      end
    end

    // Watchdogs
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles)
      stop_run($sformatf("watchdog: run %s still going after %0d cycles (%0d of %0d beats in, %0d of %0d out)",
                         test_name, core_cycle, accept_index, stim_count, out_index, expect_count));
    if (core_judged && core_cycle - last_progress > PROGRESS_LIMIT)
      stop_run($sformatf("watchdog: no transfer for %0d cycles (%0d of %0d beats in, %0d of %0d out)",
                         PROGRESS_LIMIT, accept_index, stim_count, out_index, expect_count));
  end

  // Register-side monitor: four-phase rules and reset behaviour
  always @(posedge clk_reg) begin : register_monitor
    reg_cycle = reg_cycle + 1;
    if (rst_core_n !== 1'b1) core_low_since_reg++;
    else core_low_since_reg = 0;

    if (rst_reg_n !== 1'b1) begin
      reg_reset_age++;
      reg_release_age = 0;
      if (reg_reset_age > RESET_REG_GRACE) begin
        reg_judged = 1;
        if (reg_ack !== 1'b0) fail("reg_ack is not low in register reset");
      end
    end else begin
      if (reg_reset_age > 0) reg_reset_length = reg_reset_age;
      reg_reset_age = 0;
      if (reg_release_age < RESET_REG_GRACE + 1) reg_release_age++;

      // A reset at its minimum has acted once the port must be quiet
      if (reg_reset_length >= RESET_REG_MIN && reg_reset_length + reg_release_age > RESET_REG_GRACE) reg_judged = 1;
    end

    if (rst_reg_n === 1'b1 && reg_judged) begin
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && reg_ack_prev === 1'b0) begin
        last_progress = core_cycle;
        if (reg_req !== 1'b1) fail("reg_ack rose without a request");
        if (reg_addr >= ADDR_CONTROL && reg_addr <= ADDR_LOW_SAVINGS && core_low_since_reg > 4)
          fail($sformatf("register 0x%02h acknowledged while the core is in reset", reg_addr));
      end
      if (reg_ack === 1'b0 && reg_ack_prev === 1'b1 && reg_req === 1'b1
          && reg_reset_length + reg_release_age > RESET_REG_GRACE + 1)
        fail("reg_ack fell while reg_req was still high");
    end
    reg_req_prev = reg_req;
    reg_ack_prev = reg_ack;
  end

  // Output ready patterns
  always @(posedge clk_core) begin : ready_driver
    if (ready_mode == READY_HIGH) begin
      m_axis_tready <= 1'b1;
    end else if (ready_mode == READY_RANDOM) begin
      m_axis_tready <= ($urandom_range(0, 99) < 75);
    end else begin
      if (ready_left == 0) begin
        ready_level = !ready_level;
        ready_left = ready_level ? $urandom_range(300, 1000) : $urandom_range(600, 2400);
      end
      ready_left--;
      m_axis_tready <= ready_level && ($urandom_range(0, 99) < 90);
    end
  end

  // Move to just after a clock edge; inputs change there because Verilator runs
  // non-blocking assignments in initial-block tasks as blocking ones
  task automatic core_step();
    @(posedge clk_core);
    #(core_skew_ns);
  endtask

  task automatic reg_step();
    @(posedge clk_reg);
    #(REG_SKEW_NS);
  endtask

  // One register transfer; a register reset ends it early with done clear
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            input bit immediate, output logic [31:0] rdata, output bit done);
    int waited;

    bit in_reset;
    bit acked;

    while (reg_busy) reg_step();
    reg_busy = 1;
    if (!immediate) reg_step();
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_raise_core_cycle = core_cycle;
    done = 0;
    rdata = 'x;

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge clk_reg);
      in_reset = (rst_reg_n !== 1'b1);
      acked = (reg_ack === 1'b1) && !in_reset;
      if (acked) rdata = reg_rdata;
      if (acked) reg_ack_in_core_reset = (rst_core_n !== 1'b1);
      #(REG_SKEW_NS);
      if (in_reset && !reg_hold_through_reset) break;
      if (acked) begin
        done = 1;
        reg_ack_core_cycle = core_cycle;

        // Hold the request a little longer at random, so that an early drop of reg_ack shows
        repeat ($urandom_range(0, 2)) reg_step();
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for 0x%02h within %0d cycles", address, REG_TIMEOUT));
        break;
      end
    end
    reg_req = 1'b0;

    // Wait for the return phase
    if (done) begin
      waited = 0;
      forever begin
        @(posedge clk_reg);
        in_reset = (rst_reg_n !== 1'b1);
        acked = (reg_ack === 1'b1);
        #(REG_SKEW_NS);
        if (in_reset || !acked) break;
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("reg_ack for 0x%02h stays high", address));
          break;
        end
      end
    end
    reg_busy = 0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit done;
    reg_access(1'b0, address, 32'd0, 1'b0, value, done);
    if (!done) fail($sformatf("read of 0x%02h did not complete", address));
  endtask

  task automatic reg_store(input logic [7:0] address, input logic [31:0] value);
    bit done;
    logic [31:0] unused;
    reg_access(1'b1, address, value, 1'b0, unused, done);
    if (!done) fail($sformatf("write of 0x%02h did not complete", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input bit immediate, input string what);
    bit done;
    logic [31:0] data;
    reg_access(1'b0, address, 32'd0, immediate, data, done);
    if (!done) fail($sformatf("read of 0x%02h (%s) did not complete", address, what));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%02h (%s) reads %08h, expected %08h under mask %08h", address, what, data, value, mask));
  endtask

  // Input driver; each register event completes before the first beat of its page
  task automatic drive_input(input bit immediate);
    int beat;
    int event_index;
    int page;
    bit aligned;
    bit taken;

    input_running = 1;
    beat = 0;
    event_index = 0;
    aligned = immediate;
    while (beat < stim_count && !input_abort) begin
      page = beat_page[beat];
      if (page >= 0) begin
        if (page == drain_page) begin
          if (!aligned) core_step();
          s_axis_tvalid = 1'b0;
          $display("[%0t] input waits for the %0d pages sent to leave", $time, page);
          while (pages_out < page && !input_abort) core_step();
          repeat ($urandom_range(100, 400)) core_step();
          aligned = 1;
        end
        if (page == pause_page) begin
          if (!aligned) core_step();
          s_axis_tvalid = 1'b0;
          input_paused = 1;
          wait (input_resume || input_abort);
          input_paused = 0;
          input_resume = 0;
          aligned = 0;
        end
        while (event_index < event_count && int'(event_mem[event_index][55:40]) <= page && !input_abort) begin
          if (!aligned) core_step();
          s_axis_tvalid = 1'b0;
          reg_store(event_mem[event_index][39:32], event_mem[event_index][31:0]);
          $display("[%0t] before page %0d: wrote %08h to 0x%02h", $time, page,
                   event_mem[event_index][31:0], event_mem[event_index][39:32]);
          event_index++;
          aligned = 0;
        end
        if (page % 16 == 0 && page > 0) $display("[%0t] input reaches page %0d of %0d", $time, page, page_count);
      end
      if (input_abort) break;
      if (!aligned) core_step();
      if (input_gaps && $urandom_range(0, 99) < 8) begin
        s_axis_tvalid = 1'b0;
        repeat ($urandom_range(1, 6)) core_step();
      end

      // Offer the beat until it is taken
      s_axis_tvalid = 1'b1;
      s_axis_tdata = stim_mem[beat][127:0];
      s_axis_tlast = stim_mem[beat][128];
      forever begin
        @(posedge clk_core);
        taken = (s_axis_tready === 1'b1);
        #(core_skew_ns);
        if (taken || input_abort) break;
      end
      aligned = 1;
      if (!taken) break;
      beat++;

      if (pause_after_first && beat == 1) begin
        s_axis_tvalid = 1'b0;
        input_paused = 1;
        wait (input_resume || input_abort);
        input_paused = 0;
        input_resume = 0;
        aligned = 0;
      end
    end
    if (!aligned) core_step();
    s_axis_tvalid = 1'b0;

    // Events after the last page
    while (event_index < event_count && !input_abort) begin
      reg_store(event_mem[event_index][39:32], event_mem[event_index][31:0]);
      event_index++;
    end
    input_running = 0;
  endtask

  task automatic start_input(input bit immediate);
    input_abort = 0;
    input_resume = 0;
    input_paused = 0;
    fork
      drive_input(immediate);
    join_none
  endtask

  task automatic abort_input();
    input_abort = 1;
    while (input_running) @(posedge clk_core);
    input_abort = 0;
  endtask

  // Wait until every expected beat has left and nothing more follows
  task automatic wait_traffic_done();
    while (input_running || out_index < expect_count) @(posedge clk_core);
    repeat (300) @(posedge clk_core);
    if (out_index != expect_count) fail($sformatf("%0d output beats, expected %0d", out_index, expect_count));
    if (pages_out != page_count) fail($sformatf("%0d output pages, expected %0d", pages_out, page_count));
    $display("[%0t] case %s: %0d beats in, %0d beats and %0d pages out", $time, case_name, accept_index,
             out_index, pages_out);
    report_latency();
  endtask

  // Counters against the case, the input stall count against the bench's own
  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0] address;
    string names [COUNTERS] = '{"PAGES_COMPRESSED", "PAGES_RECOMPRESSED", "PAGES_STORED", "MISMATCHES",
                                "EXPANSIONS", "FRAMING_ERRORS", "DROPPED_LOOKUPS", "DROPPED_CANDIDATES",
                                "INPUT_STALLS", "LOW_SAVINGS"};
    for (int i = 0; i < COUNTERS; i++) begin
      address = ADDR_COUNTERS + 8'(4 * i);
      expected = counter_mem[i][31:0];
      reg_read(address, value);
      case (counter_mem[i][35:32])
        4'd0: if (value !== expected) fail($sformatf("%s reads %0d, expected %0d", names[i], value, expected));
        4'd1: if ($isunknown(value) || value < expected)
                fail($sformatf("%s reads %0d, expected at least %0d", names[i], value, expected));
        default: begin
          expected = 32'(stall_count);
          if ($isunknown(value) || value > 32'(stall_count) || value < 32'(stall_count - early_stalls))
            fail($sformatf("%s reads %0d, the bench counted %0d (%0d while the core left reset)", names[i], value,
                           stall_count, early_stalls));
        end
      endcase
      $display("[%0t] %s = %0d (expected %0d)", $time, names[i], value, expected);
    end
  endtask

  // Counters and configuration back at their defaults after a core reset
  task automatic check_defaults();
    logic [31:0] value;
    reg_expect(ADDR_CONTROL, 32'd0, 32'h1, 1'b0, "CONTROL after core reset");
    reg_expect(ADDR_INJECT, 32'd0, 32'h3F, 1'b0, "INJECT after core reset");
    reg_expect(ADDR_LIMIT, 32'hE00, '1, 1'b0, "COMPRESSED_LIMIT after core reset");
    reg_expect(ADDR_LOW_SAVINGS, 32'd0, '1, 1'b0, "LOW_SAVINGS after core reset");
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_COUNTERS + 8'(4 * i), 32'd0, '1, 1'b0, "counter after core reset");
    reg_read(ADDR_INPUT_STALLS, value);
    if ($isunknown(value) || value > 32'(stall_count))
      fail($sformatf("INPUT_STALLS reads %0d after core reset, the bench counted %0d", value, stall_count));
  endtask

  // Identity, status, settings left by the case, and unlisted addresses
  task automatic check_identity();
    reg_expect(ADDR_ID, ID_VALUE, '1, 1'b0, "ID");
    reg_expect(ADDR_CONTROL, 32'd0, 32'h1, 1'b0, "CONTROL at the end");
    reg_expect(ADDR_INJECT, 32'd0, 32'hC, 1'b0, "INJECT passes, all taken");
    reg_expect(ADDR_STATUS, 32'd0, 32'h1, 1'b0, "STATUS out of reset");
    reg_store(8'h08, 32'hFFFF_FFFF);
    reg_expect(8'h08, 32'd0, '1, 1'b0, "unlisted address");
    reg_expect(8'hFC, 32'd0, '1, 1'b0, "unlisted address");
    reg_expect(ADDR_ID, ID_VALUE, '1, 1'b0, "ID after an unlisted write");

    // Clear every counter by a write, with the cluster idle
    for (int i = 0; i < COUNTERS; i++) begin
      reg_store(ADDR_COUNTERS + 8'(4 * i), 32'hFFFF_FFFF);
      reg_expect(ADDR_COUNTERS + 8'(4 * i), 32'd0, '1, 1'b0, "counter after a write");
    end
  endtask

  // Both resets from time 0; order 0 together, 1 register port first, 2 core first
  task automatic initial_reset(input int order, input int core_cycles, input int reg_cycles, input bit first_access);
    rst_core_n = (order == 1);
    rst_reg_n = (order == 2);
    if (order == 0 && first_access) begin
      fork
        core_reset_part(core_cycles, 1'b0, 1'b1);
        hold_reg_reset(reg_cycles, 1'b0);
        held_request_across_resets();
      join
    end else if (order == 0) begin
      fork
        core_reset_part(core_cycles, 1'b0, 1'b0);
        reg_reset_part(reg_cycles, 1'b0, 1'b0);
      join
    end else if (order == 1) begin
      reg_reset_part(reg_cycles, 1'b0, first_access);
      core_reset_part(core_cycles, 1'b1, first_access);
    end else begin
      core_reset_part(core_cycles, 1'b0, first_access);
      reg_reset_part(reg_cycles, 1'b1, first_access);
    end
    $display("[%0t] both resets done (order %0d, %0d core and %0d register cycles)", $time, order, core_cycles,
             reg_cycles);
  endtask

  // Reset one domain, then use its port in the first cycle after
  task automatic core_reset_part(input int cycles, input bit assert_now, input bit first_access);
    hold_core_reset(cycles, assert_now);
    if (first_access) start_input(1'b1);
  endtask

  // A core register read raised in both resets, served only once both have ended
  task automatic held_request_across_resets();
    logic [31:0] value;
    bit done;
    reg_hold_through_reset = 1;
    reg_access(1'b0, ADDR_CONTROL, 32'd0, 1'b1, value, done);
    reg_hold_through_reset = 0;
    if (!done) fail("CONTROL read held across both resets did not complete");
    else if (reg_ack_in_core_reset) fail("CONTROL read held across both resets acknowledged in core reset");
    else if (value[0] !== 1'b0) fail($sformatf("CONTROL read held across both resets returns %08h", value));
  endtask

  task automatic reg_reset_part(input int cycles, input bit assert_now, input bit first_access);
    hold_reg_reset(cycles, assert_now);
    if (first_access) reg_expect(ADDR_ID, ID_VALUE, '1, 1'b1, "ID in the first cycle after register reset");
  endtask

  // Hold the core reset for an exact number of sampling edges, ending at the releasing edge
  task automatic hold_core_reset(input int cycles, input bit assert_now);
    if (assert_now) begin
      core_step();
      rst_core_n = 1'b0;
    end
    repeat (cycles) @(posedge clk_core);
    #(core_skew_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic hold_reg_reset(input int cycles, input bit assert_now);
    if (assert_now) begin
      reg_step();
      rst_reg_n = 1'b0;
    end
    repeat (cycles) @(posedge clk_reg);
    #(REG_SKEW_NS);
    rst_reg_n = 1'b1;
  endtask

  // Decoder self-test on the 83-byte zero page and on broken streams
  task automatic decoder_self_test();
    page_bytes_t stream;
    page_bytes_t page;
    string reason;
    bit good;
    logic [7:0] zero_page [83];
    int bad_count;
    int length;

    // Literal of four zeros, fifteen times a 259-byte match at offset 4 and one zero, then 192 bytes
    for (int i = 0; i < 83; i++) zero_page[i] = 8'h00;
    zero_page[0] = 8'h03;
    for (int i = 0; i < 15; i++) begin
      zero_page[5 + 5 * i] = 8'hF0;
      zero_page[6 + 5 * i] = 8'h04;
      zero_page[7 + 5 * i] = 8'hF8;
    end
    zero_page[80] = 8'hF0;
    zero_page[81] = 8'h04;
    zero_page[82] = 8'hB5;

    // Accept the zero page
    for (int i = 0; i < 4096; i++) stream[i] = 8'h00;
    for (int i = 0; i < 83; i++) stream[i] = zero_page[i];
    good = decode_page(stream, 83, page, reason);
    for (int i = 0; i < 4096; i++) if (page[i] !== 8'h00) good = 0;
    if (!good) fail($sformatf("decoder rejects the zero page: %s", reason));

    // Accept a short match that repeats part of a literal
    stream[0] = 8'h03;
    stream[1] = 8'h61;
    stream[2] = 8'h62;
    stream[3] = 8'h63;
    stream[4] = 8'h64;
    stream[5] = 8'hA0;
    stream[6] = 8'h03;
    for (int i = 0; i < 15; i++) begin
      stream[7 + 3 * i] = 8'hF0;
      stream[8 + 3 * i] = 8'h01;
      stream[9 + 3 * i] = 8'hF8;
    end
    stream[52] = 8'hF0;
    stream[53] = 8'h01;
    stream[54] = 8'hBE;
    good = decode_page(stream, 55, page, reason);
    if (!good || page[0] !== 8'h61 || page[4] !== 8'h62 || page[9] !== 8'h64 || page[10] !== 8'h64
        || page[4095] !== 8'h64)
      fail($sformatf("decoder mis-decodes a short match: %s", reason));

    // Reject each broken stream
    bad_count = 0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 4096; i++) stream[i] = 8'h00;
      for (int i = 0; i < 83; i++) stream[i] = zero_page[i];
      length = 83;
      case (k)
        0: stream[0] = 8'h13;
        1: stream[6] = 8'h00;
        2: stream[6] = 8'h05;
        3: begin
          stream[7] = 8'hF9;
          stream[82] = 8'hB4;
        end
        4: stream[82] = 8'hB6;
        5: length = 80;
        6: length = 85;
        default: length = 3;
      endcase
      good = decode_page(stream, length, page, reason);
      if (!good) bad_count++;
    end
    if (bad_count != 8) fail($sformatf("decoder accepts %0d of 8 broken streams", 8 - bad_count));
    $display("[%0t] decoder self-test done", $time);
  endtask

  // Runs

  task automatic run_case(input string name, input int ready, input bit gaps);
    load_case(name);
    ready_mode = ready;
    input_gaps = gaps;
    initial_reset(0, 2 * RESET_CORE_MIN, 2 * RESET_REG_MIN, 1'b0);
    start_input(1'b0);
    wait_traffic_done();
    check_counters();
    check_identity();
  endtask

  task automatic run_workload();
    real rate;
    watchdog_cycles = 40000;
    run_case("workload", READY_HIGH, 1'b0);
    rate = 16.0 * accepted_beats / (last_accept_cycle - first_accept_cycle + 1);
    $display("[%0t] %0d beats accepted over cycles %0d to %0d, worst page latency %0d, bound %0d", $time,
             accepted_beats, first_accept_cycle, last_accept_cycle, worst_latency, PAGE_LATENCY_BOUND);
    $display("FIGURE input_bytes_per_cycle %.3f", rate);
    $display("FIGURE cycles %0d", core_cycle);
    if (rate < 15.9) fail($sformatf("input rate %.3f bytes per cycle is below 15.9", rate));

    // Streams that hold one kind of page, the compressed limit at its reset value
    watchdog_cycles = core_cycle + 3 * 20000;
    run_stream("near_full_stream", "near_full_bytes_per_cycle");
    run_stream("stored_stream", "stored_bytes_per_cycle");
    run_stream("clash_stream", "clash_bytes_per_cycle");
  endtask

  // A stream of pages after the case before it, with its rate measured from the settled page on
  task automatic run_stream(input string name, input string figure);
    int first_cycle;
    int last_cycle;
    int beats;
    int pass_end [PAGE_DEPTH];
    int start;
    int delay;
    int worst_delay;
    int worst_page;
    int late_pages;
    int gap;
    int worst_gap;
    real rate;

    load_case(name);
    ready_mode = READY_HIGH;
    input_gaps = 0;
    if (page_count < STREAM_SETTLE + 8 || page_count % 4 != 0)
      stop_run($sformatf("stream %s has %0d pages, not a multiple of 4 beyond page %0d", name, page_count,
                         STREAM_SETTLE + 8));
    start_input(1'b0);
    wait_traffic_done();

    // Rate from the first beat of the settled page to the stream's last beat
    first_cycle = page_first_accept[STREAM_SETTLE];
    last_cycle = page_last_accept[page_count - 1];
    beats = 0;
    for (int i = 0; i < stim_count; i++)
      if (beat_owner[i] >= STREAM_SETTLE) beats++;
    rate = 16.0 * beats / (last_cycle - first_cycle + 1);
    $display("[%0t] stream %s: pages %0d to %0d, %0d beats accepted over cycles %0d to %0d", $time, name,
             STREAM_SETTLE, page_count - 1, beats, first_cycle, last_cycle);
    $display("FIGURE %s %.3f", figure, rate);
    if (rate < STREAM_RATE)
      fail($sformatf("stream %s rate %.3f bytes per cycle over pages %0d to %0d is below %.1f", name, rate,
                     STREAM_SETTLE, page_count - 1, STREAM_RATE));

    // Emission within its budget of the pass end, which the ports bound from below: a
    // pass streams 1,024 words without a pause and starts only after its page has arrived
    // and the engine's previous pass has ended
    if (name == "near_full_stream") begin
      worst_delay = -PAGE_LATENCY_BOUND;
      worst_page = -1;
      late_pages = 0;
      for (int k = 0; k < page_count; k++) begin
        start = page_last_accept[k];
        if (k >= 4 && pass_end[k - 4] > start) start = pass_end[k - 4];
        pass_end[k] = start + 1023;
        delay = page_out_first[k] - pass_end[k];
        if (delay > worst_delay) begin
          worst_delay = delay;
          worst_page = k;
        end
        if (delay > EMISSION_DELAY) begin
          late_pages++;
          fail($sformatf("page %0d of %s starts to leave %0d cycles after its pass end, over %0d", k, name, delay,
                         EMISSION_DELAY));
        end
      end
      $display("[%0t] stream %s: first output beat at most %0d cycles after the pass end (page %0d), %0d pages over %0d",
               $time, name, worst_delay, worst_page, late_pages, EMISSION_DELAY);
    end

    // Stored pages leave back to back once the stream has settled
    if (name == "stored_stream") begin
      worst_gap = 0;
      worst_page = -1;
      for (int k = STREAM_SETTLE; k < page_count; k++) begin
        gap = page_out_first[k] - page_out_last[k - 1] - 1;
        if (gap > worst_gap) begin
          worst_gap = gap;
          worst_page = k;
        end
        if (gap != 0) fail($sformatf("page %0d of %s starts %0d idle cycles after page %0d ends", k, name, gap, k - 1));
      end
      $display("[%0t] stream %s: pages %0d to %0d leave with at most %0d idle cycles before a page (page %0d)", $time,
               name, STREAM_SETTLE, page_count - 1, worst_gap, worst_page);
    end

    check_counters();
    check_identity();
  endtask

  task automatic run_silence();
    watchdog_cycles = 30000;
    drain_page = 1;
    run_case("silence", READY_HIGH, 1'b0);
    $display("[%0t] worst page latency %0d cycles, bound %0d, or %0d with a second pass", $time, worst_latency,
             PAGE_LATENCY_BOUND, PAGE_LATENCY_BOUND + RERUN_LATENCY);
  endtask


  // Core reset in mid-traffic with configuration set, then a fresh case
  task automatic run_core_reset();
    int pause_at;
    logic [31:0] value;

    watchdog_cycles = 40000;
    load_case("reset_traffic");
    ready_mode = READY_RANDOM;
    input_gaps = 1;
    initial_reset(0, 2 * RESET_CORE_MIN, 2 * RESET_REG_MIN, 1'b0);

    // Set store-all and injection behind the pages that the case covers
    pause_at = 6 + seed % 3;
    pause_page = pause_at;
    start_input(1'b0);
    wait (input_paused);
    reg_store(ADDR_CONTROL, 32'h1);
    reg_store(ADDR_INJECT, 32'h39);
    out_limit = expect_page_end[pause_at - 1];
    $display("[%0t] store-all and injection set before page %0d; %0d beats may leave", $time, pause_at, out_limit);
    pause_page = -1;
    input_resume = 1;
    repeat ($urandom_range(20, 150)) @(posedge clk_core);

    // Reset while pages are in flight
    core_step();
    rst_core_n = 1'b0;
    $display("[%0t] core reset asserted, %0d beats in, %0d beats out", $time, accept_index, out_index);
    repeat (6) @(posedge clk_reg);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, 1'b0, "STATUS in core reset");

    // Register reset inside the core reset
    while (reg_busy) reg_step();
    reg_busy = 1;
    hold_reg_reset(RESET_REG_MIN, 1'b1);
    reg_busy = 0;
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, 1'b1, "STATUS in the first cycle after a register reset in core reset");

    // Request a core register that must wait for the end of the core reset
    fork
      begin
        reg_read(ADDR_INJECT, value);
        if (reg_ack_in_core_reset) fail("INJECT read acknowledged before the core reset ended");
        if (value[5:0] !== 6'd0) fail($sformatf("INJECT reads %02h after core reset", value[5:0]));
      end
    join_none
    repeat (30) @(posedge clk_reg);
    abort_input();
    load_case("reset_fresh");
    pause_after_first = 1;

    // Release with a beat offered in the first cycle
    core_step();
    rst_core_n = 1'b1;
    start_input(1'b1);
    $display("[%0t] core reset released after %0d cycles, %0d beats left in reset grace", $time, core_reset_age,
             grace_beats);
    wait (input_paused);
    while (reg_busy) @(posedge clk_reg);
    check_defaults();
    pause_after_first = 0;
    input_resume = 1;
    wait_traffic_done();
    check_counters();
    check_identity();
  endtask

  // Register reset in mid-traffic, in the middle of a read
  task automatic run_reg_reset();
    bit done;
    logic [31:0] value;

    watchdog_cycles = 40000;
    load_case("reset_traffic");
    ready_mode = READY_RANDOM;
    input_gaps = 1;
    initial_reset(0, 2 * RESET_CORE_MIN, 2 * RESET_REG_MIN, 1'b0);
    start_input(1'b0);
    wait (accept_index >= 5 * 256);

    fork
      reg_access(1'b0, ADDR_COUNTERS, 32'd0, 1'b0, value, done);
    join_none
    @(posedge reg_req);
    repeat ($urandom_range(1, 3)) @(posedge clk_reg);
    #(REG_SKEW_NS);
    rst_reg_n = 1'b0;
    $display("[%0t] register reset asserted, %0d beats in, %0d beats out", $time, accept_index, out_index);
    repeat (RESET_REG_MIN + $urandom_range(0, 8)) @(posedge clk_reg);
    #(REG_SKEW_NS);
    while (reg_busy) reg_step();
    rst_reg_n = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, '1, 1'b1, "ID in the first cycle after register reset");
    reg_expect(ADDR_STATUS, 32'd0, 32'h1, 1'b0, "STATUS after register reset");
    $display("[%0t] register reset released, %0d beats in, %0d beats out", $time, accept_index, out_index);
    wait_traffic_done();
    check_counters();
    check_identity();
  endtask

  // Minimum resets from a random start, then each alone in mid-traffic
  task automatic run_reset_min();
    int order;

    watchdog_cycles = 40000;
    order = seed % 3;
    load_case("reset_fresh");
    ready_mode = READY_RANDOM;
    input_gaps = 1;

    // Hold the input after its first beat while the register port is still unreset, because
    // a request left pending in its random state can write the core's configuration
    pause_after_first = (order == 2);
    initial_reset(order, RESET_CORE_MIN, RESET_REG_MIN, 1'b1);

    // Core reset alone at its minimum
    if (order == 2) wait (input_paused);
    else wait (accept_index >= 3 * 256 + 17);
    fork
      hold_core_reset(RESET_CORE_MIN, 1'b1);
      begin
        wait (rst_core_n === 1'b0);
        abort_input();
      end
    join
    load_case("reset_fresh");
    pause_after_first = 1;
    start_input(1'b1);
    reg_expect(ADDR_CONTROL, 32'd0, 32'h1, 1'b0, "CONTROL in the first register cycle after core reset");
    $display("[%0t] minimum core reset done", $time);
    wait (input_paused);
    check_defaults();
    pause_after_first = 0;
    input_resume = 1;

    // Register reset alone at its minimum
    wait (accept_index >= 4 * 256 + 40);
    while (reg_busy) @(posedge clk_reg);
    reg_busy = 1;
    hold_reg_reset(RESET_REG_MIN, 1'b1);
    reg_busy = 0;
    reg_expect(ADDR_STATUS, 32'd0, 32'h1, 1'b1, "STATUS in the first cycle after register reset");
    $display("[%0t] minimum register reset done", $time);
    wait_traffic_done();
    check_counters();
    check_identity();
  endtask

  // A reset in each cycle of a register write to the core
  task automatic run_reset_sweep();
    int span_core;
    int span_reg;
    int start_cycle;
    int start_reg;
    logic [31:0] value;
    logic [31:0] unused;
    bit done;

    watchdog_cycles = 60000;
    load_case("reset_fresh");
    ready_mode = READY_RANDOM;
    input_gaps = 0;
    initial_reset(0, 2 * RESET_CORE_MIN, 2 * RESET_REG_MIN, 1'b0);

    // Measure an undisturbed transfer
    start_cycle = core_cycle;
    start_reg = reg_cycle;
    reg_store(ADDR_CONTROL, 32'h1);
    span_core = core_cycle - start_cycle;
    span_reg = reg_cycle - start_reg;
    reg_store(ADDR_CONTROL, 32'h0);
    $display("[%0t] a write to CONTROL takes %0d core and %0d register cycles", $time, span_core, span_reg);

    // Core reset at every core cycle of the transfer
    for (int offset = 0; offset <= span_core; offset++) begin
      fork
        reg_access(1'b1, ADDR_CONTROL, 32'h1, 1'b0, unused, done);
      join_none
      @(posedge reg_req);
      repeat (offset) @(posedge clk_core);
      hold_core_reset(RESET_CORE_MIN, 1'b1);
      while (reg_busy) @(posedge clk_reg);
      if (!done) fail($sformatf("write with a core reset at cycle %0d did not complete", offset));
      reg_read(ADDR_CONTROL, value);
      if (value[0] !== 1'b1 && value[0] !== 1'b0)
        fail($sformatf("CONTROL unknown after a core reset at cycle %0d", offset));
      if (value[0] === 1'b1) reg_store(ADDR_CONTROL, 32'h0);
    end
    $display("[%0t] core reset swept over %0d cycles", $time, span_core + 1);

    // Register reset at every register cycle of the transfer, with the request dropped and held
    for (int step = 0; step <= 2 * span_reg + 1; step++) begin
      int offset;
      offset = step / 2;
      reg_hold_through_reset = step % 2;
      fork
        reg_access(1'b1, ADDR_CONTROL, 32'h1, 1'b0, unused, done);
      join_none
      @(posedge reg_req);
      repeat (offset) @(posedge clk_reg);
      #(REG_SKEW_NS);
      rst_reg_n = 1'b0;
      repeat (RESET_REG_MIN) @(posedge clk_reg);
      #(REG_SKEW_NS);
      while (reg_busy && !reg_hold_through_reset) reg_step();
      rst_reg_n = 1'b1;
      while (reg_busy) reg_step();
      if (reg_hold_through_reset && !done) fail($sformatf("write held across a register reset at cycle %0d not served", offset));
      reg_hold_through_reset = 0;
      reg_access(1'b0, ADDR_CONTROL, 32'd0, 1'b0, value, done);
      if (!done) fail($sformatf("read after a register reset at cycle %0d did not complete", offset));
      if (value[0] !== 1'b1 && value[0] !== 1'b0)
        fail($sformatf("CONTROL unknown after a register reset at cycle %0d", offset));
      if (value[0] === 1'b1) reg_store(ADDR_CONTROL, 32'h0);
    end
    $display("[%0t] register reset swept over %0d cycles, the request dropped and held", $time, span_reg + 1);

    // Traffic from a fresh core
    hold_core_reset(RESET_CORE_MIN, 1'b1);
    check_defaults();
    start_input(1'b0);
    wait_traffic_done();
    check_counters();
    check_identity();
  endtask

  // Main sequence
  initial begin : main
    errors = 0;
    core_cycle = 0;
    reg_cycle = 0;
    core_reset_age = 0;
    core_reset_length = 0;
    core_release_age = 0;
    reg_reset_age = 0;
    reg_reset_length = 0;
    reg_release_age = 0;
    core_judged = 0;
    reg_judged = 0;
    core_low_since_reg = 0;
    accept_index = 0;
    accepted_beats = 0;
    first_accept_cycle = 0;
    last_accept_cycle = 0;
    stall_count = 0;
    early_stalls = 0;
    ready_seen = 0;
    out_index = 0;
    out_limit = 0;
    grace_beats = 0;
    hold_valid = 0;
    hold_beat = '0;
    last_progress = 0;
    watchdog_cycles = 0;
    out_length = 0;
    out_beats = 0;
    pages_out = 0;
    out_user = '0;
    worst_latency = 0;
    ready_low_cycles = 0;
    open_page = -1;
    reg_req_prev = 0;
    reg_ack_prev = 0;
    reg_busy = 0;
    reg_hold_through_reset = 0;
    reg_raise_core_cycle = 0;
    reg_ack_core_cycle = 0;
    reg_ack_in_core_reset = 0;
    input_abort = 0;
    input_running = 0;
    input_paused = 0;
    input_resume = 0;
    input_gaps = 0;
    pause_after_first = 0;
    pause_page = -1;
    drain_page = -1;
    ready_mode = READY_HIGH;
    ready_left = 0;
    ready_level = 0;
    stim_count = 0;
    expect_count = 0;
    event_count = 0;
    page_count = 0;

    // Quiet inputs
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    void'($urandom(seed));
    $display("[%0t] run %s, seed %0d, core clock %.3f ns, register clock 10 ns at %.3f ns", $time, test_name, seed,
             core_period_ns, reg_phase_ns);

    decoder_self_test();

    case (test_name)
      "workload": run_workload();
      "silence": run_silence();
      "inject": begin
        watchdog_cycles = 40000;
        run_case("inject", READY_HIGH, 1'b0);
      end
      "stalls": begin
        watchdog_cycles = 60000;
        run_case("stalls", READY_LONG_LOW, 1'b0);
      end
      "framing": begin
        watchdog_cycles = 40000;
        run_case("framing", READY_RANDOM, 1'b1);
      end
      "storeall": begin
        watchdog_cycles = 40000;
        run_case("storeall", READY_RANDOM, 1'b0);
      end
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "reset_min": run_reset_min();
      "reset_sweep": run_reset_sweep();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    finish_run();
  end

endmodule
