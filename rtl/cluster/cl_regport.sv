// Register port handshake

module cl_regport (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core domain
  input  logic        core_in_reset,
  output logic        core_request,
  output logic        core_write,
  output logic [7:0]  core_address,
  output logic [31:0] core_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_rdata
);

  localparam logic [7:0]  ADDR_ID     = 8'h00;
  localparam logic [7:0]  ADDR_STATUS = 8'h04;
  localparam logic [31:0] ID_VALUE    = 32'h4B43_0001;

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    DONE
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        status_reset;
  logic        core_register;
  logic [31:0] local_value;

  // Keep both synchronizers tracking through a register reset, so that STATUS
  // and the core's acknowledge are right in the first cycle after one
  sync_bit u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_sync)
  );

  sync_bit u_status_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_in_reset),
    .sync_out (status_reset)
  );

  // Decode the registers that live in the core domain
  assign core_register = (reg_addr == 8'h10) || (reg_addr == 8'h14) || (reg_addr == 8'h18) ||
                         ((reg_addr >= 8'h20) && (reg_addr <= 8'h44) && (reg_addr[1:0] == 2'b00));

  always_comb begin
    local_value = 32'd0;
    if (reg_addr == ADDR_ID) begin
      local_value = ID_VALUE;
    end
    if (reg_addr == ADDR_STATUS) begin
      local_value = {31'd0, status_reset};
    end
  end

  // Answer local registers at once; pass core ones on and wait for the return phase there
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      reg_ack      <= 1'b0;
      reg_rdata    <= 32'd0;
      core_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && !core_register) begin
            reg_ack   <= 1'b1;
            reg_rdata <= reg_write ? 32'd0 : local_value;
            state     <= DONE;
          end else if (reg_req && !acknowledge_sync) begin
            core_request <= 1'b1;
            state        <= CORE;
          end
        end
        CORE: begin
          if (acknowledge_sync) begin
            core_request <= 1'b0;
            reg_ack      <= 1'b1;
            reg_rdata    <= core_write ? 32'd0 : core_rdata;
            state        <= DONE;
          end
        end
        default: begin
          if (!reg_req && !acknowledge_sync) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // Change the crossing address and data only as the request rises, after the core has let go
  always_ff @(posedge clk) begin
    if ((state == IDLE) && reg_req && core_register && !acknowledge_sync) begin
      core_write   <= reg_write;
      core_address <= reg_addr;
      core_wdata   <= reg_wdata;
    end
  end

endmodule
