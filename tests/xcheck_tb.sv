// Four-state reset check of the synthesized netlist
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aoa_pkg::*;

  localparam real CLK_PERIOD_NS = 0.7092;
  localparam real REG_PERIOD_NS = 5.0;

  // Minimum reset lengths of the interface
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;

  // Idle time after the later reset ends, in reg_clk cycles (about 450 clk cycles)
  localparam int IDLE_REG_CYCLES = 64;

  localparam int MAX_REPORTS = 20;

  // Block ports, every input held at 0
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

  aoa dut (.*);

  // Clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  // Resets, each low from time 0 for exactly its minimum length
  logic core_checked = 1'b0;
  logic reg_checked = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_checked = 1'b1;
  end

  // Control outputs, sampled mid-cycle from the end of each minimum reset on
  string controls[6] = '{"srs_tready", "dsp_cov_tvalid", "dsp_cov_tlast", "dsp_inv_tready", "res_tvalid", "reg_ack"};
  int unknown_count[string];
  int reports = 0;
  int core_samples = 0;
  int reg_samples = 0;

  task automatic sample(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count[name]++;
      reports++;
      if (reports <= MAX_REPORTS) begin
        $display("%t: %s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      sample("srs_tready", srs_tready);
      sample("dsp_cov_tvalid", dsp_cov_tvalid);
      sample("dsp_cov_tlast", dsp_cov_tlast);
      sample("dsp_inv_tready", dsp_inv_tready);
      sample("res_tvalid", res_tvalid);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checked) begin
      reg_samples++;
      sample("reg_ack", reg_ack);
    end
  end

  // Data outputs are only reported
  function automatic int unknown_bits(logic [STREAM_BITS-1:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

  task automatic report_data(string name, logic [STREAM_BITS-1:0] value, int width);
    $display("data output %s: %0d of %0d bits unknown", name, unknown_bits(value, width), width);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    foreach (controls[i]) unknown_count[controls[i]] = 0;
    wait (core_checked && reg_checked);
    repeat (IDLE_REG_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);

    report_data("dsp_cov_tdata", STREAM_BITS'(dsp_cov_tdata), STREAM_BITS);
    report_data("dsp_cov_tuser", STREAM_BITS'(dsp_cov_tuser), TAG_BITS);
    report_data("res_tdata", STREAM_BITS'(res_tdata), 64);
    report_data("reg_rdata", STREAM_BITS'(reg_rdata), REG_DATA_BITS);
    report_data("scan_out", STREAM_BITS'(scan_out), SCAN_CHAINS);

    foreach (controls[i]) begin
      $display("control output %s: unknown in %0d samples", controls[i], unknown_count[controls[i]]);
    end
    $display("samples: %0d of clk, %0d of reg_clk", core_samples, reg_samples);
    if (core_samples == 0 || reg_samples == 0) begin
      $error("no samples taken");
    end else if (reports != 0) begin
      $error("%0d samples of control outputs unknown after reset", reports);
    end else begin
      $display("control outputs known after reset");
    end
    $finish;
  end

endmodule
