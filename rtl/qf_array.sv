// The quadratic-form array holds the read capture of the scan word (C1), the
// distribution of the broadcast element and of the stall, and the lanes. The
// stall cause is registered once, in one copy for each lane, each scan bank's
// capture, the broadcast registers, the final stage and the peak tracker, so
// that every copy drives only nearby clock gates. Each lane registers its own
// copy of the element and of the control bits at C2.
module qf_array
  import aoa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  // Stall cause from the sequencer
  input  logic stall_cause,

  // Scan banks and stage M
  input  logic [SCAN_WORD_BITS-1:0] scan_rd_data,
  input  logic read_valid,
  input  logic [4:0] read_row,
  input  logic [$clog2(PASSES)-1:0] read_pass,
  input  logic [2*ELEMENT_BITS-1:0] element,
  input  logic [4:0] element_row,

  // Stall copies of the final stage and the peak tracker
  output logic stall_fin,
  output logic stall_peak,

  // Completed pass, to the final stage
  output logic pass_done,
  output logic [$clog2(PASSES)-1:0] pass_index,
  output logic [LANES*LANE_SUM_BITS-1:0] lane_z_re,
  output logic [LANES*LANE_SUM_BITS-1:0] lane_z_im,
  output logic [LANES*2*ELEMENT_BITS-1:0] lane_a
);

  localparam int PASS_BITS = $clog2(PASSES);
  localparam int WORD_PASSES = 16 / LANES;
  localparam int BANK_BITS = SCAN_WORD_BITS / SCAN_BANKS;
  localparam int ELEMENT_WIDTH = 2 * ELEMENT_BITS;

  // Stall copies. They are equal by construction and stay separate registers.
  logic [LANES-1:0] stall_lane_q;
  logic [SCAN_BANKS-1:0] stall_word_q;
  logic stall_broadcast_q;
  logic stall_fin_q;
  logic stall_peak_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_lane_q <= '0;
      stall_word_q <= '0;
      stall_broadcast_q <= 1'b0;
      stall_fin_q <= 1'b0;
      stall_peak_q <= 1'b0;
    end else begin
      stall_lane_q <= {LANES{stall_cause}};
      stall_word_q <= {SCAN_BANKS{stall_cause}};
      stall_broadcast_q <= stall_cause;
      stall_fin_q <= stall_cause;
      stall_peak_q <= stall_cause;
    end
  end

  assign stall_fin = stall_fin_q;
  assign stall_peak = stall_peak_q;

  // C1 read capture, with one clock gate for each scan bank
  logic [SCAN_WORD_BITS-1:0] c1_word_q;

  for (genvar b = 0; b < SCAN_BANKS; b++) begin : g_capture
    logic capture_clk;
    logic [BANK_BITS-1:0] word_q;

    clock_gate u_capture_gate (
      .clk(clk),
      .enable(!stall_word_q[b] && read_valid),
      .test_enable(test_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word_q <= scan_rd_data[b*BANK_BITS +: BANK_BITS];
    end

    assign c1_word_q[b*BANK_BITS +: BANK_BITS] = word_q;
  end

  // C1 element and control bits, the sources of the broadcast
  logic c1_valid_q;
  logic [4:0] c1_row_q;
  logic [PASS_BITS-1:0] c1_pass_q;
  logic [ELEMENT_WIDTH-1:0] c1_element_q;
  logic [4:0] c1_element_row_q;
  logic broadcast_control_clk;
  logic broadcast_data_clk;

  clock_gate u_broadcast_control_gate (
    .clk(clk),
    .enable(!stall_broadcast_q || rst),
    .test_enable(test_en),
    .gated_clk(broadcast_control_clk)
  );

  always_ff @(posedge broadcast_control_clk) begin
    if (rst) begin
      c1_valid_q <= 1'b0;
    end else begin
      c1_valid_q <= read_valid;
    end
  end

  clock_gate u_broadcast_data_gate (
    .clk(clk),
    .enable(!stall_broadcast_q && read_valid),
    .test_enable(test_en),
    .gated_clk(broadcast_data_clk)
  );

  always_ff @(posedge broadcast_data_clk) begin
    c1_row_q <= read_row;
    c1_pass_q <= read_pass;
    c1_element_q <= element;
    c1_element_row_q <= element_row;
  end

  // Lanes
  logic [LANES-1:0] lane_accumulate;
  logic [LANES-1:0] lane_accumulate_last;
  logic [PASS_BITS-1:0] lane_accumulate_pass [LANES];

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    logic [WORD_PASSES*SCAN_ENTRY_BITS-1:0] entries;

    // Entry m = LANES (pass mod WORD_PASSES) + k of the word
    for (genvar j = 0; j < WORD_PASSES; j++) begin : g_entry
      assign entries[j*SCAN_ENTRY_BITS +: SCAN_ENTRY_BITS] = c1_word_q[(j*LANES + k)*SCAN_ENTRY_BITS +: SCAN_ENTRY_BITS];
    end

    qf_lane #(
      .LANE(k)
    ) lane (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .stall(stall_lane_q[k]),
      .valid(c1_valid_q),
      .row(c1_row_q),
      .pass(c1_pass_q),
      .entries(entries),
      .element(c1_element_q),
      .element_row(c1_element_row_q),
      .z_re(lane_z_re[k*LANE_SUM_BITS +: LANE_SUM_BITS]),
      .z_im(lane_z_im[k*LANE_SUM_BITS +: LANE_SUM_BITS]),
      .a_column(lane_a[k*ELEMENT_WIDTH +: ELEMENT_WIDTH]),
      .accumulate(lane_accumulate[k]),
      .accumulate_last(lane_accumulate_last[k]),
      .accumulate_pass(lane_accumulate_pass[k])
    );
  end

  // Pass completion, taken by the final stage at its next unstalled edge
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
    end else if (lane_accumulate_last[0]) begin
      pass_done <= 1'b1;
    end else if (!stall_fin_q) begin
      pass_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_accumulate_last[0]) begin
      pass_index <= lane_accumulate_pass[0];
    end
  end

  // Latency check: a read that stage A issued in cycle t (seen here as a
  // stage M read without a registered stall) must be accumulated at the end
  // of the fifth unstalled cycle after t + 1, six unstalled edges after t.
  localparam int STAMPS = 16;

  logic [31:0] unstalled_count;
  logic [31:0] issue_stamp [STAMPS];
  logic [$clog2(STAMPS)-1:0] stamp_write;
  logic [$clog2(STAMPS)-1:0] stamp_read;
  logic issue;

  assign issue = read_valid && !stall_lane_q[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      unstalled_count <= '0;
      stamp_write <= '0;
      stamp_read <= '0;
    end else begin
      if (!stall_lane_q[0]) begin
        unstalled_count <= unstalled_count + 1;
      end
      if (issue) begin
        issue_stamp[stamp_write] <= unstalled_count;
        stamp_write <= stamp_write + 1'b1;
      end
      if (lane_accumulate[0]) begin
        stamp_read <= stamp_read + 1'b1;
      end
    end
  end

  logic latency_ok;

  assign latency_ok = (stamp_write != stamp_read) && (unstalled_count - issue_stamp[stamp_read] == 32'd4);

  accumulate_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    lane_accumulate[0] |-> latency_ok);
  lanes_in_step: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    lane_accumulate == {LANES{lane_accumulate[0]}});

endmodule
