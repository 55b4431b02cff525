// Covariance accumulator. It opens and closes UEs on the groups that the
// ingest offers, folds each snapshot into one of two contexts with eight
// read-modify-write datapaths (one per bank, all banks at the same address,
// 64 cycles a snapshot), and hands finished contexts in UE order to the DSP
// port or the normalizer. It also owns the bank ports: reads and writes are
// granted separately each cycle, and every read lands in one shared capture
// register three cycles after its grant.
module cov_accumulator
  import aoa_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    test_en,

  input  logic                                    group_valid,
  input  logic                                    group_snapshot,
  input  logic [TAG_BITS-1:0]                     group_tag,
  input  ue_config_t                              group_cfg,
  input  logic [12:0]                             group_weight,
  input  logic [SNAPSHOT_BITS-1:0]                group_data,
  output logic                                    group_take,

  output logic                                    bank_rd_en,
  output logic [COV_BANKS-1:0][COV_ADDR_BITS-1:0] bank_rd_addr,
  input  logic [COV_BANKS-1:0][COV_WORD_BITS-1:0] bank_rd_data,
  output logic [COV_BANKS-1:0]                    bank_wr_en,
  output logic [COV_ADDR_BITS-1:0]                bank_wr_addr,
  output logic [COV_BANKS-1:0][COV_WORD_BITS-1:0] bank_wr_data,

  output logic [COV_BANKS-1:0][COV_WORD_BITS-1:0] cov_rd_capture,

  output logic                                    pull_valid,
  output logic                                    pull_ctx,
  output logic [TAG_BITS-1:0]                     pull_tag,
  input  logic                                    pull_take,
  input  logic                                    pull_active,
  input  logic                                    pull_rd_req,
  input  logic [COV_ADDR_BITS-1:0]                pull_rd_addr,
  output logic                                    pull_rd_grant,

  input  logic                                    ret_wr_valid,
  input  logic [COV_ADDR_BITS-1:0]                ret_wr_addr,
  input  logic                                    ret_wr_half,
  input  logic [STREAM_BITS-1:0]                  ret_wr_data,
  output logic                                    ret_wr_grant,
  output logic                                    fold_write_next,
  input  logic                                    ret_retire,
  input  logic                                    ret_retire_ctx,
  input  logic                                    ret_retire_error,

  output logic                                    norm_valid,
  output logic                                    norm_ctx,
  output slot_desc_t                              norm_desc,
  input  logic                                    norm_take,
  input  logic                                    norm_pending,
  input  logic                                    norm_rd_req,
  input  logic [COV_BANKS-1:0][COV_ADDR_BITS-1:0] norm_rd_addr,
  output logic                                    norm_rd_grant,
  input  logic                                    norm_release,

  output logic                                    front_busy
);

  typedef enum logic [2:0] {
    CTX_FREE,
    CTX_OPEN,
    CTX_CLOSED,
    CTX_PULL,
    CTX_DSP,
    CTX_READY,
    CTX_NORM
  } ctx_state_t;

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic mode;
    logic [4:0] az_min;
    logic [4:0] az_max;
    logic [3:0] el_min;
    logic [3:0] el_max;
  } ctx_desc_t;

  // In-block pair (u, v) at position k of bank b; k = 3 of an even bank is
  // the diagonal word of rows b/2 and b/2 + 4.
  function automatic logic [5:0] block_pair(input logic [2:0] bank, input logic [1:0] k);
    case ({bank, k})
      5'b000_00: block_pair = {3'd1, 3'd7};
      5'b000_01: block_pair = {3'd2, 3'd6};
      5'b000_10: block_pair = {3'd3, 3'd5};
      5'b000_11: block_pair = {3'd0, 3'd4};
      5'b001_00: block_pair = {3'd0, 3'd1};
      5'b001_01: block_pair = {3'd2, 3'd7};
      5'b001_10: block_pair = {3'd3, 3'd6};
      5'b001_11: block_pair = {3'd4, 3'd5};
      5'b010_00: block_pair = {3'd0, 3'd2};
      5'b010_01: block_pair = {3'd3, 3'd7};
      5'b010_10: block_pair = {3'd4, 3'd6};
      5'b010_11: block_pair = {3'd1, 3'd5};
      5'b011_00: block_pair = {3'd0, 3'd3};
      5'b011_01: block_pair = {3'd1, 3'd2};
      5'b011_10: block_pair = {3'd4, 3'd7};
      5'b011_11: block_pair = {3'd5, 3'd6};
      5'b100_00: block_pair = {3'd0, 3'd4};
      5'b100_01: block_pair = {3'd1, 3'd3};
      5'b100_10: block_pair = {3'd5, 3'd7};
      5'b100_11: block_pair = {3'd2, 3'd6};
      5'b101_00: block_pair = {3'd0, 3'd5};
      5'b101_01: block_pair = {3'd1, 3'd4};
      5'b101_10: block_pair = {3'd2, 3'd3};
      5'b101_11: block_pair = {3'd6, 3'd7};
      5'b110_00: block_pair = {3'd0, 3'd6};
      5'b110_01: block_pair = {3'd1, 3'd5};
      5'b110_10: block_pair = {3'd2, 3'd4};
      5'b110_11: block_pair = {3'd3, 3'd7};
      5'b111_00: block_pair = {3'd0, 3'd7};
      5'b111_01: block_pair = {3'd1, 3'd6};
      5'b111_10: block_pair = {3'd2, 3'd5};
      default:   block_pair = {3'd3, 3'd4};
    endcase
  endfunction

  // Antennas (i, j) of word a in bank b, as {diagonal, i, j}
  function automatic logic [10:0] word_pair(input logic [2:0] bank, input logic [5:0] address);
    logic [1:0] p;
    logic [1:0] q;
    logic [2:0] u;
    logic [2:0] v;
    logic diagonal;
    diagonal = 1'b0;
    if (address[5:4] != 2'b11) begin
      u = address[2:0];
      v = bank - u;
      case (address[5:3])
        3'd0: {p, q} = {2'd0, 2'd1};
        3'd1: {p, q} = {2'd0, 2'd2};
        3'd2: {p, q} = {2'd0, 2'd3};
        3'd3: {p, q} = {2'd1, 2'd2};
        3'd4: {p, q} = {2'd1, 2'd3};
        default: {p, q} = {2'd2, 2'd3};
      endcase
    end else begin
      p = address[3:2];
      q = address[3:2];
      {u, v} = block_pair(bank, address[1:0]);
      diagonal = ~bank[0] & (address[1:0] == 2'd3);
    end
    word_pair = {diagonal, p, u, q, v};
  endfunction

  // Radix-4 Booth digits 0 to 4 of a 12-bit multiplier, or of its negative,
  // as {neg, one, two} each
  function automatic logic [14:0] booth_digits(input logic [9:0] multiplier, input logic negate);
    logic [10:0] bits;
    bits = {multiplier, 1'b0};
    for (int k = 0; k < 5; k++) begin
      booth_digits[3*k+2] = bits[2*k+2] ^ negate;
      booth_digits[3*k+1] = bits[2*k+1] ^ bits[2*k];
      booth_digits[3*k] = bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k] | ~bits[2*k+2] & bits[2*k+1] & bits[2*k];
    end
  endfunction

  // Partial product of Booth digit 5, complete with its sign, so that no
  // correction one is left over after the last row
  function automatic logic [13:0] booth_top(input logic [11:0] multiplicand, input logic [2:0] bits, input logic negate);
    logic [12:0] plus;
    logic [12:0] minus;
    logic neg;
    plus = {multiplicand[11], multiplicand};
    minus = -plus;
    neg = bits[2] ^ negate;
    if (bits[1] ^ bits[0]) begin
      booth_top = neg ? {minus[12], minus} : {plus[12], plus};
    end else if (bits[2] & ~bits[1] & ~bits[0] | ~bits[2] & bits[1] & bits[0]) begin
      booth_top = neg ? {minus, 1'b0} : {plus, 1'b0};
    end else begin
      booth_top = '0;
    end
  endfunction

  // Carry-save sum of the six partial products, in 25 bits so that the rows
  // of a product, and of two products, add up exactly. A negative partial
  // product of digits 0 to 4 is the complement plus a one at its lowest
  // place, and that one goes into a free low bit of the next row. Three
  // levels of 3:2 counters; the carry-propagate add is left to the next
  // stage.
  function automatic logic [49:0] booth_product(input logic [11:0] multiplicand, input logic [14:0] digits, input logic [13:0] top);
    logic [12:0] magnitude;
    logic [12:0] partial;
    logic [24:0] row [6];
    logic [24:0] sum1;
    logic [24:0] carry1;
    logic [24:0] sum2;
    logic [24:0] carry2;
    logic [24:0] sum3;
    logic [24:0] carry3;
    logic [24:0] sum4;
    logic [24:0] carry4;
    for (int k = 0; k < 5; k++) begin
      magnitude = digits[3*k+1] ? {multiplicand[11], multiplicand} : (digits[3*k] ? {multiplicand, 1'b0} : 13'd0);
      partial = magnitude ^ {13{digits[3*k+2]}};
      row[k] = {{12{partial[12]}}, partial} << (2 * k);
    end
    row[5] = {{11{top[13]}}, top} << 10;
    for (int k = 1; k < 6; k++) begin
      row[k][2*k-2] = digits[3*k-1];
    end
    {sum1, carry1} = compress(row[0], row[1], row[2]);
    {sum2, carry2} = compress(row[3], row[4], row[5]);
    {sum3, carry3} = compress(sum1, carry1, sum2);
    {sum4, carry4} = compress(sum3, carry3, carry2);
    booth_product = {sum4, carry4};
  endfunction

  // The four rows of two carry-save products reduced to two
  function automatic logic [49:0] add_rows(input logic [49:0] first_product, input logic [49:0] second_product);
    logic [24:0] sum1;
    logic [24:0] carry1;
    {sum1, carry1} = compress(first_product[49:25], first_product[24:0], second_product[49:25]);
    add_rows = compress(sum1, carry1, second_product[24:0]);
  endfunction

  // One level of 3:2 counters
  function automatic logic [49:0] compress(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    compress = {a ^ b ^ c, (a & b | a & c | b & c) << 1};
  endfunction

  // old + pair with saturation. Since |pair| < 2^24, the top byte of the sum
  // is the old top byte, one more or one less, picked by the carry out of the
  // low 24 bits, so overflow is known without the carry through the top byte.
  function automatic logic [32:0] add_saturate(input logic [31:0] old, input logic [24:0] pair);
    logic [24:0] low;
    logic [7:0] top;
    logic [7:0] up;
    logic [7:0] down;
    logic [7:0] high;
    logic overflow;
    low = {1'b0, old[23:0]} + {1'b0, pair[23:0]};
    top = old[31:24];
    for (int i = 0; i < 8; i++) begin
      up[i] = top[i] ^ (i == 0 ? 1'b1 : &(top | ~((8'd1 << i) - 8'd1)));
      down[i] = top[i] ^ (i == 0 ? 1'b1 : ~|(top & ((8'd1 << i) - 8'd1)));
    end
    case ({low[24], pair[24]})
      2'b10: begin
        high = up;
        overflow = (top == 8'h7f);
      end
      2'b01: begin
        high = down;
        overflow = (top == 8'h80);
      end
      default: begin
        high = top;
        overflow = 1'b0;
      end
    endcase
    if (overflow) begin
      add_saturate = {1'b1, top[7], {31{~top[7]}}};
    end else begin
      add_saturate = {1'b0, high, low[23:0]};
    end
  endfunction

  // Contexts and the open UE
  ctx_state_t ctx_state [2];
  ctx_desc_t ctx_desc [2];
  logic [1:0] ctx_error;
  logic [1:0] ctx_saturated;
  logic [1:0] ctx_in_fold;
  logic ue_open;
  logic ue_folded;
  logic zero_pending;
  logic newest;
  logic older;
  logic [12:0] ue_remaining;
  logic [13:0] remaining_after;
  logic count_reached;
  logic remaining_clk;

  // Group decisions
  logic group_ready;
  logic tag_match;
  logic open_ue;
  logic tag_break;
  logic take_drop;
  logic take_snapshot;
  logic ue_close;
  logic close_empty;
  logic zero_start;
  logic fold_start;
  logic fold_free;
  logic return_waiting;
  logic inverse_due;

  // Fold pipeline. F0 counts the words and holds each bank's antenna pair,
  // F1 the two samples, F2 the operands and reads the old word, F3 the
  // products and F4 the sums of two products in carry-save form, F5 those
  // sums beside the captured old word, F6 the write registers.
  logic [6:0] stage_valid;
  logic [5:0] stage_ctx;
  logic [4:0] stage_first;
  logic [5:0] stage_count [6];
  logic fold_continue;
  logic fold_read;
  logic [SNAPSHOT_BITS-1:0] fold_snapshot;
  logic snapshot_clk;
  logic [COV_BANKS-1:0] saturation_hit;
  logic read_pending;
  logic [COV_BANKS-1:0] wr_load;

  assign older = (ctx_state[~newest] != CTX_FREE) ? ~newest : newest;

  // Group decisions
  assign group_ready = group_valid & ~zero_pending;
  assign tag_match = (group_tag == ctx_desc[newest].tag);
  assign open_ue = group_ready & ~ue_open & (ctx_state[~newest] == CTX_FREE);
  assign tag_break = group_ready & ue_open & ~tag_match;
  assign take_drop = group_ready & ue_open & tag_match & ~group_snapshot;
  assign take_snapshot = group_ready & ue_open & tag_match & group_snapshot & fold_free;
  assign group_take = take_drop | take_snapshot;

  assign remaining_after = {1'b0, ue_remaining} - {1'b0, group_weight};
  assign count_reached = remaining_after[13] | (remaining_after[12:0] == 13'd0);
  assign ue_close = tag_break | group_take & count_reached;
  assign close_empty = ue_close & ~ue_folded & ~take_snapshot;

  // A fold starts only when no pull or normalizer pass wants the read ports
  // and no return beat waits for the write ports. The waiting return is taken
  // from a register to keep the DSP port's tag compare off the group hand-off.
  //
  // Folds write five cycles behind their counter, so back-to-back folds would
  // hold the write ports for two folds without a break. While a context waits
  // for its inverse, a fold starts only after the previous counter has ended,
  // which leaves a free write cycle for a waiting return.
  assign inverse_due = (ctx_state[0] == CTX_DSP) | (ctx_state[1] == CTX_DSP);
  assign fold_free = ~fold_continue & ~(inverse_due & stage_valid[0]) & ~pull_active & ~norm_pending & ~return_waiting;
  assign zero_start = zero_pending & fold_free;
  assign fold_start = take_snapshot | zero_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      ue_open <= 1'b0;
      ue_folded <= 1'b0;
      zero_pending <= 1'b0;
      newest <= 1'b1;
    end else begin
      if (open_ue) begin
        ue_open <= 1'b1;
        ue_folded <= 1'b0;
        newest <= ~newest;
      end else if (ue_close) begin
        ue_open <= 1'b0;
      end
      if (take_snapshot) begin
        ue_folded <= 1'b1;
      end
      zero_pending <= close_empty | zero_pending & ~zero_start;
    end
  end

  clock_gate u_remaining_gate (
    .clk(clk),
    .enable(open_ue | group_take),
    .test_enable(test_en),
    .gated_clk(remaining_clk)
  );

  // A count field of 0 acts as 1
  always_ff @(posedge remaining_clk) begin
    if (open_ue) begin
      ue_remaining <= (group_cfg.count == 13'd0) ? 13'd1 : group_cfg.count;
    end else begin
      ue_remaining <= remaining_after[12:0];
    end
  end

  // Context states and flags
  for (genvar c = 0; c < 2; c++) begin : g_ctx
    ctx_desc_t desc;
    logic desc_clk;
    logic open_here;

    assign open_here = open_ue & (newest != 1'(c));
    assign ctx_in_fold[c] = (|(stage_valid[5:0] & (c == 0 ? ~stage_ctx : stage_ctx)))
                          | stage_valid[6] & (bank_wr_addr[6] == 1'(c));

    always_ff @(posedge clk) begin
      if (rst) begin
        ctx_state[c] <= CTX_FREE;
      end else begin
        case (ctx_state[c])
          CTX_FREE: begin
            if (open_here) ctx_state[c] <= CTX_OPEN;
          end
          CTX_OPEN: begin
            if ((ue_close & ~close_empty | zero_start) && newest == 1'(c)) ctx_state[c] <= CTX_CLOSED;
          end
          CTX_CLOSED: begin
            if (!ctx_in_fold[c]) ctx_state[c] <= ctx_desc[c].mode ? CTX_PULL : CTX_READY;
          end
          CTX_PULL: begin
            if (pull_take && pull_ctx == 1'(c)) ctx_state[c] <= CTX_DSP;
          end
          CTX_DSP: begin
            if (ret_retire && ret_retire_ctx == 1'(c)) ctx_state[c] <= CTX_READY;
          end
          CTX_READY: begin
            if (norm_take && older == 1'(c)) ctx_state[c] <= CTX_NORM;
          end
          default: begin
            if (norm_release && older == 1'(c)) ctx_state[c] <= CTX_FREE;
          end
        endcase
      end
    end

    clock_gate u_desc_gate (
      .clk(clk),
      .enable(open_here),
      .test_enable(test_en),
      .gated_clk(desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc <= '{
        tag: group_tag,
        mode: group_cfg.mode,
        az_min: group_cfg.az_min,
        az_max: group_cfg.az_max,
        el_min: group_cfg.el_min,
        el_max: group_cfg.el_max
      };
    end

    assign ctx_desc[c] = desc;

    // Inverted bounds, dropped groups, a close by a new tag and a failed
    // return all set the error flag
    always_ff @(posedge clk) begin
      if (open_here) begin
        ctx_error[c] <= (group_cfg.az_min > group_cfg.az_max) | (group_cfg.el_min > group_cfg.el_max);
        ctx_saturated[c] <= 1'b0;
      end else begin
        if ((tag_break | take_drop) && newest == 1'(c)) ctx_error[c] <= 1'b1;
        if (ret_retire && ret_retire_error && ret_retire_ctx == 1'(c)) ctx_error[c] <= 1'b1;
        if (stage_valid[6] && (|saturation_hit) && bank_wr_addr[6] == 1'(c)) ctx_saturated[c] <= 1'b1;
      end
    end
  end

  // Hand-off in UE order
  assign pull_ctx = (ctx_state[older] == CTX_PULL) ? older : ~older;
  assign pull_valid = (ctx_state[pull_ctx] == CTX_PULL);
  assign pull_tag = ctx_desc[pull_ctx].tag;

  assign norm_valid = (ctx_state[older] == CTX_READY);
  assign norm_ctx = older;
  assign norm_desc = '{
    tag: ctx_desc[older].tag,
    error: ctx_error[older],
    saturated: ctx_saturated[older],
    mode: ctx_desc[older].mode,
    exponent: 5'd0,
    az_min: ctx_desc[older].az_min,
    az_max: ctx_desc[older].az_max,
    el_min: ctx_desc[older].el_min,
    el_max: ctx_desc[older].el_max
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      front_busy <= 1'b0;
    end else begin
      front_busy <= ue_open | zero_pending | (ctx_state[0] != CTX_FREE) | (ctx_state[1] != CTX_FREE);
    end
  end

  // Fold control
  assign fold_continue = stage_valid[0] & (stage_count[0] != 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], fold_start | fold_continue};
    end
  end

  always_ff @(posedge clk) begin
    if (fold_start) begin
      stage_count[0] <= 6'd0;
      stage_ctx[0] <= newest;
      stage_first[0] <= zero_start | ~ue_folded;
    end else if (fold_continue) begin
      stage_count[0] <= stage_count[0] + 6'd1;
    end
    for (int s = 1; s < 6; s++) begin
      stage_count[s] <= stage_count[s-1];
    end
    stage_ctx[5:1] <= stage_ctx[4:0];
    stage_first[4:1] <= stage_first[3:0];
  end

  // The closing fold of a UE without snapshots multiplies zeros
  clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(fold_start),
    .test_enable(test_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    fold_snapshot <= take_snapshot ? group_data : '0;
  end

  // Read port: a running fold, then a pull, then the normalizer. The first
  // fold of a UE holds the port but reads nothing.
  assign fold_read = stage_valid[2];
  assign pull_rd_grant = pull_rd_req & ~fold_read;
  assign norm_rd_grant = norm_rd_req & ~fold_read & ~pull_rd_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_rd_en <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      bank_rd_en <= fold_read & ~stage_first[2] | pull_rd_grant | norm_rd_grant;
      read_pending <= bank_rd_en;
    end
  end

  // Write port: the fold's new words, else a return beat on four banks
  assign ret_wr_grant = ret_wr_valid & ~stage_valid[5];
  assign fold_write_next = stage_valid[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      return_waiting <= 1'b0;
    end else begin
      return_waiting <= ret_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      bank_wr_addr <= {stage_ctx[5], stage_count[5]};
    end else if (ret_wr_grant) begin
      bank_wr_addr <= ret_wr_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wr_en <= '0;
    end else begin
      bank_wr_en <= wr_load;
    end
  end

  // Samples of the folded snapshot
  logic [2*SAMPLE_BITS-1:0] sample [ANTENNAS];

  for (genvar k = 0; k < ANTENNAS; k++) begin : g_sample
    assign sample[k] = fold_snapshot[k*2*SAMPLE_BITS +: 2*SAMPLE_BITS];
  end

  // Eight read-modify-write datapaths
  for (genvar b = 0; b < COV_BANKS; b++) begin : g_bank
    logic [10:0] pair;
    logic [2*SAMPLE_BITS-1:0] sample_i;
    logic [2*SAMPLE_BITS-1:0] sample_j;
    logic diagonal;
    logic [11:0] i_re;
    logic [11:0] i_im;
    logic [11:0] j_re;
    logic [11:0] j_im;
    logic [11:0] multiplicand_value [4];
    logic [11:0] multiplier_value [4];
    logic [11:0] multiplicand [4];
    logic [14:0] multiplier [4];
    logic [13:0] top_row [4];
    logic [49:0] product [4];
    logic [49:0] pair_rows_low;
    logic [49:0] pair_rows_high;
    logic [24:0] pair_low;
    logic [24:0] pair_high;
    logic first;
    logic [32:0] sum_low;
    logic [32:0] sum_high;
    logic [COV_WORD_BITS-1:0] capture;
    logic [COV_WORD_BITS-1:0] write_data;
    logic select_clk;
    logic operand_clk;
    logic product_clk;
    logic pair_rows_clk;
    logic pair_clk;
    logic capture_clk;
    logic write_clk;

    // F0: antenna pair of this bank's word, beside the counter
    always_ff @(posedge clk) begin
      if (fold_start) begin
        pair <= word_pair(3'(b), 6'd0);
      end else if (fold_continue) begin
        pair <= word_pair(3'(b), stage_count[0] + 6'd1);
      end
    end

    // F1: the two samples. The select must read the snapshot in the F0
    // cycle, because a following fold reloads it at the end of the last F0
    // cycle of this one.

    clock_gate u_select_gate (
      .clk(clk),
      .enable(stage_valid[0]),
      .test_enable(test_en),
      .gated_clk(select_clk)
    );

    always_ff @(posedge select_clk) begin
      sample_i <= sample[pair[9:5]];
      sample_j <= sample[pair[4:0]];
      diagonal <= pair[10];
    end

    assign i_re = sample_i[SAMPLE_BITS-1:0];
    assign i_im = sample_i[2*SAMPLE_BITS-1:SAMPLE_BITS];
    assign j_re = sample_j[SAMPLE_BITS-1:0];
    assign j_im = sample_j[2*SAMPLE_BITS-1:SAMPLE_BITS];

    // F2: operands. Off the diagonal: low = Ii Ij + Qi Qj, high = Qi Ij - Ii Qj.
    // On it: low = Ii^2 + Qi^2, high = Ij^2 + Qj^2 (j = i + 4).
    assign multiplicand_value[0] = i_re;
    assign multiplicand_value[1] = i_im;
    assign multiplicand_value[2] = diagonal ? j_re : i_im;
    assign multiplicand_value[3] = diagonal ? j_im : i_re;
    assign multiplier_value[0] = diagonal ? i_re : j_re;
    assign multiplier_value[1] = diagonal ? i_im : j_im;
    assign multiplier_value[2] = j_re;
    assign multiplier_value[3] = j_im;

    clock_gate u_operand_gate (
      .clk(clk),
      .enable(stage_valid[1]),
      .test_enable(test_en),
      .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      multiplicand <= multiplicand_value;
      multiplier[0] <= booth_digits(multiplier_value[0][9:0], 1'b0);
      multiplier[1] <= booth_digits(multiplier_value[1][9:0], 1'b0);
      multiplier[2] <= booth_digits(multiplier_value[2][9:0], 1'b0);
      multiplier[3] <= booth_digits(multiplier_value[3][9:0], ~diagonal);
      top_row[0] <= booth_top(multiplicand_value[0], multiplier_value[0][11:9], 1'b0);
      top_row[1] <= booth_top(multiplicand_value[1], multiplier_value[1][11:9], 1'b0);
      top_row[2] <= booth_top(multiplicand_value[2], multiplier_value[2][11:9], 1'b0);
      top_row[3] <= booth_top(multiplicand_value[3], multiplier_value[3][11:9], ~diagonal);
    end

    // F3: products in carry-save form
    clock_gate u_product_gate (
      .clk(clk),
      .enable(stage_valid[2]),
      .test_enable(test_en),
      .gated_clk(product_clk)
    );

    always_ff @(posedge product_clk) begin
      for (int k = 0; k < 4; k++) begin
        product[k] <= booth_product(multiplicand[k], multiplier[k], top_row[k]);
      end
    end

    // F4: sums of two products, two levels of 3:2 counters
    clock_gate u_pair_rows_gate (
      .clk(clk),
      .enable(stage_valid[3]),
      .test_enable(test_en),
      .gated_clk(pair_rows_clk)
    );

    always_ff @(posedge pair_rows_clk) begin
      pair_rows_low <= add_rows(product[0], product[1]);
      pair_rows_high <= add_rows(product[2], product[3]);
    end

    // F5: carry-propagate add, and a copy of the first flag for each bank
    clock_gate u_pair_gate (
      .clk(clk),
      .enable(stage_valid[4]),
      .test_enable(test_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_low <= pair_rows_low[49:25] + pair_rows_low[24:0];
      pair_high <= pair_rows_high[49:25] + pair_rows_high[24:0];
      first <= stage_first[4];
    end

    // Read capture
    clock_gate u_capture_gate (
      .clk(clk),
      .enable(read_pending),
      .test_enable(test_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= bank_rd_data[b];
    end

    assign cov_rd_capture[b] = capture;

    // F6: add and saturate; the first fold of a UE writes the sums alone
    assign sum_low = add_saturate(capture[31:0], pair_low);
    assign sum_high = add_saturate(capture[63:32], pair_high);

    always_ff @(posedge clk) begin
      saturation_hit[b] <= stage_valid[5] & ~first & (sum_low[32] | sum_high[32]);
    end

    assign wr_load[b] = stage_valid[5] | ret_wr_grant & (ret_wr_half == 1'(b / 4));

    clock_gate u_write_gate (
      .clk(clk),
      .enable(wr_load[b]),
      .test_enable(test_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (!stage_valid[5]) begin
        write_data <= ret_wr_data[(b % 4)*COV_WORD_BITS +: COV_WORD_BITS];
      end else if (first) begin
        write_data <= {{7{pair_high[24]}}, pair_high, {7{pair_low[24]}}, pair_low};
      end else begin
        write_data <= {sum_high[31:0], sum_low[31:0]};
      end
    end

    assign bank_wr_data[b] = write_data;

    always_ff @(posedge clk) begin
      if (fold_read) begin
        bank_rd_addr[b] <= {stage_ctx[2], stage_count[2]};
      end else if (pull_rd_grant) begin
        bank_rd_addr[b] <= pull_rd_addr;
      end else if (norm_rd_grant) begin
        bank_rd_addr[b] <= norm_rd_addr[b];
      end
    end
  end

  // Port contracts
  assert property (@(posedge clk) disable iff (rst) pull_rd_req |-> pull_active);
  assert property (@(posedge clk) disable iff (rst) norm_rd_req |-> norm_pending);
  assert property (@(posedge clk) disable iff (rst) ret_retire |-> ctx_state[ret_retire_ctx] == CTX_DSP);
  assert property (@(posedge clk) disable iff (rst) norm_release |-> ctx_state[older] == CTX_NORM);

endmodule
