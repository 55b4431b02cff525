// Normalizer. The first pass reads the 512 words of a context and ORs the
// magnitudes of all components, whose bit length gives the block exponent.
// The second pass reads each half row in two cycles, eight entries a cycle
// (one per bank), rounds them with one add and one shift per component, and
// writes the 384-bit scan word two cycles after its second half arrives.
module normalizer
  import aoa_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    test_en,

  input  logic                                    norm_valid,
  input  logic                                    norm_ctx,
  input  slot_desc_t                              norm_desc,
  output logic                                    norm_take,
  output logic                                    norm_pending,
  output logic                                    norm_rd_req,
  output logic [COV_BANKS-1:0][COV_ADDR_BITS-1:0] norm_rd_addr,
  input  logic                                    norm_rd_grant,
  input  logic [COV_BANKS-1:0][COV_WORD_BITS-1:0] cov_rd_capture,
  output logic                                    norm_release,

  output logic                                    norm_wr_en,
  output logic [SCAN_ADDR_BITS-1:0]               norm_wr_addr,
  output logic [SCAN_WORD_BITS-1:0]               norm_wr_data,

  input  logic                                    slot_free,
  input  logic [1:0]                              slot_free_id,
  output logic                                    slot_claim,
  output logic                                    slot_done,
  output logic [1:0]                              slot_done_id,
  output slot_desc_t                              slot_done_desc
);

  localparam int HALF_ENTRIES = 8;
  localparam int HALF_BITS = HALF_ENTRIES * SCAN_ENTRY_BITS;

  typedef enum logic [2:0] {
    NORM_IDLE,
    NORM_PEAK,
    NORM_EXPONENT,
    NORM_SLOT,
    NORM_SCALE,
    NORM_DRAIN
  } norm_state_t;

  // Position k of the in-block pair whose lower antenna is u, in bank b
  function automatic logic [1:0] block_position(input logic [2:0] bank, input logic [2:0] u);
    case ({bank, u})
      6'o02, 6'o12, 6'o23, 6'o31, 6'o41, 6'o51, 6'o61, 6'o71: block_position = 2'd1;
      6'o03, 6'o13, 6'o24, 6'o34, 6'o45, 6'o52, 6'o62, 6'o72: block_position = 2'd2;
      6'o14, 6'o35, 6'o56, 6'o73: block_position = 2'd3;
      default: block_position = 2'd0;
    endcase
  endfunction

  // Column of bank b in read cycle x of scan word (r, h)
  function automatic logic [4:0] read_column(input logic [2:0] bank, input logic [4:0] index);
    logic [2:0] m;
    m = bank - index[4:2];
    read_column = {index[1], index[0], m};
  endfunction

  // Word address of entry (r, c) in bank b
  function automatic logic [5:0] entry_address(input logic [2:0] bank, input logic [6:0] index);
    logic [4:0] r;
    logic [4:0] c;
    logic [4:0] i;
    logic [1:0] q;
    r = index[6:2];
    c = read_column(bank, index[4:0]);
    i = (r < c) ? r : c;
    q = (r < c) ? c[4:3] : r[4:3];
    if (r == c) begin
      entry_address = {2'b11, r[4:3], 2'b11};
    end else if (i[4:3] == q) begin
      entry_address = {2'b11, i[4:3], block_position(bank, i[2:0])};
    end else begin
      case ({i[4:3], q})
        4'b00_01: entry_address = {3'd0, i[2:0]};
        4'b00_10: entry_address = {3'd1, i[2:0]};
        4'b00_11: entry_address = {3'd2, i[2:0]};
        4'b01_10: entry_address = {3'd3, i[2:0]};
        4'b01_11: entry_address = {3'd4, i[2:0]};
        default:  entry_address = {3'd5, i[2:0]};
      endcase
    end
  endfunction

  // Pass 2 gives v + 2^(e-1) - [v < 0] for a plain entry and
  // -v + 2^(e-1) - [-v < 0] for a conjugate, so that the arithmetic shift by
  // e rounds half away from zero; for e = 0 it passes v or -v. Pass 1 passes
  // v. The inversion, bias and carry-ins are prepared a stage ahead, and
  // only the sign of v picks the carry-in here.
  function automatic logic [32:0] round_sum(
    input logic [31:0] value,
    input logic        invert,
    input logic [20:0] bias,
    input logic        carry_negative,
    input logic        carry_positive
  );
    logic carry;
    carry = value[31] ? carry_negative : carry_positive;
    round_sum = ({value[31], value} ^ {33{invert}}) + {12'd0, bias} + {32'd0, carry};
  endfunction

  // Bits 31 to 11 of a word whose bit length is that of |v|: v for v >= 0,
  // else ~v = |v| - 1, with bit k added where v = -2^k. That case is found
  // on v itself (ones down to bit k, zeros below), so the test runs beside
  // the sign's wide fan-out into the fold instead of after it.
  function automatic logic [31:11] magnitude_bits(input logic [31:0] value);
    logic [31:11] folded;
    logic [31:11] boundary;
    logic power;
    folded = value[31:11] ^ {21{value[31]}};
    power = value[31] & ~|(~value[31:1] & value[30:0]);
    boundary = value[31:11] & ~value[30:10];
    magnitude_bits = folded | boundary & {21{power}};
  endfunction

  // After the shift the value lies in -2048 to 2048
  function automatic logic [11:0] clamp(input logic [12:0] shifted);
    if (shifted[11:0] == 12'h800) begin
      clamp = shifted[12] ? 12'h801 : 12'h7ff;
    end else begin
      clamp = shifted[11:0];
    end
  endfunction

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic error;
    logic saturated;
    logic mode;
    logic [4:0] az_min;
    logic [4:0] az_max;
    logic [3:0] el_min;
    logic [3:0] el_max;
  } ue_desc_t;

  norm_state_t state;
  logic ctx_q;
  ue_desc_t desc_q;
  logic [1:0] slot_q;
  logic [6:0] request_index;
  logic last_request;
  logic scale_pass;
  logic desc_clk;

  // Exponent and rounding constants. Bits below 11 of a magnitude never
  // change the exponent.
  logic [31:11] peak_word;
  logic [31:11] peak;
  logic peak_clk;
  logic [4:0] exponent;
  logic [20:0] round_half;
  logic [20:0] round_mask;
  logic exponent_load;
  logic exponent_clk;
  logic [4:0] exponent_next;
  logic pass1_in_flight;

  // Read pipeline: three stages to the capture, then P1 (rounding sums), P2
  // (entries of each bank) and P3 (the half word in place)
  logic [2:0] read_valid;
  logic [2:0] read_scale;
  logic [6:0] read_index [3];
  logic p1_valid;
  logic p1_scale;
  logic [6:0] p1_index;
  logic [COV_BANKS-1:0] read_conjugate;
  logic [COV_BANKS-1:0] read_diagonal;
  logic [COV_BANKS-1:0] read_high_half;
  logic [COV_BANKS-1:0] conjugate_carry_positive;
  logic [20:0] bias_plain;
  logic [20:0] bias_conjugate;
  logic plain_carry_positive;
  logic bias_clk;
  logic [COV_BANKS-1:0] p1_diagonal;
  logic [32:0] p1_sum [COV_BANKS][2];
  logic p1_clk;
  logic [COV_BANKS-1:0][SCAN_ENTRY_BITS-1:0] bank_entry;
  logic [COV_BANKS-1:0][SCAN_ENTRY_BITS-1:0] p2_entry;
  logic p2_valid;
  logic [6:0] p2_index;
  logic p2_clk;
  logic [HALF_ENTRIES-1:0][SCAN_ENTRY_BITS-1:0] half_word;
  logic [HALF_BITS-1:0] first_half;
  logic [HALF_BITS-1:0] second_half;
  logic first_half_load;
  logic second_half_load;
  logic first_half_clk;
  logic second_half_clk;

  assign scale_pass = (state == NORM_SCALE);
  assign norm_take = norm_valid & (state == NORM_IDLE);
  assign norm_rd_req = (state == NORM_PEAK) | scale_pass;
  assign norm_pending = norm_rd_req | (state == NORM_EXPONENT) | (state == NORM_SLOT) & slot_free;
  assign last_request = norm_rd_grant & (request_index == (scale_pass ? 7'd127 : 7'd63));
  assign pass1_in_flight = (|(read_valid & ~read_scale)) | p1_valid & ~p1_scale;
  assign exponent_load = (state == NORM_EXPONENT) & ~pass1_in_flight;

  // Sequence of one context
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= NORM_IDLE;
      slot_claim <= 1'b0;
      norm_release <= 1'b0;
    end else begin
      case (state)
        NORM_IDLE: begin
          if (norm_take) state <= NORM_PEAK;
        end
        NORM_PEAK: begin
          if (last_request) state <= NORM_EXPONENT;
        end
        NORM_EXPONENT: begin
          if (exponent_load) state <= NORM_SLOT;
        end
        NORM_SLOT: begin
          if (slot_free) state <= NORM_SCALE;
        end
        NORM_SCALE: begin
          if (last_request) state <= NORM_DRAIN;
        end
        default: begin
          if (slot_done) state <= NORM_IDLE;
        end
      endcase
      slot_claim <= (state == NORM_SLOT) & slot_free;
      norm_release <= scale_pass & last_request;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_take || state == NORM_SLOT) begin
      request_index <= 7'd0;
    end else if (norm_rd_grant) begin
      request_index <= request_index + 7'd1;
    end
  end

  // The claimed slot is the one shown with the claim pulse
  always_ff @(posedge clk) begin
    if (slot_claim) begin
      slot_q <= slot_free_id;
    end
  end

  clock_gate u_desc_gate (
    .clk(clk),
    .enable(norm_take),
    .test_enable(test_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    ctx_q <= norm_ctx;
    desc_q <= '{
      tag: norm_desc.tag,
      error: norm_desc.error,
      saturated: norm_desc.saturated,
      mode: norm_desc.mode,
      az_min: norm_desc.az_min,
      az_max: norm_desc.az_max,
      el_min: norm_desc.el_min,
      el_max: norm_desc.el_max
    };
  end

  // Read addresses: the same word of every bank in pass 1, entry (r, c) of
  // each bank in pass 2
  for (genvar b = 0; b < COV_BANKS; b++) begin : g_address
    assign norm_rd_addr[b] = {ctx_q, scale_pass ? entry_address(3'(b), request_index) : request_index[5:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      p1_valid <= 1'b0;
    end else begin
      read_valid <= {read_valid[1:0], norm_rd_grant};
      p1_valid <= read_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    read_scale <= {read_scale[1:0], scale_pass};
    read_index[0] <= request_index;
    read_index[1] <= read_index[0];
    read_index[2] <= read_index[1];
    p1_scale <= read_scale[2];
    p1_index <= read_index[2];
  end

  // Biases and carry-in shared by all banks, zero in pass 1
  clock_gate u_bias_gate (
    .clk(clk),
    .enable(read_valid[1]),
    .test_enable(test_en),
    .gated_clk(bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    bias_plain <= read_scale[1] ? round_mask : '0;
    bias_conjugate <= read_scale[1] ? round_half : '0;
    plain_carry_positive <= read_scale[1] & (exponent != 5'd0);
  end

  // P1: sixteen adders
  clock_gate u_p1_gate (
    .clk(clk),
    .enable(read_valid[2]),
    .test_enable(test_en),
    .gated_clk(p1_clk)
  );

  for (genvar b = 0; b < COV_BANKS; b++) begin : g_round
    logic [4:0] row;
    logic [4:0] column;
    logic conjugate;
    logic [31:0] real_value;
    logic [31:0] imag_value;

    // Entry kind and carry-in of the imaginary part, a stage ahead
    assign row = read_index[1][6:2];
    assign column = read_column(3'(b), read_index[1][4:0]);
    assign conjugate = read_scale[1] & (row > column);

    // A diagonal word holds rows r and r + 4 in its low and high halves
    always_ff @(posedge clk) begin
      read_conjugate[b] <= conjugate;
      read_diagonal[b] <= read_scale[1] & (row == column);
      read_high_half[b] <= read_scale[1] & (row == column) & row[2];
      conjugate_carry_positive[b] <= read_scale[1] & ((exponent == 5'd0) ? conjugate : ~conjugate);
    end

    assign real_value = read_high_half[b] ? cov_rd_capture[b][63:32] : cov_rd_capture[b][31:0];
    assign imag_value = cov_rd_capture[b][63:32];

    always_ff @(posedge p1_clk) begin
      p1_diagonal[b] <= read_diagonal[b];
      p1_sum[b][0] <= round_sum(real_value, 1'b0, bias_plain, 1'b0, plain_carry_positive);
      p1_sum[b][1] <= round_sum(imag_value, read_conjugate[b], read_conjugate[b] ? bias_conjugate : bias_plain,
                                read_conjugate[b], conjugate_carry_positive[b]);
    end
  end

  // Block exponent
  always_comb begin
    peak_word = '0;
    for (int b = 0; b < COV_BANKS; b++) begin
      peak_word = peak_word | magnitude_bits(p1_sum[b][0][31:0]) | magnitude_bits(p1_sum[b][1][31:0]);
    end
  end

  clock_gate u_peak_gate (
    .clk(clk),
    .enable(norm_take | p1_valid & ~p1_scale),
    .test_enable(test_en),
    .gated_clk(peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak <= norm_take ? '0 : peak | peak_word;
  end

  // e = max(0, L - 11) for the bit length L of the largest magnitude
  always_comb begin
    exponent_next = 5'd0;
    for (int k = 11; k < 32; k++) begin
      if (peak[k]) exponent_next = 5'(k - 10);
    end
  end

  clock_gate u_exponent_gate (
    .clk(clk),
    .enable(exponent_load),
    .test_enable(test_en),
    .gated_clk(exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    exponent <= exponent_next;
    round_half <= (exponent_next == 5'd0) ? 21'd0 : 21'd1 << (exponent_next - 5'd1);
    round_mask <= (exponent_next == 5'd0) ? 21'd0 : (21'd1 << (exponent_next - 5'd1)) - 21'd1;
  end

  // P2: shift and clamp
  for (genvar b = 0; b < COV_BANKS; b++) begin : g_scale
    logic signed [32:0] shifted_real;
    logic signed [32:0] shifted_imag;
    logic [11:0] entry_real;
    logic [11:0] entry_imag;

    assign shifted_real = signed'(p1_sum[b][0]) >>> exponent;
    assign shifted_imag = signed'(p1_sum[b][1]) >>> exponent;
    assign entry_real = clamp(shifted_real[12:0]);
    assign entry_imag = p1_diagonal[b] ? 12'd0 : clamp(shifted_imag[12:0]);
    assign bank_entry[b] = {entry_imag, entry_real};

    assert property (@(posedge clk) disable iff (rst)
      p1_valid & p1_scale |-> shifted_real >= -33'sd2048 && shifted_real <= 33'sd2048
                              && shifted_imag >= -33'sd2048 && shifted_imag <= 33'sd2048);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid & p1_scale;
    end
  end

  clock_gate u_p2_gate (
    .clk(clk),
    .enable(p1_valid & p1_scale),
    .test_enable(test_en),
    .gated_clk(p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_entry <= bank_entry;
    p2_index <= p1_index;
  end

  // P3: the entry of bank b goes to column (b - r) mod 8 of the half word
  for (genvar m = 0; m < HALF_ENTRIES; m++) begin : g_place
    assign half_word[m] = p2_entry[3'(m) + p2_index[4:2]];
  end

  assign first_half_load = p2_valid & ~p2_index[0];
  assign second_half_load = p2_valid & p2_index[0];

  clock_gate u_first_half_gate (
    .clk(clk),
    .enable(first_half_load),
    .test_enable(test_en),
    .gated_clk(first_half_clk)
  );

  always_ff @(posedge first_half_clk) begin
    first_half <= half_word;
  end

  clock_gate u_second_half_gate (
    .clk(clk),
    .enable(second_half_load),
    .test_enable(test_en),
    .gated_clk(second_half_clk)
  );

  always_ff @(posedge second_half_clk) begin
    second_half <= half_word;
    norm_wr_addr <= {slot_q, p2_index[6:1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_wr_en <= 1'b0;
      slot_done <= 1'b0;
    end else begin
      norm_wr_en <= second_half_load;
      slot_done <= norm_wr_en & (norm_wr_addr[5:0] == 6'd63);
    end
  end

  assign norm_wr_data = {second_half, first_half};
  assign slot_done_id = slot_q;
  assign slot_done_desc = '{
    tag: desc_q.tag,
    error: desc_q.error,
    saturated: desc_q.saturated,
    mode: desc_q.mode,
    exponent: exponent,
    az_min: desc_q.az_min,
    az_max: desc_q.az_max,
    el_min: desc_q.el_min,
    el_max: desc_q.el_max
  };

endmodule
