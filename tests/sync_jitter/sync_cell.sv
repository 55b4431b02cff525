// Simulation model of the two-stage synchronizer with a random latency
`ifndef SYNC_LATENCY_FIRST
`define SYNC_LATENCY_FIRST 1
`endif
`ifndef SYNC_LATENCY_LAST
`define SYNC_LATENCY_LAST 3
`endif

module sync_cell (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  localparam int FIRST = `SYNC_LATENCY_FIRST;
  localparam int LAST = `SYNC_LATENCY_LAST;

  // Input as sampled at the last edge, and the output
  logic first_stage;
  logic second_stage;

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

  // A change seen at edge k reaches the output at edge k + latency - 1, so
  // latency 2 is the flop pair. A change is never passed by a later one:
  // when both fall due at one edge the earlier is lost, as a short pulse can
  // be when the first flop resolves late.
  always @(posedge clk) begin
    longint due;
    int latency;
    edge_count++;
    if (async_in !== first_stage) begin
      latency = draw_latency();
      draws[latency]++;
      due = edge_count + longint'(latency) - 1;
      if (pending_due.size() != 0 && due < pending_due[$]) due = pending_due[$];
      pending_value.push_back(async_in);
      pending_due.push_back(due);
    end
    first_stage = async_in;
    while (pending_due.size() != 0 && pending_due[0] <= edge_count) begin
      second_stage <= pending_value.pop_front();
      void'(pending_due.pop_front());
    end
  end

  assign sync_out = second_stage;

  final begin
    string counts;
    counts = "";
    foreach (draws[n]) counts = {counts, $sformatf(" %0d:%0d", n, draws[n])};
    $display("SYNC DRAWS %m latency%s", counts);
  end

endmodule
