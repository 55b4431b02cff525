// Reset synchronizer: the raw active-low reset is sampled like any
// asynchronous input, because no scan flop of the library has an
// asynchronous clear. Assertion and release both take STAGES cycles.
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[STAGES-2:0], raw_rst_n};
  end

  assign rst = ~stages[STAGES-1];

endmodule
