// One lane of the quadratic-form array. In pass h the lane owns column
// c = LANES h + LANE and accumulates z_c = sum over r of conj(a_r) N[r][c],
// one row a cycle, and keeps a_c as the broadcast passes row c. The element
// is Booth-recoded on its way into C2, C3 compresses the partial products of
// each part to a sum and a carry row, and C4 adds the two. Every stage is
// held by the lane's own registered copy of the stall through its clock gates.
module qf_lane
  import aoa_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic stall,

  // Stage C1, broadcast to every lane
  input  logic valid,
  input  logic [4:0] row,
  input  logic [$clog2(PASSES)-1:0] pass,
  input  logic [(16/LANES)*SCAN_ENTRY_BITS-1:0] entries,
  input  logic [2*ELEMENT_BITS-1:0] element,
  input  logic [4:0] element_row,

  // Column sum and element, complete after the pass's last accumulate
  output logic signed [LANE_SUM_BITS-1:0] z_re,
  output logic signed [LANE_SUM_BITS-1:0] z_im,
  output logic [2*ELEMENT_BITS-1:0] a_column,

  // Accumulate in this cycle, for the array's pass tracking
  output logic accumulate,
  output logic accumulate_last,
  output logic [$clog2(PASSES)-1:0] accumulate_pass
);

  localparam int PASS_BITS = $clog2(PASSES);
  localparam int WORD_PASSES = 16 / LANES;
  localparam int DIGITS = ELEMENT_BITS / 2;
  localparam int ROW_BITS = SAMPLE_BITS + 1;
  localparam int TERM_BITS = SAMPLE_BITS + ELEMENT_BITS + 1;
  localparam int TERM_ROWS = 2 * DIGITS + 1;
  localparam int LAST_ROW = ROWS - 1;

  // Every partial-product row enters the tree as unsigned, with its sign bit
  // inverted, which adds 2^12 at the row's weight. The offset row takes the
  // eight of them back off, and its free low bits carry the +1 of the two
  // negated last digits.
  localparam logic [TERM_BITS-1:0] ROW_OFFSET = TERM_BITS'(-2 * ((4 ** DIGITS - 1) / 3) * (2 ** SAMPLE_BITS));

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

  // Entry and column of this lane
  logic [SCAN_ENTRY_BITS-1:0] entry;
  logic column;

  if (WORD_PASSES == 1) begin : g_whole_word
    assign entry = entries;
  end else begin : g_part_word
    assign entry = entries[(int'(pass) % WORD_PASSES)*SCAN_ENTRY_BITS +: SCAN_ENTRY_BITS];
  end

  assign column = row == 5'(int'(pass) * LANES + LANE);

  // Radix-4 Booth digits of I (part 0) and Q (part 1)
  logic [1:0][DIGITS-1:0] digit_neg;
  logic [1:0][DIGITS-1:0] digit_one;
  logic [1:0][DIGITS-1:0] digit_two;

  for (genvar p = 0; p < 2; p++) begin : g_recode
    logic [ELEMENT_BITS:0] bits;

    assign bits = {element[p*ELEMENT_BITS +: ELEMENT_BITS], 1'b0};

    for (genvar d = 0; d < DIGITS; d++) begin : g_digit
      assign digit_neg[p][d] = bits[2*d+2];
      assign digit_one[p][d] = bits[2*d+1] ^ bits[2*d];
      assign digit_two[p][d] = (bits[2*d+2] ^ bits[2*d+1]) & !(bits[2*d+1] ^ bits[2*d]);
    end
  end

  // C2 lane input
  logic c2_valid_q;
  logic c2_column_q;
  logic [4:0] c2_row_q;
  logic [PASS_BITS-1:0] c2_pass_q;
  logic [SCAN_ENTRY_BITS-1:0] c2_entry_q;
  logic [1:0][DIGITS-1:0] c2_neg_q;
  logic [1:0][DIGITS-1:0] c2_one_q;
  logic [1:0][DIGITS-1:0] c2_two_q;
  logic c2_clk;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      c2_valid_q <= 1'b0;
    end else begin
      c2_valid_q <= valid;
    end
  end

  clock_gate u_c2_gate (
    .clk(clk),
    .enable(!stall && valid),
    .test_enable(test_en),
    .gated_clk(c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_column_q <= column;
    c2_row_q <= row;
    c2_pass_q <= pass;
    c2_entry_q <= entry;
    c2_neg_q <= digit_neg;
    c2_one_q <= digit_one;
    c2_two_q <= digit_two;
  end

  // Element of this lane's column, taken as the broadcast passes row c
  logic [2*ELEMENT_BITS-1:0] a_pending_q;
  logic a_pending_clk;

  clock_gate u_a_pending_gate (
    .clk(clk),
    .enable(!stall && valid && column),
    .test_enable(test_en),
    .gated_clk(a_pending_clk)
  );

  always_ff @(posedge a_pending_clk) begin
    a_pending_q <= element;
  end

  // C3 partial products. Term 0 is Re = I Re N + Q Im N and term 1 is
  // Im = I Im N - Q Re N, each from the digits of I (half 0) and of Q (half 1).
  logic [1:0][TERM_BITS-1:0] term_sum;
  logic [1:0][TERM_BITS-1:0] term_carry;

  for (genvar t = 0; t < 2; t++) begin : g_term
    logic [TERM_BITS-1:0] term_row [TERM_ROWS];
    logic [1:0] last_neg;

    for (genvar j = 0; j < 2; j++) begin : g_half
      logic [ROW_BITS-1:0] multiplicand;
      logic [DIGITS-1:0] neg;

      if (t == j) begin : g_real
        assign multiplicand = {c2_entry_q[SAMPLE_BITS-1], c2_entry_q[SAMPLE_BITS-1:0]};
      end else begin : g_imaginary
        assign multiplicand = {c2_entry_q[2*SAMPLE_BITS-1], c2_entry_q[2*SAMPLE_BITS-1:SAMPLE_BITS]};
      end

      if (t == 1 && j == 1) begin : g_subtract
        assign neg = ~c2_neg_q[j];
      end else begin : g_add
        assign neg = c2_neg_q[j];
      end

      for (genvar k = 0; k < DIGITS; k++) begin : g_row
        logic [ROW_BITS-1:0] magnitude;
        logic [ROW_BITS-1:0] product;

        assign magnitude = ({ROW_BITS{c2_one_q[j][k]}} & multiplicand) | ({ROW_BITS{c2_two_q[j][k]}} & {multiplicand[ROW_BITS-2:0], 1'b0});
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

    assign term_sum[t] = level_d[0];
    assign term_carry[t] = level_d[1];
  end

  // C3 sum and carry rows
  logic c3_valid_q;
  logic c3_first_q;
  logic c3_last_q;
  logic c3_column_q;
  logic [PASS_BITS-1:0] c3_pass_q;
  logic [TERM_BITS-1:0] c3_re_sum_q;
  logic [TERM_BITS-1:1] c3_re_carry_q;
  logic [TERM_BITS-1:0] c3_im_sum_q;
  logic [TERM_BITS-1:1] c3_im_carry_q;
  logic c3_clk;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      c3_valid_q <= 1'b0;
    end else begin
      c3_valid_q <= c2_valid_q;
    end
  end

  clock_gate u_c3_gate (
    .clk(clk),
    .enable(!stall && c2_valid_q),
    .test_enable(test_en),
    .gated_clk(c3_clk)
  );

  always_ff @(posedge c3_clk) begin
    c3_first_q <= c2_row_q == 5'd0;
    c3_last_q <= c2_row_q == 5'(LAST_ROW);
    c3_column_q <= c2_column_q;
    c3_pass_q <= c2_pass_q;
    c3_re_sum_q <= term_sum[0];
    c3_re_carry_q <= term_carry[0][TERM_BITS-1:1];
    c3_im_sum_q <= term_sum[1];
    c3_im_carry_q <= term_carry[1][TERM_BITS-1:1];
  end

  // C4 complex product resolved
  logic c4_valid_q;
  logic c4_first_q;
  logic c4_last_q;
  logic c4_column_q;
  logic [PASS_BITS-1:0] c4_pass_q;
  logic signed [TERM_BITS-1:0] c4_re_q;
  logic signed [TERM_BITS-1:0] c4_im_q;
  logic c4_clk;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      c4_valid_q <= 1'b0;
    end else begin
      c4_valid_q <= c3_valid_q;
    end
  end

  clock_gate u_c4_gate (
    .clk(clk),
    .enable(!stall && c3_valid_q),
    .test_enable(test_en),
    .gated_clk(c4_clk)
  );

  always_ff @(posedge c4_clk) begin
    c4_first_q <= c3_first_q;
    c4_last_q <= c3_last_q;
    c4_column_q <= c3_column_q;
    c4_pass_q <= c3_pass_q;
    c4_re_q <= c3_re_sum_q + {c3_re_carry_q, 1'b0};
    c4_im_q <= c3_im_sum_q + {c3_im_carry_q, 1'b0};
  end

  // C5 accumulate, loaded by the first row of a pass
  logic c5_clk;
  logic column_clk;

  assign accumulate = !stall && c4_valid_q;
  assign accumulate_last = accumulate && c4_last_q;
  assign accumulate_pass = c4_pass_q;

  clock_gate u_c5_gate (
    .clk(clk),
    .enable(accumulate),
    .test_enable(test_en),
    .gated_clk(c5_clk)
  );

  always_ff @(posedge c5_clk) begin
    if (c4_first_q) begin
      z_re <= LANE_SUM_BITS'(c4_re_q);
      z_im <= LANE_SUM_BITS'(c4_im_q);
    end else begin
      z_re <= z_re + LANE_SUM_BITS'(c4_re_q);
      z_im <= z_im + LANE_SUM_BITS'(c4_im_q);
    end
  end

  // a_c moves beside the accumulator, so it changes in step with z_c
  clock_gate u_column_gate (
    .clk(clk),
    .enable(accumulate && c4_column_q),
    .test_enable(test_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    a_column <= a_pending_q;
  end

  // Row of the broadcast element, carried beside the word's row to C5
  logic [4:0] c2_element_row_q;
  logic [4:0] c3_row_q;
  logic [4:0] c3_element_row_q;
  logic [4:0] c4_row_q;
  logic [4:0] c4_element_row_q;

  always_ff @(posedge c2_clk) begin
    c2_element_row_q <= element_row;
  end

  always_ff @(posedge c3_clk) begin
    c3_row_q <= c2_row_q;
    c3_element_row_q <= c2_element_row_q;
  end

  always_ff @(posedge c4_clk) begin
    c4_row_q <= c3_row_q;
    c4_element_row_q <= c3_element_row_q;
  end

  element_row_mismatch: assert property (@(posedge clk) disable iff (rst)
    accumulate |-> c4_element_row_q == c4_row_q);

endmodule
