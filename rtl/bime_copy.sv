// Copy engine: moves pages through the single-port page buffer and dirty lines out of
// the dirty buffer. Each cycle the page buffer takes one merge write, drain read or fill
// write, in that order of priority, so the oldest page leaves first and with four slots
// in flight the buffer does 64 fill writes and 64 drain reads per page. Drain reads run
// at one a cycle, with a waiting fill let in after every eight, and are read again when
// mc_wr stalls. Dirty lines of other recalls leave on mc_wr with mc_wr_phys low, in the
// cycles that the drain leaves free.
module bime_copy (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [1:0]    fill_slot,
  input  logic [27:0]   fill_page,
  output logic          fill_done,
  output logic [1:0]    fill_done_slot,

  input  logic          drain_valid,
  output logic          drain_ready,
  input  logic [1:0]    drain_slot,
  input  logic [27:0]   drain_frame,
  output logic          drain_done,
  output logic [1:0]    drain_done_slot,

  input  logic          dirty_valid,
  output logic          dirty_ready,
  input  logic [4:0]    dirty_tag,
  input  logic          dirty_writeback,
  input  logic [1:0]    dirty_slot,
  input  logic [33:0]   dirty_addr,
  output logic          dirty_done,
  output logic [4:0]    dirty_done_tag,

  output logic          dirty_renable,
  output logic [5:0]    dirty_raddr,
  input  logic [255:0]  dirty_rdata,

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
  output logic [511:0]  mc_wr_data
);

  // mc_wr entry: {side, phys, addr, data}. side is {last, 3'b0, slot} for a
  // page-copy write and {1'b0, tag} for a write-back.
  localparam int WrWidth = 6 + 1 + 34 + 512;

  // Page buffer grants
  logic take_merge;
  logic take_fill;
  logic take_drain;
  logic wb_go;
  logic wb_block;

  // Read request generator
  logic        gen_active;
  logic [27:0] gen_page;
  logic [5:0]  gen_idx;
  logic        fill_take;
  logic        rd_req_in_ready;
  logic        rd_req_fire;

  assign fill_ready = ~gen_active;
  assign fill_take = fill_valid & ~gen_active;
  assign rd_req_fire = gen_active & rd_req_in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
      gen_idx <= 6'd0;
    end else if (fill_take) begin
      gen_active <= 1'b1;
      gen_idx <= 6'd0;
    end else if (rd_req_fire) begin
      gen_active <= gen_idx != 6'd63;
      gen_idx <= gen_idx + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take)
      gen_page <= fill_page;
  end

  bime_skid_buffer #(
    .WIDTH (34)
  ) u_rd_req_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (1'b0),
    .test_enable (test_enable),
    .in_valid    (gen_active),
    .in_ready    (rd_req_in_ready),
    .in_data     ({gen_page, gen_idx}),
    .out_valid   (mc_rd_req_valid),
    .out_ready   (mc_rd_req_ready),
    .out_data    (mc_rd_req_addr),
    .count       (),
    .taken       ()
  );

  // Slot order of outstanding reads
  // Data returns in request order, so the response side follows the slots in the
  // order their fills were taken. At most four slots can be filling.
  logic [1:0] order_slot [4];
  logic [1:0] order_wptr;
  logic [1:0] order_rptr;
  logic [1:0] resp_slot;
  logic [5:0] resp_idx;
  logic       resp_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_wptr <= 2'd0;
      order_rptr <= 2'd0;
      resp_idx <= 6'd0;
    end else begin
      if (fill_take)
        order_wptr <= order_wptr + 2'd1;
      if (take_fill) begin
        resp_idx <= resp_idx + 6'd1;
        if (resp_last)
          order_rptr <= order_rptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take)
      order_slot[order_wptr] <= fill_slot;
  end

  assign resp_slot = order_slot[order_rptr];
  assign resp_last = resp_idx == 6'd63;

  // Read data port
  logic         rd_head_valid;
  logic [511:0] rd_head_data;

  bime_skid_buffer #(
    .WIDTH (512)
  ) u_rd_data_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (1'b0),
    .test_enable (test_enable),
    .in_valid    (mc_rd_data_valid),
    .in_ready    (mc_rd_data_ready),
    .in_data     (mc_rd_data),
    .out_valid   (rd_head_valid),
    .out_ready   (take_fill),
    .out_data    (rd_head_data),
    .count       (),
    .taken       ()
  );

  // Drain engine
  // A drain stays active until its last line has landed in pb_q, since a read that finds
  // pb_q held is dropped and the engine goes back to that line.
  logic        dn_active;
  logic        dn_issued;
  logic [1:0]  dn_slot;
  logic [27:0] dn_frame;
  logic [5:0]  dn_idx;
  logic        drain_take;
  logic        squash;
  logic        land;
  logic [36:0] s2_meta;

  assign drain_ready = ~dn_active;
  assign drain_take = drain_valid & ~dn_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_active <= 1'b0;
      dn_issued <= 1'b0;
      dn_idx <= 6'd0;
    end else if (drain_take) begin
      dn_active <= 1'b1;
      dn_issued <= 1'b0;
      dn_idx <= 6'd0;
    end else if (squash) begin
      dn_issued <= 1'b0;
      dn_idx <= s2_meta[8:3];
    end else begin
      if (take_drain) begin
        dn_issued <= dn_idx == 6'd63;
        dn_idx <= dn_idx + 6'd1;
      end
      if (land && s2_meta[0])
        dn_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      dn_slot <= drain_slot;
      dn_frame <= drain_frame;
    end
  end

  // Dirty buffer read
  // A line is two rows, tag*2 (bits 255:0) then tag*2+1 (bits 511:256). Beat 0 moves
  // from dirty_q to line_low when beat 1 arrives, and the line is {dirty_q, line_low}
  // until it is taken. The next line is accepted only after that.
  logic         dr_busy;
  logic [4:0]   dr_tag;
  logic         dr_writeback;
  logic [1:0]   dr_slot;
  logic [33:0]  dr_addr;
  logic         dirty_take;
  logic         read_second;
  logic         read_valid;
  logic         read_beat;
  logic         dq_valid;
  logic         dq_beat;
  logic [255:0] dirty_q;
  logic [255:0] line_low;
  logic         line_valid;
  logic [7:0]   merge_select;
  logic         line_take;
  logic         dirty_q_clk;
  logic         line_low_clk;
  logic         want_merge;
  logic         wb_hold;

  assign dirty_ready = ~dr_busy;
  assign dirty_take = dirty_valid & ~dr_busy;
  assign want_merge = line_valid & ~dr_writeback;
  assign wb_hold = line_valid & dr_writeback;
  assign line_take = take_merge | wb_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_busy <= 1'b0;
      read_second <= 1'b0;
      dirty_renable <= 1'b0;
      dirty_raddr <= 6'd0;
      read_valid <= 1'b0;
      read_beat <= 1'b0;
      dq_valid <= 1'b0;
      dq_beat <= 1'b0;
      line_valid <= 1'b0;
      merge_select <= 8'd0;
    end else begin
      if (dirty_take)
        dr_busy <= 1'b1;
      else if (line_take)
        dr_busy <= 1'b0;
      read_second <= dirty_take;
      dirty_renable <= dirty_take | read_second;
      if (dirty_take)
        dirty_raddr <= {dirty_tag, 1'b0};
      else if (read_second)
        dirty_raddr <= {dr_tag, 1'b1};
      read_valid <= dirty_renable;
      read_beat <= dirty_raddr[0];
      dq_valid <= read_valid;
      dq_beat <= read_beat;
      if (read_valid && read_beat) begin
        line_valid <= 1'b1;
        merge_select <= {8{~dr_writeback}};
      end else if (line_take) begin
        line_valid <= 1'b0;
        merge_select <= 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dirty_take) begin
      dr_tag <= dirty_tag;
      dr_writeback <= dirty_writeback;
      dr_slot <= dirty_slot;
      dr_addr <= dirty_addr;
    end
  end

  bime_clock_gate u_dirty_q_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (dirty_q_clk)
  );

  always_ff @(posedge dirty_q_clk) begin
    dirty_q <= dirty_rdata;
  end

  bime_clock_gate u_line_low_gate (
    .clk         (clk),
    .enable      (dq_valid & ~dq_beat),
    .test_enable (test_enable),
    .gated_clk   (line_low_clk)
  );

  always_ff @(posedge line_low_clk) begin
    line_low <= dirty_q;
  end

  // Page buffer arbitration
  // A drain read is issued while fewer than five lines are in the read pipeline, pb_q and
  // the mc_wr skid buffer, which lets drains run at one line a cycle while mc_wr takes one
  // a cycle. Only a stall of mc_wr can then leave a read with no place in pb_q.
  // After eight drain reads in a row a waiting fill takes one cycle, so while fills wait
  // mc_wr gets a free cycle at least once in nine. A write-back goes out in such a cycle and
  // costs the page copy nothing.
  logic       s1_drain;
  logic       s2_drain;
  logic       pbq_valid;
  logic [1:0] wr_count;
  logic [2:0] drain_load;
  logic       credit_ok;
  logic       want_fill;
  logic       want_drain;
  logic       resp_merged;
  logic [3:0] drain_run;
  logic       drain_yield;

  assign drain_load = {2'b00, s1_drain} + {2'b00, s2_drain} + {2'b00, pbq_valid} + {1'b0, wr_count};
  assign credit_ok = drain_load < 3'd5;
  assign want_fill = rd_head_valid;
  assign want_drain = dn_active & ~dn_issued & credit_ok & ~wb_block;
  assign drain_yield = want_fill & drain_run[3];
  assign take_merge = want_merge;
  assign take_drain = want_drain & ~want_merge & ~drain_yield;
  assign take_fill = want_fill & ~want_merge & (~want_drain | drain_yield);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drain_run <= 4'd0;
    else if (!take_drain)
      drain_run <= 4'd0;
    else if (!drain_run[3])
      drain_run <= drain_run + 4'd1;
  end

  // Merged rows
  // A merged row keeps its dirty data: the fill still spends the buffer cycle but
  // leaves the row unwritten.
  logic [63:0] merged [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++)
        merged[s] <= 64'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (drain_done && drain_done_slot == s[1:0])
          merged[s] <= 64'd0;
        else if (take_merge && dr_slot == s[1:0])
          merged[s][dr_addr[5:0]] <= 1'b1;
      end
    end
  end

  // Merged bit of the fill response row
  // resp_merged is looked up a cycle ahead, for both the row after a fill write and the same
  // row, so the fill grant only picks one. When a fill goes straight to the head of the slot
  // order it is wrong for one cycle, which ends long before that fill's first line can return.
  // A merge never shares a cycle with a fill write, so only the same row can take one.
  logic [63:0] merged_rotated [4];
  logic [3:0]  merged_here;
  logic [3:0]  merged_after;
  logic [1:0]  resp_next_slot;
  logic        resp_step_clear;
  logic        resp_stay_clear;
  logic        resp_stay_set;
  logic        resp_step_merged;
  logic        resp_stay_merged;

  // Row lookups of every slot
  // Rotating the bits by one gives the next row's bit at the same index, with row 0 after row 63.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      merged_rotated[s] = {merged[s][0], merged[s][63:1]};
      merged_here[s] = merged[s][resp_idx];
      merged_after[s] = merged_rotated[s][resp_idx];
    end
  end

  assign resp_next_slot = resp_last ? order_slot[order_rptr + 2'd1] : resp_slot;
  assign resp_step_clear = drain_done & (drain_done_slot == resp_next_slot);
  assign resp_stay_clear = drain_done & (drain_done_slot == resp_slot);
  assign resp_stay_set = take_merge & (dr_slot == resp_slot) & (dr_addr[5:0] == resp_idx);
  assign resp_step_merged = ~resp_step_clear & merged_after[resp_next_slot];
  assign resp_stay_merged = ~resp_stay_clear & (resp_stay_set | merged_here[resp_slot]);

  always_ff @(posedge clk) begin
    if (take_fill)
      resp_merged <= resp_step_merged;
    else
      resp_merged <= resp_stay_merged;
  end

  // Page buffer input registers
  // Each macro gets its own enable, write and address flops so that they can sit in
  // its channel, and its own copy of the merge select for its 64 data bits.
  logic         pb_enable_next;
  logic         pb_write_next;
  logic [7:0]   pb_addr_next;
  logic         pb_wdata_load;
  logic [511:0] line;
  logic [7:0]   pb_enable;
  logic [7:0]   pb_write;
  logic [7:0]   pb_addr [8];
  logic [511:0] pb_wdata;
  logic [511:0] pb_rdata;
  logic [7:0]   pb_wdata_clk;

  assign pb_enable_next = take_merge | take_drain | (take_fill & ~resp_merged);
  assign pb_write_next = ~take_drain;
  assign pb_wdata_load = take_merge | take_fill;
  assign line = {dirty_q, line_low};

  always_comb begin
    if (take_merge)
      pb_addr_next = {dr_slot, dr_addr[5:0]};
    else if (take_fill)
      pb_addr_next = {resp_slot, resp_idx};
    else
      pb_addr_next = {dn_slot, dn_idx};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_write <= 8'd0;
      for (int k = 0; k < 8; k++)
        pb_addr[k] <= 8'd0;
    end else begin
      pb_write <= {8{pb_write_next}};
      for (int k = 0; k < 8; k++)
        pb_addr[k] <= pb_addr_next;
    end
  end

  // The enables are cleared synchronously, so no scan mux sits in front of their flops. An
  // access that starts as the reset falls is harmless, since every row is written again before
  // it is read.
  always_ff @(posedge clk) begin
    if (!rst_n)
      pb_enable <= 8'd0;
    else
      pb_enable <= {8{pb_enable_next}};
  end

  for (genvar k = 0; k < 8; k++) begin : g_wdata
    bime_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (pb_wdata_load),
      .test_enable (test_enable),
      .gated_clk   (pb_wdata_clk[k])
    );

    always_ff @(posedge pb_wdata_clk[k]) begin
      if (merge_select[k])
        pb_wdata[64*k +: 64] <= line[64*k +: 64];
      else
        pb_wdata[64*k +: 64] <= rd_head_data[64*k +: 64];
    end
  end

  // Page buffer
  bime_sram_256x64 u_page0 (
    .clk    (clk),
    .enable (pb_enable[0]),
    .write  (pb_write[0]),
    .addr   (pb_addr[0]),
    .wdata  (pb_wdata[63:0]),
    .rdata  (pb_rdata[63:0])
  );

  bime_sram_256x64 u_page1 (
    .clk    (clk),
    .enable (pb_enable[1]),
    .write  (pb_write[1]),
    .addr   (pb_addr[1]),
    .wdata  (pb_wdata[127:64]),
    .rdata  (pb_rdata[127:64])
  );

  bime_sram_256x64 u_page2 (
    .clk    (clk),
    .enable (pb_enable[2]),
    .write  (pb_write[2]),
    .addr   (pb_addr[2]),
    .wdata  (pb_wdata[191:128]),
    .rdata  (pb_rdata[191:128])
  );

  bime_sram_256x64 u_page3 (
    .clk    (clk),
    .enable (pb_enable[3]),
    .write  (pb_write[3]),
    .addr   (pb_addr[3]),
    .wdata  (pb_wdata[255:192]),
    .rdata  (pb_rdata[255:192])
  );

  bime_sram_256x64 u_page4 (
    .clk    (clk),
    .enable (pb_enable[4]),
    .write  (pb_write[4]),
    .addr   (pb_addr[4]),
    .wdata  (pb_wdata[319:256]),
    .rdata  (pb_rdata[319:256])
  );

  bime_sram_256x64 u_page5 (
    .clk    (clk),
    .enable (pb_enable[5]),
    .write  (pb_write[5]),
    .addr   (pb_addr[5]),
    .wdata  (pb_wdata[383:320]),
    .rdata  (pb_rdata[383:320])
  );

  bime_sram_256x64 u_page6 (
    .clk    (clk),
    .enable (pb_enable[6]),
    .write  (pb_write[6]),
    .addr   (pb_addr[6]),
    .wdata  (pb_wdata[447:384]),
    .rdata  (pb_rdata[447:384])
  );

  bime_sram_256x64 u_page7 (
    .clk    (clk),
    .enable (pb_enable[7]),
    .write  (pb_write[7]),
    .addr   (pb_addr[7]),
    .wdata  (pb_wdata[511:448]),
    .rdata  (pb_rdata[511:448])
  );

  // Drain read pipeline
  // meta is {frame, line index, slot, last}. A read that arrives while pb_q is held is
  // dropped with the younger one behind it, and the engine reads both again.
  logic [36:0]  s1_meta;
  logic [36:0]  pbq_meta;
  logic [511:0] pb_q;
  logic         pb_q_clk;
  logic         wr_in_ready;

  assign squash = s2_drain & pbq_valid & ~wr_in_ready;
  assign land = s2_drain & ~squash;

  // pbq_select copies pbq_valid for the wide write-port mux, a quarter of the line each
  logic [3:0]   pbq_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_drain <= 1'b0;
      s2_drain <= 1'b0;
      pbq_valid <= 1'b0;
      pbq_select <= 4'd0;
    end else begin
      s1_drain <= take_drain & ~squash;
      s2_drain <= s1_drain & ~squash;
      pbq_valid <= land | (pbq_valid & ~wr_in_ready);
      pbq_select <= {4{land | (pbq_valid & ~wr_in_ready)}};
    end
  end

  always_ff @(posedge clk) begin
    if (take_drain)
      s1_meta <= {dn_frame, dn_idx, dn_slot, dn_idx == 6'd63};
    if (s1_drain)
      s2_meta <= s1_meta;
    if (land)
      pbq_meta <= s2_meta;
  end

  bime_clock_gate u_pb_q_gate (
    .clk         (clk),
    .enable      (land),
    .test_enable (test_enable),
    .gated_clk   (pb_q_clk)
  );

  always_ff @(posedge pb_q_clk) begin
    pb_q <= pb_rdata;
  end

  // Write port
  // A write-back enters the skid buffer in a cycle in which pb_q offers no drain line. One
  // that finds no such cycle in 16 (no fill waits, or mc_wr stalls) holds drain reads until
  // it has entered, which bounds its wait.
  logic               wb_request;
  logic [4:0]         wb_wait;
  logic               wb_late;
  logic               wr_in_valid;
  logic [WrWidth-1:0] wr_in_data;
  logic [WrWidth-1:0] wr_out_data;
  logic               wr_taken;
  logic [6:0]         wr_shadow;
  logic [5:0]         drain_side;
  logic [5:0]         wb_side;

  assign wb_request = wb_hold & ~pbq_valid;
  assign wb_go = wb_request & wr_in_ready;
  assign wb_late = wb_wait[4];
  assign wb_block = wb_hold & wb_late & ~wb_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wb_wait <= 5'd0;
    else if (!wb_hold)
      wb_wait <= 5'd0;
    else if (!wb_late)
      wb_wait <= wb_wait + 5'd1;
  end

  assign wr_in_valid = pbq_valid | wb_request;
  assign drain_side = {pbq_meta[0], 3'b000, pbq_meta[2:1]};
  assign wb_side = {1'b0, dr_tag};

  always_comb begin
    if (pbq_select[0])
      wr_in_data[WrWidth-1:512] = {drain_side, 1'b1, pbq_meta[36:3]};
    else
      wr_in_data[WrWidth-1:512] = {wb_side, 1'b0, dr_addr};
    for (int q = 0; q < 4; q++) begin
      if (pbq_select[q])
        wr_in_data[128*q +: 128] = pb_q[128*q +: 128];
      else
        wr_in_data[128*q +: 128] = line[128*q +: 128];
    end
  end

  bime_skid_buffer #(
    .WIDTH (WrWidth)
  ) u_wr_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (1'b0),
    .test_enable (test_enable),
    .in_valid    (wr_in_valid),
    .in_ready    (wr_in_ready),
    .in_data     (wr_in_data),
    .out_valid   (mc_wr_valid),
    .out_ready   (mc_wr_ready),
    .out_data    (wr_out_data),
    .count       (wr_count),
    .taken       (wr_taken)
  );

  assign mc_wr_phys = wr_out_data[546];
  assign mc_wr_addr = wr_out_data[545:512];
  assign mc_wr_data = wr_out_data[511:0];

  // Completions at the pins
  // The skid reports a transfer one cycle late; wr_shadow follows the head's side
  // bits every cycle, so in that cycle it still names the line that left.
  logic wb_done_now;
  logic wb_pending;
  logic [4:0] wb_pending_tag;

  always_ff @(posedge clk) begin
    wr_shadow <= wr_out_data[552:546];
  end

  assign drain_done = wr_taken & wr_shadow[0] & wr_shadow[6];
  assign drain_done_slot = wr_shadow[2:1];
  assign wb_done_now = wr_taken & ~wr_shadow[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
      fill_done_slot <= 2'd0;
      dirty_done <= 1'b0;
      dirty_done_tag <= 5'd0;
      wb_pending <= 1'b0;
      wb_pending_tag <= 5'd0;
    end else begin
      fill_done <= take_fill & resp_last;
      if (take_fill)
        fill_done_slot <= resp_slot;
      if (take_merge) begin
        dirty_done <= 1'b1;
        dirty_done_tag <= dr_tag;
        if (wb_done_now) begin
          wb_pending <= 1'b1;
          wb_pending_tag <= wr_shadow[5:1];
        end
      end else if (wb_pending) begin
        dirty_done <= 1'b1;
        dirty_done_tag <= wb_pending_tag;
        wb_pending <= wb_done_now;
        wb_pending_tag <= wr_shadow[5:1];
      end else begin
        dirty_done <= wb_done_now;
        dirty_done_tag <= wr_shadow[5:1];
      end
    end
  end

endmodule
