diff -ru a/rtl/aoa.sv b/rtl/aoa.sv
--- a/rtl/aoa.sv	2026-12-26 21:47:37.395209475 +0000
+++ b/rtl/aoa.sv	2026-12-26 21:47:46.576481074 +0000
@@ -154,6 +154,7 @@
   logic [COV_BANKS-1:0][COV_ADDR_BITS-1:0] norm_rd_addr;
   logic norm_rd_grant;
   logic norm_release;
+  logic norm_busy;
 
   cov_accumulator u_acc (
     .clk(clk),
@@ -274,6 +275,7 @@
     .norm_rd_grant(norm_rd_grant),
     .cov_rd_capture(cov_rd_capture),
     .norm_release(norm_release),
+    .norm_busy(norm_busy),
     .norm_wr_en(norm_wr_en),
     .norm_wr_addr(norm_wr_addr),
     .norm_wr_data(norm_wr_data),
@@ -487,6 +489,7 @@
     .regs_rdata(regs_rdata),
     .cfg(cfg),
     .front_busy(front_busy),
+    .norm_busy(norm_busy),
     .scan_busy(scan_busy),
     .drop_event(drop_event),
     .discard_event(discard_event),
diff -ru a/rtl/cov_accumulator.sv b/rtl/cov_accumulator.sv
--- a/rtl/cov_accumulator.sv	2026-12-26 21:47:37.391046229 +0000
+++ b/rtl/cov_accumulator.sv	2026-12-26 21:48:19.770546025 +0000
@@ -753,10 +753,19 @@
     end
   end
 
+  // The checks hold in function mode. Shift mode opens every clock gate and
+  // can leave any state, so they are off from test_en until the next reset
+  // of the unit has acted. Only the checks read checks_off.
+  logic checks_off;
+
+  always_ff @(posedge clk) begin
+    checks_off <= test_en | (checks_off & ~rst);
+  end
+
   // Port contracts
-  assert property (@(posedge clk) disable iff (rst) pull_rd_req |-> pull_active);
-  assert property (@(posedge clk) disable iff (rst) norm_rd_req |-> norm_pending);
-  assert property (@(posedge clk) disable iff (rst) ret_retire |-> ctx_state[ret_retire_ctx] == CTX_DSP);
-  assert property (@(posedge clk) disable iff (rst) norm_release |-> ctx_state[older] == CTX_NORM);
+  assert property (@(posedge clk) disable iff (rst || test_en || checks_off) pull_rd_req |-> pull_active);
+  assert property (@(posedge clk) disable iff (rst || test_en || checks_off) norm_rd_req |-> norm_pending);
+  assert property (@(posedge clk) disable iff (rst || test_en || checks_off) ret_retire |-> ctx_state[ret_retire_ctx] == CTX_DSP);
+  assert property (@(posedge clk) disable iff (rst || test_en || checks_off) norm_release |-> ctx_state[older] == CTX_NORM);
 
 endmodule
diff -ru a/rtl/manifold_store.sv b/rtl/manifold_store.sv
--- a/rtl/manifold_store.sv	2026-12-26 21:47:37.391194056 +0000
+++ b/rtl/manifold_store.sv	2026-12-26 21:48:19.770048101 +0000
@@ -238,17 +238,26 @@
     element_row <= element_select;
   end
 
+  // The checks hold in function mode. Shift mode opens every clock gate and
+  // can leave any state, so they are off from test_en until the next reset
+  // of the unit has acted. Only the checks read checks_off.
+  logic checks_off;
+
+  always_ff @(posedge clk) begin
+    checks_off <= test_en | (checks_off & ~rst);
+  end
+
   // A fetch is requested only once the previous one has been swapped in, and
   // a granted write never meets a read of its bank.
-  fetch_while_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  fetch_while_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_en !== 1'b0 || checks_off !== 1'b0)
     fetch_start |-> (words_left_q == '0) && !fetch_ready);
   logic write_bank_read;
 
   assign write_bank_read = read_enable_q[write_bank];
 
-  write_meets_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  write_meets_read: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_en !== 1'b0 || checks_off !== 1'b0)
     write_fire |-> !write_bank_read);
-  swap_without_point: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  swap_without_point: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_en !== 1'b0 || checks_off !== 1'b0)
     point_swap |-> fetch_ready);
 
 endmodule
diff -ru a/rtl/normalizer.sv b/rtl/normalizer.sv
--- a/rtl/normalizer.sv	2026-12-26 21:47:37.391229763 +0000
+++ b/rtl/normalizer.sv	2026-12-26 21:48:24.371787681 +0000
@@ -20,6 +20,7 @@
   input  logic                                    norm_rd_grant,
   input  logic [COV_BANKS-1:0][COV_WORD_BITS-1:0] cov_rd_capture,
   output logic                                    norm_release,
