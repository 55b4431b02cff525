// The peak tracker searches the metrics of a UE and drives the result stream.
// The sequencer sends a record for each point as stage A starts it, and the
// metrics arrive in the same order. The best coarse point goes back to the
// sequencer for the fine window, and the best fine point becomes the result.
// Results wait in a two-entry buffer that drives res_. The buffer and the
// stream are outside the stall, and a full buffer is a stall cause.
module peak_tracker
  import aoa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic stall,

  // Point records from the sequencer
  input  logic point_valid,
  input  logic [1:0] point_slot,
  input  logic [4:0] point_az,
  input  logic [3:0] point_el,
  input  logic point_fine,
  input  logic point_first,
  input  logic point_last,
  input  logic point_direct,
  input  slot_desc_t point_desc,

  // Metrics from the final stage
  input  logic metric_valid,
  input  logic signed [METRIC_BITS-1:0] metric,

  // Coarse best, to the sequencer
  output logic coarse_valid,
  output logic [4:0] coarse_az,
  output logic [3:0] coarse_el,

  // Slot and stall handshakes
  output logic slot_release,
  output logic [1:0] slot_release_id,
  output logic result_full,
  output logic result_event,

  // Result stream
  output logic [63:0] res_tdata,
  output logic res_tvalid,
  input  logic res_tready
);

  localparam int RECORDS = 4;
  localparam int RECORD_BITS = $clog2(RECORDS);

  typedef struct packed {
    logic [1:0] slot;
    logic [4:0] az;
    logic [3:0] el;
    logic fine;
    logic first;
    logic last;
    logic direct;
    slot_desc_t desc;
  } point_record_t;

  // Record queue
  point_record_t record_q [RECORDS];
  logic [RECORD_BITS-1:0] record_head_q;
  logic [RECORD_BITS-1:0] record_tail_q;
  logic [RECORD_BITS:0] record_count_q;
  point_record_t head;
  point_record_t incoming;
  logic head_valid;
  logic take_metric;
  logic take_direct;
  logic take_record;
  logic result_pending_q;
  logic finish_q;

  assign head = record_q[record_head_q];
  assign head_valid = record_count_q != '0;
  assign take_metric = !stall && metric_valid;
  assign take_direct = !stall && head_valid && head.direct && !result_full && !finish_q && !result_pending_q;
  assign take_record = take_metric || take_direct;

  assign incoming.slot = point_slot;
  assign incoming.az = point_az;
  assign incoming.el = point_el;
  assign incoming.fine = point_fine;
  assign incoming.first = point_first;
  assign incoming.last = point_last;
  assign incoming.direct = point_direct;
  assign incoming.desc = point_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_head_q <= '0;
      record_tail_q <= '0;
      record_count_q <= '0;
    end else begin
      if (point_valid) begin
        record_tail_q <= record_tail_q + 1'b1;
      end
      if (take_record) begin
        record_head_q <= record_head_q + 1'b1;
      end
      record_count_q <= record_count_q + (RECORD_BITS + 1)'(point_valid) - (RECORD_BITS + 1)'(take_record);
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid) begin
      record_q[record_tail_q] <= incoming;
    end
  end

  // Search: Bartlett keeps the largest metric and Capon the smallest, and
  // only a strictly better point replaces the best
  logic signed [METRIC_BITS-1:0] best_metric_q;
  logic [4:0] best_az_q;
  logic [3:0] best_el_q;
  logic better;
  logic best_clk;

  assign better = head.first || (head.desc.mode ? (metric < best_metric_q) : (metric > best_metric_q));

  clock_gate u_best_gate (
    .clk(clk),
    .enable(take_metric && better),
    .test_enable(test_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_metric_q <= metric;
    best_az_q <= head.az;
    best_el_q <= head.el;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= take_metric && head.last && !head.fine;
    end
  end

  assign coarse_az = best_az_q;
  assign coarse_el = best_el_q;

  // Result word, built from the registered best one cycle after the last
  // fine metric, and entering the buffer one cycle later
  slot_desc_t finish_desc_q;
  logic [1:0] finish_slot_q;
  logic [63:0] result_word_q;
  logic [1:0] result_slot_q;
  logic [63:0] metric_word;
  logic [63:0] direct_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_q <= 1'b0;
    end else begin
      finish_q <= take_metric && head.last && head.fine;
    end
  end

  always_ff @(posedge clk) begin
    if (take_metric) begin
      finish_desc_q <= head.desc;
      finish_slot_q <= head.slot;
    end
  end

  assign metric_word = {finish_desc_q.tag, finish_desc_q.error, finish_desc_q.saturated, finish_desc_q.mode,
                        finish_desc_q.exponent, 7'd0, best_az_q, best_el_q, best_metric_q[METRIC_BITS-1:8]};
  assign direct_word = {head.desc.tag, 1'b1, head.desc.saturated, head.desc.mode, head.desc.exponent,
                        7'd0, head.az, head.el, 32'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      result_pending_q <= 1'b0;
    end else begin
      result_pending_q <= finish_q || take_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_q) begin
      result_word_q <= metric_word;
      result_slot_q <= finish_slot_q;
    end else if (take_direct) begin
      result_word_q <= direct_word;
      result_slot_q <= head.slot;
    end
  end

  // Two-entry result buffer, with the older entry in res_tdata
  logic [63:0] held_word_q;
  logic held_valid_q;
  logic pop;
  logic push;
  logic [1:0] count_next;

  assign pop = res_tvalid && res_tready;
  assign push = result_pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_tvalid <= 1'b0;
      res_tdata <= '0;
      held_valid_q <= 1'b0;
    end else if (res_tvalid && !pop) begin
      if (push) begin
        held_word_q <= result_word_q;
        held_valid_q <= 1'b1;
      end
    end else if (held_valid_q) begin
      res_tdata <= held_word_q;
      res_tvalid <= 1'b1;
      held_word_q <= result_word_q;
      held_valid_q <= push;
    end else if (push) begin
      res_tdata <= result_word_q;
      res_tvalid <= 1'b1;
    end else begin
      res_tvalid <= 1'b0;
    end
  end

  assign count_next = 2'(res_tvalid) + 2'(held_valid_q) + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_full <= 1'b0;
      slot_release <= 1'b0;
      slot_release_id <= '0;
      result_event <= 1'b0;
    end else begin
      result_full <= count_next == 2'd2;
      slot_release <= push;
      result_event <= pop;
      if (push) begin
        slot_release_id <= result_slot_q;
      end
    end
  end

  metric_without_record: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    take_metric |-> head_valid && !head.direct);
  record_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    point_valid |-> record_count_q != (RECORD_BITS + 1)'(RECORDS) || take_record);
  buffer_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push |-> !(res_tvalid && held_valid_q && !pop));

endmodule
