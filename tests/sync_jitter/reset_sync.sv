// Simulation model of the reset synchronizer with a random latency
`ifndef SYNC_LATENCY_FIRST
`define SYNC_LATENCY_FIRST 1
`endif
`ifndef SYNC_LATENCY_LAST
`define SYNC_LATENCY_LAST 3
`endif

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst
);

  // Latencies relative to the flop pair, so that a longer chain keeps its
  // nominal delay
  localparam int FIRST = `SYNC_LATENCY_FIRST + STAGES - 2;
  localparam int LAST = `SYNC_LATENCY_LAST + STAGES - 2;

  logic sampled;
  logic synced;

  longint edge_count = 0;
  logic pending_value [$];
  longint pending_due [$];
  int draws [FIRST:LAST];
  longint unsigned stream;

  // The simulator hands every instance the same random sequence, so each
  // one mixes its seed draw with a hash of its own name.
  function automatic longint unsigned name_hash(string name);
    longint unsigned hash = 64'hcbf29ce484222325;
    for (int k = 0; k < name.len(); k++) hash = (hash ^ longint'(name[k])) * 64'h100000001b3;
    return hash;
  endfunction

  function automatic int draw_latency();
    longint unsigned mixed;
    stream += 64'h9e3779b97f4a7c15;
    mixed = stream;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
    mixed = mixed ^ (mixed >> 31);
    return FIRST + int'(mixed % longint'(LAST - FIRST + 1));
  endfunction

  initial begin
    foreach (draws[n]) draws[n] = 0;
    stream = {$urandom, $urandom} ^ name_hash($sformatf("%m"));
  end

  // Same rule as the synchronizer model: a change seen at edge k reaches
  // the output at edge k + latency - 1 and never passes an earlier one
  always @(posedge clk) begin
    longint due;
    int latency;
    edge_count++;
    if (raw_rst_n !== sampled) begin
      latency = draw_latency();
      draws[latency]++;
      due = edge_count + longint'(latency) - 1;
      if (pending_due.size() != 0 && due < pending_due[$]) due = pending_due[$];
      pending_value.push_back(raw_rst_n);
      pending_due.push_back(due);
    end
    sampled = raw_rst_n;
    while (pending_due.size() != 0 && pending_due[0] <= edge_count) begin
      synced <= pending_value.pop_front();
      void'(pending_due.pop_front());
    end
  end

  assign rst = ~synced;

  final begin
    string counts;
    counts = "";
    foreach (draws[n]) counts = {counts, $sformatf(" %0d:%0d", n, draws[n])};
    $display("SYNC DRAWS %m latency%s", counts);
  end

endmodule
