// Self-checking top-level testbench of the angle-of-arrival estimator
// Clock and reset delays come from plusargs
/* verilator lint_off ZERODLY */

// Minimum reset lengths of the interface
`ifndef RST_N_MIN_CLK
`define RST_N_MIN_CLK 16
`endif
`ifndef RST_N_MIN_REG_CLK
`define RST_N_MIN_REG_CLK 0
`endif
`ifndef REG_RST_N_MIN_REG_CLK
`define REG_RST_N_MIN_REG_CLK 8
`endif

module aoa_tb;

  timeprecision 1ps;

  import aoa_pkg::*;
  import aoa_tb_pkg::*;

  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.2679;
  localparam int MAX_ERRORS = 20;

  // Minimum low times of rst_n, in clk and in reg_clk cycles, and of reg_rst_n
  localparam real RST_N_MIN_CLK = `RST_N_MIN_CLK;
  localparam real RST_N_MIN_REG_CLK = `RST_N_MIN_REG_CLK;
  localparam real REG_RST_N_MIN_REG_CLK = `REG_RST_N_MIN_REG_CLK;

  // A core reset minimum in reg_clk cycles comes with stricter rules for
  // both resets together: every register of the core holds its reset value
  // afterwards, and no abandoned write takes effect. A write abandoned by
  // reg_rst_n alone is settled by the time the register port leaves reset.
  localparam bit STRICT_RESET_RULES = RST_N_MIN_REG_CLK > 0.0;

  // Cycles after a reset falls in which the ports may still move: the 5th
  // clk edge and the 3rd reg_clk edge of the interface's reset table, plus
  // the cycle in which the output register itself clears. The late edge of
  // a synchronizer's first stage is not allowed for.
  localparam real CORE_REACTION_CYCLES = 5.0;
  localparam real REG_REACTION_CYCLES = 4.0;

  // Port to counter delay allowed for reads of ERRORS and RESULTS
  localparam real COUNTER_DELAY_CYCLES = 12.0;

  // A UE whose matrix, and every matrix before it, has been complete this
  // long holds a scan slot unless all four are taken. Ahead of it are at most
  // one fold and two normalizer runs of about 200 cycles each, which a pull
  // sharing the read ports can stretch to twice that.
  localparam real SCAN_DUE_CYCLES = 1000.0;

  // Margin for a result to leave on res once formed, with res_tready high
  localparam real RESULT_EXIT_CYCLES = 10.0;

  // STATUS bit 0 must be high from the end of a UE's first group until its
  // result enters the result buffer. The ports show the group's tlast beat
  // moving and the result being offered on res, so each end of that span is
  // allowed the core's reaction at the ports (interface, section Clocks and
  // resets), the same margin as for the core reset.
  // The core samples STATUS between the request and the acknowledge, so a
  // read counts when its whole access lies inside the span less these margins.
  localparam real BUSY_MARGIN_CYCLES = CORE_REACTION_CYCLES;

  // Accesses are given up after this long
  localparam int HOST_TIMEOUT_CYCLES = 2000;

  // Errors allowed beside the limit while STATUS is polled through traffic
  localparam int STATUS_ERROR_ALLOWANCE = 100;

  // A return beat waits at most for one fold of 64 cycles. Two cycles more
  // cover the registered ready on either side.
  localparam int RETURN_STALL_LIMIT = 66;

  localparam logic [1:0] MARK_STRAY = 2'd0;
  localparam logic [1:0] MARK_RETURN = 2'd1;
  localparam logic [1:0] MARK_UNPULLED = 2'd2;

  // Block ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [STREAM_BITS-1:0] srs_tdata = '0;
  logic [TAG_BITS-1:0] srs_tuser = '0;
  logic srs_tlast = 1'b0;
  logic srs_tvalid = 1'b0;
  logic srs_tready;
  logic [STREAM_BITS-1:0] dsp_cov_tdata;
  logic [TAG_BITS-1:0] dsp_cov_tuser;
  logic dsp_cov_tlast;
  logic dsp_cov_tvalid;
  logic dsp_cov_tready = 1'b0;
  logic [STREAM_BITS-1:0] dsp_inv_tdata = '0;
  logic [TAG_BITS-1:0] dsp_inv_tuser = '0;
  logic dsp_inv_tlast = 1'b0;
  logic dsp_inv_tvalid = 1'b0;
  logic dsp_inv_tready;
  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [REG_ADDR_BITS-1:0] reg_addr = '0;
  logic [REG_DATA_BITS-1:0] reg_wdata = '0;
  logic reg_ack;
  logic [REG_DATA_BITS-1:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  aoa dut (
    .clk(clk),
    .rst_n(rst_n),
    .srs_tdata(srs_tdata),
    .srs_tuser(srs_tuser),
    .srs_tlast(srs_tlast),
    .srs_tvalid(srs_tvalid),
    .srs_tready(srs_tready),
    .dsp_cov_tdata(dsp_cov_tdata),
    .dsp_cov_tuser(dsp_cov_tuser),
    .dsp_cov_tlast(dsp_cov_tlast),
    .dsp_cov_tvalid(dsp_cov_tvalid),
    .dsp_cov_tready(dsp_cov_tready),
    .dsp_inv_tdata(dsp_inv_tdata),
    .dsp_inv_tuser(dsp_inv_tuser),
    .dsp_inv_tlast(dsp_inv_tlast),
    .dsp_inv_tvalid(dsp_inv_tvalid),
    .dsp_inv_tready(dsp_inv_tready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct packed {
    logic [STREAM_BITS-1:0] data;
    logic [TAG_BITS-1:0] user;
    logic last;
    logic [1:0] mark;
    logic [15:0] gap;
  } beat_t;

  // Run control
  string test_name;
  real clk_period_ns;
  real reg_clk_period_ns = REG_PERIOD_NS;
  int ue_opened = 0;
  int results_checked = 0;
  int core_fall_count = 1;
  int seed;
  int shift_rounds;
  real period_ns;
  real ns_unit;
  int errors = 0;
  int error_limit = MAX_ERRORS;
  bit finished = 1'b0;
  prng rng_test;
  prng rng_srs;
  prng rng_dsp;
  prng rng_res;
  prng rng_host;

  function automatic real now_ns();
    return $realtime / ns_unit;
  endfunction

  // STATUS reads without bit 0 inside a UE's span in process. Polling
  // through traffic can find hundreds, so only the first few of each part
  // of a test are listed and the rest counted in one error.
  localparam int BUSY_LISTED = 10;
  int busy_low_reads = 0;
  int busy_listed_left = BUSY_LISTED;
  int busy_unlisted = 0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (busy_unlisted > 0) begin
      errors++;
      $display("ERROR at %0.3f ns: %0d more reads of STATUS without bit 0 while a UE was in process",
               now_ns(), busy_unlisted);
    end
    $display("SUMMARY test %s seed %0d: %0d UEs opened, %0d results checked, %0d core resets, %0d errors",
             test_name, seed, ue_opened, results_checked, core_fall_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", now_ns(), message);
    if (errors >= error_limit) finish_run();
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns: %s", now_ns(), message);
  endfunction


  // Reset history
  real core_fall_time = 0.0;
  real core_rise_time = -1.0;
  int reg_fall_count = 1;
  real reg_fall_time = 0.0;
  bit core_checks = 1'b0;
  bit reg_checks = 1'b0;
  bit random_drive = 1'b0;
  bit drop_request_at_reset = 1'b0;

  // Outputs are not judged from the rise of scan_en until the reset
  // sequence after the shift has ended
  bit shift_unjudged = 1'b0;
  int shift_count = 0;

  // UEs whose span in process has started, oldest first, kept until no
  // access can still overlap them
  ue_record busy_history [$];
  busy_claim busy_claims [$];

  function automatic void end_busy_spans(real t);
    foreach (busy_history[k]) begin
      if (busy_history[k].busy_end < 0.0) busy_history[k].busy_end = t;
    end
  endfunction

  // The resets are driven only through these, so that the history is
  // current before any process sees the new level
  function automatic void set_core_reset(bit level);
    if (!level) begin
      core_fall_time = now_ns();
      core_fall_count++;
      end_busy_spans(core_fall_time);
    end else begin
      core_rise_time = now_ns();
    end
    rst_n = level;
  endfunction

  function automatic void set_reg_reset(bit level);
    if (!level) begin
      reg_fall_time = now_ns();
      reg_fall_count++;
      if (drop_request_at_reset) reg_req = 1'b0;
    end
    reg_rst_n = level;
  endfunction

  function automatic bit core_flush_due(int handled);
    return handled != core_fall_count && rst_n === 1'b0 &&
           now_ns() > core_fall_time + CORE_REACTION_CYCLES * period_ns;
  endfunction

  // A clk edge that falls exactly on the end of the reaction delay still
  // counts as before it, whichever way the time sum rounds.
  function automatic bit core_in_reset();
    return rst_n === 1'b0 && now_ns() > core_fall_time + CORE_REACTION_CYCLES * period_ns + 0.001;
  endfunction

  // SRS source

  beat_t srs_queue [$];
  bit srs_presenting = 1'b0;
  longint srs_queued = 0;
  longint srs_moved = 0;      // beats moved, or dropped by the source at a core reset
  int srs_handled_fall = 0;

  always @(posedge clk) begin : srs_source
    if (random_drive) begin
      srs_tvalid <= rng_srs.chance(50);
      srs_tdata <= {8{rng_srs.next()}};
      srs_tuser <= 8'(rng_srs.next());
      srs_tlast <= rng_srs.chance(30);
    end else begin
      if (srs_presenting && srs_tready === 1'b1) begin
        void'(srs_queue.pop_front());
        srs_moved++;
        srs_presenting = 1'b0;
      end
      if (core_flush_due(srs_handled_fall)) begin
        srs_handled_fall = core_fall_count;
        srs_moved += longint'(srs_queue.size());
        srs_queue.delete();
        srs_presenting = 1'b0;
      end
      if (!srs_presenting && srs_queue.size() > 0) begin
        if (srs_queue[0].gap > 0) srs_queue[0].gap = srs_queue[0].gap - 16'd1;
        else srs_presenting = 1'b1;
      end
      srs_tvalid <= srs_presenting;
      if (srs_presenting) begin
        srs_tdata <= srs_queue[0].data;
        srs_tuser <= srs_queue[0].user;
        srs_tlast <= srs_queue[0].last;
      end else begin
        srs_tdata <= {8{rng_srs.next()}};
        srs_tlast <= rng_srs.chance(50);
      end
    end
  end

  // DSP cluster model

  int dsp_capacity = 2;
  int dsp_ready_percent = 100;
  int dsp_latency_min = 10;
  int dsp_latency_max = 40;
  int dsp_kind = 1;
  int dsp_gap_percent = 0;
  int dsp_mistag_percent = 0;
  int dsp_short_percent = 0;
  int dsp_long_percent = 0;
  int dsp_unpulled_percent = 0;
  int dsp_stray_min = 1;
  int dsp_tail_gap_max = 0;
  int dsp_trailing_percent = 0;
  bit dsp_random_users = 1'b0;

  // Directed cases of the reference model, read from tests/cases
  bit [31:0] case_counts [6];
  bit [267:0] case_srs [1024];
  bit [63:0] case_cfg [16];
  bit [143:0] case_mfd [512];
  bit [63:0] case_res [16];
  bit [267:0] case_cov [DSP_BEATS];
  bit [267:0] case_inv [DSP_BEATS];
  bit dsp_file_mode = 1'b0;
  bit [63:0] file_results [$];

  dsp_matrix dsp_held [$];
  dsp_matrix dsp_receiving;
  beat_t inv_queue [$];
  bit inv_presenting = 1'b0;
  bit dsp_returning = 1'b0;
  int dsp_unpulled_active = 0;
  int dsp_handled_fall = 0;
  longint inv_moved = 0;

  function automatic void queue_inverse_beat(bit [STREAM_BITS-1:0] data, bit [7:0] user, bit last, logic [1:0] mark);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.mark = mark;
    beat.gap = rng_dsp.chance(dsp_gap_percent) ? 16'(rng_dsp.range(1, 4)) : 16'd0;
    inv_queue.push_back(beat);
  endfunction

  function automatic bit [7:0] other_user(bit [7:0] tag, int beat);
    if (beat == 0 || !dsp_random_users) return tag;
    return 8'(rng_dsp.next());
  endfunction

  function automatic void queue_return(dsp_matrix held);
    int length = DSP_BEATS;
    if (dsp_file_mode) begin
      for (int t = 0; t < int'(case_counts[5]); t++) begin
        queue_inverse_beat(case_inv[t][255:0], case_inv[t][263:256], case_inv[t][264], MARK_RETURN);
      end
      dsp_returning = 1'b1;
      return;
    end
    if (rng_dsp.chance(dsp_short_percent)) length = rng_dsp.range(1, DSP_BEATS - 1);
    else if (rng_dsp.chance(dsp_long_percent)) length = rng_dsp.range(DSP_BEATS + 1, DSP_BEATS + 12);
    for (int t = 0; t < length; t++) begin
      bit [STREAM_BITS-1:0] data;
      if (t < DSP_BEATS) data = dsp_transform(held.beat[t], dsp_kind);
      else data = {8{rng_dsp.next()}};
      queue_inverse_beat(data, other_user(held.tag, t), t == length - 1, MARK_RETURN);
    end

    // A pause before the last beat lets a fold take the write ports, and a
    // stray return straight behind it must not stall once it is accepted
    if (dsp_tail_gap_max > 0) inv_queue[inv_queue.size() - 1].gap = 16'(rng_dsp.range(0, dsp_tail_gap_max));
    if (rng_dsp.chance(dsp_trailing_percent)) begin
      int first = inv_queue.size();
      queue_stray(unused_tag(), MARK_STRAY, rng_dsp.range(dsp_stray_min, DSP_BEATS + 8));
      inv_queue[first].gap = 16'd0;
    end
    dsp_returning = 1'b1;
  endfunction

  function automatic void queue_stray(bit [7:0] tag, logic [1:0] mark, int length);
    for (int t = 0; t < length; t++) begin
      queue_inverse_beat({8{rng_dsp.next()}}, other_user(tag, t), t == length - 1, mark);
    end
    if (mark == MARK_UNPULLED) dsp_unpulled_active++;
  endfunction

  always @(posedge clk) begin : dsp_cluster
    real t;
    t = now_ns();
    if (random_drive) begin
      dsp_cov_tready <= rng_dsp.chance(50);
      dsp_inv_tvalid <= rng_dsp.chance(50);
      dsp_inv_tdata <= {8{rng_dsp.next()}};
      dsp_inv_tuser <= 8'(rng_dsp.next());
      dsp_inv_tlast <= rng_dsp.chance(20);
    end else begin
      bit take;

      // Matrix beats from the block
      if (dsp_cov_tvalid === 1'b1 && dsp_cov_tready === 1'b1) begin
        if (dsp_receiving == null) begin
          dsp_receiving = new();
          dsp_receiving.tag = dsp_cov_tuser;
        end
        if (dsp_file_mode && {dsp_cov_tlast, dsp_cov_tuser, dsp_cov_tdata} !== case_cov[dsp_receiving.received][264:0])
          fail($sformatf("dsp_cov beat %0d differs from the directed case", dsp_receiving.received));
        dsp_receiving.beat[dsp_receiving.received] = dsp_cov_tdata;
        dsp_receiving.received++;
        if (dsp_receiving.received == DSP_BEATS) begin
          dsp_receiving.ready_time = t + period_ns * rng_dsp.range(dsp_latency_min, dsp_latency_max);
          dsp_held.push_back(dsp_receiving);
          dsp_receiving = null;
        end
      end

      // Return beats taken by the block
      if (inv_presenting && dsp_inv_tready === 1'b1) begin
        beat_t sent;
        sent = inv_queue.pop_front();
        inv_presenting = 1'b0;
        inv_moved++;
        if (sent.last && sent.mark == MARK_RETURN) begin
          void'(dsp_held.pop_front());
          dsp_returning = 1'b0;
        end
        if (sent.last && sent.mark == MARK_UNPULLED) dsp_unpulled_active--;
      end

      // Reset together with the core
      if (core_flush_due(dsp_handled_fall)) begin
        dsp_handled_fall = core_fall_count;
        dsp_held.delete();
        dsp_receiving = null;
        inv_queue.delete();
        inv_presenting = 1'b0;
        dsp_returning = 1'b0;
        dsp_unpulled_active = 0;
      end

      // Next return, sometimes after a stray one
      if (inv_queue.size() == 0 && rst_n === 1'b1) begin
        if (dsp_held.size() > 0 && !dsp_returning && t >= dsp_held[0].ready_time) begin
          if (rng_dsp.chance(dsp_mistag_percent)) begin
            bit [7:0] flip;
            flip = 8'(rng_dsp.range(1, 255));
            queue_stray(dsp_held[0].tag ^ flip, MARK_STRAY, rng_dsp.range(dsp_stray_min, DSP_BEATS + 8));
          end
          queue_return(dsp_held[0]);
        end else if (dsp_held.size() == 0 && dsp_receiving == null && rng_dsp.chance(dsp_unpulled_percent)) begin
          queue_stray(8'(rng_dsp.next()), MARK_UNPULLED, rng_dsp.range(dsp_stray_min, DSP_BEATS + 8));
        end
      end

      if (!inv_presenting && inv_queue.size() > 0) begin
        if (inv_queue[0].gap > 0) inv_queue[0].gap = inv_queue[0].gap - 16'd1;
        else inv_presenting = 1'b1;
      end
      dsp_inv_tvalid <= inv_presenting;
      if (inv_presenting) begin
        dsp_inv_tdata <= inv_queue[0].data;
        dsp_inv_tuser <= inv_queue[0].user;
        dsp_inv_tlast <= inv_queue[0].last;
      end else begin
        dsp_inv_tdata <= {8{rng_dsp.next()}};
        dsp_inv_tlast <= rng_dsp.chance(50);
      end

      // A stray return with no pull outstanding keeps dsp_cov closed so that
      // no pull can complete in the cycle of its first beat
      take = (dsp_receiving != null) || (dsp_held.size() < dsp_capacity);
      dsp_cov_tready <= take && dsp_unpulled_active == 0 && rng_dsp.chance(dsp_ready_percent);
    end
  end

  // Result sink

  int res_mode = 0;
  int res_ready_percent = 100;
  int res_span = 0;
  bit res_span_high = 1'b0;

  always @(posedge clk) begin : result_sink
    if (random_drive) res_tready <= rng_res.chance(50);
    else begin
      case (res_mode)
        0: res_tready <= 1'b1;
        1: res_tready <= rng_res.chance(res_ready_percent);
        3: res_tready <= 1'b0;
        default: begin
          if (res_span == 0) begin
            res_span_high = !res_span_high;
            res_span = res_span_high ? rng_res.range(1, 24) : rng_res.range(50, 3000);
          end
          res_span--;
          res_tready <= res_span_high;
        end
      endcase
    end
  end

  // Reference model state

  manifold_model manifold = new();
  ue_record open_ue;
  ue_record ue_order [$];
  ue_record pull_wait [$];
  ue_record outstanding [$];
  event_counter drops = new();
  event_counter discards = new();
  event_counter results_left = new();
  int group_beats = 0;
  real group_start;
  bit [SNAPSHOT_BITS-1:0] group_data;
  int pull_beat = 0;
  int return_beats = 0;
  bit return_taken = 1'b0;
  ue_record return_ue;
  real return_start;
  int return_stall = 0;
  int model_handled_fall = 0;
  real last_activity = 0.0;
  real last_idle = 0.0;

  // A tag that no UE in process and no held matrix carries
  function automatic bit [7:0] unused_tag();
    bit [7:0] tag;
    bit taken;
    do begin
      tag = 8'(rng_dsp.next());
      taken = 1'b0;
      foreach (ue_order[k]) if (ue_order[k].tag == tag) taken = 1'b1;
      foreach (dsp_held[k]) if (dsp_held[k].tag == tag) taken = 1'b1;
      if (dsp_receiving != null && dsp_receiving.tag == tag) taken = 1'b1;
    end while (taken);
    return tag;
  endfunction

  // Throughput figure
  real first_result_time = -1.0;
  real last_result_time = -1.0;
  longint points_after_first = 0;

  // Register shadows
  real config_request [$];
  real config_done [$];
  bit [31:0] config_value [$];
  bit [31:0] config_register = CONFIG_RESET;
  bit config_uncertain = 1'b0;
  host_access config_in_flight;
  bit [MFD_ADDR_BITS-1:0] mfd_address = '0;
  bit [31:0] mfd_staging [4];
  real last_commit_done = -1.0;

  function automatic void reset_register_shadows(real request_time, real done_time);
    config_request.delete();
    config_done.delete();
    config_value.delete();
    config_request.push_back(request_time);
    config_done.push_back(done_time);
    config_value.push_back(CONFIG_RESET);
    config_register = CONFIG_RESET;
    config_uncertain = 1'b0;
    mfd_address = '0;
    foreach (mfd_staging[n]) mfd_staging[n] = '0;
    drops.clear(request_time, done_time, request_time);
    discards.clear(request_time, done_time, request_time);
    results_left.clear(request_time, done_time, request_time);
  endfunction

  function automatic string describe_result(bit [63:0] value);
    return $sformatf("tag %02h err %0d sat %0d mode %0d exp %0d az %0d el %0d metric %08h",
                     value[63:56], value[55], value[54], value[53], value[52:48],
                     value[40:36], value[35:32], value[31:0]);
  endfunction

  // CONFIG values that a UE opening at time t may latch: the last write
  // acknowledged before t, or one whose request started before t and whose
  // acknowledgement came later or has not come yet
  function automatic void config_options(real t, ue_record ue);
    ue_config_t base = CONFIG_RESET;
    ue_config_t middle;
    bit have_middle = 1'b0;
    foreach (config_value[k]) begin
      if (config_done[k] < t) base = config_value[k];
      else if (config_request[k] <= t) begin
        middle = config_value[k];
        have_middle = 1'b1;
      end
    end
    if (config_in_flight != null && config_in_flight.request_time <= t) begin
      middle = config_in_flight.wdata;
      have_middle = 1'b1;
    end
    ue.options.delete();
    ue.options.push_back(base);
    if (have_middle && middle != base) ue.options.push_back(middle);
  endfunction

  function automatic void finalize_ue(ue_record ue);
    norm_matrix normalized = new();
    normalized.build(ue.matrix);
    ue.expected_words.delete();
    foreach (ue.options[k]) begin
      search_result found = peak_search(ue.options[k], normalized, manifold);
      if (found.unknown_point) fail($sformatf("bench: UE %0d scans a manifold point that was never written", ue.number));
      ue.expected_words.push_back(result_word(ue.tag, ue.error || found.inverted, ue.saturated, ue.options[k].mode,
                                      normalized.exponent, found.azimuth, found.elevation, found.metric));
      if (k == 0) ue.points = found.points;
    end
    ue.ready = 1'b1;
    ue.time_ready = now_ns();
  endfunction

  function automatic void open_new_ue(bit [7:0] tag, real t);
    ue_record ue = new();
    ue.number = ue_opened++;
    ue.tag = tag;
    ue.time_open = t;
    config_options(t, ue);
    ue.cfg = ue.options[0];
    foreach (ue.options[k]) begin
      if (ue.options[k].mode != ue.cfg.mode || ue.options[k].count != ue.cfg.count)
        fail("bench: a CONFIG write that changes mode or count raced with the first beat of a UE");
    end
    if (config_uncertain) fail("bench: a UE opened while CONFIG was not known");
    open_ue = ue;
    ue_order.push_back(ue);
  endfunction

  function automatic void close_ue(real t);
    ue_record ue = open_ue;
    open_ue = null;
    if (ue.cfg.mode) pull_wait.push_back(ue);
    else finalize_ue(ue);
  endfunction

  function automatic void srs_beat(real t, bit [STREAM_BITS-1:0] data, bit [7:0] user, bit last);
    int needed;
    if (group_beats == 0) begin
      group_start = t;
      if (open_ue != null && open_ue.tag != user) begin
        open_ue.error = 1'b1;
        close_ue(t);
      end
      if (open_ue == null) open_new_ue(user, t);
    end
    if (group_beats < 3) group_data[STREAM_BITS * group_beats +: STREAM_BITS] = data;
    group_beats++;
    if (last) begin
      if (open_ue.busy_start < 0.0) begin
        open_ue.busy_start = t;
        busy_history.push_back(open_ue);
      end
      if (group_beats == 3) begin
        if (open_ue.matrix.fold(group_data)) open_ue.saturated = 1'b1;
        open_ue.counted++;
      end else begin
        open_ue.error = 1'b1;
        open_ue.counted += (group_beats + 2) / 3;
        drops.add(group_start, t);
      end
      group_beats = 0;
      needed = (open_ue.cfg.count == 0) ? 1 : int'(open_ue.cfg.count);
      if (open_ue.counted >= needed) close_ue(t);
    end
  endfunction

  function automatic void model_flush();
    open_ue = null;
    ue_order.delete();
    pull_wait.delete();
    outstanding.delete();
    group_beats = 0;
    pull_beat = 0;
    return_beats = 0;
    return_taken = 1'b0;
    return_ue = null;
    return_stall = 0;
    scan_claims.delete();
    reset_register_shadows(core_fall_time, now_ns());
  endfunction

  // Port monitor and model

  bit cov_stalled = 1'b0;
  logic [STREAM_BITS-1:0] cov_held_data;
  logic [TAG_BITS-1:0] cov_held_user;
  logic cov_held_last;
  bit res_stalled = 1'b0;
  logic [63:0] res_held_data;
  int monitor_fall_seen = 0;
  real res_low_time = 0.0;
  scan_claim scan_claims [$];

  function automatic void report_busy_read(bit [31:0] status, real request_time, real done_time, ue_record ue);
    busy_low_reads++;
    if (busy_listed_left == 0) begin
      busy_unlisted++;
      return;
    end
    busy_listed_left--;
    fail($sformatf("STATUS reads %h from %0.3f to %0.3f ns while UE %0d (tag %02h) is in process, from %0.3f ns to %s",
                   status, request_time, done_time, ue.number, ue.tag, ue.busy_start,
                   ue.busy_end < 0.0 ? "its result" : $sformatf("%0.3f ns", ue.busy_end)));
  endfunction

  function automatic void list_busy_reads();
    int unlisted = busy_unlisted;
    busy_unlisted = 0;
    busy_listed_left = BUSY_LISTED;
    if (unlisted > 0) fail($sformatf("%0d more reads of STATUS without bit 0 while a UE was in process", unlisted));
  endfunction

  // Spans end in the order of the results, so a read whose span is still
  // open waits on the latest UE that it started in
  function automatic void check_busy_read(host_access access);
    real margin = BUSY_MARGIN_CYCLES * period_ns;
    ue_record open_span;
    foreach (busy_history[k]) begin
      ue_record ue = busy_history[k];
      if (ue.busy_start < 0.0 || access.request_time < ue.busy_start + margin) continue;
      if (ue.busy_end < 0.0) begin
        open_span = ue;
      end else if (access.done_time <= ue.busy_end - margin) begin
        report_busy_read(access.rdata, access.request_time, access.done_time, ue);
        return;
      end
    end
    if (open_span != null) begin
      busy_claim claim = new();
      claim.ue = open_span;
      claim.status = access.rdata;
      claim.request_time = access.request_time;
      claim.done_time = access.done_time;
      busy_claims.push_back(claim);
    end
  endfunction

  function automatic void resolve_busy_claims(real t);
    real margin = BUSY_MARGIN_CYCLES * period_ns;
    busy_claim pending [$];
    foreach (busy_claims[k]) begin
      busy_claim claim = busy_claims[k];
      if (claim.ue.busy_end >= 0.0) begin
        if (claim.done_time <= claim.ue.busy_end - margin)
          report_busy_read(claim.status, claim.request_time, claim.done_time, claim.ue);
      end else if (t > claim.done_time + margin) begin
        report_busy_read(claim.status, claim.request_time, claim.done_time, claim.ue);
      end else begin
        pending.push_back(claim);
      end
    end
    busy_claims = pending;
  endfunction

  always @(posedge clk) begin : core_monitor
    real t;
    bit reset_quiet;
    ue_record ue;
    bit [STREAM_BITS-1:0] expected;
    bit match;
    t = now_ns();

    if (core_flush_due(model_handled_fall)) begin
      model_handled_fall = core_fall_count;
      model_flush();
      core_checks = !shift_unjudged;
    end

    // Nothing moves while the core is in reset
    reset_quiet = core_in_reset();
    if (core_checks && reset_quiet) begin
      if (srs_tready !== 1'b0 || dsp_inv_tready !== 1'b0 || dsp_cov_tvalid !== 1'b0 || res_tvalid !== 1'b0)
        fail($sformatf("stream port active in core reset: srs_tready %b dsp_inv_tready %b dsp_cov_tvalid %b res_tvalid %b",
                       srs_tready, dsp_inv_tready, dsp_cov_tvalid, res_tvalid));
    end

    if (core_checks && !reset_quiet) begin
      if ($isunknown({srs_tready, dsp_inv_tready, dsp_cov_tvalid, res_tvalid}))
        fail("unknown value on a stream handshake output");
      if (dsp_cov_tvalid === 1'b1 && $isunknown({dsp_cov_tdata, dsp_cov_tuser, dsp_cov_tlast}))
        fail("unknown dsp_cov beat");
      if (res_tvalid === 1'b1 && $isunknown(res_tdata)) fail($sformatf("unknown result word %h", res_tdata));
    end

    // Masters hold a beat until it moves, except across a reset
    if (core_checks && monitor_fall_seen == core_fall_count && rst_n === 1'b1) begin
      if (cov_stalled && (dsp_cov_tvalid !== 1'b1 || dsp_cov_tdata !== cov_held_data ||
                          dsp_cov_tuser !== cov_held_user || dsp_cov_tlast !== cov_held_last))
        fail("dsp_cov beat withdrawn or changed before it moved");
      if (res_stalled && (res_tvalid !== 1'b1 || res_tdata !== res_held_data))
        fail("result withdrawn or changed before it moved");
    end
    monitor_fall_seen = core_fall_count;
    cov_stalled = dsp_cov_tvalid === 1'b1 && dsp_cov_tready !== 1'b1;
    cov_held_data = dsp_cov_tdata;
    cov_held_user = dsp_cov_tuser;
    cov_held_last = dsp_cov_tlast;
    res_stalled = res_tvalid === 1'b1 && res_tready !== 1'b1;
    res_held_data = res_tdata;

    if (core_checks && model_idle()) last_idle = t;

    if (core_checks) begin
      // SRS beats
      if (srs_tvalid === 1'b1 && srs_tready === 1'b1) begin
        srs_beat(t, srs_tdata, srs_tuser, srs_tlast);
        last_activity = t;
      end

      // Pulls
      if (dsp_cov_tvalid === 1'b1 && dsp_cov_tready === 1'b1) begin
        if (pull_wait.size() == 0) begin
          fail($sformatf("dsp_cov beat with no Capon matrix to pull (tag %02h)", dsp_cov_tuser));
        end else begin
          ue = pull_wait[0];
          expected = ue.matrix.beat(pull_beat);
          if (dsp_cov_tuser !== ue.tag)
            fail($sformatf("dsp_cov beat %0d of UE %0d: tuser %02h, expected the tag %02h", pull_beat, ue.number, dsp_cov_tuser, ue.tag));
          if (dsp_cov_tlast !== (pull_beat == DSP_BEATS - 1))
            fail($sformatf("dsp_cov beat %0d of UE %0d: tlast %b", pull_beat, ue.number, dsp_cov_tlast));
          if (dsp_cov_tdata !== expected) begin
            for (int m = 0; m < 4; m++) begin
              if (dsp_cov_tdata[64 * m +: 64] !== expected[64 * m +: 64])
                fail($sformatf("dsp_cov beat %0d of UE %0d: bank %0d address %0d is %016h, expected %016h",
                               pull_beat, ue.number, 4 * (pull_beat % 2) + m, pull_beat / 2,
                               dsp_cov_tdata[64 * m +: 64], expected[64 * m +: 64]));
            end
          end
          pull_beat++;
          if (pull_beat == DSP_BEATS) begin
            pull_beat = 0;
            void'(pull_wait.pop_front());
            outstanding.push_back(ue);
            if (outstanding.size() > 2) fail("more than two pulls outstanding");
          end
        end
        last_activity = t;
      end

      // Returns
      if (dsp_inv_tvalid === 1'b1 && dsp_inv_tready !== 1'b1 && rst_n === 1'b1) begin
        if (return_beats > 0 && !return_taken) fail("a discarded return was not accepted at full rate");
        return_stall++;
        if (return_stall == RETURN_STALL_LIMIT + 1)
          fail($sformatf("dsp_inv_tready low for more than %0d cycles with a return beat waiting", RETURN_STALL_LIMIT));
      end else begin
        return_stall = 0;
      end
      if (dsp_inv_tvalid === 1'b1 && dsp_inv_tready === 1'b1) begin
        if (return_beats == 0) begin
          return_start = t;
          return_taken = outstanding.size() > 0 && outstanding[0].tag == dsp_inv_tuser;
          if (return_taken) return_ue = outstanding[0];
        end
        if (return_taken && return_beats < DSP_BEATS) return_ue.matrix.put_beat(return_beats, dsp_inv_tdata);
        return_beats++;
        if (dsp_inv_tlast === 1'b1) begin
          if (return_taken) begin
            void'(outstanding.pop_front());
            if (return_beats != DSP_BEATS) return_ue.error = 1'b1;
            finalize_ue(return_ue);
          end else begin
            discards.add(return_start, t);
          end
          return_beats = 0;
          return_taken = 1'b0;
        end
        last_activity = t;
      end

      // A result offered on res ends its UE's span, and one that waits can
      // hide the next result's entry into the buffer
      if (res_tvalid === 1'b1) begin
        if (ue_order.size() > 0 && ue_order[0].busy_end < 0.0) ue_order[0].busy_end = t - period_ns;
        if (res_tready !== 1'b1) end_busy_spans(t - period_ns);
      end

      // Results
      if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
        results_left.add(t, t);
        last_activity = t;
        if (ue_order.size() == 0) begin
          fail($sformatf("result with no UE in process: %s", describe_result(res_tdata)));
        end else begin
          ue = ue_order.pop_front();
          if (!ue.ready) begin
            fail($sformatf("result for UE %0d (tag %02h) before its matrix was complete: %s",
                           ue.number, ue.tag, describe_result(res_tdata)));
          end else begin
            match = 1'b0;
            foreach (ue.expected_words[k]) if (res_tdata === ue.expected_words[k]) match = 1'b1;
            if (!match) fail($sformatf("UE %0d result %s, expected %s%s", ue.number, describe_result(res_tdata),
                                       describe_result(ue.expected_words[0]),
                                       ue.expected_words.size() > 1 ? $sformatf(" or %s", describe_result(ue.expected_words[1])) : ""));
            if (dsp_file_mode || file_results.size() > 0) begin
              if (file_results.size() == 0) fail("more results than the directed case lists");
              else begin
                bit [63:0] listed;
                listed = file_results.pop_front();
                if (res_tdata !== listed)
                  fail($sformatf("UE %0d result %s, the directed case lists %s", ue.number,
                                 describe_result(res_tdata), describe_result(listed)));
                if (ue.expected_words[0] !== listed)
                  fail($sformatf("bench: the two reference models disagree on UE %0d", ue.number));
              end
            end
            results_checked++;
            if (first_result_time < 0.0) first_result_time = t;
            else points_after_first += longint'(ue.points);
            last_result_time = t;
          end
        end
      end

      // STATUS reads that showed no scan while a UE was due for one
      if (res_tready !== 1'b1) res_low_time = t;
      while (scan_claims.size() > 0 && scan_claims[0].deadline <= t) begin
        scan_claim claim;
        claim = scan_claims.pop_front();
        if (res_low_time < claim.request_time - RESULT_EXIT_CYCLES * period_ns) begin
          foreach (ue_order[k]) begin
            if (ue_order[k].number == claim.number)
              fail($sformatf("STATUS read at %0.3f ns shows %h, no scan running, while UE %0d waits for its scan",
                             claim.request_time, claim.status, claim.number));
          end
        end
      end
      resolve_busy_claims(t);
      while (busy_history.size() > 0 && busy_history[0].busy_end >= 0.0 &&
             busy_history[0].busy_end < t - real'(HOST_TIMEOUT_CYCLES) * REG_PERIOD_NS)
        void'(busy_history.pop_front());
    end
  end

  // Register port monitor

  bit ack_previous = 1'b0;
  int reg_handled_fall = 0;

  always @(posedge reg_clk) begin : reg_monitor
    real t;
    t = now_ns();
    if (reg_handled_fall != reg_fall_count && reg_rst_n === 1'b0 &&
        t > reg_fall_time + REG_REACTION_CYCLES * REG_PERIOD_NS) begin
      reg_handled_fall = reg_fall_count;
      reg_checks = !shift_unjudged;
    end
    if (reg_checks) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_rst_n === 1'b0 && t > reg_fall_time + REG_REACTION_CYCLES * REG_PERIOD_NS && reg_ack !== 1'b0)
        fail("reg_ack high while the register port is in reset");
      if (reg_ack === 1'b1) begin
        if (ack_previous) fail("reg_ack high for two cycles");
        // A host that drops its request as reg_rst_n falls can still see
        // the acknowledge in the reaction delay
        if (reg_req !== 1'b1 && !(drop_request_at_reset && reg_rst_n === 1'b0 &&
                                  t <= reg_fall_time + REG_REACTION_CYCLES * REG_PERIOD_NS))
          fail("reg_ack without a request");
        if (reg_we === 1'b1 && reg_rdata !== '0) fail($sformatf("reg_rdata %h with the acknowledgement of a write", reg_rdata));
        if (reg_we === 1'b0 && $isunknown(reg_rdata)) fail("unknown reg_rdata");
      end
    end
    ack_previous = reg_ack === 1'b1;
  end

  // Register host: one process carries out the queued accesses in order,
  // keeping reg_req high from one access into the next when one is waiting

  host_access host_queue [$];
  event host_started;

  function automatic void host_model_update(host_access access);
    if (!access.write) return;
    if (!access.acked || access.core_reset) begin
      if (access.address == REG_CONFIG) config_uncertain = 1'b1;
      return;
    end
    case (access.address)
      REG_CONFIG: begin
        config_request.push_back(access.request_time);
        config_done.push_back(access.done_time);
        config_value.push_back(access.wdata);
        config_register = access.wdata;
        config_uncertain = 1'b0;
      end
      REG_ERRORS: begin
        drops.clear(access.request_time, access.done_time, last_idle);
        discards.clear(access.request_time, access.done_time, access.request_time - COUNTER_DELAY_CYCLES * period_ns);
      end
      REG_MFD_ADDR: mfd_address = access.wdata[MFD_ADDR_BITS-1:0];
      REG_MFD_DATA0: mfd_staging[0] = access.wdata;
      REG_MFD_DATA1: mfd_staging[1] = access.wdata;
      REG_MFD_DATA2: mfd_staging[2] = access.wdata;
      REG_MFD_DATA3: mfd_staging[3] = access.wdata;
      REG_MFD_COMMIT: begin
        manifold.write(int'(mfd_address), {mfd_staging[3], mfd_staging[2], mfd_staging[1], mfd_staging[0]});
        mfd_address = mfd_address + 1'b1;
        last_commit_done = access.done_time;
      end
      default: ;
    endcase
  endfunction

  // Fields change on the falling edge of reg_clk, so that they never race
  // with the rising edge that samples them
  initial begin : register_host
    host_access access;
    int cycles;
    int falls_before;
    int shifts_before;
    bit unjudged;
    wait (setup_done);
    forever begin
      @(negedge reg_clk);
      if (host_queue.size() == 0) begin
        reg_req = 1'b0;
        continue;
      end
      access = host_queue.pop_front();
      reg_req = 1'b1;
      reg_we = access.write;
      reg_addr = access.address;
      reg_wdata = access.write ? access.wdata : rng_host.next();
      access.request_time = now_ns();
      if (access.write && access.address == REG_CONFIG) config_in_flight = access;
      falls_before = core_fall_count;
      shifts_before = shift_count;
      cycles = 0;
      -> host_started;
      forever begin
        @(posedge reg_clk);
        cycles++;
        if (reg_ack === 1'b1) begin
          access.acked = 1'b1;
          access.rdata = reg_rdata;
          break;
        end
        // Abandoned when the register port is in reset, unless held through
        // it, and given up after a timeout
        if (!access.hold && reg_rst_n === 1'b0 && now_ns() > reg_fall_time + REG_REACTION_CYCLES * REG_PERIOD_NS)
          break;
        if (cycles == HOST_TIMEOUT_CYCLES) break;
      end
      access.done_time = now_ns();
      access.core_reset = core_fall_count != falls_before ||
                          core_fall_time >= access.request_time - CORE_REACTION_CYCLES * period_ns;
      config_in_flight = null;

      // An access that met scan shift is not judged, and a write then may or
      // may not have taken effect
      unjudged = shift_unjudged || shift_count != shifts_before;
      if (unjudged) access.core_reset = 1'b1;
      host_model_update(access);
      if (!access.acked && access.expect_ack && !unjudged)
        fail($sformatf("%s of register %02h not acknowledged", access.write ? "write" : "read", access.address));
      if (access.check && !unjudged) check_read(access);
      access.done = 1'b1;
    end
  end

  function automatic host_access reg_post(bit write, bit [7:0] address, bit [31:0] data, bit check);
    host_access access = new(write, address, data, check);
    host_queue.push_back(access);
    return access;
  endfunction

  task automatic reg_wait(host_access access);
    while (!access.done) @(posedge reg_clk);
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    reg_wait(reg_post(1'b1, address, data, 1'b0));
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    host_access access = reg_post(1'b0, address, 32'h0, 1'b0);
    reg_wait(access);
    data = access.rdata;
  endtask

  function automatic bit model_idle();
    return open_ue == null && ue_order.size() == 0 && pull_wait.size() == 0 && outstanding.size() == 0 &&
           srs_queue.size() == 0 && group_beats == 0;
  endfunction

  // Latest UE in process that has been ready since the limit, together with
  // every UE before it, and that has a grid to scan
  function automatic ue_record scan_due_ue(real limit);
    ue_record due;
    foreach (ue_order[k]) begin
      bit inverted = 1'b0;
      if (!ue_order[k].ready || ue_order[k].time_ready > limit) break;
      foreach (ue_order[k].options[n]) begin
        if (ue_order[k].options[n].az_min > ue_order[k].options[n].az_max ||
            ue_order[k].options[n].el_min > ue_order[k].options[n].el_max) inverted = 1'b1;
      end
      if (!inverted) due = ue_order[k];
    end
    return due;
  endfunction

  // Expected value of a register read, from the access's own window
  function automatic void check_read(host_access access);
    bit [31:0] value = access.rdata;
    longint low;
    longint high;
    real delay = COUNTER_DELAY_CYCLES * period_ns;
    if (!access.acked) return;
    case (access.address)
      REG_ID: begin
        if (value !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
      end
      REG_CONFIG: begin
        if (!config_uncertain && value !== config_register)
          fail($sformatf("CONFIG reads %h, expected %h", value, config_register));
      end
      REG_STATUS: begin
        if (value[31:3] !== '0) fail($sformatf("STATUS reads %h, reserved bits set", value));
        if (model_idle() && access.request_time > last_activity + 50.0 * period_ns &&
            access.request_time > last_commit_done + 50.0 * period_ns && value !== '0)
          fail($sformatf("STATUS reads %h with the block idle", value));
        if (value[0] !== 1'b1) check_busy_read(access);

        // Bit 2 must be up if a due UE still has no result once the read is
        // done, as long as res_tready stays high
        if (value[2] !== 1'b1) begin
          ue_record due;
          due = scan_due_ue(access.request_time - SCAN_DUE_CYCLES * period_ns);
          if (due != null) begin
            scan_claim claim = new();
            claim.number = due.number;
            claim.status = value;
            claim.request_time = access.request_time;
            claim.deadline = access.done_time + RESULT_EXIT_CYCLES * period_ns;
            scan_claims.push_back(claim);
          end
        end
      end
      REG_ERRORS: begin
        // The interface gives no delay for the drop counter, and a dropped
        // group can wait with its UE for a covariance context, so only the
        // groups before the block was last idle must have been counted
        drops.bounds(last_idle < access.request_time ? last_idle : access.request_time,
                     access.request_time, access.done_time, delay, low, high);
        if (low > 65535) low = 65535;
        if (high > 65535) high = 65535;
        if (longint'(value[15:0]) < low || longint'(value[15:0]) > high)
          fail($sformatf("ERRORS dropped groups %0d, expected %0d to %0d (read from %0.3f to %0.3f ns, last clear from %0.3f to %0.3f ns)",
                         value[15:0], low, high, access.request_time, access.done_time, drops.clear_request, drops.clear_done));
        discards.bounds(access.request_time, access.request_time, access.done_time, delay, low, high);
        if (low > 65535) low = 65535;
        if (high > 65535) high = 65535;
        if (longint'(value[31:16]) < low || longint'(value[31:16]) > high)
          fail($sformatf("ERRORS discarded returns %0d, expected %0d to %0d (read from %0.3f to %0.3f ns, last clear from %0.3f to %0.3f ns)",
                         value[31:16], low, high, access.request_time, access.done_time, discards.clear_request, discards.clear_done));
      end
      REG_RESULTS: begin
        results_left.bounds(access.request_time, access.request_time, access.done_time, delay, low, high);
        if (longint'(value) < low || longint'(value) > high)
          fail($sformatf("RESULTS reads %0d, expected %0d to %0d", value, low, high));
      end
      REG_MFD_ADDR: begin
        if (value !== {21'b0, mfd_address}) fail($sformatf("MFD_ADDR reads %h, expected %h", value, mfd_address));
      end
      REG_MFD_DATA0, REG_MFD_DATA1, REG_MFD_DATA2, REG_MFD_DATA3: begin
        int n = int'(access.address) - int'(REG_MFD_DATA0);
        if (value !== mfd_staging[n]) fail($sformatf("MFD_DATA%0d reads %h, expected %h", n, value, mfd_staging[n]));
      end
      REG_MFD_COMMIT: ;
      default: begin
        if (value !== '0) fail($sformatf("unused register %02h reads %h", access.address, value));
      end
    endcase
  endfunction

  task automatic reg_check(input bit [7:0] address);
    reg_wait(reg_post(1'b0, address, 32'h0, 1'b1));
  endtask

  task automatic check_all_registers();
    host_access last;
    bit [7:0] registers [13] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_ERRORS, REG_RESULTS, REG_MFD_ADDR,
                                 REG_MFD_DATA0, REG_MFD_DATA1, REG_MFD_DATA2, REG_MFD_DATA3, 8'h05, 8'h0E, 8'hFF};
    foreach (registers[k]) last = reg_post(1'b0, registers[k], 32'h0, 1'b1);
    reg_wait(last);
  endtask

  // Stimulus

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  function automatic ue_config_t make_config(bit mode, int az_min, int az_max, int el_min, int el_max, int count);
    ue_config_t cfg;
    cfg.mode = mode;
    cfg.az_min = 5'(az_min);
    cfg.az_max = 5'(az_max);
    cfg.el_min = 4'(el_min);
    cfg.el_max = 4'(el_max);
    cfg.count = 13'(count);
    return cfg;
  endfunction

  function automatic bit [SNAPSHOT_BITS-1:0] random_snapshot(int amplitude);
    bit [SNAPSHOT_BITS-1:0] snapshot;
    for (int k = 0; k < ANTENNAS; k++) begin
      int low = (amplitude >= 2048) ? -2048 : -amplitude;
      int high = (amplitude >= 2048) ? 2047 : amplitude;
      snapshot[24 * k +: 24] = pack_sample(rng_srs.range(low, high), rng_srs.range(low, high));
    end
    return snapshot;
  endfunction

  function automatic void queue_srs_beat(bit [STREAM_BITS-1:0] data, bit [7:0] user, bit last, int gap);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.mark = MARK_STRAY;
    beat.gap = 16'(gap);
    srs_queue.push_back(beat);
    srs_queued++;
  endfunction

  // tuser of the second and third beat is ignored by the block, so it is random
  function automatic void queue_snapshot(bit [SNAPSHOT_BITS-1:0] snapshot, bit [7:0] tag, int gap_max);
    for (int b = 0; b < 3; b++) begin
      bit [7:0] user = (b == 0) ? tag : 8'(rng_srs.next());
      queue_srs_beat(snapshot[STREAM_BITS * b +: STREAM_BITS], user, b == 2, rng_srs.range(0, gap_max));
    end
  endfunction

  function automatic void queue_group(int beats, bit [7:0] tag, int gap_max);
    for (int b = 0; b < beats; b++) begin
      bit [7:0] user = (b == 0) ? tag : 8'(rng_srs.next());
      queue_srs_beat({8{rng_srs.next()}}, user, b == beats - 1, rng_srs.range(0, gap_max));
    end
  endfunction

  task automatic wait_moved(longint index);
    while (srs_moved <= index) @(posedge clk);
  endtask

  // Past the point where the bench's own agents flush for the reset
  task automatic wait_core_in_reset();
    while (!core_in_reset()) @(posedge clk);
    wait_cycles(2);
  endtask

  // Snapshots with the open UE's tag until it closes
  task automatic close_open_ue();
    wait_moved(srs_queued - 1);
    while (open_ue != null) begin
      queue_snapshot(random_snapshot(1000), open_ue.tag, 0);
      wait_moved(srs_queued - 1);
      wait_cycles(2);
    end
  endtask

  task automatic set_config(ue_config_t cfg);
    reg_write(REG_CONFIG, cfg);
  endtask

  // Writes CONFIG for the UE and queues its snapshots, then waits for its first beat
  task automatic send_ue(ue_config_t cfg, bit [7:0] tag, int snapshots, int amplitude, int gap_max);
    longint first;
    if (config_uncertain || cfg != config_register) set_config(cfg);
    first = srs_queued;
    for (int s = 0; s < snapshots; s++) queue_snapshot(random_snapshot(amplitude), tag, gap_max);
    wait_moved(first);
  endtask

  function automatic bit dsp_idle();
    return dsp_held.size() == 0 && dsp_receiving == null && inv_queue.size() == 0 && !inv_presenting;
  endfunction

  task automatic wait_idle(int timeout_cycles);
    int waited = 0;
    while (!(model_idle() && dsp_idle() && !srs_presenting)) begin
      @(posedge clk);
      waited++;
      if (waited == timeout_cycles) begin
        fail($sformatf("traffic did not finish: %0d UEs waiting for a result, %0d for a pull, %0d pulls outstanding, UE open %0d, %0d SRS beats queued",
                       ue_order.size(), pull_wait.size(), outstanding.size(), open_ue != null, srs_queue.size()));
        return;
      end
    end
    wait_cycles(200);
  endtask

  task automatic write_manifold(int az_low, int az_high, int el_low, int el_high);
    host_access last;
    for (int el = el_low; el <= el_high; el++) begin
      last = reg_post(1'b1, REG_MFD_ADDR, 32'(4 * (32 * el + az_low)), 1'b0);
      for (int w = 0; w < 4 * (az_high - az_low + 1); w++) begin
        for (int n = 0; n < 4; n++) last = reg_post(1'b1, REG_MFD_DATA0 + 8'(n), rng_test.next(), 1'b0);
        last = reg_post(1'b1, REG_MFD_COMMIT, rng_test.next(), 1'b0);
      end
      reg_wait(last);
    end
  endtask

  // Both resets from time 0, longer than the minimum
  task automatic bring_up();
    wait_reg_cycles(10);
    #(0.37 * period_ns * ns_unit);
    set_core_reset(1'b1);
    wait_reg_cycles(1);
    #(1.1 * ns_unit);
    set_reg_reset(1'b1);
    wait_reg_cycles(6);
  endtask

  // Core reset minimum in clk cycles, and a length raised to it
  function automatic real core_reset_min();
    real reg_bound = RST_N_MIN_REG_CLK * REG_PERIOD_NS / period_ns;
    return reg_bound > RST_N_MIN_CLK ? reg_bound : RST_N_MIN_CLK;
  endfunction

  function automatic real core_reset_at_least(real cycles);
    return cycles > core_reset_min() ? cycles : core_reset_min();
  endfunction

  task automatic pulse_core_reset(real low_cycles);
    set_core_reset(1'b0);
    #(low_cycles * period_ns * ns_unit);
    set_core_reset(1'b1);
  endtask

  task automatic pulse_reg_reset(real low_cycles);
    set_reg_reset(1'b0);
    #(low_cycles * REG_PERIOD_NS * ns_unit);
    set_reg_reset(1'b1);
  endtask

  // Tests

  task automatic test_basic();
    ue_config_t cfg;
    check_all_registers();
    write_manifold(0, 9, 0, 4);
    reg_check(REG_MFD_ADDR);
    reg_check(REG_STATUS);
    dsp_capacity = 2;
    dsp_latency_min = 20;
    dsp_latency_max = 200;
    dsp_ready_percent = 60;
    res_mode = 1;
    res_ready_percent = 70;
    send_ue(make_config(1'b0, 0, 9, 0, 4, 4), 8'h11, 4, 2047, 2);
    send_ue(make_config(1'b1, 0, 9, 0, 4, 3), 8'h12, 3, 1500, 0);
    send_ue(make_config(1'b0, 1, 8, 1, 3, 5), 8'h13, 5, 700, 3);
    send_ue(make_config(1'b1, 2, 9, 0, 3, 2), 8'h14, 2, 2048, 0);
    reg_check(REG_STATUS);
    wait_idle(200000);
    check_all_registers();
  endtask

  task automatic test_workload();
    bit [31:0] id;
    real cycles_per_point;
    reg_read(REG_ID, id);
    write_manifold(0, 31, 0, 15);
    dsp_capacity = 2;
    dsp_latency_min = 10;
    dsp_latency_max = 30;
    res_mode = 0;
    for (int k = 0; k < 6; k++) begin
      send_ue(make_config(k[0], 0, 31, 0, 15, 64), 8'h40 + 8'(k), 64, rng_test.range(200, 2048), 0);
    end
    wait_idle(400000);
    if (results_checked < 2 || points_after_first == 0) begin
      fail("workload: too few results for the throughput figure");
    end else begin
      cycles_per_point = (last_result_time - first_result_time) / period_ns / real'(points_after_first);
      $display("FIGURE cycles_per_point %0.2f", cycles_per_point);
    end
    $display("FIGURE lanes %0d", id[7:0]);
    check_all_registers();
  endtask

  task automatic test_capon_deadlock();
    dsp_capacity = 1;
    dsp_latency_min = 0;
    dsp_latency_max = 300;
    dsp_tail_gap_max = 70;
    dsp_trailing_percent = 100;
    res_mode = 0;
    write_manifold(0, 9, 0, 4);
    set_config(make_config(1'b1, 0, 5, 0, 3, 6));
    for (int k = 0; k < 10; k++) begin
      for (int s = 0; s < 6; s++) queue_snapshot(random_snapshot(rng_test.range(100, 2048)), 8'h60 + 8'(k), 0);
    end
    wait_idle(200000);
    check_all_registers();
  endtask

  task automatic test_norm_stall();
    dsp_capacity = 2;
    dsp_ready_percent = 80;
    dsp_latency_min = 10;
    dsp_latency_max = 100;
    res_mode = 0;
    write_manifold(0, 9, 0, 4);
    for (int k = 0; k < 10; k++) begin
      int az_min = rng_test.range(0, 5);
      int az_max = rng_test.range(az_min + 4, 9);
      int el_min = rng_test.range(0, 2);
      int el_max = rng_test.range(el_min + 2, 4);
      int count = rng_test.range(1, 3);
      send_ue(make_config(rng_test.chance(40), az_min, az_max, el_min, el_max, count), 8'h80 + 8'(k), count,
              rng_test.range(50, 2048), 0);
    end
    wait_idle(300000);
    check_all_registers();
  endtask

  task automatic test_res_backpressure();
    dsp_capacity = 2;
    dsp_latency_min = 10;
    dsp_latency_max = 100;
    res_mode = 2;
    write_manifold(0, 7, 0, 3);
    for (int k = 0; k < 10; k++) begin
      int count = rng_test.range(1, 2);
      send_ue(make_config(rng_test.chance(50), 0, 3, 0, 1, count), 8'hA0 + 8'(k), count, 2048, 0);
    end
    wait_idle(300000);
    res_mode = 0;
    check_all_registers();
  endtask

  // Result backpressure first, then the normalizer stalls with the random
  // sequences restarted from the seed, as in a run of its own. The stall
  // test sets every agent setting that it relies on.
  task automatic test_backpressure_norm_stall();
    test_res_backpressure();
    seed_generators();
    test_norm_stall();
  endtask

  // x0 = 2047 + 56j and x1 = j x0 round the imaginary part of R[0][1] to
  // -2048, which must clamp to -2047
  task automatic test_minus2048();
    bit [SNAPSHOT_BITS-1:0] snapshot;
    cov_matrix matrix = new();
    norm_matrix normalized = new();
    dsp_kind = 0;
    res_mode = 0;
    write_manifold(0, 7, 0, 3);

    snapshot = '0;
    snapshot[23:0] = pack_sample(2047, 56);
    snapshot[47:24] = pack_sample(-56, 2047);
    void'(matrix.fold(snapshot));
    normalized.build(matrix);
    if (normalized.exponent != 11 || normalized.n_im[1] != -2047 || normalized.n_im[32] != 2047 ||
        normalized.n_re[0] != 2047 || normalized.n_re[33] != 2047 || normalized.n_re[1] != 0)
      fail("bench: reference model mishandles the -2048 case");

    set_config(make_config(1'b0, 0, 7, 0, 3, 1));
    queue_snapshot(snapshot, 8'hC1, 0);
    set_config(make_config(1'b1, 0, 7, 0, 3, 1));
    queue_snapshot(snapshot, 8'hC2, 0);
    wait_idle(50000);

    // Ties of the rounding at exponent 1, on both signs
    snapshot = '0;
    snapshot[23:0] = pack_sample(46, 0);
    snapshot[47:24] = pack_sample(1, 1);
    snapshot[71:48] = pack_sample(-3, 0);
    set_config(make_config(1'b0, 0, 7, 0, 3, 1));
    queue_snapshot(snapshot, 8'hC3, 0);
    wait_idle(50000);

    // Exponent 0, an all-zero matrix, and full-scale samples
    send_ue(make_config(1'b0, 0, 7, 0, 3, 1), 8'hC4, 1, 20, 0);
    send_ue(make_config(1'b1, 1, 6, 1, 3, 1), 8'hC5, 1, 0, 0);
    snapshot = random_snapshot(2048);
    snapshot[23:0] = pack_sample(-2048, -2048);
    set_config(make_config(1'b1, 0, 7, 0, 3, 2));
    queue_snapshot(snapshot, 8'hC6, 0);
    queue_snapshot(snapshot, 8'hC6, 0);
    wait_idle(50000);
    check_all_registers();
  endtask

  task automatic test_framing();
    longint mark;
    write_manifold(0, 7, 0, 3);
    res_mode = 1;
    res_ready_percent = 80;

    // Framing of SRS groups
    set_config(make_config(1'b0, 0, 7, 0, 3, 3));
    queue_snapshot(random_snapshot(2048), 8'h21, 2);
    queue_group(1, 8'h21, 2);
    queue_snapshot(random_snapshot(2048), 8'h21, 2);
    queue_group(2, 8'h22, 1);
    queue_snapshot(random_snapshot(900), 8'h22, 0);
    queue_snapshot(random_snapshot(900), 8'h22, 0);
    queue_group(4, 8'h23, 0);
    queue_snapshot(random_snapshot(2048), 8'h23, 0);
    queue_group(7, 8'h24, 0);
    queue_snapshot(random_snapshot(2048), 8'h25, 0);
    queue_snapshot(random_snapshot(2048), 8'h26, 3);
    queue_snapshot(random_snapshot(2048), 8'h26, 0);
    queue_snapshot(random_snapshot(2048), 8'h26, 0);
    queue_group(5, 8'h27, 0);
    queue_group(1, 8'h27, 0);
    queue_group(10, 8'h28, 0);
    wait_idle(100000);
    check_all_registers();

    // Random framing faults and tag changes
    for (int k = 0; k < 8; k++) begin
      bit [7:0] tag = 8'h30 + 8'(k);
      int count = rng_test.range(1, 4);
      set_config(make_config(rng_test.chance(30), 0, 7, 0, 3, count));
      mark = srs_queued;
      for (int g = 0; g < count; g++) begin
        if (rng_test.chance(25)) queue_group(rng_test.chance(50) ? rng_test.range(1, 2) : rng_test.range(4, 8), tag, 1);
        else queue_snapshot(random_snapshot(rng_test.range(1, 2048)), tag, 1);
        if (rng_test.chance(15)) tag = tag ^ 8'h80;
      end
      close_open_ue();
      wait_idle(100000);
    end
    check_all_registers();

    // Faulty returns
    dsp_ready_percent = 50;
    dsp_mistag_percent = 40;
    dsp_short_percent = 25;
    dsp_long_percent = 25;
    dsp_unpulled_percent = 5;
    dsp_random_users = 1'b1;
    dsp_gap_percent = 20;
    dsp_latency_min = 0;
    dsp_latency_max = 150;
    set_config(make_config(1'b1, 0, 5, 0, 3, 2));
    for (int k = 0; k < 10; k++) begin
      for (int s = 0; s < 2; s++) queue_snapshot(random_snapshot(2048), 8'h50 + 8'(k), 0);
    end
    wait_idle(200000);
    dsp_unpulled_percent = 0;
    wait_cycles(300);
    check_all_registers();

    // Core reset in the middle of a taken return
    dsp_mistag_percent = 0;
    dsp_short_percent = 0;
    dsp_long_percent = 0;
    dsp_gap_percent = 0;
    dsp_latency_min = 20;
    dsp_latency_max = 20;
    for (int s = 0; s < 2; s++) queue_snapshot(random_snapshot(2048), 8'h5E, 0);
    while (!(return_taken && return_beats >= 40)) @(posedge clk);
    #(0.3 * period_ns * ns_unit);
    pulse_core_reset(16.2);
    wait_cycles(10);
    check_all_registers();
    send_ue(make_config(1'b1, 0, 5, 0, 3, 2), 8'h5F, 2, 2048, 0);
    wait_idle(100000);

    // Core reset in the middle of a discarded return
    dsp_mistag_percent = 100;
    dsp_stray_min = 20;
    send_ue(make_config(1'b1, 0, 5, 0, 3, 1), 8'h4E, 1, 2048, 0);
    while (!(return_beats >= 3 && !return_taken)) @(posedge clk);
    pulse_core_reset(17.5);
    dsp_mistag_percent = 0;
    wait_cycles(10);
    send_ue(make_config(1'b1, 0, 5, 0, 3, 1), 8'h4F, 1, 2048, 0);
    wait_idle(100000);
    check_all_registers();
  endtask

  // Random register traffic beside the UEs. Mode and count change only on
  // the SRS side, so a CONFIG write here waits while such a change is pending.
  bit register_traffic = 1'b0;
  bit config_change_pending = 1'b0;

  task automatic register_noise();
    bit [7:0] readable [14] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_ERRORS, REG_RESULTS, REG_MFD_ADDR,
                                REG_MFD_DATA0, REG_MFD_DATA1, REG_MFD_DATA2, REG_MFD_DATA3, 8'h05, 8'h07, 8'h0E, 8'h80};
    host_access last;
    while (register_traffic) begin
      int choice = rng_host.range(0, 9);
      case (choice)
        0, 1: begin
          // Bounds that may race with the first beat of a UE
          ue_config_t cfg;
          int az_a = rng_host.range(0, 9);
          int az_b = rng_host.range(0, 9);
          int el_a = rng_host.range(0, 4);
          int el_b = rng_host.range(0, 4);
          bit invert_az = rng_host.chance(15);
          bit invert_el = rng_host.chance(10);
          while (config_change_pending) @(posedge reg_clk);
          cfg = config_register;
          cfg.az_min = 5'(((az_a < az_b) ^ invert_az) ? az_a : az_b);
          cfg.az_max = 5'(((az_a < az_b) ^ invert_az) ? az_b : az_a);
          cfg.el_min = 4'(((el_a < el_b) ^ invert_el) ? el_a : el_b);
          cfg.el_max = 4'(((el_a < el_b) ^ invert_el) ? el_b : el_a);
          last = reg_post(1'b1, REG_CONFIG, cfg, 1'b0);
        end
        2: last = reg_post(1'b1, REG_ERRORS, rng_host.next(), 1'b0);
        3: last = reg_post(1'b1, rng_host.chance(50) ? REG_ID : (rng_host.chance(50) ? REG_STATUS : REG_RESULTS),
                           rng_host.next(), 1'b0);
        4: last = reg_post(1'b1, 8'(rng_host.range(14, 255)), rng_host.next(), 1'b0);
        5: begin
          // Manifold word beside the points that the UEs use, in the same banks
          int point = 32 * rng_host.range(0, 4) + rng_host.range(16, 19);
          last = reg_post(1'b1, REG_MFD_ADDR, 32'(4 * point + rng_host.range(0, 3)), 1'b0);
          for (int n = 0; n < 4; n++) last = reg_post(1'b1, REG_MFD_DATA0 + 8'(n), rng_host.next(), 1'b0);
          last = reg_post(1'b1, REG_MFD_COMMIT, 32'h0, 1'b0);
        end
        default: last = reg_post(1'b0, readable[rng_host.range(0, 13)], 32'h0, 1'b1);
      endcase
      reg_wait(last);
      wait_reg_cycles(rng_host.range(0, 6));
    end
  endtask

  task automatic test_registers();
    bit [31:0] value;
    write_manifold(0, 9, 0, 4);
    dsp_capacity = 2;
    dsp_latency_min = 10;
    dsp_latency_max = 80;
    res_mode = 1;
    res_ready_percent = 60;
    set_config(make_config(1'b0, 0, 9, 0, 4, 1));
    register_traffic = 1'b1;
    fork
      register_noise();
    join_none
    for (int k = 0; k < 16; k++) begin
      ue_config_t cfg;
      bit [7:0] tag = 8'hD0 + 8'(k);
      int count = rng_test.range(1, 3);
      longint first;

      // Mode and count change while the SRS source is idle
      while (srs_queue.size() > 0 || srs_presenting) @(posedge clk);
      config_change_pending = 1'b1;
      cfg = config_register;
      cfg.mode = rng_test.chance(40);
      cfg.count = 13'(count);
      reg_write(REG_CONFIG, cfg);
      config_change_pending = 1'b0;

      first = srs_queued;
      for (int g = 0; g < count; g++) begin
        if (rng_test.chance(15)) queue_group(rng_test.chance(30) ? 4 : rng_test.range(1, 2), tag, 2);
        else queue_snapshot(random_snapshot(rng_test.range(1, 2048)), tag, 4);
      end
      wait_moved(first);
      wait_cycles(rng_test.range(0, 400));
    end

    // A dropped group of four beats counts twice, so the last tag can leave
    // a UE open
    close_open_ue();
    register_traffic = 1'b0;
    wait_idle(300000);
    wait_reg_cycles(100);
    check_all_registers();

    // The words committed during traffic, and the rest of their points
    write_manifold(16, 19, 0, 4);
    reg_check(REG_STATUS);
    send_ue(make_config(1'b0, 16, 19, 0, 4, 1), 8'hEE, 1, 2048, 0);
    send_ue(make_config(1'b1, 16, 19, 0, 4, 1), 8'hEF, 1, 2048, 0);
    wait_idle(100000);
    reg_write(REG_ERRORS, 32'h1);
    reg_read(REG_ERRORS, value);
    if (value !== '0) fail($sformatf("ERRORS reads %h after a clear", value));
    check_all_registers();

    // STATUS as results leave. The parts from here on each report their
    // failing reads of STATUS, so the error limit is raised to let them all run.
    error_limit += STATUS_ERROR_ALLOWANCE;
    res_mode = 0;
    set_config(make_config(1'b0, 0, 4, 0, 1, 1));
    status_at_results(80);
    wait_idle(100000);
    check_all_registers();

    // STATUS through scans and across the hand-over to them, and the
    // manifold written once bit 0 has fallen
    list_busy_reads();
    status_through_scans(2);
    status_at_hand_over(24);
    manifold_after_status(3);
    wait_idle(100000);
    check_all_registers();
  endtask

  task automatic wait_results(int target, int timeout_cycles);
    int waited = 0;
    while (results_checked < target) begin
      @(posedge clk);
      waited++;
      if (waited == timeout_cycles) begin
        fail($sformatf("no result within %0d clk cycles, %0d of %0d checked", timeout_cycles, results_checked, target));
        return;
      end
    end
  endtask

  // STATUS poller, back to back with reg_req held high, or with a random
  // gap of up to status_gap_max reg_clk cycles
  bit status_polling = 1'b0;
  bit status_poller_busy = 1'b0;
  int status_gap_max = 0;
  int status_polls = 0;

  task automatic status_poller();
    host_access access;
    status_poller_busy = 1'b1;
    while (status_polling) begin
      access = reg_post(1'b0, REG_STATUS, 32'h0, 1'b1);
      status_polls++;
      if (status_gap_max == 0) begin
        // The next read waits in the queue while this one is on the port
        do @(negedge reg_clk); while (host_queue.size() > 0);
      end else begin
        reg_wait(access);
        wait_reg_cycles(rng_host.range(0, status_gap_max));
      end
    end
    reg_wait(access);
    status_poller_busy = 1'b0;
  endtask

  task automatic start_polling(int gap_max);
    status_gap_max = gap_max;
    status_polls = 0;
    status_polling = 1'b1;
    fork
      status_poller();
    join_none
  endtask

  task automatic stop_polling();
    status_polling = 1'b0;
    while (status_poller_busy) @(posedge reg_clk);
  endtask

  // Bartlett UEs of two snapshots over az 0 to 7 and el 0 to 3, with STATUS
  // read back to back from before the first beat until after the result
  task automatic status_through_scans(int count);
    int low_before = busy_low_reads;
    real start = now_ns();
    res_mode = 0;
    set_config(make_config(1'b0, 0, 7, 0, 3, 2));
    start_polling(0);
    for (int k = 0; k < count; k++) begin
      int target = results_checked + 1;
      wait_reg_cycles(8);
      for (int n = 0; n < 2; n++) queue_snapshot(random_snapshot(rng_test.range(100, 2048)), 8'h01 + 8'(k), 0);
      wait_results(target, 20000);
    end
    wait_reg_cycles(8);
    stop_polling();
    $display("SUMMARY STATUS through scans from %0.3f to %0.3f ns: %0d UEs, %0d reads back to back, %0d without bit 0 in a UE's span",
             start, now_ns(), count, status_polls, busy_low_reads - low_before);
    list_busy_reads();
  endtask

  // One-snapshot UEs over az 0 to 1 and el 0 to 1, each sent 20 to 90 clk
  // cycles after the previous result left, so that the scan is idle when it
  // arrives, with STATUS read 0 to 4 reg_clk cycles apart
  task automatic status_at_hand_over(int count);
    int low_before = busy_low_reads;
    real start = now_ns();
    res_mode = 0;
    set_config(make_config(1'b0, 0, 1, 0, 1, 1));
    start_polling(4);
    for (int k = 0; k < count; k++) begin
      int target = results_checked + 1;
      queue_snapshot(random_snapshot(rng_test.range(100, 2048)), 8'h40 + 8'(k), 0);
      wait_results(target, 20000);
      wait_cycles(rng_test.range(20, 90));
    end
    stop_polling();
    $display("SUMMARY STATUS at the hand-over from %0.3f to %0.3f ns: %0d UEs, %0d reads, %0d without bit 0 in a UE's span",
             start, now_ns(), count, status_polls, busy_low_reads - low_before);
    list_busy_reads();
  endtask

  // Points of the bounds, from the last that the reference model's search
  // reads to the first, and then those that it does not read
  function automatic void search_points(ue_record ue, ref int points [$]);
    norm_matrix normalized = new();
    search_result found;
    bit listed [POINTS];
    normalized.build(ue.matrix);
    found = peak_search(ue.cfg, normalized, manifold);
    foreach (listed[p]) listed[p] = 1'b0;
    points.delete();
    for (int k = found.reads.size() - 1; k >= 0; k--) begin
      points.push_back(found.reads[k]);
      listed[found.reads[k]] = 1'b1;
    end
    for (int el = int'(ue.cfg.el_min); el <= int'(ue.cfg.el_max); el++) begin
      for (int az = int'(ue.cfg.az_min); az <= int'(ue.cfg.az_max); az++) begin
        if (!listed[32 * el + az]) points.push_back(32 * el + az);
      end
    end
  endfunction

  // Manifold point matched to the snapshot, plus a little noise of its own,
  // so that its metric stands far above that of an unrelated point
  task automatic write_matched_point(int point, bit [SNAPSHOT_BITS-1:0] snapshot, output host_access last);
    int largest = 1;
    for (int n = 0; n < ANTENNAS; n++) begin
      int i = sample_i(snapshot, n);
      int q = sample_q(snapshot, n);
      if (i < 0) i = -i;
      if (q < 0) q = -q;
      if (i > largest) largest = i;
      if (q > largest) largest = q;
    end
    last = reg_post(1'b1, REG_MFD_ADDR, 32'(4 * point), 1'b0);
    for (int w = 0; w < 4; w++) begin
      bit [MFD_WORD_BITS-1:0] word;
      for (int e = 0; e < 8; e++) begin
        int n = 8 * w + e;
        int i = sample_i(snapshot, n) * 96 / largest + rng_test.range(-15, 15);
        int q = sample_q(snapshot, n) * 96 / largest + rng_test.range(-15, 15);
        word[16 * e +: 16] = {q[7:0], i[7:0]};
      end
      if (word == manifold.word[4 * point + w]) word[0] = ~word[0];
      for (int n = 0; n < 4; n++) last = reg_post(1'b1, REG_MFD_DATA0 + 8'(n), word[32 * n +: 32], 1'b0);
      last = reg_post(1'b1, REG_MFD_COMMIT, 32'h0, 1'b0);
    end
  endtask

  // Software stops the SRS source after a Bartlett UE, polls STATUS until
  // bit 0 is low and then writes every point of the UE's bounds again. Each
  // result must be the one of the manifold that was in place before, which
  // the model computed when the UE closed. The points that the search reads
  // last are written first, with values that would win the search, so that
  // a scan still running when bit 0 falls shows in the result.
  task automatic manifold_after_status(int count);
    int low_before = busy_low_reads;
    int before_result = 0;
    real start = now_ns();
    res_mode = 0;
    set_config(make_config(1'b0, 0, 7, 0, 3, 1));
    for (int k = 0; k < count; k++) begin
      bit [SNAPSHOT_BITS-1:0] snapshot = random_snapshot(rng_test.range(100, 2048));
      host_access poll;
      host_access last;
      ue_record ue;
      int points [$];
      int polls = 0;
      int target = results_checked + 1;
      queue_snapshot(snapshot, 8'h80 + 8'(k), 0);
      wait_moved(srs_queued - 1);
      if (ue_order.size() == 0) begin
        fail("bench: the UE of the manifold rewrite is not in process");
        return;
      end
      ue = ue_order[ue_order.size() - 1];
      search_points(ue, points);

      do begin
        poll = reg_post(1'b0, REG_STATUS, 32'h0, 1'b1);
        reg_wait(poll);
        polls++;
      end while (poll.rdata[0] !== 1'b0 && polls < 1000);
      if (poll.rdata[0] !== 1'b0) fail($sformatf("STATUS bit 0 still high after %0d reads with no traffic", polls));
      if (results_checked < target) before_result++;

      foreach (points[n]) write_matched_point(points[n], snapshot, last);
      reg_wait(last);
      wait_results(target, 20000);
    end
    $display("SUMMARY manifold after STATUS from %0.3f to %0.3f ns: %0d UEs, bit 0 read low before the result for %0d, %0d reads without bit 0 in a UE's span",
             start, now_ns(), count, before_result, busy_low_reads - low_before);
    list_busy_reads();
  endtask

  // Keeps exactly two UEs in process, so that as one UE's result leaves the
  // next has been ready for a whole scan and is alone in the scan slots, and
  // reads STATUS so that its sample falls within about half a reg_clk cycle
  // of that moment. The next result is predicted from the UE's point count
  // and the overhead of the last UE.
  task automatic status_at_results(int count);
    int queued = 0;
    int seen = results_checked;
    int finish = results_checked + count;
    int points_before = 0;
    real latest = -1.0;
    real overhead;
    bit have_overhead = 1'b0;
    real aim;
    for (; queued < 2; queued++) queue_snapshot(random_snapshot(rng_test.range(100, 2048)), 8'(queued), 0);
    while (results_checked < finish) begin
      while (results_checked == seen) @(posedge clk);
      seen = results_checked;
      if (queued < count) begin
        queue_snapshot(random_snapshot(rng_test.range(100, 2048)), 8'(queued), 0);
        queued++;
      end
      if (latest >= 0.0 && points_before > 0) begin
        overhead = (last_result_time - latest) / period_ns - real'(PASSES * ROWS * points_before);
        have_overhead = 1'b1;
      end
      latest = last_result_time;
      points_before = 0;
      if (ue_order.size() == 0 || !ue_order[0].ready) continue;
      points_before = ue_order[0].points;
      if (!have_overhead) continue;
      aim = latest + (real'(PASSES * ROWS * points_before) + overhead - 2.5) * period_ns - REG_PERIOD_NS;
      while (now_ns() < aim && results_checked == seen) @(posedge clk);
      if (results_checked == seen) void'(reg_post(1'b0, REG_STATUS, 32'h0, 1'b1));
    end
  endtask

  // Register accesses under reset, with the figures of the interface. The
  // window of free outcomes runs from WINDOW_BEFORE_FALL reg_clk cycles
  // before rst_n falls until 2 reg_clk cycles after the core enters reset.
  // Release 1.3's window opens 3 cycles before the fall, since either
  // synchronizer of the acknowledge and of the core's reset state may
  // resolve a cycle early or late.
  localparam real CORE_ENTRY_CYCLES = 4.0;
  localparam real REG_ENTRY_CYCLES = 3.0;
  localparam real WINDOW_BEFORE_FALL = STRICT_RESET_RULES ? 3.0 : 1.0;
  localparam real WINDOW_AFTER_ENTRY = 2.0;
  localparam real LATE_ACK_CYCLES = 4.0;
  localparam real SWEEP_FIRST_NS = -16.0;
  localparam int SWEEP_STEPS = 68;

  typedef enum int {RESET_CORE, RESET_CORE_LONG, RESET_REG, RESET_BOTH} reset_kind_t;

  // Outcomes of the sweep by kind of reset
  int sweep_cases [4] = '{0, 0, 0, 0};
  int sweep_late [4] = '{0, 0, 0, 0};
  int sweep_abandoned [4] = '{0, 0, 0, 0};
  int sweep_took_effect [4] = '{0, 0, 0, 0};

  // Time at which reg_ack last rose, the moment the acknowledge reaches the host
  real ack_rise_time = -1.0;

  always @(posedge reg_ack) ack_rise_time = now_ns();

  function automatic string reset_kind_name(reset_kind_t kind);
    case (kind)
      RESET_CORE: return "rst_n";
      RESET_CORE_LONG: return "rst_n (48 cycles)";
      RESET_REG: return "reg_rst_n";
      default: return "rst_n and reg_rst_n";
    endcase
  endfunction

  function automatic bit [31:0] sweep_config();
    bit [31:0] value;
    do value = make_config(rng_test.chance(50), rng_test.range(0, 31), rng_test.range(0, 31),
                           rng_test.range(0, 15), rng_test.range(0, 15), rng_test.range(1, 8191));
    while (value == CONFIG_RESET);
    return value;
  endfunction

  // A CONFIG access with a reset falling offset_ns after its request starts
  // (a negative offset lets the reset fall first). The core reset is either
  // the minimum or long enough that an acknowledgement inside it can be told
  // from the late one of an access carried out just before it.
  task automatic access_under_reset(reset_kind_t kind, bit write, real offset_ns,
                                    bit [31:0] old_value, bit [31:0] new_value);
    host_access access;
    bit core = kind != RESET_REG;
    bit port = kind == RESET_REG || kind == RESET_BOTH;
    real core_low = kind == RESET_CORE_LONG ? core_reset_at_least(48.0) : core_reset_min();
    real planned;
    real start;
    real fall;
    real ack_time;
    real core_entry;
    real core_leave;
    real late_limit;
    real settle;
    bit early;
    bit late;
    bit [31:0] value;
    bit [31:0] allowed [$];
    bit found;
    string label;

    // The host takes the access at the falling edge of reg_clk after it is
    // posted, and the request starts at the rising edge after that
    @(posedge reg_clk);
    planned = now_ns() + 4.0 * REG_PERIOD_NS;
    fork
      begin
        wait_reg_cycles(3);
        access = reg_post(write, REG_CONFIG, new_value, 1'b0);
        access.expect_ack = !port;
      end
      begin
        #((planned + offset_ns - now_ns()) * ns_unit);
        fork
          if (core) pulse_core_reset(core_low);
          if (port) pulse_reg_reset(REG_RST_N_MIN_REG_CLK);
        join
      end
    join
    reg_wait(access);
    ack_time = ack_rise_time;
    start = access.request_time + 0.5 * REG_PERIOD_NS;
    fall = port ? reg_fall_time : core_fall_time;
    label = $sformatf("%s of CONFIG starting at %0.3f ns, %s falling at %0.3f ns", write ? "write" : "read",
                      start, reset_kind_name(kind), fall);
    if (start < planned - 0.001 || start > planned + 0.001)
      fail($sformatf("bench: %s, planned to start at %0.3f ns", label, planned));

    // The next access starts once both domains have left reset and the window has closed
    core_entry = fall + CORE_ENTRY_CYCLES * period_ns;
    core_leave = core_rise_time + CORE_ENTRY_CYCLES * period_ns;
    late_limit = core_entry + LATE_ACK_CYCLES * REG_PERIOD_NS;
    settle = port ? fall + (REG_RST_N_MIN_REG_CLK + REG_ENTRY_CYCLES + 1.0) * REG_PERIOD_NS : fall;
    if (core && settle < core_leave + WINDOW_AFTER_ENTRY * REG_PERIOD_NS)
      settle = core_leave + WINDOW_AFTER_ENTRY * REG_PERIOD_NS;
    while (now_ns() < settle) @(posedge reg_clk);

    if (!port) begin
      // rst_n alone: normal before the window, any outcome in it, waits after it
      early = access.acked && ack_time <= late_limit;
      late = access.acked && ack_time > core_leave;
      if (access.acked && !early && !late)
        fail($sformatf("%s: acknowledged at %0.3f ns while the core was in reset until %0.3f ns",
                       label, ack_time, core_leave));
      if (start < fall - WINDOW_BEFORE_FALL * REG_PERIOD_NS) begin
        if (access.acked && !early)
          fail($sformatf("%s: acknowledged at %0.3f ns with %h, after the core left reset, not by %0.3f ns",
                         label, ack_time, access.rdata, late_limit));
        else if (!write && access.rdata !== old_value)
          fail($sformatf("%s: returns %h, expected %h", label, access.rdata, old_value));
        allowed.push_back(CONFIG_RESET);
      end else if (start <= core_entry + WINDOW_AFTER_ENTRY * REG_PERIOD_NS) begin
        if (!write && early && access.rdata !== old_value)
          fail($sformatf("%s: acknowledged before the reset with %h, expected %h", label, access.rdata, old_value));
        if (!write && late && access.rdata !== '0 && access.rdata !== CONFIG_RESET)
          fail($sformatf("%s: acknowledged after the reset with %h, expected 0 or %h", label, access.rdata, CONFIG_RESET));
        allowed.push_back(CONFIG_RESET);
        if (write && late) allowed.push_back(new_value);
      end else begin
        if (access.acked && !late)
          fail($sformatf("%s: acknowledged at %0.3f ns, before the core left reset at %0.3f ns",
                         label, ack_time, core_leave));
        if (!write && access.rdata !== CONFIG_RESET)
          fail($sformatf("%s: returns %h, expected %h", label, access.rdata, CONFIG_RESET));
        allowed.push_back(write ? new_value : CONFIG_RESET);
      end
    end else begin
      // reg_rst_n, alone or with rst_n: an access that the register domain
      // has not acknowledged when it enters reset is abandoned
      if (access.acked && ack_time > fall + REG_ENTRY_CYCLES * REG_PERIOD_NS)
        fail($sformatf("%s: acknowledged at %0.3f ns, after the register port entered reset", label, ack_time));
      if (!write && access.acked && access.rdata !== old_value)
        fail($sformatf("%s: returns %h, expected %h", label, access.rdata, old_value));
      if (!core) begin
        allowed.push_back(write && access.acked ? new_value : old_value);
        if (write && !access.acked) allowed.push_back(new_value);
      end else begin
        allowed.push_back(CONFIG_RESET);
        if (!STRICT_RESET_RULES && write && !access.acked && start >= fall - WINDOW_BEFORE_FALL * REG_PERIOD_NS)
          allowed.push_back(new_value);
      end
    end

    reg_read(REG_CONFIG, value);
    found = 1'b0;
    foreach (allowed[n]) if (value === allowed[n]) found = 1'b1;
    if (!found)
      fail($sformatf("%s: CONFIG reads %h afterwards, expected one of %p", label, value, allowed));

    // An abandoned write has settled once the register port is out of reset
    if (STRICT_RESET_RULES && kind == RESET_REG && write && !access.acked) begin
      bit [31:0] again;
      wait_reg_cycles(10);
      reg_read(REG_CONFIG, again);
      if (again !== value)
        fail($sformatf("%s: CONFIG reads %h after the register port left reset and %h later", label, value, again));
    end
    sweep_cases[kind]++;
    if (!port && late) sweep_late[kind]++;
    if (!access.acked) sweep_abandoned[kind]++;
    if (write && value === new_value) sweep_took_effect[kind]++;
    config_register = value;
    config_uncertain = 1'b0;
  endtask

  // Each kind of reset falling in each clk cycle from 16 ns before the
  // request starts, through the request's crossing, the core's answer and
  // the acknowledge's crossing back, to the end of the four-phase return
  task automatic reset_sweep();
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
        for (int write = 0; write < 2; write++) begin
          bit [31:0] old_value = sweep_config();
          bit [31:0] new_value;
          real offset = SWEEP_FIRST_NS + (real'(step) + real'(rng_test.range(0, 999)) / 1000.0) * period_ns;
          do new_value = sweep_config(); while (new_value == old_value);
          reg_write(REG_CONFIG, old_value);
          wait_reg_cycles(rng_test.range(0, 3));
          access_under_reset(reset_kind_t'(kind), write[0], offset, old_value, new_value);
        end
      end
    end
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      note($sformatf("reset sweep, %s: %0d accesses, %0d acknowledged after the core reset, %0d abandoned, %0d writes in effect afterwards",
                     reset_kind_name(reset_kind_t'(kind)), sweep_cases[kind], sweep_late[kind],
                     sweep_abandoned[kind], sweep_took_effect[kind]));
  endtask

  // Core releases shorter than a reg_clk cycle, in clk cycles. The release
  // sweep covers every length up to 29.5 cycles in a run of its own.
  localparam real SHORT_RELEASE_CYCLES [3] = '{1.5, 2.5, 3.5};
  localparam int SHORT_RELEASE_PHASES = 7;

  // A read that starts while the core is in reset waits, and is carried out
  // normally once the core leaves reset. Here rst_n rises for a few clk
  // cycles only and falls again for a second reset, so the read also starts
  // well before that second fall and must be answered normally either way.
  // Each release length starts in each clk cycle of a reg_clk period.
  task automatic read_across_short_release();
    int during_reset = 0;
    foreach (SHORT_RELEASE_CYCLES[n]) begin
      for (int phase = 0; phase < SHORT_RELEASE_PHASES; phase++) begin
        host_access access;
        real release_time;
        string label;

        set_core_reset(1'b0);
        while (now_ns() < core_fall_time + CORE_ENTRY_CYCLES * period_ns + (WINDOW_AFTER_ENTRY + 1.0) * REG_PERIOD_NS)
          @(posedge reg_clk);
        access = reg_post(1'b0, REG_ID, 32'h0, 1'b0);
        @(host_started);
        wait_reg_cycles(4);

        @(posedge reg_clk);
        #(real'(phase) * period_ns * ns_unit);
        release_time = now_ns();
        set_core_reset(1'b1);
        #(SHORT_RELEASE_CYCLES[n] * period_ns * ns_unit);
        set_core_reset(1'b0);
        #(core_reset_at_least(24.0) * period_ns * ns_unit);
        set_core_reset(1'b1);
        reg_wait(access);

        label = $sformatf("read of ID starting at %0.3f ns in a core reset, rst_n high for %0.1f cycles from %0.3f ns",
                          access.request_time + 0.5 * REG_PERIOD_NS, SHORT_RELEASE_CYCLES[n], release_time);
        if (!access.acked) fail($sformatf("%s: not acknowledged", label));
        else if (access.rdata !== ID_VALUE) fail($sformatf("%s: returns %h, expected %h", label, access.rdata, ID_VALUE));
        if (access.acked && access.done_time < core_rise_time) during_reset++;
        wait_reg_cycles(4);
      end
    end
    note($sformatf("reads across a short core release: %0d, %0d of them acknowledged during the second reset",
                   SHORT_RELEASE_PHASES * $size(SHORT_RELEASE_CYCLES), during_reset));
  endtask

  // Core releases between two resets, in clk cycles, for an access that
  // waits through the first one. The second reset outlasts the time in which
  // an acknowledge may still come from an execution in the release, so each
  // acknowledge shows which execution it comes from.
  localparam real RELEASE_FIRST_CYCLES = 1.5;
  localparam int RELEASE_LENGTHS = 29;
  localparam int RELEASE_PHASES = 7;
  localparam real SECOND_RESET_CYCLES = 48.0;

  typedef enum int {RELEASE_READ_ID, RELEASE_READ_CONFIG, RELEASE_WRITE_CONFIG} release_access_t;

  int release_cases = 0;
  int release_early_acks = 0;
  int release_failed_reads [RELEASE_LENGTHS];
  int release_failed_writes [RELEASE_LENGTHS];

  function automatic string release_access_name(release_access_t kind);
    case (kind)
      RELEASE_READ_ID: return "read of ID";
      RELEASE_READ_CONFIG: return "read of CONFIG";
      default: return "write of CONFIG";
    endcase
  endfunction

  // An access whose request starts in a core reset, with rst_n released for
  // length_index + 1.5 clk cycles from phase clk cycles after a reg_clk edge,
  // and then low again. An acknowledge that reaches the host within
  // LATE_ACK_CYCLES of the core's entry into the second reset may come from
  // the execution in the release. A later one must come after the core has
  // left the second reset, from the execution then.
  task automatic access_across_release(release_access_t kind, int length_index, int phase);
    real length_cycles = RELEASE_FIRST_CYCLES + real'(length_index);
    bit write = kind == RELEASE_WRITE_CONFIG;
    bit [7:0] address = kind == RELEASE_READ_ID ? REG_ID : REG_CONFIG;
    bit [31:0] old_value = sweep_config();
    bit [31:0] new_value;
    bit [31:0] expected;
    bit [31:0] value;
    host_access access;
    real start;
    real release_time;
    real first_leave;
    real second_entry;
    real second_leave;
    real late_limit;
    real ack_time;
    bit early;
    string label;
    string timing;
    string problem;

    do new_value = sweep_config(); while (new_value == old_value);
    reg_write(REG_CONFIG, old_value);

    // Request in the first reset, after its window
    set_core_reset(1'b0);
    while (now_ns() < core_fall_time + CORE_ENTRY_CYCLES * period_ns + (WINDOW_AFTER_ENTRY + 1.0) * REG_PERIOD_NS)
      @(posedge reg_clk);
    access = reg_post(write, address, new_value, 1'b0);
    access.expect_ack = 1'b0;
    @(host_started);
    wait_reg_cycles(4);

    // Release and second reset
    @(posedge reg_clk);
    #(real'(phase) * period_ns * ns_unit);
    release_time = now_ns();
    set_core_reset(1'b1);
    #(length_cycles * period_ns * ns_unit);
    set_core_reset(1'b0);
    #(SECOND_RESET_CYCLES * period_ns * ns_unit);
    set_core_reset(1'b1);
    reg_wait(access);
    ack_time = ack_rise_time;

    start = access.request_time + 0.5 * REG_PERIOD_NS;
    first_leave = release_time + CORE_ENTRY_CYCLES * period_ns;
    second_entry = core_fall_time + CORE_ENTRY_CYCLES * period_ns;
    second_leave = core_rise_time + CORE_ENTRY_CYCLES * period_ns;
    late_limit = second_entry + LATE_ACK_CYCLES * REG_PERIOD_NS;
    early = access.acked && ack_time <= late_limit;
    label = $sformatf("release sweep: %s starting at %0.3f ns in a core reset, rst_n high for %0.1f clk cycles from %0.3f ns (phase %0d, %0d clk cycles after a reg_clk edge)",
                      release_access_name(kind), start, length_cycles, release_time, phase, phase);
    timing = $sformatf("acknowledged at %0.3f ns, the core in the second reset from %0.3f to %0.3f ns",
                       ack_time, second_entry, second_leave);
    while (now_ns() < second_leave + WINDOW_AFTER_ENTRY * REG_PERIOD_NS) @(posedge reg_clk);

    problem = "";
    if (!access.acked) begin
      problem = "not acknowledged";
    end else if (ack_time <= first_leave) begin
      problem = $sformatf("%s, before the core left the first reset at %0.3f ns", timing, first_leave);
    end else if (!early && ack_time <= second_leave) begin
      problem = $sformatf("%s, later than %0.3f ns for an acknowledge from before it", timing, late_limit);
    end else if (!write) begin
      expected = kind == RELEASE_READ_ID ? ID_VALUE : CONFIG_RESET;
      if (access.rdata !== expected)
        problem = $sformatf("returns %h, expected %h (%s)", access.rdata, expected, timing);
    end else begin
      // A write acknowledged from the release is cleared by the second reset
      expected = early ? CONFIG_RESET : new_value;
      reg_read(REG_CONFIG, value);
      if (value !== expected)
        problem = $sformatf("writes %h, CONFIG then reads %h, expected %h (%s)", new_value, value, expected, timing);
      config_register = value;
      config_uncertain = 1'b0;
    end

    release_cases++;
    if (early) release_early_acks++;
    if (problem != "") begin
      if (write) release_failed_writes[length_index]++;
      else release_failed_reads[length_index]++;
      fail($sformatf("%s: %s", label, problem));
    end
    wait_reg_cycles(2);
  endtask

  // Every release length in every clk cycle of a reg_clk period, for reads
  // and writes. Each failing case is reported, so the error limit is raised
  // to let the sweep finish.
  task automatic release_sweep();
    int failed = 0;
    string counts = "";
    error_limit = MAX_ERRORS + 3 * RELEASE_LENGTHS * RELEASE_PHASES;
    for (int length_index = 0; length_index < RELEASE_LENGTHS; length_index++) begin
      release_failed_reads[length_index] = 0;
      release_failed_writes[length_index] = 0;
      for (int phase = 0; phase < RELEASE_PHASES; phase++) begin
        for (int kind = RELEASE_READ_ID; kind <= RELEASE_WRITE_CONFIG; kind++)
          access_across_release(release_access_t'(kind), length_index, phase);
      end
    end

    for (int length_index = 0; length_index < RELEASE_LENGTHS; length_index++) begin
      int reads = release_failed_reads[length_index];
      int writes = release_failed_writes[length_index];
      if (reads + writes == 0) continue;
      failed += reads + writes;
      if (counts != "") counts = {counts, ", "};
      counts = {counts, $sformatf("%0.1f cycles %0d of %0d reads and %0d of %0d writes", RELEASE_FIRST_CYCLES + real'(length_index),
                                  reads, 2 * RELEASE_PHASES, writes, RELEASE_PHASES)};
    end
    if (failed == 0) counts = "none";
    $display("SUMMARY release sweep: %0d cases, %0d acknowledged in time to come from the release, %0d failed; by release length: %s",
             release_cases, release_early_acks, failed, counts);
  endtask

  // Back-to-back reads of ID across core resets. The second read is posted
  // with the first, so that reg_req stays high through the first one's
  // acknowledge, and rst_n falls a set time after the edge at which the first
  // one moves. The interface lets the port take the second request up to 3
  // reg_clk cycles after that edge, so each of those edges counts as its start.
  localparam real PAIR_DELAY_FIRST_NS = 3.0;
  localparam real PAIR_DELAY_LAST_NS = 12.0;
  localparam real PAIR_SINGLE_FIRST_NS = 9.0;
  localparam real PAIR_RELEASE_FIRST_CYCLES = 1.5;
  localparam int PAIR_RELEASES = 8;
  localparam real PAIR_RESET_CYCLES = 20.0;
  localparam int TAKE_LIMIT_CYCLES = 3;

  // Allowed answers by acknowledge phase
  typedef struct packed {
    bit [2:0] id;
    bit [2:0] zero;
  } answer_set_t;

  real case_fall [2];
  real case_rise [2];
  int case_resets = 0;

  int pair_cases = 0;
  int pair_single_cases = 0;
  int pair_failed = 0;
  int pair_id_answers = 0;
  int pair_zero_answers = 0;
  int pair_after_last = 0;

  function automatic real case_entry(int k);
    return case_fall[k] + CORE_ENTRY_CYCLES * period_ns;
  endfunction

  function automatic real case_leave(int k);
    return case_rise[k] + CORE_ENTRY_CYCLES * period_ns;
  endfunction

  function automatic real case_late(int k);
    return case_entry(k) + LATE_ACK_CYCLES * REG_PERIOD_NS;
  endfunction

  // A start before a reset's window is carried out before that reset. One in
  // the window may also be answered 0 as in flight, or wait and be carried
  // out after it. One in the reset after the window waits, and as new to the
  // core it is carried out again after each later reset that catches it.
  function automatic answer_set_t allowed_answers(real start);
    answer_set_t allowed = '0;
    for (int k = 0; k < case_resets; k++) begin
      real opening = case_fall[k] - WINDOW_BEFORE_FALL * REG_PERIOD_NS;
      real closing = case_entry(k) + WINDOW_AFTER_ENTRY * REG_PERIOD_NS;
      real previous = k == 0 ? -1.0e9 : case_leave(k - 1);

      // Before the window
      if (start >= previous && start < opening) allowed.id[k] = 1'b1;

      // In the window
      if (start >= opening && start <= closing) begin
        allowed.id[k] = 1'b1;
        for (int p = k + 1; p <= case_resets; p++) begin
          allowed.id[p] = 1'b1;
          allowed.zero[p] = 1'b1;
        end
      end

      // In the reset, after the window
      if (start > closing && start < case_leave(k))
        for (int p = k + 1; p <= case_resets; p++) allowed.id[p] = 1'b1;
    end
    if (start >= case_leave(case_resets - 1)) allowed.id[case_resets] = 1'b1;
    return allowed;
  endfunction

  // Phase p runs from the core's leaving reset p - 1 to the late limit of
  // reset p. A late limit can lie beyond the core's leaving that reset, so an
  // acknowledge may fit two phases.
  function automatic bit [2:0] ack_phases(real t);
    bit [2:0] phases = '0;
    for (int p = 0; p <= case_resets; p++) begin
      bit after_previous = p == 0 || t > case_leave(p - 1);
      bit by_late = p == case_resets || t <= case_late(p);
      phases[p] = after_previous && by_late;
    end
    return phases;
  endfunction

  function automatic string describe_answers(answer_set_t allowed);
    string text = "";
    for (int p = 0; p <= case_resets; p++) begin
      string values;
      string span;
      if (!allowed.id[p] && !allowed.zero[p]) continue;
      values = allowed.id[p] && allowed.zero[p] ? "ID or 0" : allowed.id[p] ? "ID" : "0";
      if (p == 0) span = $sformatf("by %0.3f ns", case_late(0));
      else if (p == case_resets) span = $sformatf("after %0.3f ns", case_leave(p - 1));
      else span = $sformatf("from %0.3f to %0.3f ns", case_leave(p - 1), case_late(p));
      if (text != "") text = {text, "; "};
      text = {text, values, " ", span};
    end
    return text;
  endfunction

  // One reset, or two with a release between them
  task automatic read_behind_read(real delay_ns, int resets, real release_cycles);
    host_access first;
    host_access second;
    real move_time;
    real ack_time;
    answer_set_t allowed = '0;
    bit [2:0] phases;
    bit fits;
    string label;
    string problem;

    // Two reads, back to back
    first = reg_post(1'b0, REG_ID, 32'h0, 1'b1);
    second = reg_post(1'b0, REG_ID, 32'h0, 1'b0);
    second.expect_ack = 1'b0;
    @(host_started);
    @(host_started);
    move_time = first.done_time;
    if (!first.acked || second.request_time > move_time + 0.5 * REG_PERIOD_NS + 0.001)
      fail($sformatf("bench: back-to-back reads, the second one presented at %0.3f ns, the first one moved at %0.3f ns",
                     second.request_time, move_time));

    // Resets
    #((move_time + delay_ns - now_ns()) * ns_unit);
    case_resets = resets;
    for (int k = 0; k < resets; k++) begin
      if (k > 0) #(release_cycles * period_ns * ns_unit);
      set_core_reset(1'b0);
      case_fall[k] = core_fall_time;
      #(core_reset_at_least(PAIR_RESET_CYCLES) * period_ns * ns_unit);
      set_core_reset(1'b1);
      case_rise[k] = core_rise_time;
    end
    reg_wait(second);
    ack_time = ack_rise_time;

    for (int m = 1; m <= TAKE_LIMIT_CYCLES; m++) allowed |= allowed_answers(move_time + real'(m) * REG_PERIOD_NS);
    phases = ack_phases(ack_time);
    label = $sformatf("back-to-back reads: read of ID taken from %0.3f to %0.3f ns behind one that moved at %0.3f ns, rst_n falling %0.3f ns after that edge for %0.0f clk cycles",
                      move_time + REG_PERIOD_NS, move_time + real'(TAKE_LIMIT_CYCLES) * REG_PERIOD_NS, move_time,
                      delay_ns, core_reset_at_least(PAIR_RESET_CYCLES));
    if (resets == 2)
      label = {label, $sformatf(", high for %0.1f clk cycles from %0.3f ns and low again from %0.3f ns",
                                release_cycles, case_rise[0], case_fall[1])};
    while (now_ns() < case_leave(resets - 1) + WINDOW_AFTER_ENTRY * REG_PERIOD_NS) @(posedge reg_clk);

    // Answer and its timing
    problem = "";
    if (!second.acked) begin
      problem = "not acknowledged";
    end else begin
      fits = 1'b0;
      if (second.rdata === ID_VALUE) fits = (allowed.id & phases) != '0;
      else if (second.rdata === '0) fits = (allowed.zero & phases) != '0;
      if (!fits)
        problem = $sformatf("returns %h, acknowledged at %0.3f ns; allowed: %s",
                            second.rdata, ack_time, describe_answers(allowed));
    end

    if (resets == 2) pair_cases++;
    else pair_single_cases++;
    if (second.acked && second.rdata === ID_VALUE) pair_id_answers++;
    if (second.acked && second.rdata === '0) pair_zero_answers++;
    if (second.acked && ack_time > case_leave(resets - 1)) pair_after_last++;
    if (problem != "") begin
      pair_failed++;
      fail($sformatf("%s: %s", label, problem));
    end
    wait_reg_cycles(2);
  endtask

  // Delays from 3 to 12 ns in steps of one clk cycle, each with every
  // release length from 1.5 to 8.5 clk cycles, and from 9 to 12 ns with one
  // reset only. We step by clk cycles rather than by 0.5 ns to keep the run
  // short. One possible start of the second read always lies in the window of
  // the first reset here, so the checks come down to the acknowledge's timing
  // and to a 0 only from an answer after the core has left that reset.
  task automatic back_to_back_sweep();
    int delays = int'($floor((PAIR_DELAY_LAST_NS - PAIR_DELAY_FIRST_NS) / period_ns)) + 1;
    int single_delays = int'($floor((PAIR_DELAY_LAST_NS - PAIR_SINGLE_FIRST_NS) / period_ns)) + 1;
    error_limit += delays * PAIR_RELEASES + single_delays;
    for (int step = 0; step < delays; step++) begin
      for (int length_index = 0; length_index < PAIR_RELEASES; length_index++)
        read_behind_read(PAIR_DELAY_FIRST_NS + real'(step) * period_ns, 2,
                         PAIR_RELEASE_FIRST_CYCLES + real'(length_index));
    end
    for (int step = 0; step < single_delays; step++)
      read_behind_read(PAIR_SINGLE_FIRST_NS + real'(step) * period_ns, 1, 0.0);
    $display("SUMMARY back-to-back reads: %0d cases across two resets and %0d across one, %0d failed; the second read returned ID %0d times and 0 %0d times, %0d acknowledged after the core left the last reset",
             pair_cases, pair_single_cases, pair_failed, pair_id_answers, pair_zero_answers, pair_after_last);
  endtask

  // Both resets during a waited write
  localparam int BOTH_RELEASE_FIRST_CYCLES = 19;
  localparam int BOTH_RELEASES = 9;
  localparam int BOTH_PHASES = 7;

  int both_cases = 0;
  int both_failed = 0;
  int both_acked = 0;
  int both_reset_value = 0;
  int both_written_value = 0;

  // The write waits through a core reset, and both resets fall together at
  // their minimum lengths after a release. Afterwards CONFIG holds the reset
  // value or the written one, whether the write was acknowledged before the
  // register port entered reset or abandoned. Under the strict rules it
  // holds the reset value.
  task automatic write_across_both_resets(int length_cycles, int phase);
    bit [31:0] old_value = sweep_config();
    bit [31:0] new_value;
    host_access access;
    host_access check;
    real release_time;
    real first_leave;
    real fall;
    real ack_time;
    real settle;
    string label;
    string problem;

    do new_value = sweep_config(); while (new_value == old_value);
    reg_write(REG_CONFIG, old_value);

    // Request in the core reset, after its window
    set_core_reset(1'b0);
    while (now_ns() < core_fall_time + CORE_ENTRY_CYCLES * period_ns + (WINDOW_AFTER_ENTRY + 1.0) * REG_PERIOD_NS)
      @(posedge reg_clk);
    access = reg_post(1'b1, REG_CONFIG, new_value, 1'b0);
    access.expect_ack = 1'b0;
    @(host_started);
    wait_reg_cycles(4);

    // Release, then both resets
    @(posedge reg_clk);
    #(real'(phase) * period_ns * ns_unit);
    release_time = now_ns();
    set_core_reset(1'b1);
    #(real'(length_cycles) * period_ns * ns_unit);
    fall = now_ns();
    fork
      pulse_core_reset(core_reset_min());
      pulse_reg_reset(REG_RST_N_MIN_REG_CLK);
    join
    reg_wait(access);
    ack_time = ack_rise_time;

    first_leave = release_time + CORE_ENTRY_CYCLES * period_ns;
    label = $sformatf("both resets during a waited write: write of CONFIG (%h) starting at %0.3f ns in a core reset, rst_n high for %0d clk cycles from %0.3f ns (phase %0d), both resets falling at %0.3f ns",
                      new_value, access.request_time + 0.5 * REG_PERIOD_NS, length_cycles, release_time, phase, fall);
    settle = fall + (REG_RST_N_MIN_REG_CLK + REG_ENTRY_CYCLES + 1.0) * REG_PERIOD_NS;
    if (settle < core_rise_time + CORE_ENTRY_CYCLES * period_ns + WINDOW_AFTER_ENTRY * REG_PERIOD_NS)
      settle = core_rise_time + CORE_ENTRY_CYCLES * period_ns + WINDOW_AFTER_ENTRY * REG_PERIOD_NS;
    while (now_ns() < settle) @(posedge reg_clk);

    // CONFIG after both resets
    check = reg_post(1'b0, REG_CONFIG, 32'h0, 1'b0);
    check.expect_ack = 1'b0;
    reg_wait(check);

    problem = "";
    if (access.acked && ack_time <= first_leave)
      problem = $sformatf("acknowledged at %0.3f ns, before the core left the first reset at %0.3f ns", ack_time, first_leave);
    else if (access.acked && ack_time > fall + REG_ENTRY_CYCLES * REG_PERIOD_NS)
      problem = $sformatf("acknowledged at %0.3f ns, after the register port entered reset at %0.3f ns",
                          ack_time, fall + REG_ENTRY_CYCLES * REG_PERIOD_NS);
    else if (!check.acked)
      problem = "the read of CONFIG after both resets was not acknowledged";
    else if (check.rdata !== CONFIG_RESET && (STRICT_RESET_RULES || check.rdata !== new_value))
      problem = $sformatf("%s, CONFIG then reads %h, expected the reset value %h%s (it held %h before)",
                          access.acked ? $sformatf("acknowledged at %0.3f ns", ack_time) : "abandoned",
                          check.rdata, CONFIG_RESET,
                          STRICT_RESET_RULES ? "" : $sformatf(" or the written %h", new_value), old_value);

    both_cases++;
    if (access.acked) both_acked++;
    if (check.acked && check.rdata === CONFIG_RESET) both_reset_value++;
    if (check.acked && check.rdata === new_value) both_written_value++;
    if (problem != "") begin
      both_failed++;
      fail($sformatf("%s: %s", label, problem));
    end
    config_register = check.acked ? check.rdata : CONFIG_RESET;
    config_uncertain = !check.acked;
    wait_reg_cycles(2);
  endtask

  // Every release length from every clk cycle of a reg_clk period
  task automatic both_resets_sweep();
    error_limit += BOTH_RELEASES * BOTH_PHASES;
    for (int length_index = 0; length_index < BOTH_RELEASES; length_index++) begin
      for (int phase = 0; phase < BOTH_PHASES; phase++)
        write_across_both_resets(BOTH_RELEASE_FIRST_CYCLES + length_index, phase);
    end
    $display("SUMMARY both resets during a waited write: %0d cases, %0d failed; CONFIG held the reset value %0d times and the written value %0d times, %0d writes acknowledged and %0d abandoned",
             both_cases, both_failed, both_reset_value, both_written_value, both_acked, both_cases - both_acked);
  endtask

  // A write of MFD_COMMIT that waits through a core reset, across a release
  // and a second reset of 48 clk cycles. The reset clears MFD_ADDR and the
  // staged word, so each execution writes the same word to address 0 and
  // leaves MFD_ADDR at 1.
  localparam real COMMIT_RELEASE_FIRST_CYCLES = 20.0;
  localparam int COMMIT_RELEASES = 6;
  localparam int COMMIT_PHASES = 7;

  int commit_cases = 0;
  int commit_failed = 0;
  int commit_early_acks = 0;

  task automatic commit_across_release(real length_cycles, int phase);
    bit [MFD_ADDR_BITS-1:0] old_address = MFD_ADDR_BITS'(rng_test.range(2, MFD_WORDS - 1));
    bit [31:0] expected;
    host_access access;
    host_access address_read;
    host_access status_read;
    real start;
    real release_time;
    real first_leave;
    real second_entry;
    real second_leave;
    real late_limit;
    real ack_time;
    bit early;
    string label;
    string timing;
    string problem;

    reg_write(REG_MFD_ADDR, 32'(old_address));

    // Request in the first reset, after its window
    set_core_reset(1'b0);
    while (now_ns() < core_fall_time + CORE_ENTRY_CYCLES * period_ns + (WINDOW_AFTER_ENTRY + 1.0) * REG_PERIOD_NS)
      @(posedge reg_clk);
    access = reg_post(1'b1, REG_MFD_COMMIT, rng_test.next(), 1'b0);
    access.expect_ack = 1'b0;
    @(host_started);
    wait_reg_cycles(4);

    // Release and second reset
    @(posedge reg_clk);
    #(real'(phase) * period_ns * ns_unit);
    release_time = now_ns();
    set_core_reset(1'b1);
    #(length_cycles * period_ns * ns_unit);
    set_core_reset(1'b0);
    #(SECOND_RESET_CYCLES * period_ns * ns_unit);
    set_core_reset(1'b1);
    reg_wait(access);
    ack_time = ack_rise_time;

    start = access.request_time + 0.5 * REG_PERIOD_NS;
    first_leave = release_time + CORE_ENTRY_CYCLES * period_ns;
    second_entry = core_fall_time + CORE_ENTRY_CYCLES * period_ns;
    second_leave = core_rise_time + CORE_ENTRY_CYCLES * period_ns;
    late_limit = second_entry + LATE_ACK_CYCLES * REG_PERIOD_NS;
    early = access.acked && ack_time <= late_limit;
    label = $sformatf("commit across a release: write of MFD_COMMIT starting at %0.3f ns in a core reset, MFD_ADDR %h before it, rst_n high for %0.1f clk cycles from %0.3f ns (phase %0d) and low again for %0.0f clk cycles",
                      start, old_address, length_cycles, release_time, phase, SECOND_RESET_CYCLES);
    timing = $sformatf("acknowledged at %0.3f ns, the core in the second reset from %0.3f to %0.3f ns",
                       ack_time, second_entry, second_leave);
    while (now_ns() < second_leave + WINDOW_AFTER_ENTRY * REG_PERIOD_NS) @(posedge reg_clk);

    // A commit acknowledged from the release is cleared by the second reset,
    // one acknowledged after it is carried out once after it
    expected = early ? 32'd0 : 32'd1;
    address_read = reg_post(1'b0, REG_MFD_ADDR, 32'h0, 1'b0);
    status_read = reg_post(1'b0, REG_STATUS, 32'h0, 1'b0);
    address_read.expect_ack = 1'b0;
    status_read.expect_ack = 1'b0;
    reg_wait(status_read);

    // Acknowledge, MFD_ADDR and STATUS
    problem = "";
    if (!access.acked)
      problem = "not acknowledged";
    else if (ack_time <= first_leave)
      problem = $sformatf("%s, before the core left the first reset at %0.3f ns", timing, first_leave);
    else if (!early && ack_time <= second_leave)
      problem = $sformatf("%s, later than %0.3f ns for an acknowledge from before it", timing, late_limit);
    else if (!address_read.acked || !status_read.acked)
      problem = $sformatf("%s; the reads of MFD_ADDR and STATUS afterwards were not both acknowledged", timing);
    else if (address_read.rdata !== expected)
      problem = $sformatf("%s; MFD_ADDR then reads %h, expected %h", timing, address_read.rdata, expected);
    else if (status_read.rdata !== '0)
      problem = $sformatf("%s; STATUS then reads %h with no UE and no manifold word pending, expected 0",
                          timing, status_read.rdata);

    commit_cases++;
    if (early) commit_early_acks++;
    if (problem != "") begin
      commit_failed++;
      fail($sformatf("%s: %s", label, problem));
    end

    // Manifold and address shadows
    if (access.acked) manifold.write(0, '0);
    else manifold.known[0] = 1'b0;
    if (address_read.acked) mfd_address = address_read.rdata[MFD_ADDR_BITS-1:0];
    wait_reg_cycles(2);
  endtask

  // Release lengths from 20 to 25 clk cycles, each from every clk cycle of a
  // reg_clk period. The release sweep covers the other lengths for CONFIG.
  task automatic commit_sweep();
    error_limit += COMMIT_RELEASES * COMMIT_PHASES;
    for (int length_index = 0; length_index < COMMIT_RELEASES; length_index++) begin
      for (int phase = 0; phase < COMMIT_PHASES; phase++)
        commit_across_release(COMMIT_RELEASE_FIRST_CYCLES + real'(length_index), phase);
    end
    $display("SUMMARY commit across a release: %0d cases, %0d acknowledged in time to come from the release, %0d failed",
             commit_cases, commit_early_acks, commit_failed);
  endtask

  // Both resets at their minimum lengths while a write of CONFIG is up at
  // the core side, in one of two ways. Either the register port takes the
  // write as rst_n falls, before it has seen the core in reset, so that the
  // core first sees the request in its reset, or the write waits through a
  // long core reset and rst_n falls again around the edge at which the port
  // takes it after a release. reg_rst_n falls within one reg_clk cycle of
  // the last fall of rst_n, and the host drops reg_req with it. Afterwards
  // every register must hold its reset value and the next write and read of
  // CONFIG must work. The run holds every minimum length to these checks, so
  // at a core minimum of 16 clk cycles it shows the cases in which the core
  // leaves reset while it still sees the abandoned write.
  localparam int START_TAKE_STEPS = 7;
  localparam int START_PHASES = 7;
  localparam int START_RELEASE_FIRST_CYCLES = 10;
  localparam int START_RELEASES = 18;
  localparam real START_PORT_DELAYS [3] = '{-0.5, 0.25, 0.9};

  int start_cases = 0;
  int start_failed = 0;
  int start_acked = 0;

  // Reads of CONFIG, or of every register, after both resets, then a write
  // and a read of CONFIG
  task automatic check_start_case(string label, host_access access, bit all_registers);
    bit [7:0] registers [13] = '{REG_CONFIG, REG_ID, REG_STATUS, REG_ERRORS, REG_RESULTS, REG_MFD_ADDR,
                                 REG_MFD_DATA0, REG_MFD_DATA1, REG_MFD_DATA2, REG_MFD_DATA3, 8'h05, 8'h0E, 8'hFF};
    host_access reads [13];
    host_access write;
    host_access read_back;
    bit [31:0] expected;
    bit [31:0] value;
    real settle;
    string problem;

    settle = reg_fall_time + (REG_RST_N_MIN_REG_CLK + REG_ENTRY_CYCLES + 1.0) * REG_PERIOD_NS;
    if (settle < core_rise_time + CORE_ENTRY_CYCLES * period_ns + WINDOW_AFTER_ENTRY * REG_PERIOD_NS)
      settle = core_rise_time + CORE_ENTRY_CYCLES * period_ns + WINDOW_AFTER_ENTRY * REG_PERIOD_NS;
    while (!access.done || now_ns() < settle) @(posedge reg_clk);

    // Reset values
    problem = "";
    foreach (registers[k]) if (k == 0 || all_registers) reads[k] = reg_post(1'b0, registers[k], 32'h0, 1'b0);
    reg_wait(all_registers ? reads[12] : reads[0]);
    foreach (registers[k]) begin
      if (reads[k] == null) continue;
      expected = registers[k] == REG_ID ? ID_VALUE : registers[k] == REG_CONFIG ? CONFIG_RESET : 32'h0;
      if (!reads[k].acked && problem == "")
        problem = $sformatf("the read of register %02h afterwards was not acknowledged", registers[k]);
      else if (reads[k].rdata !== expected && problem == "")
        problem = $sformatf("register %02h then reads %h, expected %h", registers[k], reads[k].rdata, expected);
    end

    // The next accesses
    do value = sweep_config(); while (value == access.wdata);
    write = reg_post(1'b1, REG_CONFIG, value, 1'b0);
    read_back = reg_post(1'b0, REG_CONFIG, 32'h0, 1'b0);
    reg_wait(read_back);
    if (problem == "" && (!write.acked || !read_back.acked || read_back.rdata !== value))
      problem = $sformatf("the next write of CONFIG (%h) %s, and the read after it %s with %h",
                          value, write.acked ? "was acknowledged" : "was not acknowledged",
                          read_back.acked ? "was acknowledged" : "was not acknowledged", read_back.rdata);

    start_cases++;
    if (access.acked) start_acked++;
    if (problem != "") begin
      start_failed++;
      fail($sformatf("%s: %s", label, problem));
    end
    config_register = read_back.acked ? read_back.rdata : CONFIG_RESET;
    config_uncertain = !read_back.acked;
    wait_reg_cycles(2);
  endtask

  // rst_n falls (step + 0.5) clk cycles before the edge at which the port
  // takes the write, or after it for a negative step, and reg_rst_n falls
  // halfway from that edge to one reg_clk cycle after rst_n
  task automatic start_at_core_fall(int step);
    bit [31:0] new_value = sweep_config();
    host_access access;
    real take;
    real fall;
    real port_fall;
    string label;

    @(posedge reg_clk);
    take = now_ns() + 4.0 * REG_PERIOD_NS;
    fall = take - (real'(step) + 0.5) * period_ns;
    port_fall = 0.5 * (take + fall + REG_PERIOD_NS);
    fork
      begin
        wait_reg_cycles(3);
        access = reg_post(1'b1, REG_CONFIG, new_value, 1'b0);
        access.expect_ack = 1'b0;
      end
      begin
        #((fall - now_ns()) * ns_unit);
        pulse_core_reset(core_reset_min());
      end
      begin
        #((port_fall - now_ns()) * ns_unit);
        pulse_reg_reset(REG_RST_N_MIN_REG_CLK);
      end
    join
    label = $sformatf("reset start: write of CONFIG (%h) taken at %0.3f ns, rst_n falling at %0.3f ns for %0.1f clk cycles, reg_rst_n at %0.3f ns for %0.0f reg_clk cycles",
                      new_value, take, fall, core_reset_min(), port_fall, REG_RST_N_MIN_REG_CLK);
    if (access.request_time + 0.5 * REG_PERIOD_NS < take - 0.001 || access.request_time + 0.5 * REG_PERIOD_NS > take + 0.001)
      fail($sformatf("bench: %s, presented at %0.3f ns", label, access.request_time));
    check_start_case(label, access, 1'b1);
  endtask

  // The write waits through a long core reset, rst_n is released for
  // length_cycles from phase clk cycles after a reg_clk edge, and both
  // resets fall, reg_rst_n port_delay reg_clk cycles after rst_n
  task automatic start_after_release(int phase, int length_cycles, real port_delay);
    bit [31:0] new_value = sweep_config();
    host_access access;
    real release_time;
    string label;

    set_core_reset(1'b0);
    while (now_ns() < core_fall_time + CORE_ENTRY_CYCLES * period_ns + (WINDOW_AFTER_ENTRY + 1.0) * REG_PERIOD_NS)
      @(posedge reg_clk);
    access = reg_post(1'b1, REG_CONFIG, new_value, 1'b0);
    access.expect_ack = 1'b0;
    @(host_started);
    wait_reg_cycles(4);

    @(posedge reg_clk);
    #(real'(phase) * period_ns * ns_unit);
    release_time = now_ns();
    set_core_reset(1'b1);
    #(real'(length_cycles) * period_ns * ns_unit);
    fork
      begin
        if (port_delay < 0.0) #(-port_delay * REG_PERIOD_NS * ns_unit);
        pulse_core_reset(core_reset_min());
      end
      begin
        if (port_delay > 0.0) #(port_delay * REG_PERIOD_NS * ns_unit);
        pulse_reg_reset(REG_RST_N_MIN_REG_CLK);
      end
    join
    label = $sformatf("reset start: write of CONFIG (%h) waiting in a core reset, rst_n high for %0d clk cycles from %0.3f ns (phase %0d), then low for %0.1f clk cycles from %0.3f ns, reg_rst_n low for %0.0f reg_clk cycles from %0.3f ns",
                      new_value, length_cycles, release_time, phase, core_reset_min(), core_fall_time,
                      REG_RST_N_MIN_REG_CLK, reg_fall_time);
    check_start_case(label, access, phase == 0);
  endtask

  task automatic test_reset_start();
    drop_request_at_reset = 1'b1;
    error_limit = MAX_ERRORS + 2 * START_TAKE_STEPS + START_PHASES * START_RELEASES * $size(START_PORT_DELAYS);
    for (int step = -START_TAKE_STEPS; step < START_TAKE_STEPS; step++) start_at_core_fall(step);
    for (int phase = 0; phase < START_PHASES; phase++) begin
      for (int length_index = 0; length_index < START_RELEASES; length_index++) begin
        foreach (START_PORT_DELAYS[n])
          start_after_release(phase, START_RELEASE_FIRST_CYCLES + length_index, START_PORT_DELAYS[n]);
      end
    end
    $display("SUMMARY reset start: %0d cases with rst_n low for %0.1f clk cycles and reg_rst_n for %0.0f reg_clk cycles, %0d failed, %0d writes acknowledged",
             start_cases, core_reset_min(), REG_RST_N_MIN_REG_CLK, start_failed, start_acked);
    drop_request_at_reset = 1'b0;
    check_all_registers();
  endtask

  // A read of ID whose request starts (step + 0.5) clk cycles after the
  // core has entered reset, before the register port sees the reset, so it
  // reaches the core in its reset without the mark of an access that
  // waited. rst_n is then released for length_cycles and falls again for
  // 48 cycles. The start lies in the window of the first reset, but the
  // access is new to the core, so it must return ID: from the release
  // within the late limit of the second reset, or after the second reset.
  localparam int TAKEN_STEPS = 7;
  localparam real TAKEN_FIRST_RESET_CYCLES = 20.0;

  int taken_cases = 0;
  int taken_failed = 0;
  int taken_early_acks = 0;

  task automatic read_taken_in_reset(int step, real length_cycles);
    host_access access;
    real take;
    real fall;
    real release_time;
    real first_leave;
    real second_entry;
    real second_leave;
    real late_limit;
    real ack_time;
    bit early;
    string label;
    string timing;
    string problem;

    @(posedge reg_clk);
    take = now_ns() + 4.0 * REG_PERIOD_NS;
    fall = take - (CORE_ENTRY_CYCLES + real'(step) + 0.5) * period_ns;
    fork
      begin
        wait_reg_cycles(3);
        access = reg_post(1'b0, REG_ID, 32'h0, 1'b0);
        access.expect_ack = 1'b0;
      end
      begin
        #((fall - now_ns()) * ns_unit);
        set_core_reset(1'b0);
        #(core_reset_at_least(TAKEN_FIRST_RESET_CYCLES) * period_ns * ns_unit);
        release_time = now_ns();
        set_core_reset(1'b1);
        #(length_cycles * period_ns * ns_unit);
        set_core_reset(1'b0);
        #(SECOND_RESET_CYCLES * period_ns * ns_unit);
        set_core_reset(1'b1);
      end
    join
    reg_wait(access);
    ack_time = ack_rise_time;

    first_leave = release_time + CORE_ENTRY_CYCLES * period_ns;
    second_entry = core_fall_time + CORE_ENTRY_CYCLES * period_ns;
    second_leave = core_rise_time + CORE_ENTRY_CYCLES * period_ns;
    late_limit = second_entry + LATE_ACK_CYCLES * REG_PERIOD_NS;
    early = access.acked && ack_time <= late_limit;
    label = $sformatf("read taken in a reset: read of ID starting at %0.3f ns, rst_n falling at %0.3f ns, high for %0.1f clk cycles from %0.3f ns and low again for %0.0f cycles",
                      take, fall, length_cycles, release_time, SECOND_RESET_CYCLES);
    timing = $sformatf("acknowledged at %0.3f ns, the core in the second reset from %0.3f to %0.3f ns",
                       ack_time, second_entry, second_leave);
    if (access.request_time + 0.5 * REG_PERIOD_NS < take - 0.001 || access.request_time + 0.5 * REG_PERIOD_NS > take + 0.001)
      fail($sformatf("bench: %s, presented at %0.3f ns", label, access.request_time));
    while (now_ns() < second_leave + WINDOW_AFTER_ENTRY * REG_PERIOD_NS) @(posedge reg_clk);

    problem = "";
    if (!access.acked)
      problem = "not acknowledged";
    else if (ack_time <= first_leave)
      problem = $sformatf("%s, before the core left the first reset at %0.3f ns", timing, first_leave);
    else if (!early && ack_time <= second_leave)
      problem = $sformatf("%s, later than %0.3f ns for an acknowledge from before it", timing, late_limit);
    else if (access.rdata !== ID_VALUE)
      problem = $sformatf("returns %h, expected %h (%s)", access.rdata, ID_VALUE, timing);

    taken_cases++;
    if (early) taken_early_acks++;
    if (problem != "") begin
      taken_failed++;
      fail($sformatf("%s: %s", label, problem));
    end
    wait_reg_cycles(2);
  endtask

  // Every release length of the release sweep, from 7 start steps that
  // cover one reg_clk period
  task automatic taken_in_reset_sweep();
    error_limit += TAKEN_STEPS * RELEASE_LENGTHS;
    for (int step = 0; step < TAKEN_STEPS; step++) begin
      for (int length_index = 0; length_index < RELEASE_LENGTHS; length_index++)
        read_taken_in_reset(step, RELEASE_FIRST_CYCLES + real'(length_index));
    end
    $display("SUMMARY reads taken in a reset: %0d cases, %0d acknowledged in time to come from the release, %0d failed",
             taken_cases, taken_early_acks, taken_failed);
  endtask

  task automatic test_release_sweep();
    release_sweep();
    back_to_back_sweep();
    taken_in_reset_sweep();
    both_resets_sweep();
    commit_sweep();
    check_all_registers();
  endtask

  // The host keeps reg_req high through a reg_rst_n pulse that falls at the
  // edge at which the register port takes the access. Once the port is out
  // of reset the access counts as a new one and must be carried out
  // normally, after the core has left reset if it is held in reset.
  localparam real HELD_CORE_RESET_CYCLES = 150.0;

  task automatic held_through_port_reset(bit write, bit [7:0] address, bit [31:0] data, bit core_reset);
    host_access access;
    real port_rise = 0.0;
    bit [31:0] value;
    string label;

    fork
      if (core_reset) pulse_core_reset(core_reset_at_least(HELD_CORE_RESET_CYCLES));
      begin
        if (core_reset) wait_core_in_reset();
        access = reg_post(write, address, data, 1'b0);
        access.hold = 1'b1;
        @(host_started);
        wait_reg_cycles(1);
        pulse_reg_reset(REG_RST_N_MIN_REG_CLK);
        port_rise = now_ns();
        reg_wait(access);
      end
    join
    label = $sformatf("%s of register %02h held through reg_rst_n from %0.3f ns%s", write ? "write" : "read", address,
                      reg_fall_time, core_reset ? $sformatf(", the core in reset until %0.3f ns", core_rise_time) : "");

    if (!access.acked) begin
      fail($sformatf("%s: not acknowledged", label));
    end else if (access.done_time <= port_rise) begin
      fail($sformatf("%s: acknowledged at %0.3f ns, before the register port left reset", label, access.done_time));
    end else if (core_reset && access.done_time <= core_rise_time) begin
      fail($sformatf("%s: acknowledged at %0.3f ns, before the core left reset", label, access.done_time));
    end else if (!write && access.rdata !== ID_VALUE) begin
      fail($sformatf("%s: returns %h, expected %h", label, access.rdata, ID_VALUE));
    end

    if (write) begin
      reg_read(address, value);
      if (value !== data) fail($sformatf("%s: the register then reads %h, expected %h", label, value, data));
      mfd_staging[int'(address) - int'(REG_MFD_DATA0)] = value;
    end
  endtask

  task automatic test_resets();
    bit [31:0] value;
    ue_config_t cfg;
    host_access access;
    longint first;

    // From a random start state, both resets at their minimum lengths, and
    // a register access and a return in the first cycle after each ends.
    // The block's assertions hold only for a state that has been reset, so
    // they are off until the first core reset has reached every unit. In
    // four states the start state is unknown, and in two states it is
    // arbitrary, and either fails them before that.
    $assertoff;
    wait_cycles(40);
    random_drive = 1'b0;
    res_mode = 1;
    res_ready_percent = 70;
    @(posedge clk);
    #(0.41 * period_ns * ns_unit);
    fork
      pulse_core_reset(core_reset_min());
      pulse_reg_reset(REG_RST_N_MIN_REG_CLK);
      begin
        wait_core_in_reset();
        $asserton;
        queue_stray(8'h99, MARK_UNPULLED, 1);
      end
      begin
        @(posedge reg_rst_n);
        reg_read(REG_ID, value);
        if (value !== ID_VALUE) fail($sformatf("ID reads %h right after reset", value));
      end
    join
    check_all_registers();
    if (inv_moved != 1) fail("the return offered during reset did not move after it");

    write_manifold(0, 7, 0, 3);
    dsp_capacity = 2;
    dsp_latency_min = 10;
    dsp_latency_max = 200;

    // Core reset alone, with scans, pulls and results in flight
    for (int k = 0; k < 4; k++) send_ue(make_config(k[0], 0, 7, 0, 3, 2), 8'h70 + 8'(k), 2, 2048, 0);
    wait_cycles(rng_test.range(300, 900));
    fork
      pulse_core_reset(core_reset_min());
      begin
        // A request that starts while the core is in reset waits for it
        wait_core_in_reset();
        cfg = CONFIG_RESET;
        cfg.az_max = 5'd7;
        cfg.el_max = 4'd3;
        access = reg_post(1'b1, REG_CONFIG, cfg, 1'b0);
        reg_wait(access);
        if (access.done_time <= core_rise_time) fail("write started in core reset acknowledged before the reset ended");
        reg_check(REG_CONFIG);
      end
      begin
        // A beat offered in reset moves right after it. The UE that it opens
        // is cut by the next reset.
        wait_core_in_reset();
        first = srs_queued;
        queue_snapshot(random_snapshot(2048), 8'h6F, 0);
        wait_moved(first + 2);
      end
    join
    reg_check(REG_STATUS);
    if (open_ue == null) fail("bench: no UE open after the beat offered in reset");
    wait_cycles(50);
    #(0.77 * period_ns * ns_unit);
    fork
      pulse_core_reset(core_reset_min());
      begin
        @(posedge rst_n);
        reg_check(REG_CONFIG);
      end
    join
    check_all_registers();
    for (int k = 0; k < 3; k++) send_ue(make_config(!k[0], 0, 7, 0, 3, 2), 8'h74 + 8'(k), 2, 2048, 0);

    // Register-port reset alone, during a write, with the core busy
    wait_cycles(rng_test.range(200, 600));
    access = reg_post(1'b1, REG_MFD_DATA2, 32'h1234_5678, 1'b0);
    access.expect_ack = 1'b0;
    @(host_started);
    wait_reg_cycles(1);
    pulse_reg_reset(REG_RST_N_MIN_REG_CLK);
    reg_wait(access);
    reg_read(REG_MFD_DATA2, value);
    if (value !== 32'h1234_5678 && value !== mfd_staging[2]) fail($sformatf("MFD_DATA2 reads %h", value));
    mfd_staging[2] = value;
    wait_idle(200000);
    check_all_registers();

    // Requests held through reg_rst_n, with the core running and in reset
    held_through_port_reset(1'b0, REG_ID, 32'h0, 1'b0);
    held_through_port_reset(1'b1, REG_MFD_DATA1, 32'h5A5A_0F0F, 1'b0);
    held_through_port_reset(1'b0, REG_ID, 32'h0, 1'b1);
    held_through_port_reset(1'b1, REG_MFD_DATA1, 32'hC3C3_1234, 1'b1);
    check_all_registers();

    // Both together in traffic
    for (int k = 0; k < 3; k++) send_ue(make_config(k[0], 0, 7, 0, 3, 2), 8'h78 + 8'(k), 2, 2048, 0);
    wait_cycles(rng_test.range(200, 800));
    access = reg_post(1'b0, REG_RESULTS, 32'h0, 1'b0);
    access.expect_ack = 1'b0;
    @(host_started);
    fork
      pulse_core_reset(core_reset_min());
      pulse_reg_reset(REG_RST_N_MIN_REG_CLK);
    join
    reg_wait(access);
    reg_check(REG_ID);
    check_all_registers();
    send_ue(make_config(1'b1, 0, 7, 0, 3, 2), 8'h7C, 2, 2048, 0);
    send_ue(make_config(1'b0, 0, 7, 0, 3, 2), 8'h7D, 2, 2048, 0);
    wait_idle(200000);
    check_all_registers();

    // A reset in each cycle of an access
    reset_sweep();

    // A read across two core resets
    read_across_short_release();
    check_all_registers();

    // Traffic still runs
    send_ue(make_config(1'b0, 0, 7, 0, 3, 2), 8'h6D, 2, 2048, 0);
    send_ue(make_config(1'b1, 0, 7, 0, 3, 2), 8'h6E, 2, 2048, 0);
    wait_idle(100000);
    check_all_registers();

    // Scan shift in the middle of traffic, last because it moves reg_clk's
    // phase against clk. Only the four-state run evaluates the RTL's
    // assertions, and it asks for more rounds with +shift_rounds.
    for (int round = 0; round < shift_rounds; round++) shift_in_traffic(round, round + 1 < shift_rounds);
  endtask

  // Shift mode of the integration notes, section Modes and scan
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int SHIFT_CYCLES = 400;
  localparam int SHIFT_DELAY_MAX = 1500;

  bit shift_sender_stop = 1'b0;
  bit shift_sender_busy = 1'b0;

  // Bartlett and Capon UEs of one snapshot, until the shift. Even rounds
  // after the first space them by 750 to 1,500 clk cycles, so that the
  // shift meets other phases of the normalizer and the scan.
  task automatic shift_traffic(int round);
    shift_sender_busy = 1'b1;
    for (int k = 0; k < 8; k++) begin
      ue_config_t cfg = make_config(k[0], 0, 7, 0, 3, 1);
      longint first;
      if (config_uncertain || cfg != config_register) set_config(cfg);
      if (shift_sender_stop) break;
      first = srs_queued;
      queue_snapshot(random_snapshot(2048), 8'hA0 + 8'(k), 0);
      wait_moved(first);
      if (shift_sender_stop) break;
      if (round > 0 && round % 2 == 0) wait_cycles(rng_test.range(750, 1500));
      if (shift_sender_stop) break;
    end
    shift_sender_busy = 1'b0;
  endtask

  // From the rise of scan_en until the reset sequence has ended the block
  // may hold any state, so no output, register read or acknowledge is
  // judged in that time, and the agents drive random inputs.
  function automatic void shift_begin();
    shift_unjudged = 1'b1;
    shift_count++;
    core_checks = 1'b0;
    reg_checks = 1'b0;
    shift_sender_stop = 1'b1;
    random_drive = 1'b1;
    end_busy_spans(now_ns());
    scan_en = 1'b1;
    clk_period_ns = SHIFT_PERIOD_NS;
    reg_clk_period_ns = SHIFT_PERIOD_NS;
  endfunction

  task automatic shift_in_traffic(int round, bit another);
    int target = results_checked + 1;
    int delay = rng_test.range(0, SHIFT_DELAY_MAX);
    bit stalled = round % 2 == 1;
    int waited = 0;
    real shift_start;

    // Odd rounds hold res back, so that two results wait and the scan has
    // stalled behind them when the shift starts: two more scans of the grid
    // take about 8,600 clk cycles after the first result is offered.
    res_mode = stalled ? 3 : 0;
    shift_sender_stop = 1'b0;
    fork
      shift_traffic(round);
    join_none
    if (stalled) begin
      while (res_tvalid !== 1'b1 && waited < 40000) begin
        @(posedge clk);
        waited++;
      end
      if (res_tvalid !== 1'b1) fail("no result offered within 40000 clk cycles before the shift");
      wait_cycles(10000 + delay);
    end else begin
      wait_results(target, 40000);
      wait_cycles(delay);
    end

    // Shift: scan_en high and both clocks at 10 ns
    @(negedge clk);
    shift_start = now_ns();
    note($sformatf("scan shift from %0d clk cycles after the first result, %0d UEs in process", delay, ue_order.size()));
    shift_begin();
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      scan_in = SCAN_CHAINS'(rng_test.next());
    end
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    res_mode = 0;
    clk_period_ns = period_ns;
    reg_clk_period_ns = REG_PERIOD_NS;
    wait_reg_cycles(4);

    // Reset sequence of the interface, both resets together
    fork
      pulse_core_reset(core_reset_min());
      pulse_reg_reset(REG_RST_N_MIN_REG_CLK);
      begin
        wait_core_in_reset();
        random_drive = 1'b0;
      end
    join
    wait_reg_cycles(int'(REG_ENTRY_CYCLES) + 1);
    while (shift_sender_busy) @(posedge clk);
    shift_unjudged = 1'b0;
    core_checks = 1'b1;
    reg_checks = 1'b1;
    note($sformatf("scan shift from %0.3f ns, outputs judged again from %0.3f ns", shift_start, now_ns()));

    // The interface keeps the manifold over resets only, so the points are
    // written again after a shift
    foreach (manifold.known[p]) manifold.known[p] = 1'b0;
    write_manifold(0, 1, 0, 1);
    check_all_registers();
    send_ue(make_config(1'b0, 0, 1, 0, 1, 1), 8'hB0, 1, 2048, 0);
    send_ue(make_config(1'b1, 0, 1, 0, 1, 1), 8'hB1, 1, 2048, 0);
    wait_idle(100000);
    check_all_registers();
    if (another) write_manifold(0, 7, 0, 3);
  endtask

  task automatic test_saturate();
    bit [SNAPSHOT_BITS-1:0] snapshot;
    write_manifold(0, 3, 0, 1);
    dsp_kind = 0;
    res_mode = 0;

    // Antennas of opposite sign drive R[i][j] to -2^31, the rest to 2^31 - 1
    snapshot = '0;
    for (int k = 0; k < ANTENNAS; k++) begin
      snapshot[24 * k +: 24] = (k % 3 == 0) ? pack_sample(2047, 2047) : pack_sample(-2048, -2048);
    end
    set_config(make_config(1'b0, 0, 3, 0, 1, 300));
    for (int s = 0; s < 300; s++) queue_snapshot(snapshot, 8'hB1, 0);
    wait_moved(srs_queued - 1);
    set_config(make_config(1'b1, 0, 3, 0, 1, 260));
    for (int s = 0; s < 260; s++) begin
      snapshot[24 * (s % ANTENNAS) +: 24] = pack_sample(-2048, -2048);
      queue_snapshot(snapshot, 8'hB2, 0);
    end
    wait_idle(200000);
    check_all_registers();

    // Both halves of ERRORS stop at 0xFFFF: 65,540 one-beat groups in UEs
    // of 8191 counts, beside as many one-beat returns with no pull
    reg_write(REG_ERRORS, 32'h0);
    set_config(make_config(1'b0, 0, 0, 0, 0, 8191));
    for (int k = 0; k < 65540; k++) queue_stray(8'(k), MARK_UNPULLED, 1);
    for (int u = 0; u < 8; u++) begin
      for (int g = 0; g < 8191; g++) queue_group(1, 8'hB3 + 8'(u), 0);
    end
    wait_moved(srs_queued - 1);
    set_config(make_config(1'b0, 0, 0, 0, 0, 12));
    for (int g = 0; g < 12; g++) queue_group(1, 8'hBB, 0);
    wait_idle(300000);
    check_all_registers();
  endtask

  task automatic test_bounds();
    ue_config_t list [$];
    write_manifold(0, 7, 0, 3);
    write_manifold(24, 31, 12, 15);
    write_manifold(0, 31, 7, 7);
    write_manifold(12, 12, 0, 6);
    write_manifold(12, 12, 8, 15);
    dsp_kind = 1;
    res_mode = 1;
    res_ready_percent = 90;
    list.push_back(make_config(1'b0, 0, 0, 0, 0, 1));
    list.push_back(make_config(1'b1, 31, 31, 15, 15, 1));
    list.push_back(make_config(1'b0, 0, 7, 0, 3, 2));
    list.push_back(make_config(1'b1, 1, 6, 1, 2, 1));
    list.push_back(make_config(1'b0, 24, 31, 12, 15, 1));
    list.push_back(make_config(1'b1, 25, 30, 13, 14, 2));
    list.push_back(make_config(1'b0, 0, 31, 7, 7, 1));
    list.push_back(make_config(1'b1, 12, 12, 0, 15, 1));
    list.push_back(make_config(1'b0, 0, 1, 0, 1, 0));
    list.push_back(make_config(1'b1, 6, 7, 2, 3, 0));
    list.push_back(make_config(1'b0, 5, 2, 0, 3, 1));
    list.push_back(make_config(1'b1, 0, 7, 3, 1, 1));
    list.push_back(make_config(1'b0, 7, 0, 3, 0, 2));
    list.push_back(make_config(1'b1, 31, 0, 15, 0, 1));
    list.push_back(make_config(1'b0, 27, 31, 12, 13, 1));
    list.push_back(make_config(1'b1, 0, 3, 0, 3, 1));

    // Two elevation rows in each manifold bank, so that every bank's words
    // decide a result
    for (int bank = 0; bank < MFD_BANKS; bank++) list.push_back(make_config(bank[0], 12, 12, 2 * bank, 2 * bank + 1, 1));
    foreach (list[k]) begin
      int count = (list[k].count == 0) ? 1 : int'(list[k].count);
      send_ue(list[k], 8'h90 + 8'(k), count, rng_test.range(100, 2048), 1);
    end
    wait_idle(300000);
    check_all_registers();
  endtask

  // Bounds first, so that it starts from bring-up as in a run of its own.
  // The basic test sets every agent setting that it relies on.
  task automatic test_basic_bounds();
    test_bounds();
    test_basic();
  endtask

  // Directed cases from the Python reference model. Each starts after a
  // core reset and brings its own CONFIG writes and manifold words.
  task automatic run_case(string name);
    string base = {"tests/cases/", name};
    int next_config = 0;
    host_access last;
    foreach (case_counts[k]) case_counts[k] = '0;
    $readmemh({base, "_count.hex"}, case_counts);
    if (case_counts[0] == 0 || case_counts[3] == 0 || case_counts[0] > 1024 || case_counts[2] > 512 ||
        case_counts[1] > 16 || case_counts[3] > 16 || case_counts[4] > DSP_BEATS || case_counts[5] > DSP_BEATS) begin
      fail($sformatf("directed case %s missing or out of range", name));
      return;
    end
    $readmemh({base, "_srs.hex"}, case_srs);
    $readmemh({base, "_cfg.hex"}, case_cfg);
    $readmemh({base, "_mfd.hex"}, case_mfd);
    $readmemh({base, "_res.hex"}, case_res);
    if (case_counts[4] > 0) $readmemh({base, "_cov.hex"}, case_cov);
    if (case_counts[5] > 0) $readmemh({base, "_inv.hex"}, case_inv);
    note($sformatf("directed case %s: %0d beats, %0d results", name, case_counts[0], case_counts[3]));

    #(0.5 * period_ns * ns_unit);
    pulse_core_reset(core_reset_at_least(20.0));
    wait_cycles(10);
    dsp_file_mode = case_counts[4] > 0;

    // Manifold words that differ from what is already there
    for (int k = 0; k < int'(case_counts[2]); k++) begin
      int address = int'(case_mfd[k][143:128]);
      if (!manifold.known[address] || manifold.word[address] !== case_mfd[k][127:0]) begin
        last = reg_post(1'b1, REG_MFD_ADDR, 32'(address), 1'b0);
        for (int n = 0; n < 4; n++) last = reg_post(1'b1, REG_MFD_DATA0 + 8'(n), case_mfd[k][32 * n +: 32], 1'b0);
        last = reg_post(1'b1, REG_MFD_COMMIT, 32'h0, 1'b0);
      end
    end
    if (last != null) reg_wait(last);

    for (int k = 0; k < int'(case_counts[3]); k++) file_results.push_back(case_res[k]);
    for (int k = 0; k < int'(case_counts[0]); k++) begin
      while (next_config < int'(case_counts[1]) && int'(case_cfg[next_config][63:32]) == k) begin
        wait_moved(srs_queued - 1);
        reg_write(REG_CONFIG, case_cfg[next_config][31:0]);
        next_config++;
      end
      queue_srs_beat(case_srs[k][255:0], case_srs[k][263:256], case_srs[k][264], 0);
    end
    wait_idle(200000);
    if (file_results.size() != 0) fail($sformatf("directed case %s: %0d results missing", name, file_results.size()));
    file_results.delete();
    dsp_file_mode = 1'b0;
  endtask

  task automatic test_cases();
    string names [5] = '{"neg2048", "bartlett", "framing", "capon", "saturate"};
    res_mode = 1;
    res_ready_percent = 80;
    foreach (names[k]) run_case(names[k]);
    check_all_registers();
  endtask

  // Main sequence
  bit setup_done = 1'b0;

  function automatic void seed_generators();
    rng_test = new(64'(seed) * 64'd5 + 64'd1);
    rng_srs = new(64'(seed) * 64'd5 + 64'd2);
    rng_dsp = new(64'(seed) * 64'd5 + 64'd3);
    rng_res = new(64'(seed) * 64'd5 + 64'd4);
    rng_host = new(64'(seed) * 64'd5 + 64'd5);
  endfunction
  real watchdog_ns = 0.0;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("shift_rounds=%d", shift_rounds)) shift_rounds = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7092;
    clk_period_ns = period_ns;
    ns_unit = 1ns;
    seed_generators();
    foreach (mfd_staging[n]) mfd_staging[n] = '0;
    reset_register_shadows(0.0, 0.0);
    $display("aoa_tb: test %s seed %0d period %0.4f ns", test_name, seed, period_ns);
    self_test();

    if (test_name == "resets") begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      core_fall_count = 0;
      reg_fall_count = 0;
      random_drive = 1'b1;
    end

    case (test_name)
      "workload": watchdog_ns = 900000.0;
      "saturate": watchdog_ns = 400000.0;
      "resets": watchdog_ns = 300000.0 + 60000.0 * (shift_rounds - 1);
      "backpressure_norm_stall": watchdog_ns = 400000.0;
      "reset_start": watchdog_ns = 400000.0;
      "registers": watchdog_ns = 400000.0;
      default: watchdog_ns = 200000.0;
    endcase

    setup_done = 1'b1;
    if (test_name != "resets") bring_up();
    case (test_name)
      "basic": test_basic();
      "workload": test_workload();
      "capon_deadlock": test_capon_deadlock();
      "norm_stall": test_norm_stall();
      "res_backpressure": test_res_backpressure();
      "backpressure_norm_stall": test_backpressure_norm_stall();
      "minus2048": test_minus2048();
      "framing": test_framing();
      "registers": test_registers();
      "resets": test_resets();
      "saturate": test_saturate();
      "bounds": test_bounds();
      "basic_bounds": test_basic_bounds();
      "cases": test_cases();
      "release_sweep": test_release_sweep();
      "reset_start": test_reset_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // A new period takes effect from the next falling edge
  initial begin : core_clock
    longint half_cycles;
    real base_ns;
    real current_ns;
    half_cycles = 0;
    base_ns = 0.0;
    wait (setup_done);
    current_ns = clk_period_ns;
    forever begin
      half_cycles++;
      #((base_ns + real'(half_cycles) * 0.5 * current_ns) * ns_unit - $realtime);
      clk = ~clk;
      if (clk == 1'b0 && clk_period_ns != current_ns) begin
        base_ns = now_ns();
        half_cycles = 0;
        current_ns = clk_period_ns;
      end
    end
  end

  initial begin : register_clock
    longint half_cycles;
    real base_ns;
    real current_ns;
    half_cycles = 0;
    base_ns = REG_PHASE_NS;
    current_ns = REG_PERIOD_NS;
    wait (setup_done);
    #(REG_PHASE_NS * ns_unit);
    forever begin
      reg_clk = ~reg_clk;
      if (reg_clk == 1'b0 && reg_clk_period_ns != current_ns) begin
        base_ns = now_ns();
        half_cycles = 0;
        current_ns = reg_clk_period_ns;
      end
      half_cycles++;
      #((base_ns + real'(half_cycles) * 0.5 * current_ns) * ns_unit - $realtime);
    end
  end

  initial begin : watchdog
    wait (setup_done);
    #(watchdog_ns * ns_unit);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // Placement examples of the interface (Matrix words)
  function automatic void self_test();
    bit [63:0] seen [MATRIX_WORDS];
    foreach (seen[k]) seen[k] = '0;
    if (pair_word(0, 3) != 64 * 3 + 48) fail("bench: placement of R[0][3]");
    if (pair_word(2, 29) != 64 * 7 + 18) fail("bench: placement of R[2][29]");
    if (diagonal_word(5) != 64 * 2 + 51 || !diagonal_high(5)) fail("bench: placement of R[5][5]");
    for (int i = 0; i < ANTENNAS; i++) begin
      int index;
      for (int j = i + 1; j < ANTENNAS; j++) begin
        index = pair_word(i, j);
        seen[index] = seen[index] + 2;
      end
      index = diagonal_word(i);
      seen[index] = seen[index] + 1;
    end
    foreach (seen[k]) if (seen[k] != 2) fail($sformatf("bench: matrix word %0d holds %0d halves", k, seen[k]));
  endfunction

endmodule
