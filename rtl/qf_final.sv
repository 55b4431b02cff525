// The final stage forms the metric, the sum over c of Re(z_c a_c), at full
// precision. At the end of each pass the lanes' sums and elements are copied
// into a shadow register, and during the next pass one lane a cycle goes
// through four stages: operand select with Booth recoding of a_c, partial
// products compressed to two rows, the product resolved, and the accumulate.
// The whole stage is held by its copy of the stall, in step with the lanes.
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
  localparam int DIGITS = ELEMENT_BITS / 2;
  localparam int ROW_BITS = LANE_SUM_BITS + 1;
  localparam int TERM_BITS = LANE_SUM_BITS + ELEMENT_BITS + 1;
  localparam int TERM_ROWS = 2 * DIGITS + 1;

  // Rows enter the tree as unsigned with the sign bit inverted, as in the
  // lanes, and the offset row takes the added 2^26 of each row back off.
  localparam logic [TERM_BITS-1:0] ROW_OFFSET = TERM_BITS'(-(longint'(2 * ((4 ** DIGITS - 1) / 3)) << LANE_SUM_BITS));

  function automatic logic [1:0][TERM_BITS-1:0] carry_save(
    input logic [TERM_BITS-1:0] a,
    input logic [TERM_BITS-1:0] b,
    input logic [TERM_BITS-1:0] c
  );
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Control clock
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

  // Booth digits of I(a_c) (part 0) and Q(a_c) (part 1) of the selected lane
  logic [ELEMENT_WIDTH-1:0] lane_element;
  logic [1:0][DIGITS-1:0] digit_neg;
  logic [1:0][DIGITS-1:0] digit_one;
  logic [1:0][DIGITS-1:0] digit_two;

  assign lane_element = shadow_a_q[lane_q*ELEMENT_WIDTH +: ELEMENT_WIDTH];

  for (genvar p = 0; p < 2; p++) begin : g_recode
    logic [ELEMENT_BITS:0] bits;

    assign bits = {lane_element[p*ELEMENT_BITS +: ELEMENT_BITS], 1'b0};

    for (genvar d = 0; d < DIGITS; d++) begin : g_digit
      assign digit_neg[p][d] = bits[2*d+2];
      assign digit_one[p][d] = bits[2*d+1] ^ bits[2*d];
      assign digit_two[p][d] = (bits[2*d+2] ^ bits[2*d+1]) & !(bits[2*d+1] ^ bits[2*d]);
    end
  end

  // Operands of one lane
  logic operand_valid_q;
  logic operand_first_q;
  logic operand_last_q;
  logic [LANE_SUM_BITS-1:0] operand_re_q;
  logic [LANE_SUM_BITS-1:0] operand_im_q;
  logic [1:0][DIGITS-1:0] operand_neg_q;
  logic [1:0][DIGITS-1:0] operand_one_q;
  logic [1:0][DIGITS-1:0] operand_two_q;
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
    operand_neg_q <= digit_neg;
    operand_one_q <= digit_one;
    operand_two_q <= digit_two;
  end

  // Partial products of Re z_c I(a_c) - Im z_c Q(a_c), from the digits of I
  // (half 0) on Re z_c and the negated digits of Q (half 1) on Im z_c
  logic [TERM_BITS-1:0] term_row [TERM_ROWS];
  logic [1:0] last_neg;

  for (genvar j = 0; j < 2; j++) begin : g_half
    logic [ROW_BITS-1:0] multiplicand;
    logic [DIGITS-1:0] neg;

    if (j == 0) begin : g_real
      assign multiplicand = {operand_re_q[LANE_SUM_BITS-1], operand_re_q};
      assign neg = operand_neg_q[j];
    end else begin : g_imaginary
      assign multiplicand = {operand_im_q[LANE_SUM_BITS-1], operand_im_q};
      assign neg = ~operand_neg_q[j];
    end

    for (genvar k = 0; k < DIGITS; k++) begin : g_row
      logic [ROW_BITS-1:0] magnitude;
      logic [ROW_BITS-1:0] product;

      assign magnitude = ({ROW_BITS{operand_one_q[j][k]}} & multiplicand) | ({ROW_BITS{operand_two_q[j][k]}} & {multiplicand[ROW_BITS-2:0], 1'b0});
      assign product = magnitude ^ {ROW_BITS{neg[k]}};

      // The +1 of the digit below sits in the two free places under this row
      if (k == 0) begin : g_lowest
        assign term_row[j*DIGITS + k] = TERM_BITS'({!product[ROW_BITS-1], product[ROW_BITS-2:0]});
      end else begin : g_upper
        assign term_row[j*DIGITS + k] = TERM_BITS'({!product[ROW_BITS-1], product[ROW_BITS-2:0], 1'b0, neg[k-1]}) << (2*k - 2);
      end
    end

    assign last_neg[j] = neg[DIGITS-1];
  end

  assign term_row[2*DIGITS] = ROW_OFFSET
                            | (TERM_BITS'(last_neg[0] & last_neg[1]) << (2*DIGITS - 1))
                            | (TERM_BITS'(last_neg[0] ^ last_neg[1]) << (2*DIGITS - 2));

  // Nine rows to two
  logic [1:0][TERM_BITS-1:0] level_a [3];
  logic [1:0][TERM_BITS-1:0] level_b [2];
  logic [1:0][TERM_BITS-1:0] level_c;
  logic [1:0][TERM_BITS-1:0] level_d;

  for (genvar n = 0; n < 3; n++) begin : g_level_a
    assign level_a[n] = carry_save(term_row[3*n], term_row[3*n + 1], term_row[3*n + 2]);
  end

  assign level_b[0] = carry_save(level_a[0][0], level_a[0][1], level_a[1][0]);
  assign level_b[1] = carry_save(level_a[1][1], level_a[2][0], level_a[2][1]);
  assign level_c = carry_save(level_b[0][0], level_b[0][1], level_b[1][0]);
  assign level_d = carry_save(level_c[0], level_c[1], level_b[1][1]);

  // Sum and carry rows of the product
  logic product_valid_q;
  logic product_first_q;
  logic product_last_q;
  logic [TERM_BITS-1:0] product_sum_q;
  logic [TERM_BITS-1:1] product_carry_q;
  logic product_clk;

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
    product_sum_q <= level_d[0];
    product_carry_q <= level_d[1][TERM_BITS-1:1];
  end

  // Product resolved
  logic term_valid_q;
  logic term_first_q;
  logic term_last_q;
  logic signed [TERM_BITS-1:0] term_q;
  logic term_clk;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= product_valid_q;
    end
  end

  clock_gate u_term_gate (
    .clk(clk),
    .enable(!stall && product_valid_q),
    .test_enable(test_en),
    .gated_clk(term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_first_q <= product_first_q;
    term_last_q <= product_last_q;
    term_q <= product_sum_q + {product_carry_q, 1'b0};
  end

  // Metric sum, loaded by the first lane of the first pass
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(!stall && term_valid_q),
    .test_enable(test_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (term_first_q) begin
      metric <= METRIC_BITS'(term_q);
    end else begin
      metric <= metric + METRIC_BITS'(term_q);
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= term_valid_q && term_last_q;
    end
  end

  // The next pass ends at least 32 cycles later, well after the last lane
  pass_during_serialisation: assert property (@(posedge clk) disable iff (rst)
    take_pass |-> !active_q);

endmodule
