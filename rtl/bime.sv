// Sheathbill-BIME top level: clock controllers, reset synchronizers, the units and the dirty buffer
module bime #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic          mclk,
  input  logic          lclk,
  input  logic          cfg_clk,
  input  logic          scan_clk,
  input  logic          mclk_rst_n,
  input  logic          lclk_rst_n,
  input  logic          cfg_rst_n,

  output logic          mc_rd_req_valid,
  input  logic          mc_rd_req_ready,
  output logic [33:0]   mc_rd_req_addr,
  input  logic          mc_rd_data_valid,
  output logic          mc_rd_data_ready,
  input  logic [511:0]  mc_rd_data,
  output logic          mc_wr_valid,
  input  logic          mc_wr_ready,
  output logic [33:0]   mc_wr_addr,
  output logic          mc_wr_phys,
  output logic [511:0]  mc_wr_data,
  output logic          mc_remap_valid,
  input  logic          mc_remap_ready,
  output logic [27:0]   mc_remap_src,
  output logic [27:0]   mc_remap_dst,

  input  logic          lk_req_valid,
  output logic          lk_req_ready,
  input  logic [1:0]    lk_req_host,
  input  logic [1:0]    lk_req_op,
  input  logic [5:0]    lk_req_id,
  input  logic [33:0]   lk_req_addr,
  output logic          lk_cpl_valid,
  input  logic          lk_cpl_ready,
  output logic [1:0]    lk_cpl_host,
  output logic [5:0]    lk_cpl_id,
  output logic          lk_snp_valid,
  input  logic          lk_snp_ready,
  output logic [1:0]    lk_snp_host,
  output logic [4:0]    lk_snp_tag,
  output logic [33:0]   lk_snp_addr,
  input  logic          lk_rsp_valid,
  output logic          lk_rsp_ready,
  input  logic [4:0]    lk_rsp_tag,
  input  logic          lk_rsp_dirty,
  input  logic          lk_rsp_last,
  input  logic [255:0]  lk_rsp_data,

  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // Clocks
  logic mclk_core;
  logic lclk_core;
  logic cfg_clk_core;

  bime_occ u_occ_mclk (
    .pll_clk   (mclk),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (mclk_core)
  );

  bime_occ u_occ_lclk (
    .pll_clk   (lclk),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (lclk_core)
  );

  bime_clock_mux u_cfg_clock_mux (
    .clk0    (cfg_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (cfg_clk_core)
  );

  // Resets
  // lclk_rst_n is synchronized on both edges, and its level clears the north port flops
  // synchronously. In test mode the pin acts directly, as the other resets do.
  logic mclk_rst_sync_n;
  logic lclk_mrst_n;
  logic cfg_rst_sync_n;
  logic cfg_mrst_n;
  logic lclk_rst_seen_n;
  logic lclk_rst_level_n;
  logic lclk_port_clear;
  logic test_mode_n;

  bime_reset_sync u_mclk_reset_sync (
    .clk       (mclk_core),
    .rst_in_n  (mclk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (mclk_rst_sync_n)
  );

  bime_reset_sync u_lclk_mreset_sync (
    .clk       (lclk_core),
    .rst_in_n  (mclk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lclk_mrst_n)
  );

  bime_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk_core),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  bime_reset_sync u_cfg_mreset_sync (
    .clk       (cfg_clk_core),
    .rst_in_n  (mclk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_mrst_n)
  );

  bime_sync #(
    .WIDTH (1)
  ) u_lclk_reset_sync (
    .clk   (lclk_core),
    .rst_n (1'b1),
    .d     (lclk_rst_n),
    .q     (lclk_rst_seen_n)
  );

  // lclk reset bypass
  // One AND-OR cell with its own select inverter, as in bime_reset_sync, so that with test_mode low
  // timing sees no path from the pin past the synchronizer.
  INVx2_ASAP7_75t_R u_lclk_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_lclk_bypass (
    .A1 (lclk_rst_n),
    .A2 (test_mode),
    .B1 (lclk_rst_seen_n),
    .B2 (test_mode_n),
    .Y  (lclk_rst_level_n)
  );

  assign lclk_port_clear = ~lclk_rst_level_n;

  // Scan chains are stitched in layout
  assign scan_out = 8'd0;

  // Request path
  logic              sweep_done;
  logic              err_opcode;
  logic              head_valid;
  logic [33:0]       head_line;
  logic [1:0]        head_op;
  logic [1:0]        head_host;
  logic [2:0]        head_place;
  logic              head_accept;
  logic              head_kill;
  logic              probe_match;
  logic              result_valid;
  logic [2:0]        result_place;
  logic              result_complete;
  logic              result_wait_track;
  logic              result_wait_credit;
  logic [5:0]        result_id;
  logic              entry_freed;
  logic [3:0]        pool_full;
  logic [3:0]        credit_wait;
  logic [3:0]        slot_busy;
  logic [3:0][27:0]  slot_page;
  logic              cpl_valid;
  logic [1:0]        cpl_host;
  logic [5:0]        cpl_id;
  logic [4:0]        ds_free;
  logic              walk_valid;
  logic              walk_ready;
  logic [1:0]        walk_slot;
  logic [27:0]       walk_page;
  logic              walk_done;
  logic [1:0]        walk_done_slot;
  logic [3:0]        rec_valid;
  logic [3:0][7:0]   rec_set;
  logic [3:0][23:0]  rec_tag;
  logic [3:0][3:0]   rec_hosts;
  logic [3:0]        rec_page;
  logic [3:0][1:0]   rec_slot;
  logic [3:0]        rec_grant;
  logic [3:0]        rec_left;
  logic [3:0]        bank_active;
  logic [3:0]        credit_add;
  logic              inject_arm;
  logic              inject_taken;
  logic [3:0][3:0]   err_parity;

  bime_ingest u_ingest (
    .lclk               (lclk_core),
    .lclk_mrst_n        (lclk_mrst_n),
    .lclk_port_clear    (lclk_port_clear),
    .test_enable        (scan_en),
    .lk_req_valid       (lk_req_valid),
    .lk_req_ready       (lk_req_ready),
    .lk_req_host        (lk_req_host),
    .lk_req_op          (lk_req_op),
    .lk_req_id          (lk_req_id),
    .lk_req_addr        (lk_req_addr),
    .mclk               (mclk_core),
    .mclk_rst_n         (mclk_rst_sync_n),
    .sweep_done         (sweep_done),
    .fifo_read          (),
    .err_opcode         (err_opcode),
    .head_valid         (head_valid),
    .head_line          (head_line),
    .head_op            (head_op),
    .head_host          (head_host),
    .head_place         (head_place),
    .head_accept        (head_accept),
    .head_kill          (head_kill),
    .probe_match        (probe_match),
    .slot_busy          (slot_busy),
    .slot_page          (slot_page),
    .result_valid       (result_valid),
    .result_place       (result_place),
    .result_complete    (result_complete),
    .result_wait_track  (result_wait_track),
    .result_wait_credit (result_wait_credit),
    .result_id          (result_id),
    .entry_freed        (entry_freed),
    .pool_full          (pool_full),
    .credit_wait        (credit_wait)
  );

  bime_filter u_filter (
    .clk                (mclk_core),
    .rst_n              (mclk_rst_sync_n),
    .head_valid         (head_valid),
    .head_line          (head_line),
    .head_op            (head_op),
    .head_host          (head_host),
    .head_place         (head_place),
    .head_accept        (head_accept),
    .head_kill          (head_kill),
    .result_valid       (result_valid),
    .result_place       (result_place),
    .result_complete    (result_complete),
    .result_wait_track  (result_wait_track),
    .result_wait_credit (result_wait_credit),
    .result_id          (result_id),
    .credit_wait        (credit_wait),
    .pool_full          (pool_full),
    .cpl_valid          (cpl_valid),
    .cpl_host           (cpl_host),
    .cpl_id             (cpl_id),
    .ds_free            (ds_free),
    .slot_busy          (slot_busy),
    .walk_valid         (walk_valid),
    .walk_ready         (walk_ready),
    .walk_slot          (walk_slot),
    .walk_page          (walk_page),
    .walk_done          (walk_done),
    .walk_done_slot     (walk_done_slot),
    .rec_valid          (rec_valid),
    .rec_set            (rec_set),
    .rec_tag            (rec_tag),
    .rec_hosts          (rec_hosts),
    .rec_page           (rec_page),
    .rec_slot           (rec_slot),
    .rec_grant          (rec_grant),
    .rec_left           (rec_left),
    .bank_active        (bank_active),
    .credit_add         (credit_add),
    .inject_arm         (inject_arm),
    .inject_taken       (inject_taken),
    .sweep_done         (sweep_done),
    .err_parity         (err_parity)
  );

  // Snoops, responses and dirty lines
  logic              snp_valid;
  logic              snp_ready;
  logic [4:0]        snp_tag;
  logic [1:0]        snp_host;
  logic [33:0]       snp_addr;
  logic              rsp_valid;
  logic              rsp_ready;
  logic [4:0]        rsp_tag;
  logic              rsp_dirty;
  logic              dirty_valid;
  logic              dirty_ready;
  logic [4:0]        dirty_tag;
  logic              dirty_writeback;
  logic [1:0]        dirty_slot;
  logic [33:0]       dirty_addr;
  logic              dirty_done;
  logic [4:0]        dirty_done_tag;
  logic [3:0]        slot_recall_pending;
  logic [3:0]        slot_other_pending;

  bime_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                 (mclk_core),
    .rst_n               (mclk_rst_sync_n),
    .probe_line          (head_line),
    .probe_match         (probe_match),
    .rec_valid           (rec_valid),
    .rec_set             (rec_set),
    .rec_tag             (rec_tag),
    .rec_hosts           (rec_hosts),
    .rec_page            (rec_page),
    .rec_slot            (rec_slot),
    .rec_grant           (rec_grant),
    .rec_left            (rec_left),
    .bank_active         (bank_active),
    .credit_add          (credit_add),
    .snp_valid           (snp_valid),
    .snp_ready           (snp_ready),
    .snp_tag             (snp_tag),
    .snp_host            (snp_host),
    .snp_addr            (snp_addr),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_tag             (rsp_tag),
    .rsp_dirty           (rsp_dirty),
    .dirty_valid         (dirty_valid),
    .dirty_ready         (dirty_ready),
    .dirty_tag           (dirty_tag),
    .dirty_writeback     (dirty_writeback),
    .dirty_slot          (dirty_slot),
    .dirty_addr          (dirty_addr),
    .dirty_done          (dirty_done),
    .dirty_done_tag      (dirty_done_tag),
    .slot_busy           (slot_busy),
    .slot_page           (slot_page),
    .slot_recall_pending (slot_recall_pending),
    .slot_other_pending  (slot_other_pending),
    .entry_freed         (entry_freed)
  );

  // Link
  logic          err_stray;
  logic          err_proto;
  logic          dirty_wenable;
  logic [5:0]    dirty_waddr;
  logic [255:0]  dirty_wdata;

  bime_link #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_link (
    .mclk            (mclk_core),
    .mclk_rst_n      (mclk_rst_sync_n),
    .cpl_valid       (cpl_valid),
    .cpl_host        (cpl_host),
    .cpl_id          (cpl_id),
    .ds_free         (ds_free),
    .snp_valid       (snp_valid),
    .snp_ready       (snp_ready),
    .snp_tag         (snp_tag),
    .snp_host        (snp_host),
    .snp_addr        (snp_addr),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_tag         (rsp_tag),
    .rsp_dirty       (rsp_dirty),
    .err_stray       (err_stray),
    .err_proto       (err_proto),
    .lclk            (lclk_core),
    .lclk_mrst_n     (lclk_mrst_n),
    .lclk_port_clear (lclk_port_clear),
    .test_enable     (scan_en),
    .lk_cpl_valid    (lk_cpl_valid),
    .lk_cpl_ready    (lk_cpl_ready),
    .lk_cpl_host     (lk_cpl_host),
    .lk_cpl_id       (lk_cpl_id),
    .lk_snp_valid    (lk_snp_valid),
    .lk_snp_ready    (lk_snp_ready),
    .lk_snp_host     (lk_snp_host),
    .lk_snp_tag      (lk_snp_tag),
    .lk_snp_addr     (lk_snp_addr),
    .lk_rsp_valid    (lk_rsp_valid),
    .lk_rsp_ready    (lk_rsp_ready),
    .lk_rsp_tag      (lk_rsp_tag),
    .lk_rsp_dirty    (lk_rsp_dirty),
    .lk_rsp_last     (lk_rsp_last),
    .lk_rsp_data     (lk_rsp_data),
    .dirty_wenable   (dirty_wenable),
    .dirty_waddr     (dirty_waddr),
    .dirty_wdata     (dirty_wdata)
  );

  // Dirty buffer: written on lclk by the link, read on mclk by the copy engine
  logic          dirty_renable;
  logic [5:0]    dirty_raddr;
  logic [255:0]  dirty_rdata;

  bime_sram_2c_64x64 u_dirty0 (
    .wclk    (lclk_core),
    .wenable (dirty_wenable),
    .waddr   (dirty_waddr),
    .wdata   (dirty_wdata[63:0]),
    .rclk    (mclk_core),
    .renable (dirty_renable),
    .raddr   (dirty_raddr),
    .rdata   (dirty_rdata[63:0])
  );

  bime_sram_2c_64x64 u_dirty1 (
    .wclk    (lclk_core),
    .wenable (dirty_wenable),
    .waddr   (dirty_waddr),
    .wdata   (dirty_wdata[127:64]),
    .rclk    (mclk_core),
    .renable (dirty_renable),
    .raddr   (dirty_raddr),
    .rdata   (dirty_rdata[127:64])
  );

  bime_sram_2c_64x64 u_dirty2 (
    .wclk    (lclk_core),
    .wenable (dirty_wenable),
    .waddr   (dirty_waddr),
    .wdata   (dirty_wdata[191:128]),
    .rclk    (mclk_core),
    .renable (dirty_renable),
    .raddr   (dirty_raddr),
    .rdata   (dirty_rdata[191:128])
  );

  bime_sram_2c_64x64 u_dirty3 (
    .wclk    (lclk_core),
    .wenable (dirty_wenable),
    .waddr   (dirty_waddr),
    .wdata   (dirty_wdata[255:192]),
    .rclk    (mclk_core),
    .renable (dirty_renable),
    .raddr   (dirty_raddr),
    .rdata   (dirty_rdata[255:192])
  );

  // Copy engine
  logic          fill_valid;
  logic          fill_ready;
  logic [1:0]    fill_slot;
  logic [27:0]   fill_page;
  logic          fill_done;
  logic [1:0]    fill_done_slot;
  logic          drain_valid;
  logic          drain_ready;
  logic [1:0]    drain_slot;
  logic [27:0]   drain_frame;
  logic          drain_done;
  logic [1:0]    drain_done_slot;

  bime_copy u_copy (
    .clk              (mclk_core),
    .rst_n            (mclk_rst_sync_n),
    .test_enable      (scan_en),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_slot        (fill_slot),
    .fill_page        (fill_page),
    .fill_done        (fill_done),
    .fill_done_slot   (fill_done_slot),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_slot       (drain_slot),
    .drain_frame      (drain_frame),
    .drain_done       (drain_done),
    .drain_done_slot  (drain_done_slot),
    .dirty_valid      (dirty_valid),
    .dirty_ready      (dirty_ready),
    .dirty_tag        (dirty_tag),
    .dirty_writeback  (dirty_writeback),
    .dirty_slot       (dirty_slot),
    .dirty_addr       (dirty_addr),
    .dirty_done       (dirty_done),
    .dirty_done_tag   (dirty_done_tag),
    .dirty_renable    (dirty_renable),
    .dirty_raddr      (dirty_raddr),
    .dirty_rdata      (dirty_rdata),
    .mc_rd_req_valid  (mc_rd_req_valid),
    .mc_rd_req_ready  (mc_rd_req_ready),
    .mc_rd_req_addr   (mc_rd_req_addr),
    .mc_rd_data_valid (mc_rd_data_valid),
    .mc_rd_data_ready (mc_rd_data_ready),
    .mc_rd_data       (mc_rd_data),
    .mc_wr_valid      (mc_wr_valid),
    .mc_wr_ready      (mc_wr_ready),
    .mc_wr_addr       (mc_wr_addr),
    .mc_wr_phys       (mc_wr_phys),
    .mc_wr_data       (mc_wr_data)
  );

  // Sequencer
  logic          cmd_valid;
  logic          cmd_ready;
  logic [27:0]   cmd_src;
  logic [27:0]   cmd_dst;
  logic          cq_valid;
  logic [27:0]   cq_src;
  logic          cq_pop;
  logic [3:0]    cmdq_count;
  logic [3:0]    cq_count;

  bime_seq u_seq (
    .clk                 (mclk_core),
    .rst_n               (mclk_rst_sync_n),
    .test_enable         (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_src             (cmd_src),
    .cmd_dst             (cmd_dst),
    .cq_valid            (cq_valid),
    .cq_src              (cq_src),
    .cq_pop              (cq_pop),
    .cmdq_count          (cmdq_count),
    .cq_count            (cq_count),
    .slot_busy           (slot_busy),
    .slot_page           (slot_page),
    .walk_valid          (walk_valid),
    .walk_ready          (walk_ready),
    .walk_slot           (walk_slot),
    .walk_page           (walk_page),
    .walk_done           (walk_done),
    .walk_done_slot      (walk_done_slot),
    .slot_recall_pending (slot_recall_pending),
    .slot_other_pending  (slot_other_pending),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_slot           (fill_slot),
    .fill_page           (fill_page),
    .fill_done           (fill_done),
    .fill_done_slot      (fill_done_slot),
    .drain_valid         (drain_valid),
    .drain_ready         (drain_ready),
    .drain_slot          (drain_slot),
    .drain_frame         (drain_frame),
    .drain_done          (drain_done),
    .drain_done_slot     (drain_done_slot),
    .mc_remap_valid      (mc_remap_valid),
    .mc_remap_ready      (mc_remap_ready),
    .mc_remap_src        (mc_remap_src),
    .mc_remap_dst        (mc_remap_dst)
  );

  // Registers
  bime_regs u_regs (
    .cfg_clk         (cfg_clk_core),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .lclk_rst_n      (lclk_rst_n),
    .cfg_mclk_rst_n  (cfg_mrst_n),
    .mclk            (mclk_core),
    .mclk_rst_sync_n (mclk_rst_sync_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_src         (cmd_src),
    .cmd_dst         (cmd_dst),
    .cq_valid        (cq_valid),
    .cq_src          (cq_src),
    .cq_pop          (cq_pop),
    .cmdq_count      (cmdq_count),
    .cq_count        (cq_count),
    .slot_busy       (slot_busy),
    .sweep_done      (sweep_done),
    .inject_arm      (inject_arm),
    .inject_taken    (inject_taken),
    .err_parity      (err_parity),
    .err_stray       (err_stray),
    .err_opcode      (err_opcode),
    .err_proto       (err_proto)
  );

endmodule
