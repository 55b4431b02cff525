// DSP port. A pull reads one address of all eight banks for two dsp_cov
// beats. The output register takes the low half at once when it is free, and
// a two-beat skid buffer keeps what it cannot take, so the pull decides from
// registers alone and dsp_cov_tready enables only the output stage. A read
// that comes back while the skid buffer holds a beat is dropped and read
// again. Returns on dsp_inv are checked against the oldest outstanding pull
// and written through the bank write ports, or discarded up to tlast.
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
  input  logic                                    fold_write_next,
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
  logic pull_done;
  logic [2:0] read_valid;
  logic [5:0] read_addr [3];
  logic arrival;
  logic accept;
  logic rewind;
  logic tag_clk;

  // Output stage
  logic out_free;
  logic out_next;
  logic out_load;
  logic low_valid;
  logic high_valid;
  logic high_last;
  logic [HALF_BITS-1:0] low_data;
  logic [HALF_BITS-1:0] high_data;
  logic out_clk;
  logic pair_clk;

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
  logic last_pending;
  logic last_next;
  logic head_pop;
  logic head_load;
  logic skid_load;
  logic head_clk;
  logic skid_clk;
  ret_state_t ret_state;
  logic [6:0] ret_beat;
  logic [6:0] write_beat;
  logic final_next;
  logic final_beat;
  pull_entry_t check_entry;
  logic oldest_match;
  logic head_writes;
  logic write_end;
  logic retire_now;

  // Pull start and read requests, one read every other cycle at most
  assign pull_take = pull_valid & ~pull_busy;
  assign pull_active = pull_busy & ~expect_addr[6] & ~stalled;
  assign pull_rd_req = pull_active & ~issue_addr[6] & ~granted_last;
  assign pull_rd_addr = {pull_ctx_q, issue_addr[5:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_busy <= 1'b0;
      granted_last <= 1'b0;
      read_valid <= '0;
    end else begin
      if (pull_take) begin
        pull_busy <= 1'b1;
      end else if (pull_done) begin
        pull_busy <= 1'b0;
      end
      granted_last <= pull_rd_grant;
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
  // that finds a beat still in the skid buffer is dropped, and the request
  // address goes back to it.
  assign arrival = read_valid[2] & ~expect_addr[6] & (read_addr[2] == expect_addr[5:0]);
  assign accept = arrival & ~high_valid;
  assign rewind = arrival & high_valid;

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

  // Skid buffer. An accepted read always fills both beats, and a beat counts
  // as pending until the output register has taken it. The low beat is
  // pending only when the output register was full, and the high beat goes
  // out after it.
  clock_gate u_pair_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    low_data <= cov_rd_capture[3:0];
    high_data <= cov_rd_capture[7:4];
    high_last <= (expect_addr[5:0] == 6'd63);
  end

  // Output register. dsp_cov_tready reaches only the enable of its clock
  // gate and the control registers below, and never a data select. tlast
  // is a control register with a reset, so it is never unknown after one.
  assign out_free = ~dsp_cov_tvalid | dsp_cov_tready;
  assign out_next = low_valid | high_valid | accept;
  assign out_load = out_free & out_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      dsp_cov_tvalid <= 1'b0;
      dsp_cov_tlast <= 1'b0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      stalled <= 1'b0;
      pull_done <= 1'b0;
    end else begin
      dsp_cov_tvalid <= ~out_free | out_next;
      if (out_load) begin
        dsp_cov_tlast <= ~low_valid & high_valid & high_last;
      end
      low_valid <= (low_valid | accept) & ~out_free;
      high_valid <= accept | high_valid & (low_valid | ~out_free);
      stalled <= dsp_cov_tvalid & ~dsp_cov_tready;
      pull_done <= dsp_cov_tvalid & dsp_cov_tready & dsp_cov_tlast;
    end
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(test_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (low_valid) begin
      dsp_cov_tdata <= low_data;
    end else if (high_valid) begin
      dsp_cov_tdata <= high_data;
    end else begin
      dsp_cov_tdata <= cov_rd_capture[3:0];
    end
  end

  assign dsp_cov_tuser = pull_tag_q;

  // Outstanding pulls
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_count <= 2'd0;
    end else begin
      outstanding_count <= outstanding_count + {1'b0, pull_done} - {1'b0, retire_now};
    end
  end

  assign entry_load[0] = retire_now | pull_done & (outstanding_count == 2'd0);
  assign entry_load[1] = pull_done;

  clock_gate u_entry0_gate (
    .clk(clk),
    .enable(entry_load[0]),
    .test_enable(test_en),
    .gated_clk(entry0_clk)
  );

  // With two outstanding, only a retire loads the oldest entry
  always_ff @(posedge entry0_clk) begin
    if (outstanding_count == 2'd2) begin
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

  // While the fold takes the write ports, no beat is taken behind a tlast
  // beat that has not left the head. A final beat that waits for the fold
  // then holds the next return back at its first beat, and not in the
  // middle, where a discard must flow.
  assign last_next = beat_in & dsp_inv_tlast | last_pending & ~(head_pop & head.last);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      last_pending <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid & ~head_pop | beat_in | skid_valid;
      skid_valid <= skid_valid & ~head_pop | skid_load;
      last_pending <= last_next;
      ready_q <= ~(skid_valid & ~head_pop | skid_load | last_next & fold_write_next);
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

  // Return check on the first beat, against the oldest outstanding pull.
  // The count follows the last dsp_cov beat a cycle late, so a pull that
  // ended in the previous cycle is checked from its own registers, which
  // hold until the next pull is taken.
  assign check_entry = (outstanding_count == 2'd0) ? '{ctx: pull_ctx_q, tag: pull_tag_q} : oldest;
  assign oldest_match = ((outstanding_count != 2'd0) | pull_done) & (head.user == check_entry.tag);
  assign head_writes = head_valid & (ret_state == RET_WRITE | ret_state == RET_IDLE & oldest_match);
  assign write_beat = (ret_state == RET_WRITE) ? ret_beat : 7'd0;
  assign head_pop = head_valid & (~head_writes | ret_wr_grant);

  assign ret_wr_valid = head_writes;
  assign ret_wr_addr = {check_entry.ctx, write_beat[6:1]};
  assign ret_wr_half = write_beat[0];
  assign ret_wr_data = head.data;

  // The pull retires with the 128th beat or an earlier tlast
  assign final_beat = (ret_state == RET_WRITE) & final_next;
  assign write_end = head.last | final_beat;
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
            end else if (final_beat) begin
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

  // Next beat index, and whether it is the 128th
  always_ff @(posedge clk) begin
    if (head_pop) begin
      ret_beat <= write_beat + 7'd1;
      final_next <= (write_beat == 7'd126);
    end
  end

  always_ff @(posedge clk) begin
    if (retire_now) begin
      ret_retire_ctx <= check_entry.ctx;
      ret_retire_error <= ~(head.last & final_beat);
    end
  end

endmodule
