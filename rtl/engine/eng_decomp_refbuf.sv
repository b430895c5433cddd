// Reference stream skid buffer

module eng_decomp_refbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic [63:0] ref_data,
  input  logic        ref_valid,
  input  logic        ref_last,
  output logic        ref_ready,

  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  input  logic        pop
);

  localparam int DEPTH = 8;

  // Drop ready once four entries are taken, which leaves room for the four
  // words that can still be on their way.
  localparam int READY_LIMIT = DEPTH - 5;

  logic [63:0] entry_data [DEPTH];
  logic        entry_last [DEPTH];
  logic [2:0]  read_index;
  logic [2:0]  write_index;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        push;

  assign push       = ref_valid && !flush;
  assign head_valid = (count != 4'd0);
  assign head_data  = entry_data[read_index];
  assign head_last  = entry_last[read_index];
  assign count_next = count + {3'd0, push} - {3'd0, pop};

  // Store each word behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored_data;
    logic        stored_last;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= ref_data;
      stored_last <= ref_last;
    end

    assign entry_data[e] = stored_data;
    assign entry_last[e] = stored_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_index  <= 3'd0;
      write_index <= 3'd0;
      count       <= 4'd0;
      ref_ready   <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count     <= count_next;
      ref_ready <= (count_next <= 4'(READY_LIMIT));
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

  // Never lose a word
  always_ff @(posedge clk) begin
    if (rst_n && reset_signature == RESET_SIGNATURE && !flush) begin
      buffer_room: assert (!(push && count == 4'(DEPTH) && !pop));
      pop_when_valid: assert (!(pop && !head_valid));
    end
  end

endmodule
