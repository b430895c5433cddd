// Decompressor unit testbench
`timescale 1ns/1ps

module tb_eng_decomp;

  localparam int STREAM_BYTES = 1 << 20;
  localparam int REF_WORDS    = 1 << 17;
  localparam int CHUNKS       = 1 << 18;
  localparam int PASSES       = 512;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic         rst_n;
  logic         flush;
  logic         tok_valid;
  logic [159:0] tok_data;
  logic [4:0]   tok_count;
  logic         tok_end;
  logic [1:0]   tok_pass;
  logic [1:0]   tok_inject;
  logic         tok_ready;
  logic [63:0]  ref_data;
  logic         ref_valid;
  logic         ref_last;
  logic         ref_ready;
  logic         check_done;
  logic [1:0]   check_pass;
  logic         check_match;

  eng_decomp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .flush       (flush),
    .tok_valid   (tok_valid),
    .tok_data    (tok_data),
    .tok_count   (tok_count),
    .tok_end     (tok_end),
    .tok_pass    (tok_pass),
    .tok_inject  (tok_inject),
    .tok_ready   (tok_ready),
    .ref_data    (ref_data),
    .ref_valid   (ref_valid),
    .ref_last    (ref_last),
    .ref_ready   (ref_ready),
    .check_done  (check_done),
    .check_pass  (check_pass),
    .check_match (check_match)
  );

  // Vectors
  logic [7:0]  stream_memory [STREAM_BYTES];
  logic [63:0] ref_memory    [REF_WORDS];
  logic [23:0] chunk_memory  [CHUNKS];
  int          pass_count;
  int          stream_start  [PASSES];
  int          stream_length [PASSES];
  int          ref_start     [PASSES];
  int          chunk_start   [PASSES];
  int          chunk_total   [PASSES];
  int          inject_mask   [PASSES];
  int          expect_match  [PASSES];
  int          flush_chunk   [PASSES];
  int          ref_length    [PASSES];
  string       pass_name     [PASSES];

  string folder;
  int    ref_gap_percent;
  int    ref_lag_most;
  int    cycle;
  int    passed;
  int    failed;
  int    unexpected;

  initial begin
    int handle;
    int fields;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("ref_gap=%d", ref_gap_percent)) begin
      ref_gap_percent = 0;
    end
    if (!$value$plusargs("ref_lag=%d", ref_lag_most)) begin
      ref_lag_most = 0;
    end
    $readmemh({folder, "/stream.hex"}, stream_memory);
    $readmemh({folder, "/ref.hex"}, ref_memory);
    $readmemh({folder, "/chunks.hex"}, chunk_memory);
    handle = $fopen({folder, "/passes.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "tb_eng_decomp: cannot open %s/passes.txt", folder);
    end
    fields = $fscanf(handle, "%d\n", pass_count);
    for (int p = 0; p < pass_count; p++) begin
      fields = $fscanf(handle, "%d %d %d %d %d %d %d %d %d %s\n", stream_start[p], stream_length[p], ref_start[p],
                       chunk_start[p], chunk_total[p], inject_mask[p], expect_match[p], flush_chunk[p],
                       ref_length[p], pass_name[p]);
      if (fields != 10) begin
        $fatal(1, "tb_eng_decomp: line %0d of passes.txt has %0d fields", p + 2, fields);
      end
    end
    $fclose(handle);
    $display("tb_eng_decomp: %0d passes from %s, reference gaps %0d%%, reference lag up to %0d cycles a pass",
             pass_count, folder, ref_gap_percent, ref_lag_most);
  end

  initial begin
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    cycle <= rst_n ? cycle + 1 : 0;
  end

  // Outputs are known once reset has been applied
  always @(posedge clk) begin
    if (cycle == 1) begin
      if ($isunknown({tok_ready, ref_ready, check_done, check_pass, check_match})) begin
        $error("tb_eng_decomp: an output is unknown after reset");
        failed++;
      end
    end
  end

  // Packer side: chunks with their gaps, a stall seen one cycle late, flushes
  int  send_pass;
  int  send_chunk;
  int  send_byte;
  int  send_gap;
  bit  send_open;
  int  tag;
  int  pass_tag [PASSES];
  int  ref_from [PASSES];
  int  last_chunk_cycle [PASSES];
  bit  flush_pending;
  int  flush_wait;
  int  after_flush;
  int  opened_upto;
  int  stall_cycles;
  int  paced_stall_cycles;
  bit  previous_paced;
  bit  current_paced;
  int  expected [$];

  function automatic bit is_paced(int p);
    int length;
    length = pass_name[p].len();
    return (length > 6) && (pass_name[p].substr(length - 6, length - 1) == "-paced");
  endfunction

  always @(posedge clk) begin
    int gap;
    int count;
    logic [159:0] data;
    if (!rst_n) begin
      send_pass     <= 0;
      send_chunk    <= 0;
      send_byte     <= 0;
      send_gap      <= -1;
      send_open     <= 1'b0;
      tag           <= 0;
      flush_pending <= 1'b0;
      flush_wait    <= 0;
      after_flush   <= 0;
      opened_upto   <= -1;
      stall_cycles  <= 0;
      paced_stall_cycles <= 0;
      previous_paced <= 1'b0;
      current_paced <= 1'b0;
      flush         <= 1'b0;
      tok_valid     <= 1'b0;
      tok_data      <= '0;
      tok_count     <= '0;
      tok_end       <= 1'b0;
      tok_pass      <= '0;
      tok_inject    <= '0;
    end else begin
      tok_valid <= 1'b0;
      flush     <= 1'b0;
      if (flush_pending) begin
        // Flush once the reference words already sent have arrived
        if (flush_wait > 0) begin
          flush_wait <= flush_wait - 1;
        end else begin
          flush         <= 1'b1;
          flush_pending <= 1'b0;
          after_flush   <= 2;
          send_pass     <= send_pass + 1;
          send_chunk    <= 0;
          send_byte     <= 0;
          send_gap      <= -1;
          send_open     <= 1'b0;
        end
      end else if (after_flush > 0) begin
        after_flush <= after_flush - 1;
      end else if (send_pass < pass_count) begin
        if (!send_open) begin
          send_open <= 1'b1;
          previous_paced <= current_paced;
          current_paced  <= is_paced(send_pass);
          tag       <= (tag + 1) % 4;
          pass_tag[send_pass] = (tag + 1) % 4;
          ref_from[send_pass] = cycle + int'($urandom % (ref_lag_most + 1));
          expected.push_back(send_pass);
          opened_upto <= send_pass;
        end else if ((flush_chunk[send_pass] >= 0) && (send_chunk == flush_chunk[send_pass] % (chunk_total[send_pass] + 1))
                     && (send_chunk < chunk_total[send_pass])) begin
          flush_pending <= 1'b1;
          flush_wait    <= 3;
          $display("tb_eng_decomp: flush in pass %0d (%s) at chunk %0d", send_pass, pass_name[send_pass], send_chunk);
        end else begin
          gap   = chunk_memory[chunk_start[send_pass] + send_chunk] >> 5;
          count = chunk_memory[chunk_start[send_pass] + send_chunk] & 31;
          if ((send_gap < 0) && (gap > 0)) begin
            send_gap <= gap - 1;
          end else if (send_gap > 0) begin
            send_gap <= send_gap - 1;
          end else if (tok_ready) begin
            for (int j = 0; j < 20; j++) begin
              data[8*j +: 8] = (j < count) ? stream_memory[stream_start[send_pass] + send_byte + j] : 8'($urandom);
            end
            tok_valid  <= 1'b1;
            tok_data   <= data;
            tok_count  <= 5'(count);
            tok_end    <= (send_chunk == chunk_total[send_pass] - 1);
            tok_pass   <= 2'(pass_tag[send_pass]);
            tok_inject <= 2'(inject_mask[send_pass]);
            send_byte  <= send_byte + count;
            send_gap   <= -1;
            if (send_chunk == chunk_total[send_pass] - 1) begin
              last_chunk_cycle[send_pass] = cycle + 1;
              send_pass  <= send_pass + 1;
              send_chunk <= 0;
              send_byte  <= 0;
              send_open  <= 1'b0;
            end else begin
              send_chunk <= send_chunk + 1;
            end
          end else begin
            stall_cycles <= stall_cycles + 1;
            if (current_paced && previous_paced) begin
              paced_stall_cycles <= paced_stall_cycles + 1;
            end
          end
        end
      end
    end
  end

  // Reference side: ready passes two registers to the sender, and each
  // word two registers back, as between the cluster and the engine
  // A pass's stream starts no earlier than a random lag after the pass opens,
  // and may leave random gaps between its words.
  int          ref_pass;
  int          ref_word;
  bit          ready_delay1;
  bit          ready_delay2;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      ref_pass     <= 0;
      ref_word     <= 0;
      ready_delay1 <= 1'b0;
      ready_delay2 <= 1'b0;
      word_valid   <= 1'b0;
      word_data    <= '0;
      word_last    <= 1'b0;
      ref_valid    <= 1'b0;
      ref_data     <= '0;
      ref_last     <= 1'b0;
    end else begin
      ready_delay1 <= ref_ready;
      ready_delay2 <= ready_delay1;
      ref_valid    <= word_valid;
      ref_data     <= word_data;
      ref_last     <= word_last;
      word_valid   <= 1'b0;
      if (flush_pending) begin
        if (ref_pass <= send_pass) begin
          ref_pass <= send_pass + 1;
          ref_word <= 0;
        end
      end else if ((ref_pass < pass_count) && (ref_pass <= opened_upto) && (cycle >= ref_from[ref_pass]) && ready_delay2
                   && (($urandom % 100) >= ref_gap_percent)) begin
        word_valid <= 1'b1;
        word_data  <= ref_memory[ref_start[ref_pass] + ref_word];
        word_last  <= (ref_word == ref_length[ref_pass] - 1);
        if (ref_word == ref_length[ref_pass] - 1) begin
          ref_pass <= ref_pass + 1;
          ref_word <= 0;
        end else begin
          ref_word <= ref_word + 1;
        end
      end
    end
  end

  // Verdicts in pass order; a flush abandons every pass not yet reported
  int most_queued;
  int room_waits;
  int latency_max;
  int latency_sum;
  int latency_count;

  always @(posedge clk) begin
    int index;
    int latency;
    if (rst_n) begin
      if (dut.u_queue.count > most_queued) begin
        most_queued = dut.u_queue.count;
      end
      if (dut.x_valid && !dut.x_go) begin
        room_waits++;
      end
      if (check_done) begin
        if (expected.size() == 0) begin
          $error("tb_eng_decomp: check_done with tag %0d and no pass outstanding", check_pass);
          unexpected++;
        end else begin
          index   = expected.pop_front();
          latency = cycle - last_chunk_cycle[index];
          if ((check_pass == 2'(pass_tag[index])) && (check_match == expect_match[index][0])) begin
            passed++;
          end else begin
            $error("tb_eng_decomp: pass %0d (%s) gave tag %0d match %0d, expected tag %0d match %0d", index,
                   pass_name[index], check_pass, check_match, pass_tag[index], expect_match[index]);
            failed++;
          end
          if (expect_match[index] != 0) begin
            latency_sum += latency;
            latency_count++;
            if (latency > latency_max) begin
              latency_max = latency;
            end
          end
          if (passed % 20 == 0) begin
            $display("tb_eng_decomp: %0d verdicts checked by cycle %0d", passed + failed, cycle);
          end
        end
      end
      if (flush) begin
        expected.delete();
      end
    end
  end

  // Measure the token rate of the steady passes while the sender still feeds them
  // A clash pass must take one token every cycle, and a dense pass 1.6, with
  // every cycle counted. The rebuild waits only for room in its word queue.
  int  rate_pass;
  int  rate_tokens;
  int  rate_window;
  int  rate_waiting;
  int  rate_waits;
  int  rate_counted;
  int  rate_start;
  int  rate_end;
  bit  rate_open;

  function automatic int steady_rate(int p);
    int length;
    length = pass_name[p].len();
    if ((length < 7) || (pass_name[p].substr(length - 7, length - 1) != "-steady")) begin
      return 0;
    end
    return (pass_name[p].substr(0, 4) == "clash") ? 100 : 160;
  endfunction

  always @(posedge clk) begin
    int need;
    if (!rst_n) begin
      rate_pass    = 0;
      rate_tokens  = 0;
      rate_window  = 0;
      rate_waiting = 0;
      rate_waits   = 0;
      rate_open    = 1'b0;
    end else if (flush) begin
      rate_pass    = opened_upto + 1;
      rate_tokens  = 0;
      rate_window  = 0;
      rate_waiting = 0;
      rate_waits   = 0;
      rate_open    = 1'b0;
    end else if (dut.pass_done) begin
      need = (rate_pass < pass_count) ? steady_rate(rate_pass) : 0;
      if (need > 0) begin
        rate_counted = rate_end - rate_start;
        $display("tb_eng_decomp: pass %0d (%s) takes %0d tokens in %0d cycles in steady state, %0d of them waits for word queue room",
                 rate_pass, pass_name[rate_pass], rate_window, rate_end - rate_start, rate_waits);
        if ((rate_window < 200) || (100 * rate_window < need * rate_counted)) begin
          $error("tb_eng_decomp: pass %0d (%s) falls below %0d tokens per 100 cycles", rate_pass, pass_name[rate_pass], need);
          failed++;
        end
      end
      rate_pass    = rate_pass + 1;
      rate_tokens  = 0;
      rate_window  = 0;
      rate_waiting = 0;
      rate_waits   = 0;
      rate_open    = 1'b0;
    end else begin
      // Count the cycles in which the rebuild waits for room in the word queue
      if (rate_open && dut.x_valid && !dut.x_go) begin
        rate_waiting = rate_waiting + 1;
      end
      if (dut.push_first && !dut.push_end) begin
        rate_tokens = rate_tokens + (dut.push_second ? 2 : 1);
        if ((rate_tokens > 100) && (send_pass == rate_pass)) begin
          if (!rate_open) begin
            rate_open  = 1'b1;
            rate_start = cycle;
          end else begin
            rate_window = rate_window + (dut.push_second ? 2 : 1);
            rate_end    = cycle;
            rate_waits  = rate_waiting;
          end
        end
      end
    end
  end

  // Finish when every pass is through, or on a timeout
  initial begin
    wait (rst_n);
    forever begin
      @(posedge clk);
      if ((send_pass >= pass_count) && (ref_pass >= pass_count) && (expected.size() == 0)) begin
        repeat (20) @(posedge clk);
        break;
      end
      if (cycle > 5000 * (pass_count + 2)) begin
        $error("tb_eng_decomp: timeout with %0d passes outstanding", expected.size());
        failed++;
        break;
      end
    end
    $display("tb_eng_decomp: %0d cycles, at most %0d bytes queued, %0d cycles of packer stall, %0d of them in paced passes",
             cycle, most_queued, stall_cycles, paced_stall_cycles);
    $display("tb_eng_decomp: token bound %0d cycles at most from parse to output register, queue wait %0d cycles at most",
             dut.bound_max, dut.wait_max);
    $display("tb_eng_decomp: at most %0d entries in the word queue, %0d cycles in which the rebuild waited for room",
             dut.words_max, room_waits);
    if (latency_count > 0) begin
      $display("tb_eng_decomp: last chunk to check_done %0d cycles on average, %0d at most",
               latency_sum / latency_count, latency_max);
    end
    // The packer's own pace never stalls it while the reference stream keeps up
    if ((ref_gap_percent == 0) && (paced_stall_cycles != 0)) begin
      $error("tb_eng_decomp: %0d cycles of packer stall in packer-paced passes", paced_stall_cycles);
      failed++;
    end
    // The word queue covers the reference stream's lag, so the rebuild never waits
    if (room_waits != 0) begin
      $error("tb_eng_decomp: the rebuild waited %0d cycles for room in the word queue", room_waits);
      failed++;
    end
    if (passed == 0) begin
      $error("tb_eng_decomp: no verdict was checked");
      failed++;
    end
    failed += unexpected;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_eng_decomp: FAIL");
    end
    $finish;
  end

endmodule