+  output logic                                    norm_busy,
 
   output logic                                    norm_wr_en,
   output logic [SCAN_ADDR_BITS-1:0]               norm_wr_addr,
@@ -195,6 +196,9 @@
 
   assign scale_pass = (state == NORM_SCALE);
   assign norm_take = norm_valid & (state == NORM_IDLE);
+  // Busy from the edge that takes a context until the edge that samples
+  // slot_done, where the slot's scan_busy takes over
+  assign norm_busy = (state != NORM_IDLE);
   assign norm_rd_req = (state == NORM_PEAK) | scale_pass;
   assign norm_pending = norm_rd_req | (state == NORM_EXPONENT) | (state == NORM_SLOT) & slot_free;
   assign last_request = norm_rd_grant & (request_index == (scale_pass ? 7'd127 : 7'd63));
@@ -388,6 +392,15 @@
   end
 
   // P2: shift and clamp
+  // The checks hold in function mode. Shift mode opens every clock gate and
+  // can leave any state, so they are off from test_en until the next reset
+  // of the unit has acted. Only the checks read checks_off.
+  logic checks_off;
+
+  always_ff @(posedge clk) begin
+    checks_off <= test_en | (checks_off & ~rst);
+  end
+
   for (genvar b = 0; b < COV_BANKS; b++) begin : g_scale
     logic signed [32:0] shifted_real;
     logic signed [32:0] shifted_imag;
@@ -400,7 +413,7 @@
     assign entry_imag = p1_diagonal[b] ? 12'd0 : clamp(shifted_imag[12:0]);
     assign bank_entry[b] = {entry_imag, entry_real};
 
-    assert property (@(posedge clk) disable iff (rst)
+    assert property (@(posedge clk) disable iff (rst || test_en || checks_off)
       p1_valid & p1_scale |-> shifted_real >= -33'sd2048 && shifted_real <= 33'sd2048
                               && shifted_imag >= -33'sd2048 && shifted_imag <= 33'sd2048);
   end
diff -ru a/rtl/peak_tracker.sv b/rtl/peak_tracker.sv
--- a/rtl/peak_tracker.sv	2026-12-26 21:47:37.391269858 +0000
+++ b/rtl/peak_tracker.sv	2026-12-26 21:48:19.769765241 +0000
@@ -241,11 +241,20 @@
     end
   end
 
-  metric_without_record: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  // The checks hold in function mode. Shift mode opens every clock gate and
+  // can leave any state, so they are off from test_en until the next reset
+  // of the unit has acted. Only the checks read checks_off.
+  logic checks_off;
+
+  always_ff @(posedge clk) begin
+    checks_off <= test_en | (checks_off & ~rst);
+  end
+
+  metric_without_record: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_en !== 1'b0 || checks_off !== 1'b0)
     take_metric |-> head_valid && !head.direct);
-  record_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  record_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_en !== 1'b0 || checks_off !== 1'b0)
     point_valid |-> record_count_q != (RECORD_BITS + 1)'(RECORDS) || take_record);
-  buffer_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  buffer_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_en !== 1'b0 || checks_off !== 1'b0)
     push |-> !(res_tvalid && held_valid_q && !pop));
 
 endmodule
diff -ru a/rtl/qf_array.sv b/rtl/qf_array.sv
--- a/rtl/qf_array.sv	2026-12-26 21:47:37.391307469 +0000
+++ b/rtl/qf_array.sv	2026-12-26 21:48:19.768624652 +0000
@@ -212,9 +212,18 @@
 
   assign latency_ok = (stamp_write != stamp_read) && (unstalled_count - issue_stamp[stamp_read] == 32'd4);
 
-  accumulate_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  // The checks hold in function mode. Shift mode opens every clock gate and
+  // can leave any state, so they are off from test_en until the next reset
+  // of the unit has acted. Only the checks read checks_off.
+  logic checks_off;
+
+  always_ff @(posedge clk) begin
+    checks_off <= test_en | (checks_off & ~rst);
+  end
+
+  accumulate_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_en !== 1'b0 || checks_off !== 1'b0)
     lane_accumulate[0] |-> latency_ok);
-  lanes_in_step: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  lanes_in_step: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_en !== 1'b0 || checks_off !== 1'b0)
     lane_accumulate == {LANES{lane_accumulate[0]}});
 
 endmodule
diff -ru a/rtl/qf_final.sv b/rtl/qf_final.sv
--- a/rtl/qf_final.sv	2026-12-26 21:47:37.391374935 +0000
+++ b/rtl/qf_final.sv	2026-12-26 21:48:19.769051973 +0000
@@ -297,8 +297,17 @@
     end
   end
 
