// Four-state reset bench of the cluster

`timescale 1ns/1ps

module four_state_tb;

  localparam real REG_PERIOD = 10.0;
  localparam int REG_RESET_CYCLES = 3;
  localparam int CORE_CYCLES_AFTER = 200;
  localparam real JUDGED_FROM = REG_RESET_CYCLES * REG_PERIOD + 4 * REG_PERIOD;
  localparam int ENGINES = 4;

  // Core period and core reset length of the speed grade, 800 MHz unless given
  real core_period = 1.25;
  int core_reset_cycles = 33;

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period)) core_period = 1.25;
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 33;
  end

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;
  logic [2:0] m_axis_tuser;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Start the clocks off phase, so that no reset edge meets a clock edge
  initial begin
    #0.3;
    forever #(core_period / 2) clk_core = ~clk_core;
  end
  initial begin
    #2.1;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  cmp_cluster u_dut (.*);

  // Control outputs by name; engine outputs are read inside each engine
  typedef struct {
    string name;
    int width;
  } output_t;

  output_t outputs [$];
  int known_since [string];
  int unknown_samples = 0;
  int samples = 0;

  function automatic logic [15:0] value_of(int index);
    case (index)
      0: return 16'(s_axis_tready);
      1: return 16'(m_axis_tvalid);
      2: return 16'(m_axis_tlast);
      3: return 16'(m_axis_tuser);
      4: return 16'(m_axis_tkeep);
      5: return 16'(reg_ack);
      default: return engine_value((index - 6) / 8, (index - 6) % 8);
    endcase
  endfunction

  function automatic logic [15:0] engine_value(int engine, int item);
    case (engine)
      0: return engine_item(item, u_dut.u_engine0.cmp_ready, u_dut.u_engine0.ref_ready, u_dut.u_engine0.pk_valid,
                            u_dut.u_engine0.pk_last, u_dut.u_engine0.vd_valid, u_dut.u_engine0.vd_flushed,
                            u_dut.u_engine0.ev_lookup_drop, u_dut.u_engine0.ev_candidate_drop);
      1: return engine_item(item, u_dut.u_engine1.cmp_ready, u_dut.u_engine1.ref_ready, u_dut.u_engine1.pk_valid,
                            u_dut.u_engine1.pk_last, u_dut.u_engine1.vd_valid, u_dut.u_engine1.vd_flushed,
                            u_dut.u_engine1.ev_lookup_drop, u_dut.u_engine1.ev_candidate_drop);
      2: return engine_item(item, u_dut.u_engine2.cmp_ready, u_dut.u_engine2.ref_ready, u_dut.u_engine2.pk_valid,
                            u_dut.u_engine2.pk_last, u_dut.u_engine2.vd_valid, u_dut.u_engine2.vd_flushed,
                            u_dut.u_engine2.ev_lookup_drop, u_dut.u_engine2.ev_candidate_drop);
      default: return engine_item(item, u_dut.u_engine3.cmp_ready, u_dut.u_engine3.ref_ready, u_dut.u_engine3.pk_valid,
                                  u_dut.u_engine3.pk_last, u_dut.u_engine3.vd_valid, u_dut.u_engine3.vd_flushed,
                                  u_dut.u_engine3.ev_lookup_drop, u_dut.u_engine3.ev_candidate_drop);
    endcase
  endfunction

  function automatic logic [15:0] engine_item(int item, logic cmp_ready, logic ref_ready, logic pk_valid,
                                               logic pk_last, logic vd_valid, logic vd_flushed,
                                               logic [1:0] ev_lookup_drop, logic [4:0] ev_candidate_drop);
    case (item)
      0: return 16'(cmp_ready);
      1: return 16'(ref_ready);
      2: return 16'(pk_valid);
      3: return 16'(pk_last);
      4: return 16'(vd_valid);
      5: return 16'(vd_flushed);
      6: return 16'(ev_lookup_drop);
      default: return 16'(ev_candidate_drop);
    endcase
  endfunction

  // Read one register, with a request held until the acknowledge and a wait for its return
  localparam int COUNTERS = 10;
  int counter_misses = 0;

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    @(posedge clk_reg);
    #1;
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    value = 'x;
    for (int waited = 0; waited < 50; waited++) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) begin
        value = reg_rdata;
        break;
      end
    end
    #1;
    reg_req = 1'b0;
    for (int waited = 0; waited < 50 && reg_ack !== 1'b0; waited++) begin
      @(posedge clk_reg);
    end
  endtask

  // Sample every output and note the first cycle from which it stays known
  task automatic sample(int cycle, bit judged);
    for (int index = 0; index < outputs.size(); index++) begin
      logic [15:0] value;
      logic [15:0] mask;
      value = value_of(index);
      mask = 16'((17'd1 << outputs[index].width) - 1);
      if ($isunknown(value & mask)) begin
        known_since[outputs[index].name] = -1;
        if (judged) begin
          unknown_samples++;
          if (unknown_samples <= 20) begin
            $display("four_state_tb: %s is %b at core cycle %0d after reset", outputs[index].name,
                     value & mask, cycle);
          end
        end
      end else if (known_since[outputs[index].name] < 0) begin
        known_since[outputs[index].name] = cycle;
      end
      if (judged) begin
        samples++;
      end
    end
  endtask

  initial begin
    static string engine_outputs [8] = '{"cmp_ready", "ref_ready", "pk_valid", "pk_last", "vd_valid", "vd_flushed",
                                  "ev_lookup_drop", "ev_candidate_drop"};
    static int engine_widths [8] = '{1, 1, 1, 1, 1, 1, 2, 5};

    // List the outputs in the order of value_of
    outputs.push_back('{"s_axis_tready", 1});
    outputs.push_back('{"m_axis_tvalid", 1});
    outputs.push_back('{"m_axis_tlast", 1});
    outputs.push_back('{"m_axis_tuser", 3});
    outputs.push_back('{"m_axis_tkeep", 16});
    outputs.push_back('{"reg_ack", 1});
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int item = 0; item < 8; item++) begin
        outputs.push_back('{$sformatf("u_engine%0d.%s", engine, engine_outputs[item]), engine_widths[item]});
      end
    end
    foreach (outputs[index]) begin
      known_since[outputs[index].name] = -1;
    end
    $display("four_state_tb: %0d control outputs from an unknown start", outputs.size());

    // Read the outputs once before any clock edge, to show that the start is unknown
    #0.2;
    begin
      int unknown_at_start;
      unknown_at_start = 0;
      foreach (outputs[index]) begin
        unknown_at_start += $isunknown(value_of(index)) ? 1 : 0;
      end
      $display("four_state_tb: %0d outputs unknown at the start", unknown_at_start);
    end

    // Hold both resets for their minimum lengths
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      #(core_reset_cycles * core_period) rst_core_n = 1'b1;
      #(REG_RESET_CYCLES * REG_PERIOD) rst_reg_n = 1'b1;
    join
    $display("four_state_tb: core reset held %0.2f ns, register reset %0.2f ns, both released at %0.2f ns",
             core_reset_cycles * core_period, REG_RESET_CYCLES * REG_PERIOD, $realtime);

    // Let each domain leave reset, then require every output known on every cycle
    for (int cycle = 1; cycle <= CORE_CYCLES_AFTER; cycle++) begin
      @(negedge clk_core);
      sample(cycle, $realtime > JUDGED_FROM && cycle > 8);
    end

    // Read every counter over the register port. Their halves are clocked only when they change, so
    // each must have taken its reset value from the unknown start through its gate.
    for (int counter = 0; counter < COUNTERS; counter++) begin
      logic [31:0] value;
      register_read(8'(8'h20 + 4 * counter), value);
      $display("four_state_tb: counter 0x%02h reads %h after reset", 8'h20 + 4 * counter, value);
      if (value !== 32'd0) begin
        counter_misses++;
      end
    end
    $display("four_state_tb: %0d of %0d counters not zero after reset", counter_misses, COUNTERS);

    foreach (outputs[index]) begin
      $display("four_state_tb: output %s known from cycle %0d", outputs[index].name,
               known_since[outputs[index].name]);
    end
    $display("four_state_tb: judged %0d samples of %0d outputs, %0d unknown", samples, outputs.size(),
             unknown_samples);
    $display("four_state_tb: done");
    $finish;
  end

endmodule
