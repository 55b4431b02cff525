// Register file of the core and the core side of the register handshake.
// We carry out an access once when the synchronized request rises, load the
// read data and raise the acknowledge, and drop it when the request falls.
// A committed manifold word is presented straight from the staging registers,
// so every manifold register access waits while a word is pending.
module reg_bank
  import aoa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  // Handshake with the register port
  input  logic rif_req,
  input  logic rif_we,
  input  logic [REG_ADDR_BITS-1:0] rif_addr,
  input  logic [REG_DATA_BITS-1:0] rif_wdata,
  output logic regs_ack,
  output logic [REG_DATA_BITS-1:0] regs_rdata,

  // Configuration and status
  output logic [REG_DATA_BITS-1:0] cfg,
  input  logic front_busy,
  input  logic scan_busy,

  // Events
  input  logic drop_event,
  input  logic discard_event,
  input  logic result_event,

  // Manifold write
  output logic mfd_wr_valid,
  output logic [MFD_ADDR_BITS-1:0] mfd_wr_addr,
  output logic [MFD_WORD_BITS-1:0] mfd_wr_data,
  input  logic mfd_wr_ready
);

  localparam int MFD_DATA_WORDS = MFD_WORD_BITS / REG_DATA_BITS;
  localparam int COUNT_BITS = REG_DATA_BITS / 2;

  logic request_seen;
  logic reset_delayed;
  logic stale;
  logic mfd_access;
  logic respond;
  logic write;
  logic commit;
  logic taken;
  logic write_mfd_addr;
  logic clear_errors;
  logic [REG_DATA_BITS-1:0] read_value;
  logic [COUNT_BITS-1:0] drop_count;
  logic [COUNT_BITS-1:0] discard_count;
  logic [REG_DATA_BITS-1:0] result_count;

  // Gated clocks
  logic rdata_clk;
  logic config_clk;
  logic drop_clk;
  logic discard_clk;
  logic result_clk;
  logic mfd_addr_clk;

  // Request synchronizer
  sync_cell u_req_sync (
    .clk(clk),
    .async_in(rif_req),
    .sync_out(request_seen)
  );

  // Stale request detection
  // A request that is already up when the reset arrives belongs to an access
  // the host started before the reset, so it is answered without effect. One
  // that rises during the reset is new and is carried out once it ends.
  always_ff @(posedge clk) begin
    reset_delayed <= rst;
    if (!request_seen) begin
      stale <= 1'b0;
    end else if (rst && !reset_delayed) begin
      stale <= 1'b1;
    end
  end

  // Handshake
  assign mfd_access = (rif_addr >= REG_MFD_ADDR) & (rif_addr <= REG_MFD_COMMIT);
  assign respond = request_seen & ~regs_ack & ~rst & (stale | ~(mfd_access & mfd_wr_valid));
  assign write = respond & ~stale & rif_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      regs_ack <= 1'b0;
    end else if (respond) begin
      regs_ack <= 1'b1;
    end else if (!request_seen) begin
      regs_ack <= 1'b0;
    end
  end

  // Read data
  always_comb begin
    case (rif_addr)
      REG_ID: read_value = ID_VALUE;
      REG_CONFIG: read_value = cfg;
      REG_STATUS: read_value = {29'd0, scan_busy, mfd_wr_valid, front_busy};
      REG_ERRORS: read_value = {discard_count, drop_count};
      REG_RESULTS: read_value = result_count;
      REG_MFD_ADDR: read_value = {{(REG_DATA_BITS - MFD_ADDR_BITS){1'b0}}, mfd_wr_addr};
      REG_MFD_DATA0: read_value = mfd_wr_data[0 +: REG_DATA_BITS];
      REG_MFD_DATA1: read_value = mfd_wr_data[REG_DATA_BITS +: REG_DATA_BITS];
      REG_MFD_DATA2: read_value = mfd_wr_data[2 * REG_DATA_BITS +: REG_DATA_BITS];
      REG_MFD_DATA3: read_value = mfd_wr_data[3 * REG_DATA_BITS +: REG_DATA_BITS];
      default: read_value = '0;
    endcase
  end

  // The read data register has no reset. It must not move while an
  // acknowledge that the reset is about to clear is still crossing, and a
  // stale answer loads it with 0 anyway.
  clock_gate u_rdata_gate (
    .clk(clk),
    .enable(respond),
    .test_enable(test_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (stale || rif_we) begin
      regs_rdata <= '0;
    end else begin
      regs_rdata <= read_value;
    end
  end

  // CONFIG
  clock_gate u_config_gate (
    .clk(clk),
    .enable(rst | (write & (rif_addr == REG_CONFIG))),
    .test_enable(test_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg <= CONFIG_RESET;
    end else begin
      cfg <= rif_wdata;
    end
  end

  // ERRORS counters
  assign clear_errors = rst | (write & (rif_addr == REG_ERRORS));

  clock_gate u_drop_gate (
    .clk(clk),
    .enable(clear_errors | (drop_event & ~&drop_count)),
    .test_enable(test_en),
    .gated_clk(drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (clear_errors) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 1'b1;
    end
  end

  clock_gate u_discard_gate (
    .clk(clk),
    .enable(clear_errors | (discard_event & ~&discard_count)),
    .test_enable(test_en),
    .gated_clk(discard_clk)
  );

  always_ff @(posedge discard_clk) begin
    if (clear_errors) begin
      discard_count <= '0;
    end else begin
      discard_count <= discard_count + 1'b1;
    end
  end

  // RESULTS counter
  clock_gate u_result_gate (
    .clk(clk),
    .enable(rst | result_event),
    .test_enable(test_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      result_count <= '0;
    end else begin
      result_count <= result_count + 1'b1;
    end
  end

  // Manifold staging words
  for (genvar n = 0; n < MFD_DATA_WORDS; n++) begin : g_mfd_data
    logic [REG_DATA_BITS-1:0] word;
    logic word_clk;

    clock_gate u_word_gate (
      .clk(clk),
      .enable(rst | (write & (rif_addr == REG_MFD_DATA0 + n))),
      .test_enable(test_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= rif_wdata;
      end
    end

    assign mfd_wr_data[n * REG_DATA_BITS +: REG_DATA_BITS] = word;
  end

  // Manifold address
  // A register write and a taken word never meet, because manifold accesses
  // wait while a word is pending.
  assign taken = mfd_wr_valid & mfd_wr_ready;
  assign write_mfd_addr = write & (rif_addr == REG_MFD_ADDR);

  clock_gate u_mfd_addr_gate (
    .clk(clk),
    .enable(rst | write_mfd_addr | taken),
    .test_enable(test_en),
    .gated_clk(mfd_addr_clk)
  );

  always_ff @(posedge mfd_addr_clk) begin
    if (rst) begin
      mfd_wr_addr <= '0;
    end else if (write_mfd_addr) begin
      mfd_wr_addr <= rif_wdata[MFD_ADDR_BITS-1:0];
    end else begin
      mfd_wr_addr <= mfd_wr_addr + 1'b1;
    end
  end

  // Commit
  assign commit = write & (rif_addr == REG_MFD_COMMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      mfd_wr_valid <= 1'b0;
    end else if (commit) begin
      mfd_wr_valid <= 1'b1;
    end else if (mfd_wr_ready) begin
      mfd_wr_valid <= 1'b0;
    end
  end

endmodule
