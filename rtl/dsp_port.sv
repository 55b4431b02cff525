// DSP port. A pull reads one address of all eight banks for two dsp_cov
// beats, which go to the output register and a one-beat skid register. When
// back-pressure leaves no room for a read that comes back from the capture,
// we drop it and read that address again, so a stalled pull needs no buffer
// for reads in flight and gives up the read ports until the beat moves.
// Returns on dsp_inv are checked against the oldest outstanding pull and
// written through the bank write ports, or discarded up to tlast.
module dsp_port
  import aoa_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    test_en,

  output logic [STREAM_BITS-1:0]                  dsp_cov_tdata,
  output logic [TAG_BITS-1:0]                     dsp_cov_tuser,
  output logic                                    dsp_cov_tlast,
  output logic                                    dsp_cov_tvalid,
  input  logic                                    dsp_cov_tready,

  input  logic [STREAM_BITS-1:0]                  dsp_inv_tdata,
  input  logic [TAG_BITS-1:0]                     dsp_inv_tuser,
  input  logic                                    dsp_inv_tlast,
  input  logic                                    dsp_inv_tvalid,
  output logic                                    dsp_inv_tready,

  input  logic                                    pull_valid,
  input  logic                                    pull_ctx,
  input  logic [TAG_BITS-1:0]                     pull_tag,
  output logic                                    pull_take,
  output logic                                    pull_active,
  output logic                                    pull_rd_req,
  output logic [COV_ADDR_BITS-1:0]                pull_rd_addr,
  input  logic                                    pull_rd_grant,
  input  logic [COV_BANKS-1:0][COV_WORD_BITS-1:0] cov_rd_capture,

  output logic                                    ret_wr_valid,
  output logic [COV_ADDR_BITS-1:0]                ret_wr_addr,
  output logic                                    ret_wr_half,
  output logic [STREAM_BITS-1:0]                  ret_wr_data,
  input  logic                                    ret_wr_grant,
  output logic                                    ret_retire,
  output logic                                    ret_retire_ctx,
  output logic                                    ret_retire_error,

  output logic                                    discard_event
);

  localparam int HALF_BITS = 4 * COV_WORD_BITS;

  typedef struct packed {
    logic ctx;
    logic [TAG_BITS-1:0] tag;
  } pull_entry_t;

  typedef struct packed {
    logic [STREAM_BITS-1:0] data;
    logic [TAG_BITS-1:0] user;
    logic last;
  } beat_t;

  typedef enum logic [1:0] {
    RET_IDLE,
    RET_WRITE,
    RET_DISCARD
  } ret_state_t;

  // Pull
  logic pull_busy;
  logic pull_ctx_q;
  logic [TAG_BITS-1:0] pull_tag_q;
  logic [6:0] issue_addr;
  logic [6:0] expect_addr;
  logic granted_last;
  logic stalled;
  logic [2:0] read_valid;
  logic [5:0] read_addr [3];
  logic arrival;
  logic out_free;
  logic accept;
  logic rewind;
  logic out_move;
  logic out_load;
  logic pull_end;
  logic hold_valid;
  logic hold_last;
  logic [HALF_BITS-1:0] hold_data;
  logic tag_clk;
  logic out_clk;
  logic hold_clk;

  // Outstanding pulls, oldest first
  pull_entry_t oldest;
  pull_entry_t second;
  logic [1:0] outstanding_count;
  logic [1:0] entry_load;
  logic entry0_clk;
  logic entry1_clk;

  // Return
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
  ret_state_t ret_state;
  logic [6:0] ret_beat;
  logic [6:0] write_beat;
  logic oldest_match;
  logic head_writes;
  logic write_end;
  logic retire_now;

  // Pull start and read requests, one read every other cycle at most
  assign pull_take = pull_valid & ~pull_busy;
  assign pull_active = pull_busy & ~expect_addr[6] & ~stalled;
  assign pull_rd_req = pull_active & ~issue_addr[6] & ~granted_last;
  assign pull_rd_addr = {pull_ctx_q, issue_addr[5:0]};

  assign out_move = dsp_cov_tvalid & dsp_cov_tready;
  assign pull_end = out_move & dsp_cov_tlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_busy <= 1'b0;
      granted_last <= 1'b0;
      stalled <= 1'b0;
      read_valid <= '0;
    end else begin
      if (pull_take) begin
        pull_busy <= 1'b1;
      end else if (pull_end) begin
        pull_busy <= 1'b0;
      end
      granted_last <= pull_rd_grant;
      stalled <= dsp_cov_tvalid & ~dsp_cov_tready;
      read_valid <= {read_valid[1:0], pull_rd_grant};
    end
  end

  always_ff @(posedge clk) begin
    read_addr[0] <= issue_addr[5:0];
    read_addr[1] <= read_addr[0];
    read_addr[2] <= read_addr[1];
  end

  clock_gate u_tag_gate (
    .clk(clk),
    .enable(pull_take),
    .test_enable(test_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    pull_ctx_q <= pull_ctx;
    pull_tag_q <= pull_tag;
  end

  // Reads come back from the capture three cycles after their grant. One
  // that finds no room is dropped, and the request address goes back to it.
  // dsp_cov_tready arrives late in the cycle, so it only enables registers
  // and never selects data.
  assign arrival = read_valid[2] & ~expect_addr[6] & (read_addr[2] == expect_addr[5:0]);
  assign out_free = ~dsp_cov_tvalid | dsp_cov_tready;
  assign accept = arrival & ~hold_valid & out_free;
  assign rewind = arrival & ~accept;

  always_ff @(posedge clk) begin
    if (pull_take) begin
      issue_addr <= 7'd0;
      expect_addr <= 7'd0;
    end else begin
      if (rewind) begin
        issue_addr <= expect_addr;
      end else if (pull_rd_grant) begin
        issue_addr <= issue_addr + 7'd1;
      end
      if (accept) begin
        expect_addr <= expect_addr + 7'd1;
      end
    end
  end

  // Output and skid registers; a beat in the skid register goes out first
  assign out_load = out_free & (hold_valid | arrival);

  always_ff @(posedge clk) begin
    if (rst) begin
      dsp_cov_tvalid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      dsp_cov_tvalid <= out_load | ~out_free;
      hold_valid <= accept | hold_valid & ~out_free;
    end
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(test_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (hold_valid) begin
      dsp_cov_tdata <= hold_data;
      dsp_cov_tlast <= hold_last;
    end else begin
      dsp_cov_tdata <= cov_rd_capture[3:0];
      dsp_cov_tlast <= 1'b0;
    end
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= cov_rd_capture[7:4];
    hold_last <= (expect_addr[5:0] == 6'd63);
  end

  assign dsp_cov_tuser = pull_tag_q;

  // Outstanding pulls
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_count <= 2'd0;
    end else begin
      outstanding_count <= outstanding_count + {1'b0, pull_end} - {1'b0, retire_now};
    end
  end

  assign entry_load[0] = retire_now | pull_end & (outstanding_count == 2'd0);
  assign entry_load[1] = pull_end;

  clock_gate u_entry0_gate (
    .clk(clk),
    .enable(entry_load[0]),
    .test_enable(test_en),
    .gated_clk(entry0_clk)
  );

  always_ff @(posedge entry0_clk) begin
    if (retire_now && outstanding_count == 2'd2) begin
      oldest <= second;
    end else begin
      oldest <= '{ctx: pull_ctx_q, tag: pull_tag_q};
    end
  end

  clock_gate u_entry1_gate (
    .clk(clk),
    .enable(entry_load[1]),
    .test_enable(test_en),
    .gated_clk(entry1_clk)
  );

  always_ff @(posedge entry1_clk) begin
    second <= '{ctx: pull_ctx_q, tag: pull_tag_q};
  end

  // Return skid buffer
  assign port_beat = '{data: dsp_inv_tdata, user: dsp_inv_tuser, last: dsp_inv_tlast};
  assign dsp_inv_tready = ready_q;
  assign beat_in = dsp_inv_tvalid & ready_q;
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

  // Return check on the first beat, against the oldest outstanding pull
  assign oldest_match = (outstanding_count != 2'd0) & (head.user == oldest.tag);
  assign head_writes = head_valid & (ret_state == RET_WRITE | ret_state == RET_IDLE & oldest_match);
  assign write_beat = (ret_state == RET_WRITE) ? ret_beat : 7'd0;
  assign head_pop = head_valid & (~head_writes | ret_wr_grant);

  assign ret_wr_valid = head_writes;
  assign ret_wr_addr = {oldest.ctx, write_beat[6:1]};
  assign ret_wr_half = write_beat[0];
  assign ret_wr_data = head.data;

  // The pull retires with the 128th beat or an earlier tlast
  assign write_end = head.last | (write_beat == 7'd127);
  assign retire_now = head_writes & ret_wr_grant & write_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_state <= RET_IDLE;
      ret_retire <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      if (head_pop) begin
        case (ret_state)
          RET_IDLE: begin
            if (!head.last) begin
              ret_state <= oldest_match ? RET_WRITE : RET_DISCARD;
            end
          end
          RET_WRITE: begin
            if (head.last) begin
              ret_state <= RET_IDLE;
            end else if (write_beat == 7'd127) begin
              ret_state <= RET_DISCARD;
            end
          end
          default: begin
            if (head.last) ret_state <= RET_IDLE;
          end
        endcase
      end
      ret_retire <= retire_now;
      discard_event <= head_pop & (ret_state == RET_IDLE) & ~oldest_match;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      ret_beat <= write_beat + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_now) begin
      ret_retire_ctx <= oldest.ctx;
      ret_retire_error <= ~(head.last & (write_beat == 7'd127));
    end
  end

endmodule
