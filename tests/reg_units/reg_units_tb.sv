// Unit testbench of the register port and the register bank across resets
`timescale 1ns/1ps
module reg_units_tb;
  import aoa_pkg::*;

  localparam real TC = 0.7092;
  localparam real TR = 5.0;
  localparam real REG_PHASE = 1.2679;

  real rst_n_min_ns;
  real reg_rst_n_min_ns;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 1;
  logic reg_rst_n = 1;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic mfd_wr_ready = 1;

  always #(TC / 2) clk = ~clk;
  initial begin
    #(REG_PHASE);
    forever #(TR / 2) reg_clk = ~reg_clk;
  end

  // Units as the top wires them
  logic core_rst;
  logic reg_rst;
  logic [10:0] unit_rst;
  logic rif_req, rif_we, rif_waited, regs_ack;
  logic [7:0] rif_addr;
  logic [31:0] rif_wdata, regs_rdata, cfg;
  logic mfd_wr_valid;
  logic [10:0] mfd_wr_addr;
  logic [127:0] mfd_wr_data;

  reset_sync u_core_rst_sync (.clk(clk), .raw_rst_n(rst_n), .rst(core_rst));
  reset_sync u_reg_rst_sync (.clk(reg_clk), .raw_rst_n(reg_rst_n), .rst(reg_rst));
  reset_tree #(.LEAVES(11)) u_rst_tree (.clk(clk), .rst_in(core_rst), .rst_out(unit_rst));

  reg_bank u_regs (
    .clk(clk), .rst(unit_rst[9]), .test_en(1'b0),
    .rif_req(rif_req), .rif_we(rif_we), .rif_addr(rif_addr), .rif_wdata(rif_wdata), .rif_waited(rif_waited),
    .regs_ack(regs_ack), .regs_rdata(regs_rdata), .cfg(cfg), .front_busy(1'b0), .norm_busy(1'b0), .scan_busy(1'b0),
    .drop_event(1'b0), .discard_event(1'b0), .result_event(1'b0),
    .mfd_wr_valid(mfd_wr_valid), .mfd_wr_addr(mfd_wr_addr), .mfd_wr_data(mfd_wr_data), .mfd_wr_ready(mfd_wr_ready)
  );

  reg_interface u_rif (
    .reg_clk(reg_clk), .rst_reg(reg_rst), .test_en(1'b0), .core_rst(unit_rst[10]),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .rif_req(rif_req), .rif_we(rif_we), .rif_addr(rif_addr), .rif_wdata(rif_wdata), .rif_waited(rif_waited),
    .regs_ack(regs_ack), .regs_rdata(regs_rdata)
  );

  // Events of one case
  real core_entry [$];
  real core_exit [$];
  real port_entry [$];
  real port_exit [$];
  real exec_time [$];
  logic [7:0] exec_addr [$];
  real ack_time [$];
  logic [31:0] ack_data [$];
  int commits;

  function automatic void clear_record();
    core_entry.delete(); core_exit.delete(); port_entry.delete(); port_exit.delete();
    exec_time.delete(); exec_addr.delete(); ack_time.delete(); ack_data.delete();
    commits = 0;
  endfunction

  always @(posedge clk) begin
    if (u_regs.write) begin
      exec_time.push_back($realtime);
      exec_addr.push_back(rif_addr);
      if (rif_addr == REG_MFD_COMMIT) commits++;
    end
  end
  always @(unit_rst[9]) begin
    if (unit_rst[9] === 1'b1) core_entry.push_back($realtime);
    if (unit_rst[9] === 1'b0) core_exit.push_back($realtime);
  end
  always @(reg_rst) begin
    if (reg_rst === 1'b1) port_entry.push_back($realtime);
    if (reg_rst === 1'b0) port_exit.push_back($realtime);
  end
  always @(posedge reg_clk) begin
    if (reg_ack === 1'b1) begin
      ack_time.push_back($realtime);
      ack_data.push_back(reg_rdata);
    end
  end

  // Host: the request goes up just after a reg_clk edge and drops after
  // reg_ack, or at the fall of reg_rst_n unless it is held
  bit hold_through = 0;
  bit host_busy = 0;
  task automatic host_access(bit we, logic [7:0] addr, logic [31:0] data);
    host_busy = 1;
    #0.2;
    reg_we = we; reg_addr = addr; reg_wdata = data; reg_req = 1;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (reg_rst_n === 1'b0 && !hold_through) break;
      if (reg_ack === 1'b1) break;
    end
    #0.2;
    reg_req = 0;
    host_busy = 0;
  endtask

  task automatic pulse(ref logic line, input real low_ns);
    line = 0;
    #(low_ns);
    line = 1;
  endtask

  // Results by rule
  string rule = "";
  string rules [$];
  int cases [string];
  int failures [string];
  int allowed [string];
  string allowed_text [string];

  function automatic void start_rule(string name, string outcome = "");
    rule = name;
    rules.push_back(name);
    cases[name] = 0;
    failures[name] = 0;
    allowed[name] = 0;
    allowed_text[name] = outcome;
  endfunction

  function automatic void fail(string text);
    failures[rule]++;
    if (failures[rule] <= 20) $display("FAIL %s: %s", rule, text);
  endfunction

  function automatic void note_allowed(string text);
    allowed[rule]++;
    $display("NOTE %s: %s", rule, text);
  endfunction

  function automatic real last_or(real list [$], real fallback);
    return list.size() ? list[$] : fallback;
  endfunction

  // Both domains settled, then CONFIG and the accesses since quiet_from are
  // checked, and a write and a read of CONFIG must go through normally
  task automatic settle_and_probe(string label, bit check_reset, real quiet_from);
    logic [31:0] value;
    repeat (40) @(posedge reg_clk);
    if (check_reset && cfg !== CONFIG_RESET) fail($sformatf("%s: CONFIG %h after both resets", label, cfg));
    foreach (exec_time[n])
      if (check_reset && exec_time[n] > quiet_from)
        fail($sformatf("%s: access to %02h carried out at %0.3f, after the core left reset at %0.3f", label,
                       exec_addr[n], exec_time[n], quiet_from));
    value = $urandom;
    host_access(1, REG_CONFIG, value);
    host_access(0, REG_CONFIG, 0);
    if (ack_data.size() == 0 || ack_data[$] !== value)
      fail($sformatf("%s: next write and read of CONFIG gave %h, wrote %h", label, ack_data.size() ? ack_data[$] : 32'hx,
                     value));
    repeat (4) @(posedge reg_clk);
  endtask

  // Start states for force, which takes static values only
  logic [31:0] start_bits;
  logic [31:0] start_value;
  logic [7:0] start_addr;
  logic start_mark;
  logic start_ack;

  // Forced start: a write of CONFIG up at the core with rif_waited or
  // renewed set, the acknowledge up or not, then both resets at their
  // minimum lengths
  task automatic forced_start(real fall_offset, real port_offset, bit mark_waited, bit ack_up, logic [31:0] value);
    string label;
    @(posedge reg_clk);
    #(fall_offset);
    clear_record();
    start_value = value;
    start_mark = mark_waited;
    start_ack = ack_up;
    force u_rif.rif_req = 1; force u_rif.rif_we = 1; force u_rif.rif_addr = REG_CONFIG; force u_rif.rif_wdata = start_value;
    force u_rif.rif_waited = start_mark; force u_rif.reg_ack = 0; force u_rif.waited = 0;
    force u_rif.u_ack_sync.first_stage = start_ack; force u_rif.u_ack_sync.second_stage = start_ack;
    force u_rif.u_core_rst_sync.first_stage = 1; force u_rif.u_core_rst_sync.second_stage = 1;
    force u_regs.u_req_sync.first_stage = 1; force u_regs.u_req_sync.second_stage = 1;
    force u_regs.regs_ack = start_ack; force u_regs.stale = 0; force u_regs.renewed = !start_mark;
    force u_regs.reset_delayed = 0;
    #0.001;
    release u_rif.rif_req; release u_rif.rif_we; release u_rif.rif_addr; release u_rif.rif_wdata;
    release u_rif.rif_waited; release u_rif.reg_ack; release u_rif.waited;
    release u_rif.u_ack_sync.first_stage; release u_rif.u_ack_sync.second_stage;
    release u_rif.u_core_rst_sync.first_stage; release u_rif.u_core_rst_sync.second_stage;
    release u_regs.u_req_sync.first_stage; release u_regs.u_req_sync.second_stage;
    release u_regs.regs_ack; release u_regs.stale; release u_regs.renewed; release u_regs.reset_delayed;
    fork
      pulse(rst_n, rst_n_min_ns);
      begin
        if (port_offset > 0) #(port_offset);
        pulse(reg_rst_n, reg_rst_n_min_ns);
      end
    join
    label = $sformatf("%s, ack %0d, rst_n at reg_clk edge + %0.3f, reg_rst_n %+0.3f",
                      mark_waited ? "rif_waited" : "renewed", ack_up, fall_offset, port_offset);
    repeat (30) @(posedge reg_clk);
    cases[rule]++;
    settle_and_probe(label, 1, last_or(core_exit, 0.0));
  endtask

  // Random start state of every flop of the handshake and of the reset
  // synchronizers, then both resets at their minimum lengths
  task automatic random_start(real fall_offset, real port_offset);
    logic [7:0] addresses [5] = '{REG_CONFIG, REG_MFD_COMMIT, REG_MFD_DATA0, REG_MFD_ADDR, REG_ERRORS};
    logic [31:0] bits = $urandom;
    string label;
    @(posedge reg_clk);
    #(fall_offset);
    clear_record();
    start_bits = bits;
    start_addr = addresses[$urandom_range(0, 4)];
    start_value = $urandom;
    force u_rif.rif_req = start_bits[0]; force u_rif.rif_we = 1; force u_rif.rif_addr = start_addr;
    force u_rif.rif_wdata = start_value; force u_rif.rif_waited = start_bits[1]; force u_rif.reg_ack = start_bits[2];
    force u_rif.waited = start_bits[3];
    force u_rif.u_ack_sync.first_stage = start_bits[4]; force u_rif.u_ack_sync.second_stage = start_bits[5];
    force u_rif.u_core_rst_sync.first_stage = start_bits[6]; force u_rif.u_core_rst_sync.second_stage = start_bits[7];
    force u_regs.u_req_sync.first_stage = start_bits[8]; force u_regs.u_req_sync.second_stage = start_bits[9];
    force u_regs.regs_ack = start_bits[10]; force u_regs.stale = start_bits[11]; force u_regs.renewed = start_bits[12];
    force u_regs.reset_delayed = start_bits[13]; force u_regs.mfd_wr_valid = start_bits[14];
`ifndef RESET_SYNC_MODEL
    force u_core_rst_sync.stages = start_bits[16:15]; force u_reg_rst_sync.stages = start_bits[18:17];
