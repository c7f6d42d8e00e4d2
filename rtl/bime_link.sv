// Link unit: completions and snoops cross to lclk through one downstream FIFO in issue order,
// and BIRsp beats come back through the dirty buffer and the response FIFO. The lclk side loads
// a snoop into lk_snp only when no earlier completion waits for lk_cpl, keeps an outstanding bit
// per tag from the lk_snp transfer to the response's last beat, writes dirty beats at
// tag*2+beat and then pushes the response's kind, so mclk learns of a response only after its
// data is in the dirty buffer.
module bime_link #(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic          mclk,
  input  logic          mclk_rst_n,

  input  logic          cpl_valid,
  input  logic [1:0]    cpl_host,
  input  logic [5:0]    cpl_id,
  output logic [4:0]    ds_free,

  input  logic          snp_valid,
  output logic          snp_ready,
  input  logic [4:0]    snp_tag,
  input  logic [1:0]    snp_host,
  input  logic [33:0]   snp_addr,

  output logic          rsp_valid,
  input  logic          rsp_ready,
  output logic [4:0]    rsp_tag,
  output logic          rsp_dirty,
  output logic          err_stray,
  output logic          err_proto,

  input  logic          lclk,
  input  logic          lclk_mrst_n,
  input  logic          lclk_port_clear,
  input  logic          test_enable,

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

  output logic          dirty_wenable,
  output logic [5:0]    dirty_waddr,
  output logic [255:0]  dirty_wdata
);

  // Downstream entry: {snoop, host, tag, addr} or {completion, host, 33'b0, id}
  localparam int DsWidth = 1 + 2 + 5 + 34;

  // Response entry: {tag, dirty, stray, proto}
  localparam int RspWidth = 5 + 1 + 1 + 1;

  // Downstream push, mclk
  // A completion has no ready: the request path admits it only while ds_free covers it, and
  // ds_free counts every push up to the last cycle, so a completion never finds the FIFO full.
  logic               ds_wvalid;
  logic               ds_wready;
  logic [DsWidth-1:0] ds_wdata;

  assign snp_ready = ~cpl_valid & ds_wready;
  assign ds_wvalid = cpl_valid | (snp_valid & ds_wready);
  assign ds_wdata = cpl_valid ? {1'b0, cpl_host, 33'd0, cpl_id} : {1'b1, snp_host, snp_tag, snp_addr};

  // Downstream FIFO
  logic               ds_rvalid;
  logic               ds_rready;
  logic [DsWidth-1:0] ds_rdata;

  bime_async_fifo #(
    .WIDTH      (DsWidth),
    .DEPTH      (16),
    .FREE_COUNT (1)
  ) u_ds_fifo (
    .wclk   (mclk),
    .wrst_n (mclk_rst_n),
    .wvalid (ds_wvalid),
    .wready (ds_wready),
    .wdata  (ds_wdata),
    .wfree  (ds_free),
    .rclk   (lclk),
    .rrst_n (lclk_mrst_n),
    .rvalid (ds_rvalid),
    .rready (ds_rready),
    .rdata  (ds_rdata)
  );

  // Completion and snoop ports, lclk
  logic        head_snoop;
  logic        cpl_in_ready;
  logic [1:0]  cpl_count;
  logic        snp_in_ready;
  logic        snp_load;
  logic        snp_taken;
  logic [40:0] snp_out;
  logic [4:0]  snp_taken_tag;

  assign head_snoop = ds_rdata[DsWidth-1];
  assign snp_load = ds_rvalid & head_snoop & snp_in_ready & (cpl_count == 2'd0);
  assign ds_rready = head_snoop ? snp_load : cpl_in_ready;

  bime_skid_buffer #(
    .WIDTH (8)
  ) u_cpl_skid (
    .clk         (lclk),
    .rst_n       (lclk_mrst_n),
    .clear       (lclk_port_clear),
    .test_enable (test_enable),
    .in_valid    (ds_rvalid & ~head_snoop),
    .in_ready    (cpl_in_ready),
    .in_data     ({ds_rdata[40:39], ds_rdata[5:0]}),
    .out_valid   (lk_cpl_valid),
    .out_ready   (lk_cpl_ready),
    .out_data    ({lk_cpl_host, lk_cpl_id}),
    .count       (cpl_count),
    .taken       ()
  );

  bime_skid_buffer #(
    .WIDTH (41)
  ) u_snp_skid (
    .clk         (lclk),
    .rst_n       (lclk_mrst_n),
    .clear       (lclk_port_clear),
    .test_enable (test_enable),
    .in_valid    (snp_load),
    .in_ready    (snp_in_ready),
    .in_data     (ds_rdata[40:0]),
    .out_valid   (lk_snp_valid),
    .out_ready   (lk_snp_ready),
    .out_data    (snp_out),
    .count       (),
    .taken       (snp_taken)
  );

  assign {lk_snp_host, lk_snp_tag, lk_snp_addr} = snp_out;

  // The skid reports a transfer a cycle late, so follow the head's tag every cycle
  always_ff @(posedge lclk) begin
    snp_taken_tag <= lk_snp_tag;
  end

  // Response port
  logic         rs_valid;
  logic         rs_take;
  logic [262:0] rs_out;
  logic [4:0]   rs_tag;
  logic         rs_dirty;
  logic         rs_last;
  logic [255:0] rs_data;

  bime_skid_buffer #(
    .WIDTH (263)
  ) u_rsp_skid (
    .clk         (lclk),
    .rst_n       (lclk_mrst_n),
    .clear       (lclk_port_clear),
    .test_enable (test_enable),
    .in_valid    (lk_rsp_valid),
    .in_ready    (lk_rsp_ready),
    .in_data     ({lk_rsp_tag, lk_rsp_dirty, lk_rsp_last, lk_rsp_data}),
    .out_valid   (rs_valid),
    .out_ready   (rs_take),
    .out_data    (rs_out),
    .count       (),
    .taken       ()
  );

  assign {rs_tag, rs_dirty, rs_last, rs_data} = rs_out;

  // Beat handling
  // second_beat marks that the next beat finishes a dirty answer (or the dropped tail of a
  // stray one). Its tag comes from the first beat, and the second beat's own tag and dirty
  // bits are not looked at. Like the outstanding bits, this state is cleared only by the
  // mclk reset, so a response cut by the lclk reset is finished after release.
  logic [TRACKER_DEPTH-1:0] outstanding;
  logic [31:0]              outstanding_all;
  logic                     tag_outstanding;
  logic                     second_beat;
  logic                     second_stray;
  logic [4:0]               second_tag;
  logic                     push_valid;
  logic [RspWidth-1:0]      push_data;
  logic                     rsp_wready;
  logic                     push_free;
  logic                     first_stray;
  logic                     first_proto;
  logic                     first_dirty;
  logic                     finish_valid;
  logic [4:0]               finish_tag;
  logic                     write_beat;
  logic                     wdata_clk;

  assign outstanding_all = 32'(outstanding);
  assign tag_outstanding = outstanding_all[rs_tag];
  assign push_free = ~push_valid | rsp_wready;
  assign rs_take = push_free;

  assign first_stray = rs_valid & ~second_beat & ~tag_outstanding;
  assign first_proto = rs_valid & ~second_beat & tag_outstanding & rs_dirty & rs_last;
  assign first_dirty = rs_valid & ~second_beat & tag_outstanding & rs_dirty & ~rs_last;
  assign finish_valid = rs_valid & push_free & (second_beat ? ~second_stray : tag_outstanding & ~first_dirty);
  assign finish_tag = second_beat ? second_tag : rs_tag;
  assign write_beat = rs_valid & push_free & (second_beat ? ~second_stray : first_dirty);

  always_ff @(posedge lclk or negedge lclk_mrst_n) begin
    if (!lclk_mrst_n) begin
      outstanding <= '0;
      second_beat <= 1'b0;
      second_stray <= 1'b0;
      second_tag <= 5'd0;
    end else begin
      for (int t = 0; t < TRACKER_DEPTH; t++) begin
        if (finish_valid && finish_tag == 5'(t))
          outstanding[t] <= 1'b0;
        else if (snp_taken && snp_taken_tag == 5'(t))
          outstanding[t] <= 1'b1;
      end
      if (rs_valid && push_free) begin
        if (second_beat)
          second_beat <= 1'b0;
        else if (rs_dirty && !rs_last && (first_dirty || first_stray)) begin
          second_beat <= 1'b1;
          second_stray <= first_stray;
          second_tag <= rs_tag;
        end
      end
    end
  end

  // Dirty buffer write
  always_ff @(posedge lclk or negedge lclk_mrst_n) begin
    if (!lclk_mrst_n) begin
      dirty_wenable <= 1'b0;
      dirty_waddr <= 6'd0;
    end else begin
      dirty_wenable <= write_beat;
      if (write_beat)
        dirty_waddr <= {finish_tag, second_beat};
    end
  end

  bime_clock_gate u_wdata_gate (
    .clk         (lclk),
    .enable      (write_beat),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    dirty_wdata <= rs_data;
  end

  // Response push
  // The push register enters the FIFO at the same lclk edge as the dirty write, and mclk sees
  // the entry only after the pointer synchronizer, so the data is in the SRAM first.
  logic push_load;

  assign push_load = finish_valid | first_stray;

  always_ff @(posedge lclk or negedge lclk_mrst_n) begin
    if (!lclk_mrst_n)
      push_valid <= 1'b0;
    else if (push_free)
      push_valid <= push_load;
  end

  always_ff @(posedge lclk) begin
    if (push_free && push_load)
      push_data <= {finish_tag, second_beat, first_stray, first_proto};
  end

  // Response FIFO
  logic                rq_rvalid;
  logic                rq_rready;
  logic [RspWidth-1:0] rq_rdata;
  logic                rq_stray;
  logic                rq_proto;

  bime_async_fifo #(
    .WIDTH      (RspWidth),
    .DEPTH      (8),
    .FREE_COUNT (0)
  ) u_rsp_fifo (
    .wclk   (lclk),
    .wrst_n (lclk_mrst_n),
    .wvalid (push_valid),
    .wready (rsp_wready),
    .wdata  (push_data),
    .wfree  (),
    .rclk   (mclk),
    .rrst_n (mclk_rst_n),
    .rvalid (rq_rvalid),
    .rready (rq_rready),
    .rdata  (rq_rdata)
  );

  // Responses to the tracker, mclk
  assign {rsp_tag, rsp_dirty, rq_stray, rq_proto} = rq_rdata;
  assign rsp_valid = rq_rvalid & ~rq_stray;
  assign rq_rready = rq_stray | rsp_ready;

  always_ff @(posedge mclk or negedge mclk_rst_n) begin
    if (!mclk_rst_n) begin
      err_stray <= 1'b0;
      err_proto <= 1'b0;
    end else begin
      err_stray <= rq_rvalid & rq_stray;
      err_proto <= rq_rvalid & rq_proto & rsp_ready;
    end
  end

endmodule
