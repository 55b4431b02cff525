// The scan sequencer owns the four matrix slots, the order of points and stage A.
// A slot goes from free to writing when the normalizer claims it, to ready
// when the matrix is complete and to scanning when the point generator takes
// it, and is free again once its result has entered the result buffer. The
// generator walks the coarse points of a UE, waits for the coarse best, walks
// the clipped fine window and requests the prefetch of each point, while
// stage A reads the scan words row by row and holds on the stall cause itself.
module scan_sequencer
  import aoa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  // Normalizer
  input  logic norm_wr_en,
  output logic slot_free,
  output logic [1:0] slot_free_id,
  input  logic slot_claim,
  input  logic slot_done,
  input  logic [1:0] slot_done_id,
  input  slot_desc_t slot_done_desc,

  // Peak tracker
  input  logic slot_release,
  input  logic [1:0] slot_release_id,
  input  logic result_full,
  input  logic coarse_valid,
  input  logic [4:0] coarse_az,
  input  logic [3:0] coarse_el,
  output logic point_valid,
  output logic [1:0] point_slot,
  output logic [4:0] point_az,
  output logic [3:0] point_el,
  output logic point_fine,
  output logic point_first,
  output logic point_last,
  output logic point_direct,
  output slot_desc_t point_desc,

  // Stall cause, to the lane array
  output logic stall_cause,

  // Scan banks, stage A
  output logic scan_rd_en,
  output logic [SCAN_ADDR_BITS-1:0] scan_rd_addr,

  // Manifold store
  output logic fetch_start,
  output logic [8:0] fetch_point,
  input  logic fetch_ready,
  output logic point_swap,
  output logic [4:0] element_select,

  // Stage M, to the lane array
  output logic read_valid,
  output logic [4:0] read_row,
  output logic [$clog2(PASSES)-1:0] read_pass,

  // Register file
  output logic scan_busy
);

  localparam int PASS_BITS = $clog2(PASSES);
  localparam int LAST_ROW = ROWS - 1;
  localparam int SLOT_BITS = $clog2(SLOTS);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_WRITING,
    SLOT_READY,
    SLOT_SCANNING
  } slot_state_t;

  typedef enum logic [1:0] {
    GEN_IDLE,
    GEN_POINT,
    GEN_DRAIN
  } gen_state_t;

  // Stall cause, a normalizer write in this cycle or two results waiting
  assign stall_cause = norm_wr_en || result_full;

  // Slot table and ready queue
  slot_state_t slot_state_q [SLOTS];
  slot_state_t slot_state_d [SLOTS];
  slot_desc_t slot_desc_q [SLOTS];
  logic [SLOT_BITS-1:0] alloc_ptr_q;
  logic [SLOT_BITS-1:0] alloc_ptr_d;
  logic [SLOT_BITS-1:0] ready_id_q [SLOTS];
  logic [SLOT_BITS-1:0] ready_head_q;
  logic [SLOT_BITS-1:0] ready_tail_q;
  logic [SLOT_BITS:0] ready_count_q;
  logic [SLOT_BITS-1:0] head_id;
  slot_desc_t head_desc;
  logic head_available;
  logic head_inverted;
  logic any_scanning;
  logic take_head;

  assign head_id = ready_id_q[ready_head_q];
  assign head_desc = slot_desc_q[head_id];
  assign head_available = ready_count_q != '0;
  assign head_inverted = (head_desc.az_min > head_desc.az_max) || (head_desc.el_min > head_desc.el_max);

  always_comb begin
    any_scanning = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state_q[s] == SLOT_SCANNING) begin
        any_scanning = 1'b1;
      end
    end
  end

  // Stage A
  logic a_valid_q;
  logic [4:0] a_row_q;
  logic [PASS_BITS-1:0] a_pass_q;
  logic [SLOT_BITS-1:0] a_slot_q;
  logic a_end;
  logic swap;

  // Point generator
  gen_state_t gen_state_q;
  gen_state_t gen_state_d;
  logic [SLOT_BITS-1:0] gen_slot_q;
  logic [SLOT_BITS-1:0] gen_slot_d;
  slot_desc_t gen_desc_q;
  slot_desc_t gen_desc_d;
  logic [4:0] gen_az_q;
  logic [4:0] gen_az_d;
  logic [3:0] gen_el_q;
  logic [3:0] gen_el_d;
  logic gen_fine_q;
  logic gen_fine_d;
  logic gen_first_q;
  logic gen_first_d;
  logic gen_last_q;
  logic [4:0] window_az_low_q;
  logic [4:0] window_az_high_q;
  logic [3:0] window_el_high_q;
  logic [4:0] window_az_low;
  logic [4:0] window_az_high;
  logic [3:0] window_el_low;
  logic [3:0] window_el_high;
  logic new_point;
  logic direct_push;

  assign a_end = a_valid_q && (a_row_q == 5'(LAST_ROW)) && (a_pass_q == PASS_BITS'(PASSES - 1));
  assign swap = !stall_cause && (!a_valid_q || a_end) && (gen_state_q == GEN_POINT) && fetch_ready;
  assign point_swap = swap;

  // Coarse grid of every second point from the lower bounds
  logic [5:0] coarse_az_step;
  logic [3:0] coarse_el_step;
  logic coarse_row_wrap;
  logic [4:0] coarse_next_az;
  logic [3:0] coarse_next_el;
  logic coarse_last;

  assign coarse_az_step = {1'b0, gen_az_q} + 6'd2;
  assign coarse_el_step = gen_el_q + 4'd2;
  assign coarse_row_wrap = coarse_az_step > {1'b0, gen_desc_q.az_max};
  assign coarse_next_az = coarse_row_wrap ? gen_desc_q.az_min : coarse_az_step[4:0];
  assign coarse_next_el = coarse_row_wrap ? coarse_el_step : gen_el_q;
  assign coarse_last = coarse_row_wrap && ({1'b0, gen_el_q} + 5'd2 > {1'b0, gen_desc_q.el_max});

  // Fine window of two points around the coarse best, clipped to the bounds
  assign window_az_low = ({1'b0, coarse_az} >= {1'b0, gen_desc_q.az_min} + 6'd2) ? coarse_az - 5'd2 : gen_desc_q.az_min;
  assign window_az_high = ({1'b0, coarse_az} + 6'd2 <= {1'b0, gen_desc_q.az_max}) ? coarse_az + 5'd2 : gen_desc_q.az_max;
  assign window_el_low = ({1'b0, coarse_el} >= {1'b0, gen_desc_q.el_min} + 5'd2) ? coarse_el - 4'd2 : gen_desc_q.el_min;
  assign window_el_high = ({1'b0, coarse_el} + 5'd2 <= {1'b0, gen_desc_q.el_max}) ? coarse_el + 4'd2 : gen_desc_q.el_max;

  logic fine_row_wrap;
  logic [4:0] fine_next_az;
  logic [3:0] fine_next_el;
  logic fine_last;

  assign fine_row_wrap = gen_az_q == window_az_high_q;
  assign fine_next_az = fine_row_wrap ? window_az_low_q : gen_az_q + 5'd1;
  assign fine_next_el = fine_row_wrap ? gen_el_q + 4'd1 : gen_el_q;
  assign fine_last = fine_row_wrap && (gen_el_q == window_el_high_q);

  // Generator next state
  always_comb begin
    gen_state_d = gen_state_q;
    gen_slot_d = gen_slot_q;
    gen_desc_d = gen_desc_q;
    gen_az_d = gen_az_q;
    gen_el_d = gen_el_q;
    gen_fine_d = gen_fine_q;
    gen_first_d = gen_first_q;
    new_point = 1'b0;
    direct_push = 1'b0;
    take_head = 1'b0;

    case (gen_state_q)
      GEN_IDLE: begin
        if (head_available && head_inverted) begin
          // Its result goes straight to the peak tracker once the UEs before it are out
          if (!any_scanning) begin
            take_head = 1'b1;
            direct_push = 1'b1;
          end
        end else if (head_available) begin
          take_head = 1'b1;
          new_point = 1'b1;
          gen_state_d = GEN_POINT;
          gen_slot_d = head_id;
          gen_desc_d = head_desc;
          gen_az_d = head_desc.az_min;
          gen_el_d = head_desc.el_min;
          gen_fine_d = 1'b0;
          gen_first_d = 1'b1;
        end
      end

      GEN_POINT: begin
        if (swap && !gen_last_q) begin
          new_point = 1'b1;
          gen_first_d = 1'b0;
          if (gen_fine_q) begin
            gen_az_d = fine_next_az;
            gen_el_d = fine_next_el;
          end else begin
            gen_az_d = coarse_next_az;
            gen_el_d = coarse_next_el;
          end
        end else if (swap && !gen_fine_q) begin
          gen_state_d = GEN_DRAIN;
        end else if (swap) begin
          gen_state_d = GEN_IDLE;
        end
      end

      GEN_DRAIN: begin
        if (coarse_valid) begin
          new_point = 1'b1;
          gen_state_d = GEN_POINT;
          gen_az_d = window_az_low;
          gen_el_d = window_el_low;
          gen_fine_d = 1'b1;
          gen_first_d = 1'b1;
        end
      end

      default: begin
        gen_state_d = GEN_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_state_q <= GEN_IDLE;
    end else begin
      gen_state_q <= gen_state_d;
    end
  end

  always_ff @(posedge clk) begin
    gen_slot_q <= gen_slot_d;
    gen_desc_q <= gen_desc_d;
    gen_az_q <= gen_az_d;
    gen_el_q <= gen_el_d;
    gen_fine_q <= gen_fine_d;
    gen_first_q <= gen_first_d;
  end

  // Last point of the coarse grid or of the fine window. The flag follows the
  // point one cycle late, which is safe because the next swap waits for the
  // point's prefetch, so it comes several cycles after fetch_start.
  always_ff @(posedge clk) begin
    gen_last_q <= gen_fine_q ? fine_last : coarse_last;
  end

  always_ff @(posedge clk) begin
    if (gen_state_q == GEN_DRAIN && coarse_valid) begin
      window_az_low_q <= window_az_low;
      window_az_high_q <= window_az_high;
      window_el_high_q <= window_el_high;
    end
  end

  // Prefetch request
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_start <= 1'b0;
    end else begin
      fetch_start <= new_point;
    end
  end

  always_ff @(posedge clk) begin
    if (new_point) begin
      fetch_point <= {gen_el_d, gen_az_d};
    end
  end

  // Point records for the peak tracker, in scan order
  always_ff @(posedge clk) begin
    if (rst) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= swap || direct_push;
    end
  end

  always_ff @(posedge clk) begin
    if (direct_push) begin
      point_slot <= head_id;
      point_az <= head_desc.az_min;
      point_el <= head_desc.el_min;
      point_fine <= 1'b1;
      point_first <= 1'b1;
      point_last <= 1'b1;
      point_direct <= 1'b1;
      point_desc <= head_desc;
    end else if (swap) begin
      point_slot <= gen_slot_q;
      point_az <= gen_az_q;
      point_el <= gen_el_q;
      point_fine <= gen_fine_q;
      point_first <= gen_first_q;
      point_last <= gen_last_q;
      point_direct <= 1'b0;
      point_desc <= gen_desc_q;
    end
  end

  // Stage A row and pass counters, held on the cause itself
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
    end else if (!stall_cause) begin
      a_valid_q <= swap || (a_valid_q && !a_end);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_row_q <= '0;
      a_pass_q <= '0;
      a_slot_q <= '0;
    end else if (!stall_cause && swap) begin
      a_row_q <= '0;
      a_pass_q <= '0;
      a_slot_q <= gen_slot_q;
    end else if (!stall_cause && a_valid_q && !a_end) begin
      a_row_q <= a_row_q + 5'd1;
      if (a_row_q == 5'(LAST_ROW)) begin
        a_pass_q <= a_pass_q + 1'b1;
      end
    end
  end

  // Word (r, h) of slot s is at 64 s + 2 r + h
  assign scan_rd_en = a_valid_q;
  assign scan_rd_addr = {a_slot_q, a_row_q, a_pass_q[PASS_BITS-1]};
  assign element_select = a_row_q;

  // Stage M follows stage A and is never held
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= a_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= a_row_q;
    read_pass <= a_pass_q;
  end

  // Slot states
  always_comb begin
    alloc_ptr_d = alloc_ptr_q + SLOT_BITS'(slot_claim);
    for (int s = 0; s < SLOTS; s++) begin
      slot_state_d[s] = slot_state_q[s];
      if (slot_claim && alloc_ptr_q == SLOT_BITS'(s)) begin
        slot_state_d[s] = SLOT_WRITING;
      end
      if (slot_done && slot_done_id == SLOT_BITS'(s)) begin
        slot_state_d[s] = SLOT_READY;
      end
      if (take_head && head_id == SLOT_BITS'(s)) begin
        slot_state_d[s] = SLOT_SCANNING;
      end
      if (slot_release && slot_release_id == SLOT_BITS'(s)) begin
        slot_state_d[s] = SLOT_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state_q[s] <= SLOT_FREE;
      end
      alloc_ptr_q <= '0;
    end else begin
      slot_state_q <= slot_state_d;
      alloc_ptr_q <= alloc_ptr_d;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_desc
    logic desc_clk;
    slot_desc_t desc_q;

    clock_gate u_desc_gate (
      .clk(clk),
      .enable(slot_done && slot_done_id == SLOT_BITS'(s)),
      .test_enable(test_en),
      .gated_clk(desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc_q <= slot_done_desc;
    end

    assign slot_desc_q[s] = desc_q;
  end

  // Ready queue in the order of slot_done
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_head_q <= '0;
      ready_tail_q <= '0;
      ready_count_q <= '0;
    end else begin
      if (slot_done) begin
        ready_tail_q <= ready_tail_q + 1'b1;
      end
      if (take_head) begin
        ready_head_q <= ready_head_q + 1'b1;
      end
      ready_count_q <= ready_count_q + (SLOT_BITS + 1)'(slot_done) - (SLOT_BITS + 1)'(take_head);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_done) begin
      ready_id_q[ready_tail_q] <= slot_done_id;
    end
  end

  // Free slot offer, in claim order. Taking the queue head moves a slot
  // from ready to scanning, which changes neither flag, so both are formed
  // without it.
  logic [SLOTS-1:0] free_next;
  logic [SLOTS-1:0] busy_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_next[s] = (slot_state_q[s] == SLOT_FREE && !(slot_claim && alloc_ptr_q == SLOT_BITS'(s)))
                  || (slot_release && slot_release_id == SLOT_BITS'(s));
      busy_next[s] = (slot_state_q[s] == SLOT_READY || slot_state_q[s] == SLOT_SCANNING
                      || (slot_done && slot_done_id == SLOT_BITS'(s)))
                  && !(slot_release && slot_release_id == SLOT_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= 1'b0;
      slot_free_id <= '0;
      scan_busy <= 1'b0;
    end else begin
      slot_free <= free_next[alloc_ptr_d];
      slot_free_id <= alloc_ptr_d;
      scan_busy <= busy_next != '0;
    end
  end

  // Handshake order and the settled last flag, checked as the slot table samples them
  always_ff @(posedge clk) begin
    if (!rst) begin
      claim_of_busy_slot: assert (!slot_claim || slot_state_q[alloc_ptr_q] == SLOT_FREE);
      done_of_idle_slot: assert (!slot_done || slot_state_q[slot_done_id] == SLOT_WRITING);
      release_of_idle_slot: assert (!slot_release || slot_state_q[slot_release_id] == SLOT_SCANNING);
      coarse_best_unexpected: assert (!coarse_valid || gen_state_q == GEN_DRAIN);
      last_flag_unsettled: assert (!swap || !fetch_start);
    end
  end

endmodule
