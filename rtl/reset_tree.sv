// Pipelined, replicated distribution of the synchronized core reset
module reset_tree #(
  parameter int REGIONS = 4,
  parameter int LEAVES = 11,
  parameter int LEAF_REGION [LEAVES] = '{0, 0, 1, 1, 1, 2, 2, 3, 3, 3, 3}
) (
  input  logic clk,
  input  logic rst_in,
  output logic [LEAVES-1:0] rst_out
);

  logic [REGIONS-1:0] region_rst;

  always_ff @(posedge clk) begin
    region_rst <= {REGIONS{rst_in}};
  end

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    always_ff @(posedge clk) begin
      rst_out[leaf] <= region_rst[LEAF_REGION[leaf]];
    end
  end

endmodule
