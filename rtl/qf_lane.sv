// One lane of the quadratic-form array. In pass h the lane owns column
// c = LANES h + LANE and accumulates z_c = sum over r of conj(a_r) N[r][c],
// one row a cycle, from its entry of the scan word and the broadcast element.
// It keeps a_c as the broadcast passes row c. Every register is held by the
// lane's own registered copy of the stall through its clock gates.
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
  localparam int NIBBLE_BITS = ELEMENT_BITS / 2;
  localparam int PARTIAL_BITS = SAMPLE_BITS + NIBBLE_BITS + 1;
  localparam int TERM_BITS = SAMPLE_BITS + ELEMENT_BITS + 1;
  localparam int LAST_ROW = ROWS - 1;

  // Control clock, running in every cycle that the stall does not hold
  logic control_clk;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(!stall || rst),
    .test_enable(test_en),
    .gated_clk(control_clk)
  );

  // C2 lane input
  logic c2_valid_q;
  logic [4:0] c2_row_q;
  logic [PASS_BITS-1:0] c2_pass_q;
  logic [SCAN_ENTRY_BITS-1:0] c2_entry_q;
  logic [2*ELEMENT_BITS-1:0] c2_element_q;
  logic c2_clk;
  logic [SCAN_ENTRY_BITS-1:0] entry;

  if (WORD_PASSES == 1) begin : g_whole_word
    assign entry = entries;
  end else begin : g_part_word
    assign entry = entries[(pass % WORD_PASSES)*SCAN_ENTRY_BITS +: SCAN_ENTRY_BITS];
  end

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
    c2_row_q <= row;
    c2_pass_q <= pass;
    c2_entry_q <= entry;
    c2_element_q <= element;
  end

  // C3 partial products of conj(a_r) N[r][c]. Each element part is split
  // into a signed high nibble and an unsigned low nibble, and the products of
  // each nibble are summed for the real and the imaginary part.
  logic c3_valid_q;
  logic c3_first_q;
  logic c3_last_q;
  logic c3_column_q;
  logic [PASS_BITS-1:0] c3_pass_q;
  logic signed [PARTIAL_BITS-1:0] c3_re_high_q;
  logic signed [PARTIAL_BITS-1:0] c3_re_low_q;
  logic signed [PARTIAL_BITS-1:0] c3_im_high_q;
  logic signed [PARTIAL_BITS-1:0] c3_im_low_q;
  logic signed [SAMPLE_BITS-1:0] entry_re;
  logic signed [SAMPLE_BITS-1:0] entry_im;
  logic signed [NIBBLE_BITS-1:0] element_i_high;
  logic signed [NIBBLE_BITS:0] element_i_low;
  logic signed [NIBBLE_BITS-1:0] element_q_high;
  logic signed [NIBBLE_BITS:0] element_q_low;
  logic c2_column;
  logic c3_clk;

  assign entry_re = c2_entry_q[SAMPLE_BITS-1:0];
  assign entry_im = c2_entry_q[2*SAMPLE_BITS-1:SAMPLE_BITS];
  assign element_i_high = c2_element_q[ELEMENT_BITS-1:NIBBLE_BITS];
  assign element_i_low = {1'b0, c2_element_q[NIBBLE_BITS-1:0]};
  assign element_q_high = c2_element_q[2*ELEMENT_BITS-1:ELEMENT_BITS+NIBBLE_BITS];
  assign element_q_low = {1'b0, c2_element_q[ELEMENT_BITS+NIBBLE_BITS-1:ELEMENT_BITS]};
  assign c2_column = c2_row_q == 5'(int'(c2_pass_q) * LANES + LANE);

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
    c3_column_q <= c2_column;
    c3_pass_q <= c2_pass_q;
    c3_re_high_q <= entry_re * element_i_high + entry_im * element_q_high;
    c3_re_low_q <= entry_re * element_i_low + entry_im * element_q_low;
    c3_im_high_q <= entry_im * element_i_high - entry_re * element_q_high;
    c3_im_low_q <= entry_im * element_i_low - entry_re * element_q_low;
  end

  // Element of this lane's column, taken as the broadcast passes row c
  logic [2*ELEMENT_BITS-1:0] a_pending_q;
  logic a_pending_clk;

  clock_gate u_a_pending_gate (
    .clk(clk),
    .enable(!stall && c2_valid_q && c2_column),
    .test_enable(test_en),
    .gated_clk(a_pending_clk)
  );

  always_ff @(posedge a_pending_clk) begin
    a_pending_q <= c2_element_q;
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
    c4_re_q <= (TERM_BITS'(c3_re_high_q) <<< NIBBLE_BITS) + TERM_BITS'(c3_re_low_q);
    c4_im_q <= (TERM_BITS'(c3_im_high_q) <<< NIBBLE_BITS) + TERM_BITS'(c3_im_low_q);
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

`ifndef SYNTHESIS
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
`endif

endmodule
