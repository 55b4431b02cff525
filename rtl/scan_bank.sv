// One 256 x 128 scan macro, where a normalizer write takes the port from the scan read
module scan_bank (
  input  logic clk,
  input  logic wr_en,
  input  logic [7:0] wr_addr,
  input  logic [127:0] wr_data,
  input  logic rd_en,
  input  logic [7:0] rd_addr,
  output logic [127:0] rd_data
);

  logic [7:0] macro_addr;
  logic macro_enable;

  // Write before read
  assign macro_addr = wr_en ? wr_addr : rd_addr;
  assign macro_enable = wr_en | rd_en;

  fakeram_256x128 u_mem (
    .rd_out(rd_data),
    .addr_in(macro_addr),
    .we_in(wr_en),
    .wd_in(wr_data),
    .clk(clk),
    .ce_in(macro_enable)
  );

endmodule
