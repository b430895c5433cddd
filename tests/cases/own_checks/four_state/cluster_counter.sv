// Cluster ports around four engines, with register reads from a register that no reset clears

module cmp_cluster (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tuser,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic [3:0] ready;

  // Core outputs
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s_axis_tready <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
      m_axis_tkeep <= '0;
    end else begin
      s_axis_tready <= &ready;
    end
  end

  // Register outputs
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  logic [31:0] held;

  // Read data with no reset
  always_ff @(posedge clk_reg) begin
    if (reg_write) begin
      held <= reg_wdata;
    end
  end

  assign m_axis_tdata = '0;
  assign reg_rdata = held;
  assign scan_out = scan_in;

  cmp_engine u_engine0 (.clk_core(clk_core), .rst_n(rst_core_n), .cmp_ready(ready[0]));
  cmp_engine u_engine1 (.clk_core(clk_core), .rst_n(rst_core_n), .cmp_ready(ready[1]));
  cmp_engine u_engine2 (.clk_core(clk_core), .rst_n(rst_core_n), .cmp_ready(ready[2]));
  cmp_engine u_engine3 (.clk_core(clk_core), .rst_n(rst_core_n), .cmp_ready(ready[3]));

endmodule
