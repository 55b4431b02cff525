// One 256 x 128 manifold macro as a plain single port
module manifold_bank (
  input  logic clk,
  input  logic enable,
  input  logic wr_en,
  input  logic [7:0] addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  fakeram_256x128 u_mem (
    .rd_out(rd_data),
    .addr_in(addr),
    .we_in(wr_en),
    .wd_in(wr_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
