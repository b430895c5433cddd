// Core-side registers and counters

module cl_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Request from the register port, held stable while it is raised
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        core_in_reset,

  // Configuration
  output logic        store_all,
  output logic [11:0] compressed_limit,
  output logic [1:0]  inject_engine,
  output logic [1:0]  inject_passes,
  output logic [1:0]  inject_mask,
  input  logic        inject_take,

  // Events
  input  logic        page_done,
  input  logic [1:0]  page_done_form,
  input  logic        page_done_frame,
  input  logic [3:0]  mismatch_events,
  input  logic [3:0]  expand_events,
  input  logic [3:0]  low_saving_events,
  input  logic        input_stall,
  input  logic [7:0]  ev_lookup_drop,
  input  logic [19:0] ev_candidate_drop
);

  localparam logic [7:0] ADDR_CONTROL = 8'h10;
  localparam logic [7:0] ADDR_INJECT  = 8'h14;
  localparam logic [7:0] ADDR_LIMIT   = 8'h18;
  localparam logic [11:0] LIMIT_RESET = 12'hE00;
  localparam int COUNTERS = 10;

  localparam int PAGES_COMPRESSED   = 0;
  localparam int PAGES_RECOMPRESSED = 1;
  localparam int PAGES_STORED       = 2;
  localparam int MISMATCHES         = 3;
  localparam int EXPANSIONS         = 4;
  localparam int FRAMING_ERRORS     = 5;
  localparam int DROPPED_LOOKUPS    = 6;
  localparam int DROPPED_CANDIDATES = 7;
  localparam int INPUT_STALLS       = 8;
  localparam int LOW_SAVINGS        = 9;

  logic         request_sync;
  logic         access;
  logic [31:0]  read_value;
  logic [31:0]  counter   [COUNTERS];
  logic [COUNTERS-1:0] carry;
  logic [6:0]   increment [COUNTERS];
  logic [COUNTERS-1:0] clear;

  logic [7:0]   lookup_q;
  logic [19:0]  candidate_q;
  logic [3:0]   lookup_sum;
  logic [6:0]   candidate_sum;
  logic [2:0]   mismatch_sum;
  logic [2:0]   expand_sum;
  logic [2:0]   low_saving_sum;

  // Show the reset to the register port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // Serve one request per raised level
  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign access = request_sync && !acknowledge;

  // Keep the read data out of the reset. The register port captures them up to four clk_reg edges
  // after the acknowledge rises, and a core reset that starts in between must not change them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge    <= 1'b0;
    end else if (access) begin
      acknowledge    <= 1'b1;
      response_rdata <= request_write ? 32'd0 : read_value;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (request_address == ADDR_CONTROL) begin
      read_value = {31'd0, store_all};
    end
    if (request_address == ADDR_INJECT) begin
      read_value = {26'd0, inject_mask, inject_passes, inject_engine};
    end
    if (request_address == ADDR_LIMIT) begin
      read_value = {20'd0, compressed_limit};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (request_address == 8'(8'h20 + 4 * i)) begin
        read_value = counter[i];
      end
    end
  end

  // Configuration; a write replaces an injection that is still waiting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_all        <= 1'b0;
      compressed_limit <= LIMIT_RESET;
      inject_engine    <= 2'd0;
      inject_passes <= 2'd0;
      inject_mask   <= 2'd0;
    end else begin
      if (access && request_write && (request_address == ADDR_CONTROL)) begin
        store_all <= request_wdata[0];
      end
      if (access && request_write && (request_address == ADDR_LIMIT)) begin
        compressed_limit <= request_wdata[11:0];
      end
      if (access && request_write && (request_address == ADDR_INJECT)) begin
        inject_engine <= request_wdata[1:0];
        inject_passes <= request_wdata[3:2];
        inject_mask   <= request_wdata[5:4];
      end else if (inject_take) begin
        inject_passes <= 2'd0;
      end
    end
  end

  // Add up the engines' events one stage ahead of the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q      <= 8'd0;
      candidate_q   <= 20'd0;
      lookup_sum    <= 4'd0;
      candidate_sum <= 7'd0;
      mismatch_sum  <= 3'd0;
      expand_sum    <= 3'd0;
      low_saving_sum <= 3'd0;
    end else begin
      lookup_q      <= ev_lookup_drop;
      candidate_q   <= ev_candidate_drop;
      lookup_sum    <= 4'(lookup_q[1:0]) + 4'(lookup_q[3:2]) + 4'(lookup_q[5:4]) + 4'(lookup_q[7:6]);
      candidate_sum <= 7'(candidate_q[4:0]) + 7'(candidate_q[9:5]) + 7'(candidate_q[14:10]) +
                       7'(candidate_q[19:15]);
      mismatch_sum  <= 3'(mismatch_events[0]) + 3'(mismatch_events[1]) + 3'(mismatch_events[2]) +
                       3'(mismatch_events[3]);
      expand_sum    <= 3'(expand_events[0]) + 3'(expand_events[1]) + 3'(expand_events[2]) +
                       3'(expand_events[3]);
      low_saving_sum <= 3'(low_saving_events[0]) + 3'(low_saving_events[1]) + 3'(low_saving_events[2]) +
                        3'(low_saving_events[3]);
    end
  end

  assign increment[PAGES_COMPRESSED]   = 7'(page_done && (page_done_form == 2'd0));
  assign increment[PAGES_RECOMPRESSED] = 7'(page_done && (page_done_form == 2'd1));
  assign increment[PAGES_STORED]       = 7'(page_done && (page_done_form == 2'd2));
  assign increment[MISMATCHES]         = 7'(mismatch_sum);
  assign increment[EXPANSIONS]         = 7'(expand_sum);
  assign increment[FRAMING_ERRORS]     = 7'(page_done && page_done_frame);
  assign increment[DROPPED_LOOKUPS]    = 7'(lookup_sum);
  assign increment[DROPPED_CANDIDATES] = candidate_sum;
  assign increment[INPUT_STALLS]       = 7'(input_stall);
  assign increment[LOW_SAVINGS]        = 7'(low_saving_sum);

  // Count, and restart from this cycle's events on any write. The upper half
  // takes the carry of the lower half one cycle later to keep the adders
  // short; a read adds a carry still on its way.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [16:0] low_sum;
    logic [15:0] counter_low;
    logic [15:0] counter_high;

    assign clear[i]   = access && request_write && (request_address == 8'(8'h20 + 4 * i));
    assign low_sum    = 17'(counter_low) + 17'(increment[i]);
    assign counter[i] = {counter_high + 16'(carry[i]), counter_low};

    // Clock each half only in the cycles in which it changes. Both gates open on the reset too, so that
    // a counter clears under a reset in which no event comes.
    logic low_clk;
    logic high_clk;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (!rst_n || clear[i] || increment[i] != 7'd0),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (!rst_n || clear[i] || carry[i]),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n) begin
        counter_low <= 16'd0;
      end else if (clear[i]) begin
        counter_low <= 16'(increment[i]);
      end else begin
        counter_low <= low_sum[15:0];
      end
    end

    always_ff @(posedge high_clk) begin
      if (!rst_n || clear[i]) begin
        counter_high <= 16'd0;
      end else begin
        counter_high <= counter_high + 16'(carry[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear[i]) begin
        carry[i] <= 1'b0;
      end else begin
        carry[i] <= low_sum[16];
      end
    end
  end

endmodule
