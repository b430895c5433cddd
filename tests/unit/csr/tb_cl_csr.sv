// Core register and counter unit testbench
`timescale 1ns/1ps

module tb_cl_csr;

  logic        clk = 1'b0;
  always #0.625 clk = ~clk;

  logic        rst_n;
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        core_in_reset;
  logic        store_all;
  logic [1:0]  inject_engine;
  logic [1:0]  inject_passes;
  logic [1:0]  inject_mask;
  logic        page_done;
  logic [1:0]  page_done_form;
  logic        page_done_frame;
  logic [3:0]  mismatch_events;
  logic [3:0]  expand_events;
  logic [3:0]  low_saving_events;
  logic [11:0] compressed_limit;
  logic        input_stall;
  logic [7:0]  ev_lookup_drop;
  logic [19:0] ev_candidate_drop;

  cl_csr dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .response_rdata    (response_rdata),
    .core_in_reset     (core_in_reset),
    .store_all         (store_all),
    .compressed_limit  (compressed_limit),
    .inject_engine     (inject_engine),
    .inject_passes     (inject_passes),
    .inject_mask       (inject_mask),
    .inject_take       (1'b0),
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

  int passed;
  int failed;
  int watchdog;

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic check(string what, longint got, longint want);
    if (got === want) begin
      passed++;
    end else begin
      $error("tb_cl_csr: %s is 0x%0h, expected 0x%0h", what, got, want);
      failed++;
    end
  endtask

  // Run one four-phase access and return the read data
  task automatic access(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    request         = 1'b1;
    watchdog = 0;
    while (!acknowledge) begin
      step();
      watchdog++;
      if (watchdog > 20) $fatal(1, "tb_cl_csr: no acknowledge for 0x%0h", address);
    end
    rdata   = response_rdata;
    request = 1'b0;
    while (acknowledge) begin
      step();
      watchdog++;
      if (watchdog > 40) $fatal(1, "tb_cl_csr: acknowledge stays high for 0x%0h", address);
    end
  endtask

  task automatic expect_read(string name, logic [7:0] address, longint want);
    logic [31:0] rdata;
    access(1'b0, address, 32'd0, rdata);
    check(name, rdata, want);
  endtask

  // Pulse one page end a cycle for a number of cycles
  task automatic pages(int count, int form);
    page_done      = 1'b1;
    page_done_form = 2'(form);
    repeat (count) step();
    page_done = 1'b0;
  endtask

  localparam int COUNTERS = 10;

  longint expected [COUNTERS];

  // Raise the events of one counter at their highest rate, and return that rate
  task automatic events(int index, bit on, output int rate);
    case (index)
      0, 1, 2: begin
        page_done      = on;
        page_done_form = 2'(index);
        rate = 1;
      end
      3: begin
        mismatch_events = on ? 4'hF : 4'h0;
        rate = 4;
      end
      4: begin
        expand_events = on ? 4'hF : 4'h0;
        rate = 4;
      end
      5: begin
        page_done       = on;
        page_done_form  = 2'd2;
        page_done_frame = on;
        rate = 1;
      end
      6: begin
        ev_lookup_drop = on ? 8'hFF : 8'h00;
        rate = 12;
      end
      7: begin
        ev_candidate_drop = on ? {4{5'd31}} : 20'd0;
        rate = 124;
      end
      8: begin
        input_stall = on;
        rate = 1;
      end
      default: begin
        low_saving_events = on ? 4'hF : 4'h0;
        rate = 4;
      end
    endcase
  endtask

  // Read every counter against the expected values
  task automatic expect_all(string when);
    for (int i = 0; i < COUNTERS; i++) begin
      expect_read($sformatf("counter 0x%0h %s", 8'h20 + 4 * i, when), 8'(8'h20 + 4 * i), expected[i]);
    end
  endtask

  initial begin
    logic [31:0] rdata;

    rst_n             = 1'b0;
    request           = 1'b0;
    request_write     = 1'b0;
    request_address   = 8'd0;
    request_wdata     = 32'd0;
    page_done         = 1'b0;
    page_done_form    = 2'd0;
    page_done_frame   = 1'b0;
    mismatch_events   = 4'd0;
    expand_events     = 4'd0;
    low_saving_events = 4'd0;
    input_stall       = 1'b0;
    ev_lookup_drop    = 8'd0;
    ev_candidate_drop = 20'd0;
    repeat (4) step();
    rst_n = 1'b1;
    step();

    $display("tb_cl_csr: every counter reads zero after reset");
    for (int i = 0; i < COUNTERS; i++) begin
      expect_read($sformatf("counter 0x%0h after reset", 8'h20 + 4 * i), 8'(8'h20 + 4 * i), 0);
    end

    // Each counter must read its own upper half, so one counter passes 65,535
    // while its neighbours stay small
    $display("tb_cl_csr: 65,537 compressed pages, then 3 recompressed and 2 stored");
    pages(65537, 0);
    pages(3, 1);
    pages(2, 2);
    repeat (4) step();
    expect_read("PAGES_COMPRESSED", 8'h20, 65537);
    expect_read("PAGES_RECOMPRESSED", 8'h24, 3);
    expect_read("PAGES_STORED", 8'h28, 2);
    expect_read("FRAMING_ERRORS", 8'h34, 0);

    $display("tb_cl_csr: 600 cycles of 124 dropped candidates");
    ev_candidate_drop = {4{5'd31}};
    repeat (600) step();
    ev_candidate_drop = 20'd0;
    repeat (4) step();
    expect_read("DROPPED_CANDIDATES", 8'h3C, 600 * 124);
    expect_read("DROPPED_LOOKUPS", 8'h38, 0);
    expect_read("PAGES_COMPRESSED unchanged", 8'h20, 65537);

    $display("tb_cl_csr: a write clears only its own counter");
    access(1'b1, 8'h20, 32'd0, rdata);
    repeat (2) step();
    expect_read("PAGES_COMPRESSED after its write", 8'h20, 0);
    expect_read("PAGES_RECOMPRESSED after the other write", 8'h24, 3);
    expect_read("DROPPED_CANDIDATES after the other write", 8'h3C, 600 * 124);

    // Clear every counter, then take each one alone past 65,535. Any other
    // counter that reads its upper half shows 0x10000 or more, and the counter
    // itself shows only its lower half if it reads another's.
    $display("tb_cl_csr: each counter alone past 65,535, every counter read after each");
    for (int i = 0; i < COUNTERS; i++) begin
      access(1'b1, 8'(8'h20 + 4 * i), 32'd0, rdata);
    end
    repeat (4) step();
    for (int i = 0; i < COUNTERS; i++) begin
      expected[i] = 0;
    end
    expect_all("after clearing");
    for (int i = 0; i < COUNTERS; i++) begin
      int rate;
      int cycles;
      events(i, 1'b0, rate);
      cycles = 65536 / rate + 3 + i;
      $display("tb_cl_csr: counter 0x%0h, %0d cycles at %0d a cycle", 8'h20 + 4 * i, cycles, rate);
      events(i, 1'b1, rate);
      repeat (cycles) step();
      events(i, 1'b0, rate);
      repeat (4) step();
      expected[i] = longint'(cycles) * rate;
      if (i == 5) begin
        expected[2] = longint'(cycles) * rate;
      end
      expect_all($sformatf("with counter 0x%0h past 65,535", 8'h20 + 4 * i));
      access(1'b1, 8'(8'h20 + 4 * i), 32'd0, rdata);
      expected[i] = 0;
      if (i == 5) begin
        access(1'b1, 8'h28, 32'd0, rdata);
        expected[2] = 0;
      end
      repeat (2) step();
    end
    expect_all("after the last clear");

    // Each counter half is clocked only when it changes, so a core reset in which no event comes must
    // still clear it
    $display("tb_cl_csr: a core reset with no event clears every counter");
    pages(5, 0);
    ev_candidate_drop = {4{5'd31}};
    repeat (3) step();
    ev_candidate_drop = 20'd0;
    repeat (4) step();
    expect_read("PAGES_COMPRESSED before the reset", 8'h20, 5);
    expect_read("DROPPED_CANDIDATES before the reset", 8'h3C, 3 * 124);
    rst_n = 1'b0;
    repeat (4) step();
    rst_n = 1'b1;
    step();
    for (int i = 0; i < COUNTERS; i++) begin
      expect_read($sformatf("counter 0x%0h after the second reset", 8'h20 + 4 * i), 8'(8'h20 + 4 * i), 0);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_cl_csr: FAIL");
    end
    $finish;
  end

endmodule
