// Register crossing unit testbench
`timescale 1ns/1ps

module tb_regport;

  localparam logic [7:0]  ADDR_STATUS = 8'h04;
  localparam logic [7:0]  ADDR_LIMIT  = 8'h18;
  localparam logic [31:0] LIMIT_RESET = 32'h0000_0E00;
  localparam int          OFFSETS     = 121;

  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  real  reg_shift = 0.0;

  always #0.625 clk_core = ~clk_core;

  // Stretch one low phase of clk_reg by reg_shift to move it against clk_core
  always begin
    #5.0 clk_reg = 1'b1;
    #5.0 clk_reg = 1'b0;
    if (reg_shift > 0.0) begin
      #(reg_shift);
      reg_shift = 0.0;
    end
  end

  logic        rst_core_n;
  logic        rst_reg_n;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        core_rst_n;
  logic        reg_rst_n;
  logic        core_in_reset;
  logic        core_request;
  logic        core_write;
  logic [7:0]  core_address;
  logic [31:0] core_wdata;
  logic        core_acknowledge;
  logic [31:0] core_rdata;
  logic        store_all;
  logic [11:0] compressed_limit;
  logic [1:0]  inject_engine;
  logic [1:0]  inject_passes;
  logic [1:0]  inject_mask;

  // Wire the resets and the crossing as the cluster top does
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

  cl_csr u_csr (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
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
    .inject_take       (1'b0),
    .page_done         (1'b0),
    .page_done_form    (2'd0),
    .page_done_frame   (1'b0),
    .mismatch_events   (4'd0),
    .expand_events     (4'd0),
    .low_saving_events (4'd0),
    .input_stall       (1'b0),
    .ev_lookup_drop    (8'd0),
    .ev_candidate_drop (20'd0)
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

  int passed;
  int failed;
  int wrong_reads;

  task automatic check(string what, logic [31:0] got, logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      $error("tb_regport: %s is 0x%08h, expected 0x%08h", what, got, want);
      failed++;
    end
  endtask

  // Raise a request and wait for its acknowledge, bounded in clk_reg cycles
  task automatic request_and_wait(bit write, logic [7:0] address, logic [31:0] wdata, int limit,
                                  output logic [31:0] rdata);
    int waited;

    @(posedge clk_reg);
    #0.2;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_req   = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_reg);
      #0.2;
      waited++;
      if (waited > limit) begin
        $fatal(1, "tb_regport: no acknowledge for 0x%02h within %0d clk_reg cycles", address, limit);
      end
    end
    rdata = reg_rdata;
  endtask

  // Drop the request and wait for the acknowledge to fall
  task automatic release_request(logic [7:0] address);
    int waited;

    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      #0.2;
      waited++;
      if (waited > 10) begin
        $fatal(1, "tb_regport: acknowledge for 0x%02h stays high after the request fell", address);
      end
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] wdata);
    logic [31:0] rdata;

    request_and_wait(1'b1, address, wdata, 20, rdata);
    release_request(address);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] rdata);
    request_and_wait(1'b0, address, 32'd0, 20, rdata);
    release_request(address);
  endtask

  // Pull the core reset pin low a number of core cycles after the request rises
  task automatic core_reset_after(int delay, int length);
    @(posedge reg_req);
    repeat (delay) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
  endtask

  // Read COMPRESSED_LIMIT across a core reset that starts d cycles into the request
  task automatic read_across_reset(int delay, int length, output logic [31:0] rdata);
    fork
      core_reset_after(delay, length);
      request_and_wait(1'b0, ADDR_LIMIT, 32'd0, length / 8 + 20, rdata);
    join
    release_request(ADDR_LIMIT);
  endtask

  // Join the offsets with a wrong read into ranges
  function automatic string offset_ranges(bit wrong [OFFSETS]);
    string text;
    int first;

    text = "";
    first = -1;
    for (int d = 0; d <= OFFSETS; d++) begin
      if (d < OFFSETS && wrong[d]) begin
        if (first < 0) first = d;
      end else if (first >= 0) begin
        if (text != "") text = {text, ", "};
        text = (first == d - 1) ? {text, $sformatf("%0d", first)} : {text, $sformatf("%0d to %0d", first, d - 1)};
        first = -1;
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // Sweep the reset's start over the whole handshake at one reset length and clk_reg phase
  task automatic sweep(int length, real phase);
    logic [31:0] written;
    logic [31:0] rdata;
    bit          wrong [OFFSETS];
    int          from_before;
    int          from_after;
    int          wrong_count;

    from_before = 0;
    from_after  = 0;
    wrong_count = 0;
    for (int d = 0; d < OFFSETS; d++) begin
      written = 32'h100 + 32'(d);
      write_register(ADDR_LIMIT, written);
      read_across_reset(d, length, rdata);

      wrong[d] = 1'b0;
      if (rdata === written) begin
        from_before++;
        passed++;
      end else if (rdata === LIMIT_RESET) begin
        from_after++;
        passed++;
      end else begin
        wrong[d] = 1'b1;
        wrong_count++;
        wrong_reads++;
        failed++;
        $error("tb_regport: read across a reset at d = %0d (%0d cycles, phase %0.4f ns) returned reg_rdata 0x%08h, expected 0x%08h or 0x%08h",
               d, length, phase, rdata, written, LIMIT_RESET);
      end

      // Confirm that the reset took effect
      read_register(ADDR_LIMIT, rdata);
      check($sformatf("COMPRESSED_LIMIT after the reset at d = %0d", d), rdata, LIMIT_RESET);
    end

    $display("tb_regport: reset of %0d cycles, clk_reg phase %0.4f ns: %0d reads, %0d from before, %0d from after, %0d wrong (d = %s)",
             length, phase, OFFSETS, from_before, from_after, wrong_count, offset_ranges(wrong));
  endtask

  localparam int  LENGTHS = 2;
  localparam int  PHASES  = 5;
  localparam int  RESET_LENGTH [LENGTHS] = '{33, 400};
  localparam real PHASE        [PHASES]  = '{0.0, 0.3125, 0.525, 0.625, 0.9375};

  initial begin
    logic [31:0] status;
    real         phase;

    passed      = 0;
    failed      = 0;
    wrong_reads = 0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = 8'd0;
    reg_wdata   = 32'd0;
    rst_core_n  = 1'b0;
    rst_reg_n   = 1'b0;

    // Reset both domains
    repeat (5) @(posedge clk_reg);
    #0.1;
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    read_register(ADDR_STATUS, status);
    check("STATUS after reset", status, 32'd0);
    read_register(ADDR_LIMIT, status);
    check("COMPRESSED_LIMIT after reset", status, LIMIT_RESET);

    // Sweep each reset length at each phase. At 0.525 ns a clk_core edge falls between the clk_reg edge
    // and the request, and at 0.625 ns the two clocks rise together.
    phase = 0.0;
    for (int p = 0; p < PHASES; p++) begin
      reg_shift = PHASE[p] - phase;
      phase = PHASE[p];
      repeat (2) @(posedge clk_reg);
      for (int l = 0; l < LENGTHS; l++) begin
        sweep(RESET_LENGTH[l], phase);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_regport: FAIL, %0d reads across a core reset returned neither value", wrong_reads);
    end
    $display("tb_regport: PASS");
    $finish;
  end

endmodule
