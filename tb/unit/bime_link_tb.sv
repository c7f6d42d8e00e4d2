// Unit bench for bime_link: completions and snoops against a host model on lclk that
// answers clean, dirty and erroneous, sends stray and duplicate answers and holds back
// lk_cpl, with the lclk port clear raised in mid-traffic and between the beats of a
// dirty answer.
`timescale 1ps/1ps
module bime_link_tb #(
  parameter int TRACKER_DEPTH = 32
);

  logic mclk = 1'b0;
  logic lclk = 1'b0;
  always #500 mclk = ~mclk;
  always #585 lclk = ~lclk;

  logic mclk_rst_n;
  logic lclk_mrst_n;
  longint mcycle = 0;
  longint lcycle = 0;
  always @(posedge mclk) mcycle <= mcycle + 1;
  always @(posedge lclk) lcycle <= lcycle + 1;

  logic          cpl_valid;
  logic [1:0]    cpl_host;
  logic [5:0]    cpl_id;
  logic [4:0]    ds_free;
  logic          snp_valid;
  logic          snp_ready;
  logic [4:0]    snp_tag;
  logic [1:0]    snp_host;
  logic [33:0]   snp_addr;
  logic          rsp_valid;
  logic          rsp_ready;
  logic [4:0]    rsp_tag;
  logic          rsp_dirty;
  logic          err_stray;
  logic          err_proto;
  logic          lclk_port_clear;
  logic          lk_cpl_valid;
  logic          lk_cpl_ready;
  logic [1:0]    lk_cpl_host;
  logic [5:0]    lk_cpl_id;
  logic          lk_snp_valid;
  logic          lk_snp_ready;
  logic [1:0]    lk_snp_host;
  logic [4:0]    lk_snp_tag;
  logic [33:0]   lk_snp_addr;
  logic          lk_rsp_valid;
  logic          lk_rsp_ready;
  logic [4:0]    lk_rsp_tag;
  logic          lk_rsp_dirty;
  logic          lk_rsp_last;
  logic [255:0]  lk_rsp_data;
  logic          dirty_wenable;
  logic [5:0]    dirty_waddr;
  logic [255:0]  dirty_wdata;

  bime_link #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_dut (.*, .test_enable(1'b0));

  // Dirty buffer, read by the bench on mclk
  logic         dbuf_renable;
  logic [5:0]   dbuf_raddr;
  logic [255:0] dbuf_rdata;

  for (genvar k = 0; k < 4; k++) begin : g_dirty
    bime_sram_2c_64x64 u_dirty (
      .wclk    (lclk),
      .wenable (dirty_wenable),
      .waddr   (dirty_waddr),
      .wdata   (dirty_wdata[64*k +: 64]),
      .rclk    (mclk),
      .renable (dbuf_renable),
      .raddr   (dbuf_raddr),
      .rdata   (dbuf_rdata[64*k +: 64])
    );
  end

  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    $display("ERROR mclk %0d lclk %0d: %s", mcycle, lcycle, msg);
    if (errors > 10)
      $fatal(1, "too many errors");
  endtask

  function automatic logic [255:0] random_beat();
    logic [255:0] v;
    for (int i = 0; i < 8; i++)
      v[32*i +: 32] = $urandom;
    return v;
  endfunction

  // Issue side, mclk
  // Every completion and snoop gets a sequence number in issue order.
  typedef struct packed {
    logic [31:0] seq;
    logic [1:0]  host;
    logic [4:0]  tag;
    logic [5:0]  id;
    logic [33:0] addr;
  } issue_t;

  issue_t cpl_issued [$];
  issue_t snp_issued [$];
  int     seq_next = 0;
  int     cpl_target = 0;
  int     snp_target = 0;
  int     cpl_sent = 0;
  int     snp_sent = 0;
  bit     tag_busy [32];
  bit     tag_clean_wait [32];
  int     issue_pct = 40;

  // A tag with stray beats still on their way is not sent, since a host answer to the new
  // snoop could not be told apart from them
  int     hold_beats [32];

  function automatic int free_tag();
    int start;
    start = $urandom_range(TRACKER_DEPTH - 1);
    for (int n = 0; n < TRACKER_DEPTH; n++)
      if (!tag_busy[(start + n) % TRACKER_DEPTH] && hold_beats[(start + n) % TRACKER_DEPTH] == 0)
        return (start + n) % TRACKER_DEPTH;
    return -1;
  endfunction

  // A completion goes out in a cycle where ds_free shows room, as the request path does
  logic cpl_want;

  assign cpl_valid = cpl_want & (ds_free != 5'd0);

  always @(posedge mclk) begin
    if (!mclk_rst_n) begin
      cpl_want <= 1'b0;
      snp_valid <= 1'b0;
    end else begin
      if (snp_valid && snp_ready) begin
        issue_t item;
        item.seq = seq_next++;
        item.host = snp_host;
        item.tag = snp_tag;
        item.id = 6'd0;
        item.addr = snp_addr;
        snp_issued.push_back(item);
        snp_sent++;
        snp_valid <= 1'b0;
      end
      if (cpl_valid) begin
        issue_t item;
        if (!u_dut.ds_wready)
          fail("completion pushed into a full downstream FIFO");
        item.seq = seq_next++;
        item.host = cpl_host;
        item.tag = 5'd0;
        item.id = cpl_id;
        item.addr = 34'd0;
        cpl_issued.push_back(item);
        cpl_sent++;
        cpl_want <= 1'b0;
      end
      if ((!cpl_want || cpl_valid) && cpl_sent + int'(cpl_want && !cpl_valid) < cpl_target && $urandom_range(99) < issue_pct) begin
        cpl_want <= 1'b1;
        cpl_host <= 2'($urandom);
        cpl_id <= 6'($urandom);
      end
      if ((!snp_valid || snp_ready) && snp_sent + int'(snp_valid && !snp_ready) < snp_target && $urandom_range(99) < issue_pct) begin
        int t;
        t = free_tag();
        if (t >= 0) begin
          tag_busy[t] = 1'b1;
          snp_valid <= 1'b1;
          snp_tag <= 5'(t);
          snp_host <= 2'($urandom);
          snp_addr <= {$urandom, 2'($urandom)};
        end
      end
    end
  end

  // Host side, lclk
  // A snoop may appear only after every completion issued before it has been taken.
  int     cpl_taken = 0;
  int     snp_taken = 0;
  int     last_cpl_seq = -1;
  int     cpl_ready_pct = 70;
  bit     outstanding [32];
  logic [1:0] beat_kind [$];
  logic [4:0] beat_tag [$];
  logic       beat_dirty [$];
  logic       beat_last [$];
  logic [255:0] beat_data [$];
  logic       beat_held [$];
  longint     answer_at [$];
  logic [4:0] answer_tag [$];
  logic [255:0] sent_beat0 [32];
  logic [255:0] sent_beat1 [32];
  int     stray_sent = 0;
  int     proto_sent = 0;
  int     dirty_sent = 0;
  logic [4:0] good_tag [$];
  logic       good_dirty [$];
  logic       last_clear;

  task automatic queue_beat(input logic [4:0] tag, input logic dirty, input logic last, input logic [255:0] data, input bit held = 1'b0);
    if (held)
      hold_beats[tag]++;
    beat_held.push_back(held);
    beat_tag.push_back(tag);
    beat_dirty.push_back(dirty);
    beat_last.push_back(last);
    beat_data.push_back(data);
  endtask

  always @(posedge lclk) begin
    if (!lclk_mrst_n) begin
      lk_cpl_ready <= 1'b0;
      lk_snp_ready <= 1'b0;
      lk_rsp_valid <= 1'b0;
    end else begin
      if (last_clear && (lk_cpl_valid || lk_snp_valid || lk_rsp_ready))
        fail("north port active during the port clear");

      if (lk_cpl_valid && lk_cpl_ready) begin
        issue_t item;
        if (cpl_issued.size() == 0)
          fail("completion with none issued");
        else begin
          item = cpl_issued.pop_front();
          if (item.host !== lk_cpl_host || item.id !== lk_cpl_id)
            fail("completion out of order or wrong");
          last_cpl_seq = item.seq;
          cpl_taken++;
        end
      end

      if (lk_snp_valid && lk_snp_ready) begin
        issue_t item;
        if (snp_issued.size() == 0)
          fail("snoop with none issued");
        else begin
          item = snp_issued.pop_front();
          if (item.host !== lk_snp_host || item.tag !== lk_snp_tag || item.addr !== lk_snp_addr)
            fail("snoop out of order or wrong");
          if (cpl_issued.size() > 0 && cpl_issued[0].seq < item.seq)
            fail($sformatf("snoop %0d presented before completion %0d was taken", item.seq, cpl_issued[0].seq));
          outstanding[lk_snp_tag] = 1'b1;
          answer_at.push_back(lcycle + $urandom_range(30));
          answer_tag.push_back(lk_snp_tag);
          snp_taken++;
        end
      end

      // Answers, in the order the snoops were taken
      if (answer_at.size() > 0 && answer_at[0] <= lcycle) begin
        logic [4:0] t;
        int kind;
        void'(answer_at.pop_front());
        t = answer_tag.pop_front();
        kind = $urandom_range(99);
        if (kind < 50) begin
          queue_beat(t, 1'b0, 1'($urandom), random_beat());
          good_tag.push_back(t);
          good_dirty.push_back(1'b0);
        end else if (kind < 92) begin
          sent_beat0[t] = random_beat();
          sent_beat1[t] = random_beat();
          queue_beat(t, 1'b1, 1'b0, sent_beat0[t]);
          queue_beat(5'($urandom), 1'($urandom), 1'b1, sent_beat1[t]);
          good_tag.push_back(t);
          good_dirty.push_back(1'b1);
          dirty_sent++;
        end else begin
          queue_beat(t, 1'b1, 1'b1, random_beat());
          good_tag.push_back(t);
          good_dirty.push_back(1'b0);
          proto_sent++;
        end
        // now and then a duplicate, which comes after the first answer and is stray
        if ($urandom_range(9) == 0) begin
          queue_beat(t, 1'b1, 1'b0, random_beat(), 1'b1);
          queue_beat(t, 1'b1, 1'b1, random_beat(), 1'b1);
          stray_sent++;
        end
      end

      // A stray to a tag that was never sent
      if ($urandom_range(199) == 0) begin
        logic [4:0] t;
        t = 5'($urandom);
        if (!tag_busy[t] && !outstanding[t]) begin
          logic d;
          logic l;
          d = 1'($urandom);
          l = 1'($urandom);
          queue_beat(t, d, l, random_beat(), 1'b1);
          if (d && !l)
            queue_beat(t, 1'($urandom), 1'b1, random_beat(), 1'b1);
          stray_sent++;
        end
      end

      if (lk_rsp_valid && lk_rsp_ready) begin
        if (beat_held.pop_front())
          hold_beats[beat_tag[0]]--;
        void'(beat_tag.pop_front());
        void'(beat_dirty.pop_front());
        void'(beat_last.pop_front());
        void'(beat_data.pop_front());
      end
      if (!lk_rsp_valid || lk_rsp_ready) begin
        if (beat_tag.size() > (lk_rsp_valid && lk_rsp_ready ? 0 : 0) && $urandom_range(3) != 0) begin
          lk_rsp_valid <= 1'b1;
          lk_rsp_tag <= beat_tag[0];
          lk_rsp_dirty <= beat_dirty[0];
          lk_rsp_last <= beat_last[0];
          lk_rsp_data <= beat_data[0];
        end else
          lk_rsp_valid <= 1'b0;
      end

      lk_cpl_ready <= $urandom_range(99) < cpl_ready_pct;
      lk_snp_ready <= $urandom_range(3) != 0;
    end
    last_clear <= lclk_port_clear;
  end

  // Port clear pulses in mid-traffic, some between the beats of a dirty answer
  initial begin
    lclk_port_clear = 1'b0;
    forever begin
      repeat ($urandom_range(600, 200)) @(posedge lclk);
      if ($urandom_range(1) == 0)
        while (!(lk_rsp_valid && lk_rsp_ready && lk_rsp_dirty && !lk_rsp_last))
          @(posedge lclk);
      lclk_port_clear <= 1'b1;
      repeat ($urandom_range(20, 4)) @(posedge lclk);
      lclk_port_clear <= 1'b0;
    end
  end

  // Tracker side, mclk: answers in order, dirty data checked in the buffer
  int   rsp_seen = 0;
  int   stray_seen = 0;
  int   proto_seen = 0;
  logic [4:0] check_tag [$];
  longint     free_at [$];
  logic [4:0] free_tag_q [$];
  int   check_step = 0;
  logic [4:0] checking;

  always @(posedge mclk) begin
    if (!mclk_rst_n) begin
      rsp_ready <= 1'b0;
      dbuf_renable <= 1'b0;
    end else begin
      if (err_stray)
        stray_seen++;
      if (err_proto)
        proto_seen++;
      if (rsp_valid && rsp_ready) begin
        if (good_tag.size() == 0)
          fail("response with none expected");
        else begin
          logic [4:0] t;
          logic d;
          t = good_tag.pop_front();
          d = good_dirty.pop_front();
          if (t !== rsp_tag || d !== rsp_dirty)
            fail($sformatf("response tag %0d dirty %0d, expected %0d %0d", rsp_tag, rsp_dirty, t, d));
          outstanding[t] = 1'b0;
          if (d)
            check_tag.push_back(t);
          else begin
            free_at.push_back(mcycle + $urandom_range(20));
            free_tag_q.push_back(t);
          end
          rsp_seen++;
        end
      end
      rsp_ready <= $urandom_range(3) != 0;

      // Read both rows of a dirty answer, some time after it, so that a stray duplicate
      // had the chance to overwrite them
      dbuf_renable <= 1'b0;
      case (check_step)
        0:
          if (check_tag.size() > 0) begin
            checking = check_tag.pop_front();
            check_step = 1;
          end
        1: begin
          dbuf_renable <= 1'b1;
          dbuf_raddr <= {checking, 1'b0};
          check_step = 2;
        end
        2: begin
          dbuf_renable <= 1'b1;
          dbuf_raddr <= {checking, 1'b1};
          check_step = 3;
        end
        3: begin
          if (dbuf_rdata !== sent_beat0[checking])
            fail($sformatf("dirty beat 0 of tag %0d wrong", checking));
          check_step = 4;
        end
        default: begin
          if (dbuf_rdata !== sent_beat1[checking])
            fail($sformatf("dirty beat 1 of tag %0d wrong", checking));
          free_at.push_back(mcycle + $urandom_range(20));
          free_tag_q.push_back(checking);
          check_step = 0;
        end
      endcase

      if (free_at.size() > 0 && free_at[0] <= mcycle) begin
        void'(free_at.pop_front());
        tag_busy[free_tag_q.pop_front()] = 1'b0;
      end
    end
  end

  initial begin
    mclk_rst_n = 1'b0;
    lclk_mrst_n = 1'b0;
    repeat (4) @(posedge mclk);
    mclk_rst_n <= 1'b1;
    repeat (2) @(posedge lclk);
    lclk_mrst_n <= 1'b1;

    cpl_target = 3000;
    snp_target = 3000;
    // lk_cpl held back for a stretch, so snoops queue behind completions
    repeat (2000) @(posedge lclk);
    cpl_ready_pct = 5;
    repeat (1000) @(posedge lclk);
    cpl_ready_pct = 70;
    while ((cpl_taken < cpl_target || snp_taken < snp_target || rsp_seen < snp_target) && mcycle < 100000)
      @(posedge mclk);
    repeat (200) @(posedge mclk);

    $display("%0d completions, %0d snoops, %0d answers (%0d dirty), %0d stray, %0d protocol errors",
             cpl_taken, snp_taken, rsp_seen, dirty_sent, stray_seen, proto_seen);
    if (cpl_taken != cpl_target || snp_taken != snp_target || rsp_seen != snp_target)
      fail("traffic did not finish");
    if (stray_seen != stray_sent)
      fail($sformatf("%0d stray counted, %0d sent", stray_seen, stray_sent));
    if (proto_seen != proto_sent)
      fail($sformatf("%0d protocol errors counted, %0d sent", proto_seen, proto_sent));
    if (errors == 0)
      $display("PASS bime_link_tb");
    else
      $fatal(1, "FAIL bime_link_tb: %0d errors", errors);
    $finish;
  end

endmodule
