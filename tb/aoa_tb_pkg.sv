// Reference model of the estimator's arithmetic for the testbench
package aoa_tb_pkg;

  import aoa_pkg::*;

  localparam int MATRIX_WORDS = COV_BANKS * CONTEXT_WORDS;
  localparam int POINTS = AZIMUTHS * ELEVATIONS;
  localparam int MFD_WORDS = 4 * POINTS;

  // Covariance word placement

  // Position k of the pair (u, v) in the row of bank b, counted over the
  // pairs of that row in ascending u
  function automatic int block_position(int b, int u);
    int k = 0;
    for (int w = 0; w < u; w++) begin
      if (((b - w + 8) % 8) > w) k++;
    end
    return k;
  endfunction

  // Word index (64 bank + address) of R[i][j] for i < j
  function automatic int pair_word(int i, int j);
    int b = (i + j) % 8;
    int p = i / 8;
    int q = j / 8;
    int u = i % 8;
    int a;
    if (p < q) begin
      int block_pair;
      case (p * 4 + q)
        1: block_pair = 0;
        2: block_pair = 1;
        3: block_pair = 2;
        6: block_pair = 3;
        7: block_pair = 4;
        default: block_pair = 5;
      endcase
      a = 8 * block_pair + u;
    end else begin
      a = 48 + 4 * p + block_position(b, u);
    end
    return 64 * b + a;
  endfunction

  // Word index of R[r][r], and whether it is the high half
  function automatic int diagonal_word(int r);
    int base = (r % 8 < 4) ? r : r - 4;
    return 64 * (2 * (base % 4)) + 48 + 4 * (base / 8) + 3;
  endfunction

  function automatic bit diagonal_high(int r);
    return (r % 8) >= 4;
  endfunction

  // Snapshot samples

  function automatic int sample_i(bit [SNAPSHOT_BITS-1:0] snapshot, int k);
    bit signed [11:0] value = snapshot[24 * k +: 12];
    return int'(value);
  endfunction

  function automatic int sample_q(bit [SNAPSHOT_BITS-1:0] snapshot, int k);
    bit signed [11:0] value = snapshot[24 * k + 12 +: 12];
    return int'(value);
  endfunction

  function automatic bit [23:0] pack_sample(int i, int q);
    bit [11:0] i_bits = i[11:0];
    bit [11:0] q_bits = q[11:0];
    return {q_bits, i_bits};
  endfunction

  // Saturating 32-bit accumulate
  function automatic bit [31:0] saturate_add(bit [31:0] old, longint product, inout bit clamped);
    longint sum = longint'($signed(old)) + product;
    if (sum > 64'sd2147483647) begin
      sum = 64'sd2147483647;
      clamped = 1'b1;
    end
    if (sum < -64'sd2147483648) begin
      sum = -64'sd2147483648;
      clamped = 1'b1;
    end
    return sum[31:0];
  endfunction

  function automatic int half_value(bit [63:0] word, bit high);
    bit [31:0] half = high ? word[63:32] : word[31:0];
    return int'($signed(half));
  endfunction

  // Normalizer rounding: to nearest, ties away from zero, then a symmetric clamp
  function automatic int round_component(int value, int exponent);
    longint magnitude = (value < 0) ? -longint'(value) : longint'(value);
    longint rounded;
    if (exponent == 0) rounded = magnitude;
    else rounded = (magnitude + (longint'(1) << (exponent - 1))) >> exponent;
    if (rounded > 2047) rounded = 2047;
    return (value < 0) ? -int'(rounded) : int'(rounded);
  endfunction

  // Covariance matrix in the word format of the DSP streams
  class cov_matrix;
    bit [63:0] word [MATRIX_WORDS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (word[k]) word[k] = '0;
    endfunction

    // Adds x x^H, returns 1 if any component clamped
    function bit fold(bit [SNAPSHOT_BITS-1:0] snapshot);
      int si [ANTENNAS];
      int sq [ANTENNAS];
      bit clamped = 1'b0;
      for (int k = 0; k < ANTENNAS; k++) begin
        si[k] = sample_i(snapshot, k);
        sq[k] = sample_q(snapshot, k);
      end
      /* verilator unroll_disable */
      for (int i = 0; i < ANTENNAS; i++) begin
        /* verilator unroll_disable */
        for (int j = i + 1; j < ANTENNAS; j++) begin
          int index = pair_word(i, j);
          longint real_part = longint'(si[i] * si[j]) + longint'(sq[i] * sq[j]);
          longint imag_part = longint'(sq[i] * si[j]) - longint'(si[i] * sq[j]);
          word[index][31:0] = saturate_add(word[index][31:0], real_part, clamped);
          word[index][63:32] = saturate_add(word[index][63:32], imag_part, clamped);
        end
      end
      for (int r = 0; r < ANTENNAS; r++) begin
        int index = diagonal_word(r);
        longint power = longint'(si[r] * si[r]) + longint'(sq[r] * sq[r]);
        if (diagonal_high(r)) word[index][63:32] = saturate_add(word[index][63:32], power, clamped);
        else word[index][31:0] = saturate_add(word[index][31:0], power, clamped);
      end
      return clamped;
    endfunction

    // Beat t of a dsp stream: bank 4 (t mod 2) + m at address t div 2
    function bit [STREAM_BITS-1:0] beat(int t);
      bit [STREAM_BITS-1:0] data;
      for (int m = 0; m < 4; m++) begin
        data[64 * m +: 64] = word[64 * (4 * (t % 2) + m) + t / 2];
      end
      return data;
    endfunction

    function void put_beat(int t, bit [STREAM_BITS-1:0] data);
      for (int m = 0; m < 4; m++) begin
        word[64 * (4 * (t % 2) + m) + t / 2] = data[64 * m +: 64];
      end
    endfunction

    function int exponent();
      longint largest = 0;
      int length = 0;
      /* verilator unroll_disable */
      foreach (word[k]) begin
        for (int h = 0; h < 2; h++) begin
          longint value = longint'(half_value(word[k], h[0]));
          if (value < 0) value = -value;
          if (value > largest) largest = value;
        end
      end
      while (length < 40 && (largest >> length) != 0) length++;
      return (length > 11) ? length - 11 : 0;
    endfunction
  endclass

  // Normalized, expanded matrix N
  class norm_matrix;
    int exponent;
    int n_re [ANTENNAS * ANTENNAS];
    int n_im [ANTENNAS * ANTENNAS];

    function void build(cov_matrix source);
      exponent = source.exponent();
      /* verilator unroll_disable */
      for (int r = 0; r < ANTENNAS; r++) begin
        /* verilator unroll_disable */
        for (int c = 0; c < ANTENNAS; c++) begin
          int re;
          int im;
          if (r == c) begin
            re = round_component(half_value(source.word[diagonal_word(r)], diagonal_high(r)), exponent);
            im = 0;
          end else if (r < c) begin
            re = round_component(half_value(source.word[pair_word(r, c)], 1'b0), exponent);
            im = round_component(half_value(source.word[pair_word(r, c)], 1'b1), exponent);
          end else begin
            re = round_component(half_value(source.word[pair_word(c, r)], 1'b0), exponent);
            im = -round_component(half_value(source.word[pair_word(c, r)], 1'b1), exponent);
          end
          n_re[32 * r + c] = re;
          n_im[32 * r + c] = im;
        end
      end
    endfunction
  endclass

  // Manifold as written through the register port
  class manifold_model;
    bit [MFD_WORD_BITS-1:0] word [MFD_WORDS];
    bit known [MFD_WORDS];

    function new();
      foreach (known[k]) known[k] = 1'b0;
    endfunction

    function void write(int address, bit [MFD_WORD_BITS-1:0] data);
      word[address] = data;
      known[address] = 1'b1;
    endfunction

    function bit point_known(int point);
      return known[4 * point] && known[4 * point + 1] && known[4 * point + 2] && known[4 * point + 3];
    endfunction

    function int element_i(int point, int n);
      bit signed [7:0] value = word[4 * point + n / 8][16 * (n % 8) +: 8];
      return int'(value);
    endfunction

    function int element_q(int point, int n);
      bit signed [7:0] value = word[4 * point + n / 8][16 * (n % 8) + 8 +: 8];
      return int'(value);
    endfunction

    // a^H N a, exact
    function longint metric(int point, norm_matrix nm);
      int ai [ANTENNAS];
      int aq [ANTENNAS];
      longint total = 0;
      for (int n = 0; n < ANTENNAS; n++) begin
        ai[n] = element_i(point, n);
        aq[n] = element_q(point, n);
      end
      /* verilator unroll_disable */
      for (int c = 0; c < ANTENNAS; c++) begin
        longint z_re = 0;
        longint z_im = 0;
        /* verilator unroll_disable */
        for (int r = 0; r < ANTENNAS; r++) begin
          z_re += longint'(ai[r] * nm.n_re[32 * r + c] + aq[r] * nm.n_im[32 * r + c]);
          z_im += longint'(ai[r] * nm.n_im[32 * r + c] - aq[r] * nm.n_re[32 * r + c]);
        end
        total += z_re * ai[c] - z_im * aq[c];
      end
      return total;
    endfunction
  endclass

  // Outcome of the coarse and fine search for one CONFIG
  class search_result;
    int azimuth;
    int elevation;
    longint metric;
    int points;
    bit inverted;
    bit unknown_point;
    int reads [$];
  endclass

  function automatic bit better(bit capon, longint candidate, longint best);
    return capon ? (candidate < best) : (candidate > best);
  endfunction

  function automatic search_result peak_search(ue_config_t cfg, norm_matrix nm, manifold_model mfd);
    search_result result = new();
    longint cache [POINTS];
    bit cached [POINTS];
    bit first;
    longint best;
    int best_az;
    int best_el;
    int fine_az_min;
    int fine_az_max;
    int fine_el_min;
    int fine_el_max;

    result.azimuth = int'(cfg.az_min);
    result.elevation = int'(cfg.el_min);
    result.metric = 0;
    result.points = 0;
    result.unknown_point = 1'b0;
    result.inverted = (cfg.az_min > cfg.az_max) || (cfg.el_min > cfg.el_max);
    if (result.inverted) return result;
    foreach (cached[p]) cached[p] = 1'b0;

    // Coarse pass
    first = 1'b1;
    best = 0;
    best_az = 0;
    best_el = 0;
    for (int el = int'(cfg.el_min); el <= int'(cfg.el_max); el += 2) begin
      for (int az = int'(cfg.az_min); az <= int'(cfg.az_max); az += 2) begin
        int point = 32 * el + az;
        if (!cached[point]) begin
          if (!mfd.point_known(point)) result.unknown_point = 1'b1;
          cache[point] = mfd.metric(point, nm);
          cached[point] = 1'b1;
          result.reads.push_back(point);
        end
        result.points++;
        if (first || better(cfg.mode, cache[point], best)) begin
          best = cache[point];
          best_az = az;
          best_el = el;
        end
        first = 1'b0;
      end
    end

    // Fine window, clipped to the bounds
    fine_az_min = (best_az - 2 < int'(cfg.az_min)) ? int'(cfg.az_min) : best_az - 2;
    fine_az_max = (best_az + 2 > int'(cfg.az_max)) ? int'(cfg.az_max) : best_az + 2;
    fine_el_min = (best_el - 2 < int'(cfg.el_min)) ? int'(cfg.el_min) : best_el - 2;
    fine_el_max = (best_el + 2 > int'(cfg.el_max)) ? int'(cfg.el_max) : best_el + 2;
    first = 1'b1;
    for (int el = fine_el_min; el <= fine_el_max; el++) begin
      for (int az = fine_az_min; az <= fine_az_max; az++) begin
        int point = 32 * el + az;
        if (!cached[point]) begin
          if (!mfd.point_known(point)) result.unknown_point = 1'b1;
          cache[point] = mfd.metric(point, nm);
          cached[point] = 1'b1;
          result.reads.push_back(point);
        end
        result.points++;
        if (first || better(cfg.mode, cache[point], best)) begin
          best = cache[point];
          best_az = az;
          best_el = el;
        end
        first = 1'b0;
      end
    end

    result.azimuth = best_az;
    result.elevation = best_el;
    result.metric = best;
    return result;
  endfunction

  function automatic bit [63:0] result_word(bit [7:0] tag, bit error, bit saturated, bit mode,
                                            int exponent, int azimuth, int elevation, longint metric);
    bit [63:0] value = '0;
    bit [39:0] metric_bits = metric[39:0];
    value[63:56] = tag;
    value[55] = error;
    value[54] = saturated;
    value[53] = mode;
    value[52:48] = exponent[4:0];
    value[40:36] = azimuth[4:0];
    value[35:32] = elevation[3:0];
    value[31:0] = metric_bits[39:8];
    return value;
  endfunction

  // DSP model's stand-in for the inverse: exact in integers, any format-correct
  // matrix is as good as the true inverse for the block
  function automatic bit [STREAM_BITS-1:0] dsp_transform(bit [STREAM_BITS-1:0] data, int kind);
    bit [STREAM_BITS-1:0] result = data;
    if (kind == 1) begin
      for (int h = 0; h < 8; h++) begin
        bit signed [31:0] value = data[32 * h +: 32];
        bit signed [31:0] halved = value >>> 1;
        result[32 * h +: 32] = -halved;
      end
    end
    return result;
  endfunction

  // Counter events with the window in which each is counted, for reads of
  // ERRORS and RESULTS while traffic runs
  class event_counter;
    real early [$];
    real late [$];
    real clear_request;
    real clear_done;
    real clear_settled;

    function new();
      clear_request = -1.0;
      clear_done = -1.0;
      clear_settled = -1.0;
    endfunction

    function void add(real first_time, real last_time);
      early.push_back(first_time);
      late.push_back(last_time);
    endfunction

    // Events after settled_time may have been counted after the clear
    function void clear(real request_time, real done_time, real settled_time);
      clear_request = request_time;
      clear_done = done_time;
      clear_settled = settled_time;
    endfunction

    // Counts that a read sampled between request_time and done_time may
    // return, with delay covering the path from the port to the counter.
    // Events after counted_by may still be on their way.
    function void bounds(real counted_by, real request_time, real done_time, real delay,
                         output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (early[k]) begin
        if (early[k] > clear_done && late[k] + delay < counted_by) low++;
        if (late[k] > clear_settled && early[k] < done_time) high++;
      end
    endfunction
  endclass

  // One UE as the model follows it from its first group to its result
  class ue_record;
    int number;
    bit [7:0] tag;
    ue_config_t options [$];
    ue_config_t cfg;
    bit error;
    bit saturated;
    int counted;
    cov_matrix matrix;
    bit ready;
    bit [63:0] expected_words [$];
    int points;
    real time_open;
    real time_ready;
    // In process from the end of the first group until the result is offered
    real busy_start;
    real busy_end;

    function new();
      matrix = new();
      error = 1'b0;
      saturated = 1'b0;
      counted = 0;
      ready = 1'b0;
      points = 0;
      busy_start = -1.0;
      busy_end = -1.0;
    endfunction
  endclass

  // A read of STATUS without bit 0 while a UE was in process and its span
  // had not yet ended, judged once the span's end is known
  class busy_claim;
    ue_record ue;
    bit [31:0] status;
    real request_time;
    real done_time;
  endclass

  // A UE that a read of STATUS found idle although its scan was due, checked
  // once the result stream shows whether it was still waiting
  class scan_claim;
    int number;
    bit [31:0] status;
    real request_time;
    real deadline;
  endclass

  // A matrix held by the DSP model between its pull and its return
  class dsp_matrix;
    bit [7:0] tag;
    bit [STREAM_BITS-1:0] beat [DSP_BEATS];
    int received;
    real ready_time;

    function new();
      received = 0;
    endfunction
  endclass

  // Register access, queued for the host and filled in as it happens
  class host_access;
    bit write;
    bit [7:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit check;
    bit expect_ack;
    bit hold;
    real request_time;
    real done_time;
    bit acked;
    bit core_reset;
    bit done;

    function new(bit write_access, bit [7:0] index, bit [31:0] data, bit check_value);
      write = write_access;
      address = index;
      wdata = data;
      check = check_value;
      expect_ack = 1'b1;
      hold = 1'b0;
      acked = 1'b0;
      core_reset = 1'b0;
      done = 1'b0;
    endfunction
  endclass

  // Pseudo-random source, the same sequence in every simulator
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // Uniform in lo to hi inclusive
    function int range(int lo, int hi);
      bit [31:0] span = hi - lo + 1;
      return lo + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

endpackage
