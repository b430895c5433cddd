// Page buffer unit testbench
`timescale 1ns/1ps

module tb_cl_pagebuf;

  localparam int MAX_PAGES = 64;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic         rst_n;
  logic         fill_valid;
  logic         fill_buffer;
  logic [7:0]   fill_row;
  logic         fill_first;
  logic         fill_last;
  logic [127:0] fill_data;
  logic [1:0]   buffer_free;
  logic [1:0]   buffer_busy;
  logic [1:0]   buffer_full;
  logic [1:0]   buffer_store;
  logic [1:0]   buffer_frame;
  logic [1:0]   buffer_retry;
  logic [23:0]  buffer_limit;
  logic [31:0]  cmp_data;
  logic         cmp_valid;
  logic         cmp_last;
  logic         cmp_ready;
  logic [63:0]  ref_data;
  logic         ref_valid;
  logic         ref_last;
  logic         ref_ready;
  logic         ctl_start;
  logic [1:0]   ctl_inject;
  logic         ctl_flush;
  logic         pass_start;
  logic [1:0]   pass_tag;
  logic [8:0]   pass_capacity;
  logic [3:0]   live_tags;
  logic         head_valid;
  logic         head_buffer;
  logic [1:0]   head_tag;
  logic         pass_pop;
  logic [1:0]   release_buffer;
  logic         raw_grant;
  logic [255:0] read_data;

  cl_pagebuf dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .fill_valid         (fill_valid),
    .fill_buffer        (fill_buffer),
    .fill_row           (fill_row),
    .fill_first         (fill_first),
    .fill_last          (fill_last),
    .fill_frame         (1'b0),
    .fill_store         (1'b0),
    .fill_limit         (12'hE00),
    .fill_inject_mask   (2'd0),
    .fill_inject_passes (2'd0),
    .fill_data          (fill_data),
    .buffer_free        (buffer_free),
    .buffer_busy        (buffer_busy),
    .buffer_full        (buffer_full),
    .buffer_store       (buffer_store),
    .buffer_frame       (buffer_frame),
    .buffer_retry       (buffer_retry),
    .buffer_limit       (buffer_limit),
    .cmp_data           (cmp_data),
    .cmp_valid          (cmp_valid),
    .cmp_last           (cmp_last),
    .cmp_ready          (cmp_ready),
    .ref_data           (ref_data),
    .ref_valid          (ref_valid),
    .ref_last           (ref_last),
    .ref_ready          (ref_ready),
    .ctl_start          (ctl_start),
    .ctl_inject         (ctl_inject),
    .ctl_flush          (ctl_flush),
    .pass_start         (pass_start),
    .pass_tag           (pass_tag),
    .pass_capacity      (pass_capacity),
    .live_tags          (live_tags),
    .head_valid         (head_valid),
    .head_buffer        (head_buffer),
    .head_tag           (head_tag),
    .pass_pop           (pass_pop),
    .flush              (1'b0),
    .flush_buffer       (1'b0),
    .flush_repend       (2'd0),
    .hold               (1'b0),
    .release_buffer     (release_buffer),
    .raw_request        (1'b0),
    .raw_buffer         (1'b0),
    .raw_row            (8'd0),
    .raw_grant          (raw_grant),
    .read_data          (read_data)
  );

  // Settings
  int pages;
  int cmp_pause;
  int ref_low_most;
  int ref_high_most;

  // Compress word w of page k, which every check can recompute
  function automatic logic [31:0] page_word(int page, int word);
    return {8'(page + 1), 12'(word), 12'(word) ^ 12'hA5C};
  endfunction

  initial begin
    if (!$value$plusargs("pages=%d", pages)) pages = 16;
    if (!$value$plusargs("cmp_pause=%d", cmp_pause)) cmp_pause = 0;
    if (!$value$plusargs("ref_low=%d", ref_low_most)) ref_low_most = 40;
    if (!$value$plusargs("ref_high=%d", ref_high_most)) ref_high_most = 80;
    if (pages > MAX_PAGES) begin
      $fatal(1, "tb_cl_pagebuf: at most %0d pages", MAX_PAGES);
    end
    $display("tb_cl_pagebuf: %0d pages, compress pauses %0d per mille, reference ready low up to %0d and high up to %0d cycles",
             pages, cmp_pause, ref_low_most, ref_high_most);
  end

  initial begin
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Fill each page into buffer k mod 2 as soon as that buffer is free
  int   fill_page;
  int   fill_next_row;
  int   fill_row_page;
  logic fill_data_valid;
  int   fill_data_page;
  int   fill_data_row;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_page       <= 0;
      fill_next_row   <= -1;
      fill_valid      <= 1'b0;
      fill_buffer     <= 1'b0;
      fill_row        <= 8'd0;
      fill_first      <= 1'b0;
      fill_last       <= 1'b0;
      fill_data_valid <= 1'b0;
    end else begin
      fill_valid      <= 1'b0;
      fill_first      <= 1'b0;
      fill_last       <= 1'b0;
      fill_data_valid <= fill_valid;
      fill_data_page  <= fill_row_page;
      fill_data_row   <= int'(fill_row);
      if (fill_page < pages) begin
        if (fill_next_row < 0) begin
          if (buffer_free[fill_page % 2] && !fill_valid) begin
            fill_next_row <= 0;
          end
        end else begin
          fill_valid    <= 1'b1;
          fill_buffer   <= 1'(fill_page % 2);
          fill_row      <= 8'(fill_next_row);
          fill_row_page <= fill_page;
          fill_first    <= (fill_next_row == 0);
          fill_last     <= (fill_next_row == 255);
          fill_next_row <= (fill_next_row == 255) ? -1 : fill_next_row + 1;
          if (fill_next_row == 255) begin
            fill_page <= fill_page + 1;
          end
        end
      end
    end
  end

  // Write data follows its row by one cycle
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fill_data[32 * i +: 32] = fill_data_valid ? page_word(fill_data_page, 4 * fill_data_row + i) : 32'd0;
    end
  end

  // Engine side: compress pauses at random, reference ready low and high in random stretches
  int ref_stretch;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmp_ready   <= 1'b0;
      ref_ready   <= 1'b0;
      ref_stretch <= 0;
    end else begin
      cmp_ready <= ($urandom % 1000) >= cmp_pause;
      if (ref_stretch > 0) begin
        ref_stretch <= ref_stretch - 1;
      end else if (ref_ready) begin
        ref_ready   <= (ref_low_most == 0);
        ref_stretch <= int'($urandom % (ref_low_most + 1));
      end else begin
        ref_ready   <= 1'b1;
        ref_stretch <= 1 + int'($urandom % ref_high_most);
      end
    end
  end

  // Check both streams against the pages and the ready rules, and retire each pass
  int   cycle;
  int   started;
  int   start_cycle [MAX_PAGES];
  int   cmp_sent;
  int   ref_sent;
  int   popped;
  logic [1:0] cmp_ready_seen;
  logic [1:0] ref_ready_seen;
  int   passed;
  int   failed;
  int   ref_checks;
  int   cmp_checks;

  task automatic fail(string what);
    failed++;
    if (failed <= 10) begin
      $error("tb_cl_pagebuf: %s at cycle %0d", what, cycle);
    end
  endtask

  always @(posedge clk) begin
    int page;
    int word;
    logic ref_allowed;
    logic cmp_allowed;
    pass_pop       <= 1'b0;
    release_buffer <= 2'b00;
    if (!rst_n) begin
      cycle          = 0;
      started        = 0;
      cmp_sent       = 0;
      ref_sent       = 0;
      popped         = 0;
      cmp_ready_seen = 2'b00;
      ref_ready_seen = 2'b00;
    end else begin
      ref_allowed = (ref_ready_seen == 2'b11);
      cmp_allowed = (cmp_ready_seen == 2'b11);

      // Offer a word only two cycles after ready
      if (ref_valid && !ref_ready_seen[1]) begin
        fail("ready check failed: a reference word two cycles after ref_ready was low");
      end
      if (cmp_valid && !cmp_ready_seen[1]) begin
        fail("ready check failed: a compress word two cycles after cmp_ready was low");
      end

      // Send a reference word in every cycle that ready allows, from three cycles after ctl_start
      if (ref_sent < 512 * started && start_cycle[ref_sent / 512] + 3 <= cycle && ref_allowed) begin
        ref_checks++;
        if (!ref_valid) begin
          fail($sformatf("reference check failed: no word %0d of page %0d", ref_sent % 512, ref_sent / 512));
        end
      end

      // Send a compress word in every cycle that ready allows within a page
      if ((cmp_sent % 1024) != 0 && cmp_sent < 1024 * started && cmp_allowed) begin
        cmp_checks++;
        if (!cmp_valid) begin
          fail($sformatf("compress check failed: no word %0d of page %0d", cmp_sent % 1024, cmp_sent / 1024));
        end
      end

      if (ctl_start) begin
        if (started >= pages || cmp_sent != 1024 * started) begin
          fail("pass check failed: ctl_start inside a page or past the last page");
        end else begin
          start_cycle[started] = cycle;
          started++;
        end
      end

      if (cmp_valid) begin
        page = cmp_sent / 1024;
        word = cmp_sent % 1024;
        if (cmp_data != page_word(page, word) || cmp_last != (word == 1023)) begin
          fail($sformatf("data check failed: compress word %0d of page %0d is %h", word, page, cmp_data));
        end
        cmp_sent++;
      end

      if (ref_valid) begin
        page = ref_sent / 512;
        word = ref_sent % 512;
        if (ref_data != {page_word(page, 2 * word + 1), page_word(page, 2 * word)} || ref_last != (word == 511)) begin
          fail($sformatf("data check failed: reference word %0d of page %0d is %h", word, page, ref_data));
        end
        ref_sent++;
        if (word == 511) begin
          $display("tb_cl_pagebuf: page %0d through at cycle %0d", page, cycle);
        end
      end

      // Retire the oldest pass once both of its streams are through
      if (head_valid && !pass_pop && popped < started && cmp_sent >= 1024 * (popped + 1) && ref_sent >= 512 * (popped + 1)) begin
        pass_pop                    <= 1'b1;
        release_buffer[head_buffer] <= 1'b1;
        popped++;
      end

      cmp_ready_seen = {cmp_ready_seen[0], cmp_ready};
      ref_ready_seen = {ref_ready_seen[0], ref_ready};
      cycle++;
    end
  end

  // Finish when every page is through both streams, or on a timeout
  initial begin
    passed = 0;
    failed = 0;
    ref_checks = 0;
    cmp_checks = 0;
    wait (rst_n);
    forever begin
      @(posedge clk);
      if (popped == pages) begin
        break;
      end
      if (cycle > 4000 * pages) begin
        fail($sformatf("timeout with %0d of %0d pages through", popped, pages));
        break;
      end
    end
    passed = popped;
    $display("tb_cl_pagebuf: %0d cycles, %0d cycles in which a reference word was due, %0d in which a compress word was due",
             cycle, ref_checks, cmp_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_cl_pagebuf: FAIL");
    end
    $finish;
  end

endmodule
