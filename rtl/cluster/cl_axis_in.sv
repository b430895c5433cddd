// Input stream slice and page framing

module cl_axis_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         store_all,
  input  logic [11:0]  compressed_limit,
  input  logic [1:0]   inject_engine,
  input  logic [1:0]   inject_passes,
  input  logic [1:0]   inject_mask,
  output logic         inject_take,
  output logic         input_stall,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [7:0]   beat_row,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_frame,
  output logic         beat_store,
  output logic [11:0]  beat_limit,
  output logic [1:0]   beat_inject_mask,
  output logic [1:0]   beat_inject_passes,
  input  logic         beat_ready,

  input  logic [7:0]   buffer_free
);

  logic        ready_q;
  logic        accept;
  logic        push;
  logic        pop;
  logic        advance;
  logic [7:0]  accept_count;
  logic        accept_drop;
  logic [1:0]  accept_engine;
  logic        accept_buffer;
  logic [7:0]  count_next;
  logic        drop_next;
  logic [1:0]  engine_next;
  logic        buffer_next;
  logic        first_next;
  logic        target_free;
  logic        pad_pending;
  logic        accept_first;
  logic        accept_final;
  logic        accept_pad;
  logic        accept_frame;
  logic [1:0]  take_passes;

  logic [1:0]  slot_valid;
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  occupancy;
  logic [1:0]  occupancy_next;

  logic [127:0] slot_data  [2];
  logic         slot_first [2];
  logic         slot_pad   [2];
  logic         slot_frame [2];
  logic         slot_store [2];
  logic [11:0]  slot_limit [2];
  logic [1:0]   slot_mask  [2];
  logic [1:0]   slot_passes [2];

  logic        pad_active;
  logic [7:0]  row;
  logic        head_valid;

  assign s_axis_tready = ready_q;

  // Frame the beats as they are accepted
  assign accept       = s_axis_tvalid && ready_q;
  assign accept_first = (accept_count == 8'd0);
  assign accept_final = (accept_count == 8'd255);
  assign accept_pad   = s_axis_tlast && !accept_final;
  assign accept_frame = accept_pad || (accept_final && !s_axis_tlast);
  assign push         = accept && !accept_drop;

  // Take a waiting injection with the first beat of a page for its engine
  assign inject_take = push && accept_first && !store_all && (inject_passes != 2'd0) &&
                       (inject_engine == accept_engine);
  assign take_passes = inject_take ? ((inject_passes == 2'd1) ? 2'd1 : 2'd2) : 2'd0;

  // Frame state after this cycle's beat
  always_comb begin
    count_next  = accept_count;
    drop_next   = accept_drop;
    engine_next = accept_engine;
    buffer_next = accept_buffer;
    if (accept) begin
      if (accept_drop) begin
        drop_next = !s_axis_tlast;
      end else if (s_axis_tlast || accept_final) begin
        count_next  = 8'd0;
        drop_next   = !s_axis_tlast;
        engine_next = accept_engine + 2'd1;
        buffer_next = accept_buffer ^ (accept_engine == 2'd3);
      end else begin
        count_next = accept_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_count  <= 8'd0;
      accept_drop   <= 1'b0;
      accept_engine <= 2'd0;
      accept_buffer <= 1'b0;
    end else begin
      accept_count  <= count_next;
      accept_drop   <= drop_next;
      accept_engine <= engine_next;
      accept_buffer <= buffer_next;
    end
  end

  // Hold a page's first beat at the pins until its page buffer is free.
  // A beat parked in the slice would start the page's latency while the buffer still drains.
  // The buffer cannot turn busy again before this beat reaches the distributor.
  assign first_next  = (count_next == 8'd0) && !drop_next;
  assign target_free = buffer_free[{engine_next, buffer_next}];

  // Hold a first beat also while a short page is still to be padded, up to the last zero row.
  // Taken earlier, the beat would wait in the slice behind up to 255 zero rows of each short page.
  // A short page's last beat at the pins is held apart in the ready term, off the padding state.
  assign pad_pending = (pad_active && (row != 8'd255)) ||
                       (slot_valid[0] && slot_pad[0]) ||
                       (slot_valid[1] && slot_pad[1]);

  // Write each slot straight from the pins behind its own clock gate
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         slot_clk;
    logic [127:0] data;
    logic         first;
    logic         pad;
    logic         frame;
    logic         store;
    logic [11:0]  limit;
    logic [1:0]   mask;
    logic [1:0]   passes;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_slot == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data   <= s_axis_tdata;
      first  <= accept_first;
      pad    <= accept_pad;
      frame  <= accept_frame;
      store  <= store_all;
      limit  <= compressed_limit;
      mask   <= inject_take ? inject_mask : 2'd0;
      passes <= take_passes;
    end

    assign slot_data[s]   = data;
    assign slot_first[s]  = first;
    assign slot_pad[s]    = pad;
    assign slot_frame[s]  = frame;
    assign slot_store[s]  = store;
    assign slot_limit[s]  = limit;
    assign slot_mask[s]   = mask;
    assign slot_passes[s] = passes;
  end

  // Keep ready only while a slot stays free for the beat after next
  assign occupancy_next = occupancy + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid  <= 2'b00;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      occupancy   <= 2'd0;
      ready_q     <= 1'b0;
      input_stall <= 1'b0;
    end else begin
      if (push) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot             <= !write_slot;
      end
      if (pop) begin
        slot_valid[read_slot] <= 1'b0;
        read_slot             <= !read_slot;
      end
      occupancy   <= occupancy_next;
      ready_q     <= (occupancy_next <= 2'd1) && !(push && accept_pad) && (!first_next || (target_free && !pad_pending));
      input_stall <= s_axis_tvalid && !ready_q;
    end
  end

  // Hand beats on, and zeros in place of a short page's missing beats
  assign head_valid = slot_valid[read_slot];

  assign beat_valid         = pad_active || head_valid;
  assign beat_data          = pad_active ? 128'd0 : slot_data[read_slot];
  assign beat_row           = row;
  assign beat_first         = !pad_active && head_valid && slot_first[read_slot];
  assign beat_last          = (row == 8'd255);
  assign beat_frame         = pad_active || slot_frame[read_slot];
  assign beat_store         = slot_store[read_slot];
  assign beat_limit         = slot_limit[read_slot];
  assign beat_inject_mask   = slot_mask[read_slot];
  assign beat_inject_passes = slot_passes[read_slot];

  assign pop     = !pad_active && head_valid && beat_ready;
  assign advance = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_active <= 1'b0;
      row        <= 8'd0;
    end else begin
      if (advance) begin
        row <= row + 8'd1;
      end
      if (pop && slot_pad[read_slot]) begin
        pad_active <= 1'b1;
      end else if (pad_active && advance && beat_last) begin
        pad_active <= 1'b0;
      end
    end
  end

  localparam logic [15:0] RESET_SIGNATURE = 16'hA5C3;

  // Load a signature during reset for the assertions alone, so that they wait for
  // this unit's reset even where rst_n starts high over a random state
  logic [15:0] reset_signature;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_signature <= RESET_SIGNATURE;
    end
  end

  // Never push into a full slice
  always_ff @(posedge clk) begin
    if (rst_n && reset_signature == RESET_SIGNATURE) begin
      slice_room: assert (!(push && occupancy == 2'd2));
    end
  end

endmodule
