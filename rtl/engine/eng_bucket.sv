// Engine bucket lookup and insert

module eng_bucket #(
  parameter int CANDIDATES = 2,
  localparam int ENTRY_BITS = 64 / CANDIDATES,
  localparam int TAG_BITS = (ENTRY_BITS - 12 > 23) ? 23 : ENTRY_BITS - 12
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       flush,
  input  logic                       advance,
  input  logic                       hash_valid,
  input  logic [9:0]                 hash_index,
  input  logic [1:0]                 hash_pass,
  input  logic [1:0]                 hash_inject,
  input  logic [87:0]                hash_bytes,
  input  logic [35:0]                hash_bucket,
  input  logic [4*TAG_BITS-1:0]      hash_tag,
  input  logic [3:0]                 hash_lookup,
  output logic                       bucket_valid,
  output logic [9:0]                 bucket_index,
  output logic [1:0]                 bucket_pass,
  output logic [1:0]                 bucket_inject,
  output logic [87:0]                bucket_bytes,
  output logic [4*CANDIDATES-1:0]    bucket_candidate,
  output logic [48*CANDIDATES-1:0]   bucket_position,
  output logic [1:0]                 lookup_drops
);

  // Arbitration
  logic [1:0]  lane_bank [4];
  logic [6:0]  lane_row [4];
  logic [3:0]  lane_win;
  logic [1:0]  drop_count;
  logic [3:0]  bank_used;
  logic [1:0]  bank_lane [4];
  logic [6:0]  bank_row [4];
  logic [3:0]  bank_bypass;

  // Read stage
  logic                  read_valid;
  logic [9:0]            read_index;
  logic [1:0]            read_pass;
  logic [1:0]            read_inject;
  logic [87:0]           read_bytes;
  logic [3:0]            read_win;
  logic [1:0]            read_lane_bank [4];
  logic [3:0]            read_used;
  logic [6:0]            read_row [4];
  logic [TAG_BITS-1:0]   read_tag [4];
  logic [11:0]           read_position [4];
  logic [3:0]            read_bypass;

  logic [63:0]           macro_data [4];
  logic [63:0]           bypass_data [4];
  logic [63:0]           bucket_word [4];
  logic [63:0]           insert_word [4];
  logic [CANDIDATES-1:0] entry_valid [4];
  logic [CANDIDATES-1:0] bank_candidate [4];
  logic [ENTRY_BITS-1:0] new_entry [4];
  logic                  clear_valid;
  logic                  stage_clk;

  // Give each bank to its lowest lane
  always_comb begin
    drop_count = 2'd0;
    bank_used = 4'b0000;
    for (int k = 0; k < 4; k++) begin
      bank_lane[k] = 2'd0;
      bank_row[k] = 7'd0;
    end
    for (int i = 0; i < 4; i++) begin
      lane_bank[i] = hash_bucket[9*i +: 2];
      lane_row[i] = hash_bucket[9*i+2 +: 7];
      lane_win[i] = hash_valid && hash_lookup[i] && !bank_used[lane_bank[i]];
      if (hash_valid && hash_lookup[i] && bank_used[lane_bank[i]]) begin
        drop_count = drop_count + 2'd1;
      end
      if (lane_win[i]) begin
        bank_used[lane_bank[i]] = 1'b1;
        bank_lane[lane_bank[i]] = 2'(i);
        bank_row[lane_bank[i]] = lane_row[i];
      end
    end
  end

  // Forward the write of the group ahead when it hits the same row
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_bypass[k] = bank_used[k] && read_valid && read_used[k] && read_row[k] == bank_row[k];
    end
  end

  // Hash banks
  for (genvar k = 0; k < 4; k++) begin : g_hash_bank
    sram_1r1w_128x64 u_ram (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (advance && bank_used[k]),
      .read_address  (bank_row[k]),
      .read_data     (macro_data[k]),
      .write_enable  (advance && read_valid && read_used[k]),
      .write_address (read_row[k]),
      .write_data    (insert_word[k]),
      .write_mask    ({64{1'b1}})
    );
  end

  // Read stage register
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= hash_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    read_index <= hash_index;
    read_pass <= hash_pass;
    read_inject <= hash_inject;
    read_bytes <= hash_bytes;
    read_win <= lane_win;
    read_used <= bank_used;
    read_bypass <= bank_bypass;
    for (int i = 0; i < 4; i++) begin
      read_lane_bank[i] <= lane_bank[i];
    end
    for (int k = 0; k < 4; k++) begin
      read_row[k] <= bank_row[k];
      read_tag[k] <= hash_tag[TAG_BITS*bank_lane[k] +: TAG_BITS];
      read_position[k] <= {hash_index, bank_lane[k]};
      bypass_data[k] <= insert_word[k];
    end
  end

  // Check the entries and build the word to write back
  // Every valid entry was inserted by an earlier group of this pass, so its
  // position is always below the lane's and needs no compare.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bucket_word[k] = read_bypass[k] ? bypass_data[k] : macro_data[k];
      new_entry[k] = ENTRY_BITS'({read_tag[k], read_position[k]});
      for (int s = 0; s < CANDIDATES; s++) begin
        bank_candidate[k][s] = entry_valid[k][s]
                             && bucket_word[k][ENTRY_BITS*s+12 +: TAG_BITS] == read_tag[k];
      end
      insert_word[k] = (bucket_word[k] << ENTRY_BITS) | 64'(new_entry[k]);
    end
  end

  // Clear the valid bits as group 0 of a pass enters the read stage
  assign clear_valid = advance && hash_valid && hash_index == 10'd0;

  // Clock each bank's valid bits only in the cycles in which they clear or take an entry. The gate
  // opens on the reset too, so that the bits still clear under it.
  for (genvar k = 0; k < 4; k++) begin : g_valid_bank
    logic                         valid_clk;
    logic [127:0][CANDIDATES-1:0] valid_bits;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || flush || clear_valid || (advance && read_valid && read_used[k])),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (!rst_n || flush || clear_valid) begin
        valid_bits <= '0;
      end else if (advance && read_valid && read_used[k]) begin
        valid_bits[read_row[k]] <= CANDIDATES'({entry_valid[k], 1'b1});
      end
    end

    assign entry_valid[k] = valid_bits[read_row[k]];
  end

  // Hand each lane the entries of its bank
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < CANDIDATES; s++) begin
        bucket_candidate[CANDIDATES*i+s] = read_valid && read_win[i] && bank_candidate[read_lane_bank[i]][s];
        bucket_position[12*(CANDIDATES*i+s) +: 12] = bucket_word[read_lane_bank[i]][ENTRY_BITS*s +: 12];
      end
    end
  end

  assign bucket_valid = read_valid;
  assign bucket_index = read_index;
  assign bucket_pass = read_pass;
  assign bucket_inject = read_inject;
  assign bucket_bytes = read_bytes;

  // Count the dropped lookups of each group once
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lookup_drops <= 2'd0;
    end else begin
      lookup_drops <= advance ? drop_count : 2'd0;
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

  // Entries of this pass lie below the group
  for (genvar c = 0; c < 4 * CANDIDATES; c++) begin : g_below
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_signature !== RESET_SIGNATURE)
      bucket_candidate[c] |-> bucket_position[12*c +: 12] < {read_index, 2'b00});
  end

endmodule
