// SRS stream slave. Beats enter a two-entry skid buffer behind a registered
// srs_tready, each with the CONFIG value of the cycle in which it moved, so a
// UE later latches the value that was in force when its first beat arrived.
// The first two beats of a group wait in the assembly register, and a group is
// offered to the accumulator once its tlast beat reaches the head: as a
// snapshot if that is the third beat, otherwise as a dropped group that weighs
// ceil(beats / 3).
module srs_ingest
  import aoa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_en,

  input  logic [STREAM_BITS-1:0]   srs_tdata,
  input  logic [TAG_BITS-1:0]      srs_tuser,
  input  logic                     srs_tlast,
  input  logic                     srs_tvalid,
  output logic                     srs_tready,

  input  ue_config_t               cfg,

  output logic                     group_valid,
  output logic                     group_snapshot,
  output logic [TAG_BITS-1:0]      group_tag,
  output ue_config_t               group_cfg,
  output logic [12:0]              group_weight,
  output logic [SNAPSHOT_BITS-1:0] group_data,
  input  logic                     group_take,

  output logic                     drop_event
);

  typedef struct packed {
    logic [STREAM_BITS-1:0] data;
    logic [TAG_BITS-1:0] user;
    logic last;
    ue_config_t cfg;
  } beat_t;

  beat_t port_beat;
  beat_t head;
  beat_t skid;
  logic head_valid;
  logic skid_valid;
  logic ready_q;
  logic beat_in;
  logic head_pop;
  logic head_load;
  logic skid_load;
  logic head_clk;
  logic skid_clk;

  // Framing state
  logic [1:0] beat_count;
  logic [1:0] phase;
  logic [12:0] weight;
  logic [STREAM_BITS-1:0] first_beat;
  logic [STREAM_BITS-1:0] second_beat;
  logic [TAG_BITS-1:0] first_tag;
  ue_config_t first_cfg;
  logic first_load;
  logic second_load;
  logic weight_load;
  logic first_clk;
  logic second_clk;
  logic weight_clk;
  logic [12:0] weight_next;

  assign port_beat = '{data: srs_tdata, user: srs_tuser, last: srs_tlast, cfg: cfg};
  assign srs_tready = ready_q;
  assign beat_in = srs_tvalid & ready_q;

  // Non-last beats leave the head at once, a tlast beat when its group is taken
  assign head_pop = head_valid & (~head.last | group_take);

  // Skid buffer
  assign head_load = beat_in & (~head_valid | head_pop) | head_pop & skid_valid;
  assign skid_load = beat_in & head_valid & ~head_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid & ~head_pop | beat_in | skid_valid;
      skid_valid <= skid_valid & ~head_pop | skid_load;
      ready_q <= ~(skid_valid & ~head_pop | skid_load);
    end
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : port_beat;
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= port_beat;
  end

  // Group framing
  assign first_load = head_pop & ~head.last & (beat_count == 2'd0);
  assign second_load = head_pop & ~head.last & (beat_count == 2'd1);
  assign weight_load = rst | head_pop;

  always_ff @(posedge clk) begin
    if (rst | head_pop & head.last) begin
      beat_count <= 2'd0;
      phase <= 2'd0;
    end else if (head_pop) begin
      beat_count <= beat_count + {1'b0, beat_count != 2'd3};
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // Weight counts the started triples of beats and stops at the largest count
  assign weight_next = (phase == 2'd0 && weight != 13'h1fff) ? weight + 13'd1 : weight;

  clock_gate u_weight_gate (
    .clk(clk),
    .enable(weight_load),
    .test_enable(test_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (rst | head.last) begin
      weight <= 13'd0;
    end else begin
      weight <= weight_next;
    end
  end

  clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load),
    .test_enable(test_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= head.data;
    first_tag <= head.user;
    first_cfg <= head.cfg;
  end

  clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .test_enable(test_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_beat <= head.data;
  end

  // Offer to the accumulator
  assign group_valid = head_valid & head.last;
  assign group_snapshot = (beat_count == 2'd2);
  assign group_tag = (beat_count == 2'd0) ? head.user : first_tag;
  assign group_cfg = (beat_count == 2'd0) ? head.cfg : first_cfg;
  assign group_weight = weight_next;
  assign group_data = {head.data, second_beat, first_beat};

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= group_valid & group_take & ~group_snapshot;
    end
  end

endmodule
