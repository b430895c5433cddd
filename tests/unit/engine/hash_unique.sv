// Hash uniqueness check

module hash_unique #(
  parameter int CANDIDATES = 1,
  localparam int ENTRY_BITS = 64 / CANDIDATES,
  localparam int TAG_BITS = (ENTRY_BITS - 12 > 23) ? 23 : ENTRY_BITS - 12
) (
  input  logic        clk,
  input  logic [31:0] first,
  input  logic [31:0] second,
  output logic        unique_hash
);

  logic [87:0]           first_bytes;
  logic [87:0]           second_bytes;
  logic [35:0]           first_bucket;
  logic [35:0]           second_bucket;
  logic [4*TAG_BITS-1:0] first_tag;
  logic [4*TAG_BITS-1:0] second_tag;

  // Hash two sequences in lane 0 of two stages
  eng_hash #(.CANDIDATES(CANDIDATES)) u_first (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b0),
    .flush        (1'b0),
    .advance      (1'b1),
    .group_valid  (1'b1),
    .group_index  (10'd0),
    .group_pass   (2'd0),
    .group_inject (2'd0),
    .group_bytes  ({56'd0, first}),
    .hash_valid   (),
    .hash_index   (),
    .hash_pass    (),
    .hash_inject  (),
    .hash_bytes   (first_bytes),
    .hash_bucket  (first_bucket),
    .hash_tag     (first_tag),
    .hash_lookup  ()
  );

  eng_hash #(.CANDIDATES(CANDIDATES)) u_second (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b0),
    .flush        (1'b0),
    .advance      (1'b1),
    .group_valid  (1'b1),
    .group_index  (10'd0),
    .group_pass   (2'd0),
    .group_inject (2'd0),
    .group_bytes  ({56'd0, second}),
    .hash_valid   (),
    .hash_index   (),
    .hash_pass    (),
    .hash_inject  (),
    .hash_bytes   (second_bytes),
    .hash_bucket  (second_bucket),
    .hash_tag     (second_tag),
    .hash_lookup  ()
  );

  // Equal bucket and tag must mean equal bytes
  assign unique_hash = !(first_bucket[8:0] == second_bucket[8:0] && first_tag[TAG_BITS-1:0] == second_tag[TAG_BITS-1:0])
                    || first_bytes[31:0] == second_bytes[31:0];

endmodule

// Clock gate stand-in for the proof, where every stage advances in every cycle
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
