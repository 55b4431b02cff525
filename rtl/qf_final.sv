// The final stage forms the metric, the sum over c of Re(z_c a_c), at full
// precision. At the end of each pass the lanes' sums and elements are copied
// into a shadow register, and one lane a cycle is multiplied and added during
// the next pass. The metric is complete after the last lane of the last pass, and the
// whole stage is held by its copy of the stall, in step with the lanes.
module qf_final
  import aoa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic stall,

  // Completed pass from the lane array
  input  logic pass_done,
  input  logic [$clog2(PASSES)-1:0] pass_index,
  input  logic [LANES*LANE_SUM_BITS-1:0] lane_z_re,
  input  logic [LANES*LANE_SUM_BITS-1:0] lane_z_im,
  input  logic [LANES*2*ELEMENT_BITS-1:0] lane_a,

  // Metric of a point, held until the next unstalled edge
  output logic metric_valid,
  output logic signed [METRIC_BITS-1:0] metric
);

  localparam int PASS_BITS = $clog2(PASSES);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int ELEMENT_WIDTH = 2 * ELEMENT_BITS;
  localparam int NIBBLE_BITS = ELEMENT_BITS / 2;
  localparam int PARTIAL_BITS = LANE_SUM_BITS + NIBBLE_BITS + 2;

  // Control clock, running in every cycle that the stall does not hold
  logic control_clk;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(!stall || rst),
    .test_enable(test_en),
    .gated_clk(control_clk)
  );

  // Shadow of the lanes
  logic [LANES*LANE_SUM_BITS-1:0] shadow_re_q;
  logic [LANES*LANE_SUM_BITS-1:0] shadow_im_q;
  logic [LANES*ELEMENT_WIDTH-1:0] shadow_a_q;
  logic shadow_clk;
  logic take_pass;

  assign take_pass = pass_done && !stall;

  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(take_pass),
    .test_enable(test_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_re_q <= lane_z_re;
    shadow_im_q <= lane_z_im;
    shadow_a_q <= lane_a;
  end

  // Lane counter
  logic active_q;
  logic [LANE_BITS-1:0] lane_q;
  logic first_pass_q;
  logic last_pass_q;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      active_q <= 1'b0;
      lane_q <= '0;
    end else if (take_pass) begin
      active_q <= 1'b1;
      lane_q <= '0;
    end else if (active_q) begin
      active_q <= lane_q != LANE_BITS'(LANES - 1);
      lane_q <= lane_q + 1'b1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (take_pass) begin
      first_pass_q <= pass_index == '0;
      last_pass_q <= pass_index == PASS_BITS'(PASSES - 1);
    end
  end

  // Operands of one lane
  logic operand_valid_q;
  logic operand_first_q;
  logic operand_last_q;
  logic signed [LANE_SUM_BITS-1:0] operand_re_q;
  logic signed [LANE_SUM_BITS-1:0] operand_im_q;
  logic [ELEMENT_WIDTH-1:0] operand_a_q;
  logic operand_clk;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= active_q;
    end
  end

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(!stall && active_q),
    .test_enable(test_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_first_q <= first_pass_q && (lane_q == '0);
    operand_last_q <= last_pass_q && (lane_q == LANE_BITS'(LANES - 1));
    operand_re_q <= shadow_re_q[lane_q*LANE_SUM_BITS +: LANE_SUM_BITS];
    operand_im_q <= shadow_im_q[lane_q*LANE_SUM_BITS +: LANE_SUM_BITS];
    operand_a_q <= shadow_a_q[lane_q*ELEMENT_WIDTH +: ELEMENT_WIDTH];
  end

  // Re z_c I(a_c) - Im z_c Q(a_c), by the high and the low nibble of the element
  logic product_valid_q;
  logic product_first_q;
  logic product_last_q;
  logic signed [PARTIAL_BITS-1:0] product_high_q;
  logic signed [PARTIAL_BITS-1:0] product_low_q;
  logic signed [NIBBLE_BITS-1:0] operand_i_high;
  logic signed [NIBBLE_BITS:0] operand_i_low;
  logic signed [NIBBLE_BITS-1:0] operand_q_high;
  logic signed [NIBBLE_BITS:0] operand_q_low;
  logic product_clk;

  assign operand_i_high = operand_a_q[ELEMENT_BITS-1:NIBBLE_BITS];
  assign operand_i_low = {1'b0, operand_a_q[NIBBLE_BITS-1:0]};
  assign operand_q_high = operand_a_q[ELEMENT_WIDTH-1:ELEMENT_BITS+NIBBLE_BITS];
  assign operand_q_low = {1'b0, operand_a_q[ELEMENT_BITS+NIBBLE_BITS-1:ELEMENT_BITS]};

  always_ff @(posedge control_clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= operand_valid_q;
    end
  end

  clock_gate u_product_gate (
    .clk(clk),
    .enable(!stall && operand_valid_q),
    .test_enable(test_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_first_q <= operand_first_q;
    product_last_q <= operand_last_q;
    product_high_q <= operand_re_q * operand_i_high - operand_im_q * operand_q_high;
    product_low_q <= operand_re_q * operand_i_low - operand_im_q * operand_q_low;
  end

  // Metric sum, loaded by the first lane of the first pass
  logic signed [METRIC_BITS-1:0] term;
  logic sum_clk;

  assign term = (METRIC_BITS'(product_high_q) <<< NIBBLE_BITS) + METRIC_BITS'(product_low_q);

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(!stall && product_valid_q),
    .test_enable(test_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (product_first_q) begin
      metric <= term;
    end else begin
      metric <= metric + term;
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= product_valid_q && product_last_q;
    end
  end

`ifndef SYNTHESIS
  // The next pass ends at least 32 cycles later, well after the last lane
  pass_during_serialisation: assert property (@(posedge clk) disable iff (rst)
    take_pass |-> !active_q);
`endif

endmodule
