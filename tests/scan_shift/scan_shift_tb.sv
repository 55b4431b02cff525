// Scan shift through every chain of the final netlist. With scan_en high a
// random stream enters each chain, and from the chain's length on, each bit
// must come out after that many clocks, inverted once for every flop, since
// the scan flops have only QN.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED = 256;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  aoa dut (
    .clk(clk),
    .rst_n(1'b0),
    .srs_tdata('0),
    .srs_tuser('0),
    .srs_tlast(1'b0),
    .srs_tvalid(1'b0),
    .srs_tready(),
    .dsp_cov_tdata(),
    .dsp_cov_tuser(),
    .dsp_cov_tlast(),
    .dsp_cov_tvalid(),
    .dsp_cov_tready(1'b0),
    .dsp_inv_tdata('0),
    .dsp_inv_tuser('0),
    .dsp_inv_tlast(1'b0),
    .dsp_inv_tvalid(1'b0),
    .dsp_inv_tready(),
    .res_tdata(),
    .res_tvalid(),
    .res_tready(1'b0),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit sent [CHAINS][MAX_LENGTH + CHECKED + 1];
  int errors [CHAINS];
  int ones [CHAINS];

  // Chain lengths, one line per chain: index, length, then words that are not read
  task automatic read_chains(string path);
    int file;
    int chain;
    int flops;
    string rest;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "no chain file %s", path);
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d", chain, flops) != 2) begin
        $fatal(1, "%s lists %0d chains, not %0d", path, line, CHAINS);
      end
      void'($fgets(rest, file));
      if (flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "chain %0d has %0d flops", chain, flops);
      end
      length[chain] = flops;
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int cycles;
    int seed;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "give the chain file as +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_chains(path);
    cycles = 0;
    foreach (length[chain]) begin
      cycles = length[chain] > cycles ? length[chain] : cycles;
    end
    cycles += CHECKED;

    // Both clocks shift together: new bits go in while the clocks are low,
    // and the outputs are read just after the rising edge.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      foreach (length[chain]) begin
        sent[chain][edge_count] = $urandom_range(1);
        scan_in[chain] = sent[chain][edge_count];
      end
      #5;
      clk = 1'b1;
      reg_clk = 1'b1;
      #1;
      foreach (length[chain]) begin
        int first;
        logic expected;
        first = edge_count - length[chain] + 1;
        if (first >= 1 && first <= CHECKED) begin
          expected = sent[chain][first] ^ length[chain][0];
          ones[chain] += expected;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: bit %0d came out as %b after %0d clocks, expected %b",
                       chain, first, scan_out[chain], edge_count, expected);
            end
            errors[chain]++;
          end
        end
      end
      #4;
      clk = 1'b0;
      reg_clk = 1'b0;
    end

    foreach (length[chain]) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong, %0d ones", chain, length[chain],
               errors[chain], CHECKED, ones[chain]);
      if (errors[chain] > 0 || ones[chain] == 0 || ones[chain] == CHECKED) begin
        $error("chain %0d fails the shift", chain);
      end
    end
    $finish;
  end

endmodule
