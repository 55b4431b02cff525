// The manifold store holds the eight manifold banks, the register file's
// write path and the point prefetch. A fetch reads the four words of the next
// point from its bank into the next-point register, and stage A swaps that
// register into the current point at the point boundary. The element of the
// row that stage A selects is registered in stage M, beside the scan macros'
// own read.
module manifold_store
  import aoa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  // Committed words from the register file
  input  logic mfd_wr_valid,
  input  logic [MFD_ADDR_BITS-1:0] mfd_wr_addr,
  input  logic [MFD_WORD_BITS-1:0] mfd_wr_data,
  output logic mfd_wr_ready,

  // Prefetch requests from the sequencer
  input  logic fetch_start,
  input  logic [8:0] fetch_point,
  output logic fetch_ready,

  // Stage A
  input  logic point_swap,
  input  logic [4:0] element_select,

  // Stage M
  output logic [2*ELEMENT_BITS-1:0] element,
  output logic [4:0] element_row
);

  localparam int BANK_BITS = $clog2(MFD_BANKS);
  localparam int BANK_ADDR_BITS = MFD_ADDR_BITS - BANK_BITS;
  localparam int POINT_WORDS = POINT_BITS / MFD_WORD_BITS;
  localparam int WORD_BITS = $clog2(POINT_WORDS);
  localparam int ELEMENT_WIDTH = 2 * ELEMENT_BITS;

  // Fetch issue, with word 0 going out straight from the request
  logic [BANK_BITS-1:0] fetch_bank_q;
  logic [BANK_ADDR_BITS-WORD_BITS-1:0] fetch_base_q;
  logic [WORD_BITS-1:0] fetch_word_q;
  logic [WORD_BITS-1:0] words_left_q;
  logic issue_valid;
  logic [BANK_BITS-1:0] issue_bank;
  logic [WORD_BITS-1:0] issue_word;
  logic [BANK_ADDR_BITS-1:0] issue_addr;

  assign issue_valid = fetch_start | (words_left_q != '0);
  assign issue_bank = fetch_start ? fetch_point[8 -: BANK_BITS] : fetch_bank_q;
  assign issue_word = fetch_start ? '0 : fetch_word_q;
  assign issue_addr = fetch_start ? {fetch_point[BANK_ADDR_BITS-WORD_BITS-1:0], issue_word} : {fetch_base_q, issue_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      words_left_q <= '0;
    end else if (fetch_start) begin
      words_left_q <= WORD_BITS'(POINT_WORDS - 1);
    end else if (words_left_q != '0) begin
      words_left_q <= words_left_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_bank_q <= fetch_point[8 -: BANK_BITS];
      fetch_base_q <= fetch_point[BANK_ADDR_BITS-WORD_BITS-1:0];
      fetch_word_q <= WORD_BITS'(1);
    end else if (words_left_q != '0) begin
      fetch_word_q <= fetch_word_q + 1'b1;
    end
  end

  // Read port registers
  logic [MFD_BANKS-1:0] read_enable_q;
  logic [BANK_ADDR_BITS-1:0] read_addr_q;
  logic [WORD_BITS-1:0] read_word_q;
  logic [BANK_BITS-1:0] read_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_q <= '0;
    end else begin
      for (int b = 0; b < MFD_BANKS; b++) begin
        read_enable_q[b] <= issue_valid && (issue_bank == BANK_BITS'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= issue_addr;
    read_word_q <= issue_word;
    read_bank_q <= issue_bank;
  end

  // Write port, granted one cycle ahead in a cycle without a read of that bank
  logic write_ready_q;
  logic write_fire;
  logic [BANK_BITS-1:0] write_bank;
  logic read_conflict;

  assign write_bank = mfd_wr_addr[MFD_ADDR_BITS-1 -: BANK_BITS];
  assign read_conflict = issue_valid && (issue_bank == write_bank);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= mfd_wr_valid && !write_ready_q && !read_conflict;
    end
  end

  assign mfd_wr_ready = write_ready_q;
  assign write_fire = write_ready_q && mfd_wr_valid;

  // Banks
  logic [MFD_WORD_BITS-1:0] bank_rd_data [MFD_BANKS];

  for (genvar b = 0; b < MFD_BANKS; b++) begin : u_mfd_bank
    logic bank_write;
    logic bank_enable;
    logic [BANK_ADDR_BITS-1:0] bank_addr;

    assign bank_write = write_fire && (write_bank == BANK_BITS'(b));
    assign bank_enable = read_enable_q[b] || bank_write;
    assign bank_addr = read_enable_q[b] ? read_addr_q : mfd_wr_addr[BANK_ADDR_BITS-1:0];

    manifold_bank bank (
      .clk(clk),
      .enable(bank_enable),
      .wr_en(bank_write),
      .addr(bank_addr),
      .wr_data(mfd_wr_data),
      .rd_data(bank_rd_data[b])
    );
  end

  // Read capture at the macros' pins
  logic [MFD_BANKS-1:0] done_enable_q;
  logic [WORD_BITS-1:0] done_word_q;
  logic [BANK_BITS-1:0] done_bank_q;
  logic captured_valid_q;
  logic [WORD_BITS-1:0] captured_word_q;
  logic [BANK_BITS-1:0] captured_bank_q;
  logic [MFD_WORD_BITS-1:0] captured_data_q [MFD_BANKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_enable_q <= '0;
      captured_valid_q <= 1'b0;
    end else begin
      done_enable_q <= read_enable_q;
      captured_valid_q <= done_enable_q != '0;
    end
  end

  always_ff @(posedge clk) begin
    done_word_q <= read_word_q;
    done_bank_q <= read_bank_q;
    captured_word_q <= done_word_q;
    captured_bank_q <= done_bank_q;
  end

  for (genvar b = 0; b < MFD_BANKS; b++) begin : g_capture
    logic capture_clk;
    logic [MFD_WORD_BITS-1:0] data_q;

    clock_gate u_capture_gate (
      .clk(clk),
      .enable(done_enable_q[b]),
      .test_enable(test_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      data_q <= bank_rd_data[b];
    end

    assign captured_data_q[b] = data_q;
  end

  // Next point, word by word
  logic [POINT_BITS-1:0] next_point_q;
  logic [MFD_WORD_BITS-1:0] captured_word_data;

  assign captured_word_data = captured_data_q[captured_bank_q];

  for (genvar w = 0; w < POINT_WORDS; w++) begin : g_next_word
    logic load_clk;
    logic load;
    logic [MFD_WORD_BITS-1:0] word_q;

    assign load = captured_valid_q && (captured_word_q == WORD_BITS'(w));

    clock_gate u_load_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_en),
      .gated_clk(load_clk)
    );

    always_ff @(posedge load_clk) begin
      word_q <= captured_word_data;
    end

    assign next_point_q[w*MFD_WORD_BITS +: MFD_WORD_BITS] = word_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ready <= 1'b0;
    end else if (point_swap) begin
      fetch_ready <= 1'b0;
    end else if (captured_valid_q && (captured_word_q == WORD_BITS'(POINT_WORDS - 1))) begin
      fetch_ready <= 1'b1;
    end
  end

  // Current point, swapped in by stage A
  logic [POINT_BITS-1:0] current_point_q;
  logic swap_clk;

  clock_gate u_swap_gate (
    .clk(clk),
    .enable(point_swap),
    .test_enable(test_en),
    .gated_clk(swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    current_point_q <= next_point_q;
  end

  // Element select, registered in stage M
  always_ff @(posedge clk) begin
    element <= current_point_q[element_select*ELEMENT_WIDTH +: ELEMENT_WIDTH];
    element_row <= element_select;
  end

  // A fetch is requested only once the previous one has been swapped in, and
  // a granted write never meets a read of its bank.
  fetch_while_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fetch_start |-> (words_left_q == '0) && !fetch_ready);
  logic write_bank_read;

  assign write_bank_read = read_enable_q[write_bank];

  write_meets_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    write_fire |-> !write_bank_read);
  swap_without_point: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    point_swap |-> fetch_ready);

endmodule
