// Engine control unit testbench
`timescale 1ns/1ps

module tb_eng_ctrl;

  logic        clk = 1'b0;
  always #0.625 clk = ~clk;

  logic        rst_n;
  logic        ctl_start;
  logic [1:0]  ctl_inject;
  logic        ctl_flush;
  logic        pass_start;
  logic [1:0]  pass_tag;
  logic [1:0]  pass_inject;
  logic        flush;
  logic        pack_done;
  logic [1:0]  pack_pass;
  logic [12:0] pack_length;
  logic        pack_expand;
  logic        check_done;
  logic [1:0]  check_pass;
  logic        check_match;
  logic        vd_valid;
  logic        vd_match;
  logic        vd_expand;
  logic [12:0] vd_length;
  logic [1:0]  vd_pass;
  logic        vd_flushed;

  eng_ctrl dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ctl_start   (ctl_start),
    .ctl_inject  (ctl_inject),
    .ctl_flush   (ctl_flush),
    .pass_start  (pass_start),
    .pass_tag    (pass_tag),
    .pass_inject (pass_inject),
    .flush       (flush),
    .pack_done   (pack_done),
    .pack_pass   (pack_pass),
    .pack_length (pack_length),
    .pack_expand (pack_expand),
    .check_done  (check_done),
    .check_pass  (check_pass),
    .check_match (check_match),
    .vd_valid    (vd_valid),
    .vd_match    (vd_match),
    .vd_expand   (vd_expand),
    .vd_length   (vd_length),
    .vd_pass     (vd_pass),
    .vd_flushed  (vd_flushed)
  );

  int passed;
  int failed;

  typedef struct {
    int pass;
    int match;
    int expand;
    int length;
  } verdict_t;

  verdict_t verdicts [$];

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic check(string what, int got, int want);
    if (got === want) begin
      passed++;
    end else begin
      $error("tb_eng_ctrl: %s is %0d, expected %0d", what, got, want);
      failed++;
    end
  endtask

  task automatic pack(int tag, int length, bit expand);
    pack_done   = 1'b1;
    pack_pass   = 2'(tag);
    pack_length = 13'(length);
    pack_expand = expand;
    step();
    pack_done = 1'b0;
  endtask

  task automatic result(int tag, bit match);
    check_done  = 1'b1;
    check_pass  = 2'(tag);
    check_match = match;
    step();
    check_done = 1'b0;
  endtask

  task automatic expect_verdict(int index, int tag, int match, int expand, int length);
    if (index >= verdicts.size()) begin
      $error("tb_eng_ctrl: verdict %0d never came", index);
      failed++;
    end else begin
      check($sformatf("verdict %0d pass", index), verdicts[index].pass, tag);
      check($sformatf("verdict %0d match", index), verdicts[index].match, match);
      check($sformatf("verdict %0d expand", index), verdicts[index].expand, expand);
      check($sformatf("verdict %0d length", index), verdicts[index].length, length);
    end
  endtask

  // Record every verdict
  always @(posedge clk) begin
    if (rst_n && vd_valid) begin
      verdicts.push_back('{vd_pass, vd_match, vd_expand, vd_length});
    end
  end

  initial begin
    rst_n       = 1'b0;
    ctl_start   = 1'b0;
    ctl_inject  = 2'd0;
    ctl_flush   = 1'b0;
    pack_done   = 1'b0;
    pack_pass   = 2'd0;
    pack_length = 13'd0;
    pack_expand = 1'b0;
    check_done  = 1'b0;
    check_pass  = 2'd0;
    check_match = 1'b0;
    repeat (3) step();

    $display("tb_eng_ctrl: outputs after reset");
    check("vd_valid", vd_valid, 0);
    check("vd_flushed", vd_flushed, 0);
    check("pass_start", pass_start, 0);
    check("flush", flush, 0);
    check("vd_length known", $isunknown({vd_match, vd_expand, vd_length, vd_pass}), 0);
    rst_n = 1'b1;
    step();

    $display("tb_eng_ctrl: tags count from 1 and wrap");
    for (int i = 1; i <= 6; i++) begin
      ctl_start  = 1'b1;
      ctl_inject = 2'(i);
      #0.01;
      check("pass_start", pass_start, 1);
      check("pass_tag", pass_tag, i % 4);
      check("pass_inject", pass_inject, i % 4);
      step();
      ctl_start = 1'b0;
      #0.01;
      check("pass_start after one cycle", pass_start, 0);
      step();
    end

    $display("tb_eng_ctrl: verdicts in pass order, whichever result comes first");
    pack(1, 100, 1'b0);
    step();
    result(1, 1'b1);
    repeat (3) step();
    result(2, 1'b1);
    step();
    pack(2, 4096, 1'b1);
    repeat (3) step();
    pack(3, 50, 1'b0);
    pack(0, 60, 1'b0);
    result(3, 1'b0);
    result(0, 1'b1);
    repeat (3) step();
    pack_done   = 1'b1;
    pack_pass   = 2'd1;
    pack_length = 13'd77;
    pack_expand = 1'b0;
    check_done  = 1'b1;
    check_pass  = 2'd1;
    check_match = 1'b1;
    step();
    pack_done  = 1'b0;
    check_done = 1'b0;
    repeat (3) step();
    check("verdict count", verdicts.size(), 5);
    expect_verdict(0, 1, 1, 0, 100);
    expect_verdict(1, 2, 0, 1, 4096);
    expect_verdict(2, 3, 0, 0, 50);
    expect_verdict(3, 0, 1, 0, 60);
    expect_verdict(4, 1, 1, 0, 77);

    $display("tb_eng_ctrl: flush drops results, keeps the tag and is acknowledged two cycles later");
    pack(2, 10, 1'b0);
    ctl_flush = 1'b1;
    #0.01;
    check("flush with ctl_flush", flush, 1);
    step();
    ctl_flush = 1'b0;
    check("vd_flushed one cycle after", vd_flushed, 0);
    step();
    check("vd_flushed two cycles after", vd_flushed, 1);
    step();
    check("vd_flushed three cycles after", vd_flushed, 0);
    ctl_start = 1'b1;
    #0.01;
    check("tag after flush", pass_tag, 3);
    step();
    ctl_start = 1'b0;
    pack(3, 20, 1'b0);
    result(3, 1'b1);
    repeat (3) step();
    check("verdict count after flush", verdicts.size(), 6);
    expect_verdict(5, 3, 1, 0, 20);

    // Reset for exactly the cycle in which the merged results would issue
    $display("tb_eng_ctrl: a one-cycle reset in the cycle of an issue raises no verdict");
    pack(0, 30, 1'b0);
    result(0, 1'b1);
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    check("vd_valid after a one-cycle reset", vd_valid, 0);
    repeat (3) step();
    check("verdict count after a one-cycle reset", verdicts.size(), 6);
    ctl_start = 1'b1;
    #0.01;
    check("tag after a one-cycle reset", pass_tag, 1);
    step();
    ctl_start = 1'b0;
    pack(1, 40, 1'b0);
    result(1, 1'b1);
    repeat (3) step();
    check("verdict count after the next pass", verdicts.size(), 7);
    expect_verdict(6, 1, 1, 0, 40);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_eng_ctrl: FAIL");
    end
    $finish;
  end

endmodule
