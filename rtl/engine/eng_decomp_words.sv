// Finished word queue

module eng_decomp_words #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  output logic        room,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_end,
  input  logic [3:0]  push_note,

  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_end,
  output logic [3:0]  head_note,
  input  logic        pop
);

  localparam int INDEX = $clog2(DEPTH);

  logic [63:0]      entry_data [DEPTH];
  logic             entry_end  [DEPTH];
  logic [3:0]       entry_note [DEPTH];
  logic [INDEX-1:0] read_index;
  logic [INDEX-1:0] write_index;
  logic [INDEX:0]   count;

  // Count the entry being written and free the one being compared
  assign room       = ({1'b0, count} + {{(INDEX + 1){1'b0}}, push}) < ((INDEX + 2)'(DEPTH) + {{(INDEX + 1){1'b0}}, pop});
  assign head_valid = (count != '0);
  assign head_data  = entry_data[read_index];
  assign head_end   = entry_end[read_index];
  assign head_note  = entry_note[read_index];

  // Store each entry behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored_data;
    logic        stored_end;
    logic [3:0]  stored_note;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index == INDEX'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= push_data;
      stored_end  <= push_end;
      stored_note <= push_note;
    end

    assign entry_data[e] = stored_data;
    assign entry_end[e]  = stored_end;
    assign entry_note[e] = stored_note;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + {{INDEX{1'b0}}, push} - {{INDEX{1'b0}}, pop};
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

  // Never lose an entry
  always_ff @(posedge clk) begin
    if (rst_n && reset_signature == RESET_SIGNATURE && !flush) begin
      word_room: assert (!(push && (count == (INDEX + 1)'(DEPTH)) && !pop));
      word_pop: assert (!(pop && !head_valid));
    end
  end

endmodule
