// Register-clock side of the register handshake. An access from the host is
// captured into holding registers and announced to the core by a request
// level. When the core's acknowledge level comes back, we pulse reg_ack with
// the core's read data and drop the request; the next access starts only once
// the acknowledge has fallen again and the core is out of reset.
module reg_interface
  import aoa_pkg::*;
(
  input  logic reg_clk,
  input  logic rst_reg,
  input  logic test_en,

  // Core reset level
  input  logic core_rst,

  // Host port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic reg_ack,
  output logic [REG_DATA_BITS-1:0] reg_rdata,

  // Handshake with the core
  output logic rif_req,
  output logic rif_we,
  output logic [REG_ADDR_BITS-1:0] rif_addr,
  output logic [REG_DATA_BITS-1:0] rif_wdata,
  input  logic regs_ack,
  input  logic [REG_DATA_BITS-1:0] regs_rdata
);

  logic ack_seen;
  logic core_in_reset;
  logic start;
  logic finish;
  logic hold_clk;

  // Synchronizers
  sync_cell u_ack_sync (
    .clk(reg_clk),
    .async_in(regs_ack),
    .sync_out(ack_seen)
  );

  sync_cell u_core_rst_sync (
    .clk(reg_clk),
    .async_in(core_rst),
    .sync_out(core_in_reset)
  );

  // Handshake steps
  // The fields seen while reg_ack is high still belong to the access that
  // moves at that edge, so a new access never starts in that cycle.
  assign start = reg_req & ~reg_ack & ~rif_req & ~ack_seen & ~core_in_reset & ~rst_reg;

  // An acknowledge is not taken while the core is seen in reset. It may come
  // from just before the reset, and the core answers the request as stale
  // once it leaves reset, with the read data settled again.
  assign finish = rif_req & ack_seen & ~core_in_reset;

  always_ff @(posedge reg_clk) begin
    if (rst_reg) begin
      rif_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= finish;
      if (start) begin
        rif_req <= 1'b1;
      end else if (finish) begin
        rif_req <= 1'b0;
      end
    end
  end

  // Read data
  // The core's read data are sampled only in the finishing cycle and forced
  // to 0 otherwise, so the flops never capture the crossing bus while it moves.
  always_ff @(posedge reg_clk) begin
    reg_rdata <= regs_rdata & {REG_DATA_BITS{finish & ~rst_reg}};
  end

  // Holding registers
  // These are kept over rst_reg because the core may still be decoding them
  // when the register domain is reset in the middle of an access.
  clock_gate u_hold_gate (
    .clk(reg_clk),
    .enable(start),
    .test_enable(test_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    rif_we <= reg_we;
    rif_addr <= reg_addr;
    rif_wdata <= reg_wdata;
  end

endmodule
