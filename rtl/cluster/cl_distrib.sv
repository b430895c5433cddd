// Page distribution over the spine bus

module cl_distrib (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [7:0]   beat_row,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_frame,
  input  logic         beat_store,
  input  logic [11:0]  beat_limit,
  input  logic [1:0]   beat_inject_mask,
  input  logic [1:0]   beat_inject_passes,
  output logic         beat_ready,

  // Free page buffers, bit 2e+b for buffer b of engine e
  input  logic [7:0]   buffer_free,

  output logic [3:0]   fill_valid,
  output logic         fill_buffer,
  output logic [7:0]   fill_row,
  output logic         fill_first,
  output logic         fill_last,
  output logic         fill_frame,
  output logic         fill_store,
  output logic [11:0]  fill_limit,
  output logic [1:0]   fill_inject_mask,
  output logic [1:0]   fill_inject_passes,

  // Write data one stage later, for engines 0 and 1 and for engines 2 and 3
  output logic [127:0] fill_data_north,
  output logic [127:0] fill_data_south
);

  logic [1:0]   target_engine;
  logic         target_buffer;
  logic         take;

  logic         bus_valid;
  logic [1:0]   bus_engine;
  logic         bus_buffer;
  logic [7:0]   bus_row;
  logic         bus_first;
  logic         bus_last;
  logic         bus_frame;
  logic         bus_store;
  logic [11:0]  bus_limit;
  logic [1:0]   bus_mask;
  logic [1:0]   bus_passes;
  logic [127:0] bus_data;
  logic         bus_clk;
  logic         north_clk;
  logic         south_clk;

  // Start a page only into a free buffer
  assign beat_ready = !beat_first || buffer_free[{target_engine, target_buffer}];
  assign take       = beat_valid && beat_ready;

  // Count pages round-robin over engines, then buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_engine <= 2'd0;
      target_buffer <= 1'b0;
    end else if (take && beat_last) begin
      target_engine <= target_engine + 2'd1;
      if (target_engine == 2'd3) begin
        target_buffer <= !target_buffer;
      end
    end
  end

  // Launch the beat at the south end of the spine
  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_engine <= target_engine;
    bus_buffer <= target_buffer;
    bus_row    <= beat_row;
    bus_first  <= beat_first;
    bus_last   <= beat_last;
    bus_frame  <= beat_frame;
    bus_store  <= beat_store;
    bus_limit  <= beat_limit;
    bus_mask   <= beat_inject_mask;
    bus_passes <= beat_inject_passes;
    bus_data   <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= take;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_fill
    assign fill_valid[e] = bus_valid && (bus_engine == 2'(e));
  end

  assign fill_buffer        = bus_buffer;
  assign fill_row           = bus_row;
  assign fill_first         = bus_first;
  assign fill_last          = bus_last;
  assign fill_frame         = bus_frame;
  assign fill_store         = bus_store;
  assign fill_limit         = bus_limit;
  assign fill_inject_mask   = bus_mask;
  assign fill_inject_passes = bus_passes;

  // Register the write data beside each half of the spine
  clock_gate u_north_gate (
    .clk         (clk),
    .enable      (bus_valid && !bus_engine[1]),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  clock_gate u_south_gate (
    .clk         (clk),
    .enable      (bus_valid && bus_engine[1]),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  always_ff @(posedge north_clk) begin
    fill_data_north <= bus_data;
  end

  always_ff @(posedge south_clk) begin
    fill_data_south <= bus_data;
  end

endmodule