+  // The checks hold in function mode. Shift mode opens every clock gate and
+  // can leave any state, so they are off from test_en until the next reset
+  // of the unit has acted. Only the checks read checks_off.
+  logic checks_off;
+
+  always_ff @(posedge clk) begin
+    checks_off <= test_en | (checks_off & ~rst);
+  end
+
   // The next pass ends at least 32 cycles later, well after the last lane
-  pass_during_serialisation: assert property (@(posedge clk) disable iff (rst)
+  pass_during_serialisation: assert property (@(posedge clk) disable iff (rst || test_en || checks_off)
     take_pass |-> !active_q);
 
 endmodule
diff -ru a/rtl/qf_lane.sv b/rtl/qf_lane.sv
--- a/rtl/qf_lane.sv	2026-12-26 21:47:37.391420130 +0000
+++ b/rtl/qf_lane.sv	2026-12-26 21:48:19.769441303 +0000
@@ -342,7 +342,16 @@
     c4_element_row_q <= c3_element_row_q;
   end
 
-  element_row_mismatch: assert property (@(posedge clk) disable iff (rst)
+  // The checks hold in function mode. Shift mode opens every clock gate and
+  // can leave any state, so they are off from test_en until the next reset
+  // of the unit has acted. Only the checks read checks_off.
+  logic checks_off;
+
+  always_ff @(posedge clk) begin
+    checks_off <= test_en | (checks_off & ~rst);
+  end
+
+  element_row_mismatch: assert property (@(posedge clk) disable iff (rst || test_en || checks_off)
     accumulate |-> c4_element_row_q == c4_row_q);
 
 endmodule
diff -ru a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv	2026-12-26 21:47:37.395452651 +0000
+++ b/rtl/reg_bank.sv	2026-12-26 21:47:46.577429703 +0000
@@ -22,6 +22,7 @@
   // Configuration and status
   output logic [REG_DATA_BITS-1:0] cfg,
   input  logic front_busy,
+  input  logic norm_busy,
   input  logic scan_busy,
 
   // Events
@@ -51,6 +52,7 @@
   logic write_mfd_addr;
   logic clear_errors;
   logic [REG_DATA_BITS-1:0] read_value;
+  logic ue_busy;
   logic [COUNT_BITS-1:0] drop_count;
   logic [COUNT_BITS-1:0] discard_count;
   logic [REG_DATA_BITS-1:0] result_count;
@@ -110,11 +112,18 @@
   end
 
   // Read data
+  // A UE is in process from its first group until its result enters the
+  // result buffer: the accumulator holds it until the normalizer releases its
+  // context, the normalizer until its last write to the scan slot, and the
+  // scan sequencer from that write until the result is pushed. The three
+  // overlap at each hand-over, so STATUS bit 0 has no gap.
+  assign ue_busy = front_busy | norm_busy | scan_busy;
+
   always_comb begin
     case (rif_addr)
       REG_ID: read_value = ID_VALUE;
       REG_CONFIG: read_value = cfg;
-      REG_STATUS: read_value = {29'd0, scan_busy, mfd_wr_valid, front_busy};
+      REG_STATUS: read_value = {29'd0, scan_busy, mfd_wr_valid, ue_busy};
       REG_ERRORS: read_value = {discard_count, drop_count};
       REG_RESULTS: read_value = result_count;
       REG_MFD_ADDR: read_value = {{(REG_DATA_BITS - MFD_ADDR_BITS){1'b0}}, mfd_wr_addr};
diff -ru a/rtl/scan_sequencer.sv b/rtl/scan_sequencer.sv
--- a/rtl/scan_sequencer.sv	2026-12-26 21:47:37.391616789 +0000
+++ b/rtl/scan_sequencer.sv	2026-12-26 21:48:19.770899277 +0000
@@ -474,9 +474,18 @@
     end
   end
 
+  // The checks hold in function mode. Shift mode opens every clock gate and
+  // can leave any state, so they are off from test_en until the next reset
+  // of the unit has acted. Only the checks read checks_off.
+  logic checks_off;
+
+  always_ff @(posedge clk) begin
+    checks_off <= test_en | (checks_off & ~rst);
+  end
+
   // Handshake order and the settled last flag, checked as the slot table samples them
   always_ff @(posedge clk) begin
-    if (!rst) begin
+    if (!rst && !test_en && !checks_off) begin
       claim_of_busy_slot: assert (!slot_claim || slot_state_q[alloc_ptr_q] == SLOT_FREE);
       done_of_idle_slot: assert (!slot_done || slot_state_q[slot_done_id] == SLOT_WRITING);
       release_of_idle_slot: assert (!slot_release || slot_state_q[slot_release_id] == SLOT_SCANNING);