`endif
    force u_rst_tree.region_rst = start_bits[22:19]; force u_rst_tree.rst_out = {start_bits[23], start_bits[24], 9'h0};
    #0.001;
    release u_rif.rif_req; release u_rif.rif_we; release u_rif.rif_addr; release u_rif.rif_wdata;
    release u_rif.rif_waited; release u_rif.reg_ack; release u_rif.waited;
    release u_rif.u_ack_sync.first_stage; release u_rif.u_ack_sync.second_stage;
    release u_rif.u_core_rst_sync.first_stage; release u_rif.u_core_rst_sync.second_stage;
    release u_regs.u_req_sync.first_stage; release u_regs.u_req_sync.second_stage;
    release u_regs.regs_ack; release u_regs.stale; release u_regs.renewed; release u_regs.reset_delayed;
    release u_regs.mfd_wr_valid;
`ifndef RESET_SYNC_MODEL
    release u_core_rst_sync.stages; release u_reg_rst_sync.stages;
`endif
    release u_rst_tree.region_rst; release u_rst_tree.rst_out;
    fork
      begin
        if (port_offset < 0) #(-port_offset);
        pulse(rst_n, rst_n_min_ns);
      end
      begin
        if (port_offset > 0) #(port_offset);
        pulse(reg_rst_n, reg_rst_n_min_ns);
      end
    join
    label = $sformatf("start state %h, rst_n at reg_clk edge + %0.3f, reg_rst_n %+0.3f", bits, fall_offset, port_offset);
    repeat (30) @(posedge reg_clk);
    cases[rule]++;
    if (mfd_wr_valid !== 1'b0 || mfd_wr_addr !== '0 || mfd_wr_data !== '0)
      fail($sformatf("%s: manifold staging %b %h %h", label, mfd_wr_valid, mfd_wr_addr, mfd_wr_data));
    if (u_regs.drop_count !== '0 || u_regs.discard_count !== '0) fail($sformatf("%s: ERRORS not cleared", label));
    foreach (ack_time[n])
      if (ack_time[n] > port_entry[$] + 1.5 * TR)
        fail($sformatf("%s: reg_ack at %0.3f, the port in reset from %0.3f", label, ack_time[n], port_entry[$]));
    settle_and_probe(label, 1, last_or(core_exit, 0.0));
  endtask

  // A write posted at a reg_clk edge, rst_n falling fall_delay after it and
  // reg_rst_n port_offset after rst_n
  task automatic both_together(real fall_delay, real port_offset, logic [7:0] addr, logic [31:0] value);
    string label;
    @(posedge reg_clk);
    clear_record();
    fork
      host_access(1, addr, value);
      begin
        if (fall_delay > 0) #(fall_delay);
        fork
          pulse(rst_n, rst_n_min_ns);
          begin
            if (port_offset > 0) #(port_offset);
            pulse(reg_rst_n, reg_rst_n_min_ns);
          end
        join
      end
    join_any
    wait (!host_busy && rst_n && reg_rst_n);
    label = $sformatf("write %02h, rst_n %0.3f after the request, reg_rst_n %+0.3f, acked %0d",
                      addr, fall_delay, port_offset, ack_time.size());
    cases[rule]++;
    foreach (ack_time[n])
      if (port_entry.size() && ack_time[n] > port_entry[0] + 1.5 * TR)
        fail($sformatf("%s: reg_ack at %0.3f after the port entered reset", label, ack_time[n]));
    repeat (30) @(posedge reg_clk);
    settle_and_probe(label, 1, last_or(core_exit, 0.0));
  endtask

  // A write waits in a long core reset, rst_n is released for release_ns,
  // and then both resets fall, reg_rst_n port_offset after rst_n. With
  // check_reset clear the case only counts a write carried out after the
  // core left reset.
  task automatic waited_then_both(real release_ns, real port_offset, bit check_reset);
    string label;
    logic [31:0] value = $urandom;
    real quiet_from;
    @(posedge reg_clk);
    clear_record();
    rst_n = 0;
    repeat (6) @(posedge reg_clk);
    fork
      host_access(1, REG_CONFIG, value);
      begin
        repeat (3) @(posedge reg_clk);
        #(TC * 1.3);
        rst_n = 1;
        #(release_ns);
        fork
          pulse(rst_n, rst_n_min_ns);
          begin
            if (port_offset > 0) #(port_offset);
            pulse(reg_rst_n, reg_rst_n_min_ns);
          end
        join
      end
    join
    wait (!host_busy && rst_n && reg_rst_n);
    label = $sformatf("waited write, release %0.3f ns, reg_rst_n %+0.3f, acked %0d", release_ns, port_offset,
                      ack_time.size());
    cases[rule]++;
    repeat (30) @(posedge reg_clk);
    quiet_from = last_or(core_exit, 0.0);
    if (!check_reset) begin
      foreach (exec_time[n])
        if (exec_time[n] > quiet_from) begin
          note_allowed($sformatf("%s: carried out at %0.3f, the core out of reset at %0.3f", label, exec_time[n],
                                 quiet_from));
          break;
        end
    end
    settle_and_probe(label, check_reset, quiet_from);
  endtask

  // A write waits through a long core reset, rst_n is released for
  // release_ns and falls again for its minimum
  task automatic write_across_release(real release_ns, real phase);
    string label;
    logic [31:0] value = $urandom;
    real entry, acked_at;
    @(posedge reg_clk);
    clear_record();
    rst_n = 0;
    repeat (6) @(posedge reg_clk);
    fork
      host_access(1, REG_CONFIG, value);
      begin
        repeat (3) @(posedge reg_clk);
        #(phase);
        rst_n = 1;
        #(release_ns);
        pulse(rst_n, rst_n_min_ns);
      end
    join
    repeat (30) @(posedge reg_clk);
    cases[rule]++;
    label = $sformatf("release of %0.3f ns, phase %0.3f", release_ns, phase);
    if (ack_time.size() != 1) begin
      fail($sformatf("%s: %0d acknowledges", label, ack_time.size()));
    end else begin
      acked_at = ack_time[0];
      entry = core_entry[$];
      if (acked_at < core_exit[$]) begin
        if (acked_at > entry + 4 * TR)
          fail($sformatf("%s: reg_ack at %0.3f, %0.2f reg_clk cycles after the core entered reset", label, acked_at,
                         (acked_at - entry) / TR));
        if (cfg !== CONFIG_RESET)
          fail($sformatf("%s: acknowledged at %0.3f before the reset, CONFIG %h afterwards", label, acked_at, cfg));
      end else if (cfg !== value) begin
        fail($sformatf("%s: acknowledged at %0.3f after the reset, CONFIG %h, wrote %h", label, acked_at, cfg, value));
      end
      foreach (exec_time[n])
        if (exec_time[n] > acked_at)
          fail($sformatf("%s: carried out at %0.3f, after reg_ack at %0.3f", label, exec_time[n], acked_at));
    end
  endtask

  // An MFD_COMMIT waits for the core, and reg_rst_n falls port_delay after
  // the release of rst_n (negative: before it). The host drops the request
  // at the fall, or holds it through the reset.
  task automatic commit_in_wait(real port_delay, bit hold);
    string label;
    @(posedge reg_clk);
    clear_record();
    hold_through = hold;
    rst_n = 0;
    repeat (6) @(posedge reg_clk);
    fork
      host_access(1, REG_MFD_COMMIT, $urandom);
      begin
        repeat (14) @(posedge reg_clk);
        #(TC * 0.4);
        fork
          begin
            if (port_delay < 0) #(-port_delay);
            rst_n = 1;
          end
          begin
            if (port_delay > 0) #(port_delay);
            pulse(reg_rst_n, reg_rst_n_min_ns);
          end
        join
      end
    join
    repeat (40) @(posedge reg_clk);
    hold_through = 0;
    cases[rule]++;
    label = $sformatf("commit waiting, reg_rst_n %+0.3f ns from the release of rst_n, %s", port_delay,
                      hold ? "held" : "dropped");
    if (!hold) begin
      if (ack_time.size() != 0 && ack_time[0] > port_entry[0] + 1.5 * TR)
        fail($sformatf("%s: reg_ack at %0.3f", label, ack_time[0]));
      foreach (exec_time[n])
        if (exec_time[n] > port_exit[0])
          fail($sformatf("%s: carried out at %0.3f, the port out of reset at %0.3f", label, exec_time[n], port_exit[0]));
    end else begin
      if (ack_time.size() != 1) fail($sformatf("%s: %0d acknowledges", label, ack_time.size()));
      if (commits == 0) fail($sformatf("%s: acknowledged, never committed", label));
      if (commits > 1) note_allowed($sformatf("%s: %0d commits for one reg_ack", label, commits));
    end
  endtask

  // A write held through reg_rst_n with the core running, reg_rst_n falling
  // fall_delay after the request goes up
  task automatic held_request(real fall_delay, logic [7:0] addr);
    string label;
    @(posedge reg_clk);
    clear_record();
    hold_through = 1;
    fork
      host_access(1, addr, $urandom);
      begin
        #(fall_delay);
        pulse(reg_rst_n, reg_rst_n_min_ns);
      end
    join
    hold_through = 0;
    repeat (10) @(posedge reg_clk);
    cases[rule]++;
    label = $sformatf("write %02h held through reg_rst_n %0.3f ns after the request", addr, fall_delay);
    if (ack_time.size() != 1) fail($sformatf("%s: %0d acknowledges", label, ack_time.size()));
    else if (ack_time[0] < port_exit[0] && ack_time[0] > port_entry[0] + 1.5 * TR)
      fail($sformatf("%s: acknowledged in reset", label));
    if (exec_time.size() == 0) fail($sformatf("%s: acknowledged, never carried out", label));
    if (exec_time.size() > 1) note_allowed($sformatf("%s: carried out %0d times", label, exec_time.size()));
  endtask

  string group;
  int total;
  initial begin
    if (!$value$plusargs("rst_n_min_ns=%f", rst_n_min_ns)) rst_n_min_ns = 40.0;
    if (!$value$plusargs("reg_rst_n_min_ns=%f", reg_rst_n_min_ns)) reg_rst_n_min_ns = 40.0;
    if (!$value$plusargs("group=%s", group)) group = "";

    // Power-up reset
    rst_n = 0; reg_rst_n = 0;
    #200;
    rst_n = 1; reg_rst_n = 1;
    #100;

    case (group)
      "forced": begin
        start_rule("E2.4 / E3.1 forced start states");
        for (int k = 0; k < 15; k++)
          for (int p = -4; p <= 4; p++)
            for (int m = 0; m < 2; m++)
              for (int a = 0; a < 2; a++)
                forced_start(0.1 + k * TC / 2, p * TR / 4, m, a, $urandom);
      end

      "random": begin
        start_rule("E3.1 random start states");
        for (int k = 0; k < 3000; k++)
          random_start($urandom_range(0, 4999) / 1000.0 + 0.0003, (int'($urandom_range(0, 10000)) - 5000) / 1000.0);
      end

      "together": begin
        start_rule("E3.2 both resets together");
        for (int k = -14; k < 60; k++)
          for (int p = -4; p <= 4; p++)
            both_together(k * TC / 2 + 0.05, p * TR / 4, REG_CONFIG, $urandom);

        // Manifold writes held up by a pending word
        for (int k = 0; k < 20; k++) begin
          mfd_wr_ready = 0;
          host_access(1, REG_MFD_COMMIT, 0);
          both_together(k * TR / 2 + 0.05, (k % 5 - 2) * TR / 2, REG_MFD_DATA0, $urandom);
          mfd_wr_ready = 1;
          if (mfd_wr_data !== '0) fail($sformatf("pending manifold word, staging %h", mfd_wr_data));
        end

        for (int k = 0; k < 60; k++)
          for (int p = -4; p <= 4; p++)
            waited_then_both(k * TC / 2 + 0.05, p * TR / 4, 1);
      end

      "release": begin
        start_rule("E3.3 write across a short release");
        for (int k = 0; k < 80; k++)
          for (int ph = 0; ph < 4; ph++)
            write_across_release(k * TC / 2 + 0.05, 0.1 + ph * TC * 1.8);
      end

      "port": begin
        start_rule("E3.7 reg_rst_n during a waiting access");
        for (int k = -60; k <= 20; k++) commit_in_wait(k * TR / 4 + 0.07, 0);
        start_rule("E3.6 waiting commit held through reg_rst_n", "committed twice");
        for (int k = -60; k <= 20; k++) commit_in_wait(k * TR / 4 + 0.07, 1);
      end

      "held": begin
        start_rule("E3.6 request held through reg_rst_n", "carried out twice");
        for (int k = 0; k < 48; k++) begin
          held_request(k * TC / 2 + 0.05, REG_CONFIG);
          held_request(k * TC / 2 + 0.05, REG_MFD_COMMIT);
        end
      end

      // reg_rst_n 10 to 45 ns after rst_n, so the resets are not together
      "late": begin
        start_rule("E3.8 reg_rst_n late in a waited write", "carried out after the core left reset");
        for (int k = 0; k < 40; k++) waited_then_both(3.0 + (k % 4) * TC, 10.0 + k * 0.9, 0);
      end

      default: $display("FAIL no such group: %s", group);
    endcase

    foreach (rules[n])
      if (allowed_text[rules[n]] != "")
        $display("RESULT %s: %0d cases, %0d failures, %s in %0d (allowed)", rules[n], cases[rules[n]],
                 failures[rules[n]], allowed_text[rules[n]], allowed[rules[n]]);
      else
        $display("RESULT %s: %0d cases, %0d failures", rules[n], cases[rules[n]], failures[rules[n]]);
    if (rules.size() == 0) $display("UNITS FAIL");
    else begin
      total = 0;
      foreach (rules[n]) total += failures[rules[n]] + (cases[rules[n]] == 0);
      if (total == 0) $display("UNITS PASS");
      else $display("UNITS FAIL");
    end
    $finish;
  end

endmodule
