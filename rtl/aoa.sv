// Angle-of-arrival estimator: top level. Snapshots from the SRS stream are
// folded into a covariance matrix, normalized into the scan banks and
// evaluated against the steering manifold point by point, and the best point
// of each UE leaves on the result stream. The units stand side by side here
// so that constraints and floorplan scripts find them by instance name.
module aoa
  import aoa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // SRS stream
  input  logic [STREAM_BITS-1:0] srs_tdata,
  input  logic [TAG_BITS-1:0] srs_tuser,
  input  logic srs_tlast,
  input  logic srs_tvalid,
  output logic srs_tready,

  // Covariance to the DSP cluster
  output logic [STREAM_BITS-1:0] dsp_cov_tdata,
  output logic [TAG_BITS-1:0] dsp_cov_tuser,
  output logic dsp_cov_tlast,
  output logic dsp_cov_tvalid,
  input  logic dsp_cov_tready,

  // Inverse from the DSP cluster
  input  logic [STREAM_BITS-1:0] dsp_inv_tdata,
  input  logic [TAG_BITS-1:0] dsp_inv_tuser,
  input  logic dsp_inv_tlast,
  input  logic dsp_inv_tvalid,
  output logic dsp_inv_tready,

  // Result stream
  output logic [63:0] res_tdata,
  output logic res_tvalid,
  input  logic res_tready,

  // Register port
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic reg_ack,
  output logic [REG_DATA_BITS-1:0] reg_rdata,

  // Scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  localparam int RESET_LEAVES = 11;

  logic core_rst;
  logic reg_rst;
  logic [RESET_LEAVES-1:0] unit_rst;

  reset_sync u_core_rst_sync (
    .clk(clk),
    .raw_rst_n(rst_n),
    .rst(core_rst)
  );

  reset_sync u_reg_rst_sync (
    .clk(reg_clk),
    .raw_rst_n(reg_rst_n),
    .rst(reg_rst)
  );

  reset_tree #(
    .LEAVES(RESET_LEAVES)
  ) u_rst_tree (
    .clk(clk),
    .rst_in(core_rst),
    .rst_out(unit_rst)
  );

  // Configuration and events
  ue_config_t cfg;
  logic drop_event;
  logic discard_event;
  logic result_event;
  logic front_busy;
  logic scan_busy;

  // Snapshot groups
  logic group_valid;
  logic group_snapshot;
  logic [TAG_BITS-1:0] group_tag;
  ue_config_t group_cfg;
  logic [12:0] group_weight;
  logic [SNAPSHOT_BITS-1:0] group_data;
  logic group_take;

  srs_ingest u_srs (
    .clk(clk),
    .rst(unit_rst[0]),
    .test_en(scan_en),
    .srs_tdata(srs_tdata),
    .srs_tuser(srs_tuser),
    .srs_tlast(srs_tlast),
    .srs_tvalid(srs_tvalid),
    .srs_tready(srs_tready),
    .cfg(cfg),
    .group_valid(group_valid),
    .group_snapshot(group_snapshot),
    .group_tag(group_tag),
    .group_cfg(group_cfg),
    .group_weight(group_weight),
    .group_data(group_data),
    .group_take(group_take),
    .drop_event(drop_event)
  );

  // Covariance banks and their users
  logic bank_rd_en;
  logic [COV_BANKS-1:0][COV_ADDR_BITS-1:0] bank_rd_addr;
  logic [COV_BANKS-1:0][COV_WORD_BITS-1:0] bank_rd_data;
  logic [COV_BANKS-1:0] bank_wr_en;
  logic [COV_ADDR_BITS-1:0] bank_wr_addr;
  logic [COV_BANKS-1:0][COV_WORD_BITS-1:0] bank_wr_data;
  logic [COV_BANKS-1:0][COV_WORD_BITS-1:0] cov_rd_capture;

  logic pull_valid;
  logic pull_ctx;
  logic [TAG_BITS-1:0] pull_tag;
  logic pull_take;
  logic pull_active;
  logic pull_rd_req;
  logic [COV_ADDR_BITS-1:0] pull_rd_addr;
  logic pull_rd_grant;
  logic ret_wr_valid;
  logic [COV_ADDR_BITS-1:0] ret_wr_addr;
  logic ret_wr_half;
  logic [STREAM_BITS-1:0] ret_wr_data;
  logic ret_wr_grant;
  logic fold_write_next;
  logic ret_retire;
  logic ret_retire_ctx;
  logic ret_retire_error;

  logic norm_valid;
  logic norm_ctx;
  slot_desc_t norm_desc;
  logic norm_take;
  logic norm_pending;
  logic norm_rd_req;
  logic [COV_BANKS-1:0][COV_ADDR_BITS-1:0] norm_rd_addr;
  logic norm_rd_grant;
  logic norm_release;

  cov_accumulator u_acc (
    .clk(clk),
    .rst(unit_rst[1]),
    .test_en(scan_en),
    .group_valid(group_valid),
    .group_snapshot(group_snapshot),
    .group_tag(group_tag),
    .group_cfg(group_cfg),
    .group_weight(group_weight),
    .group_data(group_data),
    .group_take(group_take),
    .bank_rd_en(bank_rd_en),
    .bank_rd_addr(bank_rd_addr),
    .bank_rd_data(bank_rd_data),
    .bank_wr_en(bank_wr_en),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data),
    .cov_rd_capture(cov_rd_capture),
    .pull_valid(pull_valid),
    .pull_ctx(pull_ctx),
    .pull_tag(pull_tag),
    .pull_take(pull_take),
    .pull_active(pull_active),
    .pull_rd_req(pull_rd_req),
    .pull_rd_addr(pull_rd_addr),
    .pull_rd_grant(pull_rd_grant),
    .ret_wr_valid(ret_wr_valid),
    .ret_wr_addr(ret_wr_addr),
    .ret_wr_half(ret_wr_half),
    .ret_wr_data(ret_wr_data),
    .ret_wr_grant(ret_wr_grant),
    .fold_write_next(fold_write_next),
    .ret_retire(ret_retire),
    .ret_retire_ctx(ret_retire_ctx),
    .ret_retire_error(ret_retire_error),
    .norm_valid(norm_valid),
    .norm_ctx(norm_ctx),
    .norm_desc(norm_desc),
    .norm_take(norm_take),
    .norm_pending(norm_pending),
    .norm_rd_req(norm_rd_req),
    .norm_rd_addr(norm_rd_addr),
    .norm_rd_grant(norm_rd_grant),
    .norm_release(norm_release),
    .front_busy(front_busy)
  );

  for (genvar bank = 0; bank < COV_BANKS; bank++) begin : u_cov_bank
    cov_bank u_bank (
      .clk(clk),
      .rd_en(bank_rd_en),
      .rd_addr(bank_rd_addr[bank]),
      .rd_data(bank_rd_data[bank]),
      .wr_en(bank_wr_en[bank]),
      .wr_addr(bank_wr_addr),
      .wr_data(bank_wr_data[bank])
    );
  end

  dsp_port u_dsp (
    .clk(clk),
    .rst(unit_rst[6]),
    .test_en(scan_en),
    .dsp_cov_tdata(dsp_cov_tdata),
    .dsp_cov_tuser(dsp_cov_tuser),
    .dsp_cov_tlast(dsp_cov_tlast),
    .dsp_cov_tvalid(dsp_cov_tvalid),
    .dsp_cov_tready(dsp_cov_tready),
    .dsp_inv_tdata(dsp_inv_tdata),
    .dsp_inv_tuser(dsp_inv_tuser),
    .dsp_inv_tlast(dsp_inv_tlast),
    .dsp_inv_tvalid(dsp_inv_tvalid),
    .dsp_inv_tready(dsp_inv_tready),
    .pull_valid(pull_valid),
    .pull_ctx(pull_ctx),
    .pull_tag(pull_tag),
    .pull_take(pull_take),
    .pull_active(pull_active),
    .pull_rd_req(pull_rd_req),
    .pull_rd_addr(pull_rd_addr),
    .pull_rd_grant(pull_rd_grant),
    .cov_rd_capture(cov_rd_capture),
    .ret_wr_valid(ret_wr_valid),
    .ret_wr_addr(ret_wr_addr),
    .ret_wr_half(ret_wr_half),
    .ret_wr_data(ret_wr_data),
    .ret_wr_grant(ret_wr_grant),
    .fold_write_next(fold_write_next),
    .ret_retire(ret_retire),
    .ret_retire_ctx(ret_retire_ctx),
    .ret_retire_error(ret_retire_error),
    .discard_event(discard_event)
  );

  // Normalizer and scan banks
  logic norm_wr_en;
  logic [SCAN_ADDR_BITS-1:0] norm_wr_addr;
  logic [SCAN_WORD_BITS-1:0] norm_wr_data;
  logic slot_free;
  logic [1:0] slot_free_id;
  logic slot_claim;
  logic slot_done;
  logic [1:0] slot_done_id;
  slot_desc_t slot_done_desc;

  normalizer u_norm (
    .clk(clk),
    .rst(unit_rst[2]),
    .test_en(scan_en),
    .norm_valid(norm_valid),
    .norm_ctx(norm_ctx),
    .norm_desc(norm_desc),
    .norm_take(norm_take),
    .norm_pending(norm_pending),
    .norm_rd_req(norm_rd_req),
    .norm_rd_addr(norm_rd_addr),
    .norm_rd_grant(norm_rd_grant),
    .cov_rd_capture(cov_rd_capture),
    .norm_release(norm_release),
    .norm_wr_en(norm_wr_en),
    .norm_wr_addr(norm_wr_addr),
    .norm_wr_data(norm_wr_data),
    .slot_free(slot_free),
    .slot_free_id(slot_free_id),
    .slot_claim(slot_claim),
    .slot_done(slot_done),
    .slot_done_id(slot_done_id),
    .slot_done_desc(slot_done_desc)
  );

  logic scan_rd_en;
  logic [SCAN_ADDR_BITS-1:0] scan_rd_addr;
  logic [SCAN_WORD_BITS-1:0] scan_rd_data;

  for (genvar bank = 0; bank < SCAN_BANKS; bank++) begin : u_scan_bank
    scan_bank u_bank (
      .clk(clk),
      .wr_en(norm_wr_en),
      .wr_addr(norm_wr_addr),
      .wr_data(norm_wr_data[bank*MFD_WORD_BITS +: MFD_WORD_BITS]),
      .rd_en(scan_rd_en),
      .rd_addr(scan_rd_addr),
      .rd_data(scan_rd_data[bank*MFD_WORD_BITS +: MFD_WORD_BITS])
    );
  end

  // Scan sequencer
  logic slot_release;
  logic [1:0] slot_release_id;
  logic result_full;
  logic coarse_valid;
  logic [4:0] coarse_az;
  logic [3:0] coarse_el;
  logic point_valid;
  logic [1:0] point_slot;
  logic [4:0] point_az;
  logic [3:0] point_el;
  logic point_fine;
  logic point_first;
  logic point_last;
  logic point_direct;
  slot_desc_t point_desc;
  logic stall_cause;
  logic fetch_start;
  logic [8:0] fetch_point;
  logic fetch_ready;
  logic point_swap;
  logic [4:0] element_select;
  logic read_valid;
  logic [4:0] read_row;
  logic [$clog2(PASSES)-1:0] read_pass;

  scan_sequencer u_seq (
    .clk(clk),
    .rst(unit_rst[3]),
    .test_en(scan_en),
    .norm_wr_en(norm_wr_en),
    .slot_free(slot_free),
    .slot_free_id(slot_free_id),
    .slot_claim(slot_claim),
    .slot_done(slot_done),
    .slot_done_id(slot_done_id),
    .slot_done_desc(slot_done_desc),
    .slot_release(slot_release),
    .slot_release_id(slot_release_id),
    .result_full(result_full),
    .coarse_valid(coarse_valid),
    .coarse_az(coarse_az),
    .coarse_el(coarse_el),
    .point_valid(point_valid),
    .point_slot(point_slot),
    .point_az(point_az),
    .point_el(point_el),
    .point_fine(point_fine),
    .point_first(point_first),
    .point_last(point_last),
    .point_direct(point_direct),
    .point_desc(point_desc),
    .stall_cause(stall_cause),
    .scan_rd_en(scan_rd_en),
    .scan_rd_addr(scan_rd_addr),
    .fetch_start(fetch_start),
    .fetch_point(fetch_point),
    .fetch_ready(fetch_ready),
    .point_swap(point_swap),
    .element_select(element_select),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_pass(read_pass),
    .scan_busy(scan_busy)
  );

  // Manifold store
  logic mfd_wr_valid;
  logic [MFD_ADDR_BITS-1:0] mfd_wr_addr;
  logic [MFD_WORD_BITS-1:0] mfd_wr_data;
  logic mfd_wr_ready;
  logic [2*ELEMENT_BITS-1:0] element;
  logic [4:0] element_row;

  manifold_store u_mfd (
    .clk(clk),
    .rst(unit_rst[5]),
    .test_en(scan_en),
    .mfd_wr_valid(mfd_wr_valid),
    .mfd_wr_addr(mfd_wr_addr),
    .mfd_wr_data(mfd_wr_data),
    .mfd_wr_ready(mfd_wr_ready),
    .fetch_start(fetch_start),
    .fetch_point(fetch_point),
    .fetch_ready(fetch_ready),
    .point_swap(point_swap),
    .element_select(element_select),
    .element(element),
    .element_row(element_row)
  );

  // Lane array, final stage and peak tracker
  logic stall_fin;
  logic stall_peak;
  logic pass_done;
  logic [$clog2(PASSES)-1:0] pass_index;
  logic [LANES*LANE_SUM_BITS-1:0] lane_z_re;
  logic [LANES*LANE_SUM_BITS-1:0] lane_z_im;
  logic [LANES*2*ELEMENT_BITS-1:0] lane_a;
  logic metric_valid;
  logic signed [METRIC_BITS-1:0] metric;

  qf_array u_qfa (
    .clk(clk),
    .rst(unit_rst[4]),
    .test_en(scan_en),
    .stall_cause(stall_cause),
    .scan_rd_data(scan_rd_data),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_pass(read_pass),
    .element(element),
    .element_row(element_row),
    .stall_fin(stall_fin),
    .stall_peak(stall_peak),
    .pass_done(pass_done),
    .pass_index(pass_index),
    .lane_z_re(lane_z_re),
    .lane_z_im(lane_z_im),
    .lane_a(lane_a)
  );

  qf_final u_fin (
    .clk(clk),
    .rst(unit_rst[7]),
    .test_en(scan_en),
    .stall(stall_fin),
    .pass_done(pass_done),
    .pass_index(pass_index),
    .lane_z_re(lane_z_re),
    .lane_z_im(lane_z_im),
    .lane_a(lane_a),
    .metric_valid(metric_valid),
    .metric(metric)
  );

  peak_tracker u_peak (
    .clk(clk),
    .rst(unit_rst[8]),
    .test_en(scan_en),
    .stall(stall_peak),
    .point_valid(point_valid),
    .point_slot(point_slot),
    .point_az(point_az),
    .point_el(point_el),
    .point_fine(point_fine),
    .point_first(point_first),
    .point_last(point_last),
    .point_direct(point_direct),
    .point_desc(point_desc),
    .metric_valid(metric_valid),
    .metric(metric),
    .coarse_valid(coarse_valid),
    .coarse_az(coarse_az),
    .coarse_el(coarse_el),
    .slot_release(slot_release),
    .slot_release_id(slot_release_id),
    .result_full(result_full),
    .result_event(result_event),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready)
  );

  // Registers
  logic rif_req;
  logic rif_we;
  logic [REG_ADDR_BITS-1:0] rif_addr;
  logic [REG_DATA_BITS-1:0] rif_wdata;
  logic regs_ack;
  logic [REG_DATA_BITS-1:0] regs_rdata;

  reg_bank u_regs (
    .clk(clk),
    .rst(unit_rst[9]),
    .test_en(scan_en),
    .rif_req(rif_req),
    .rif_we(rif_we),
    .rif_addr(rif_addr),
    .rif_wdata(rif_wdata),
    .regs_ack(regs_ack),
    .regs_rdata(regs_rdata),
    .cfg(cfg),
    .front_busy(front_busy),
    .scan_busy(scan_busy),
    .drop_event(drop_event),
    .discard_event(discard_event),
    .result_event(result_event),
    .mfd_wr_valid(mfd_wr_valid),
    .mfd_wr_addr(mfd_wr_addr),
    .mfd_wr_data(mfd_wr_data),
    .mfd_wr_ready(mfd_wr_ready)
  );

  reg_interface u_rif (
    .reg_clk(reg_clk),
    .rst_reg(reg_rst),
    .test_en(scan_en),
    .core_rst(unit_rst[10]),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .rif_req(rif_req),
    .rif_we(rif_we),
    .rif_addr(rif_addr),
    .rif_wdata(rif_wdata),
    .regs_ack(regs_ack),
    .regs_rdata(regs_rdata)
  );

endmodule
