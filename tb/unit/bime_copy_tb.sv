// Unit bench for bime_copy: random fill, merge, drain and write-back traffic
// against a memory model, then a sustained four-slot run with write-backs for the page
// rate with the longest read latency that the page rate must stand.
`timescale 1ps/1ps
module bime_copy_tb;

  logic clk = 1'b0;
  always #500 clk = ~clk;

  logic rst_n;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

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
  logic          dirty_valid;
  logic          dirty_ready;
  logic [4:0]    dirty_tag;
  logic          dirty_writeback;
  logic [1:0]    dirty_slot;
  logic [33:0]   dirty_addr;
  logic          dirty_done;
  logic [4:0]    dirty_done_tag;
  logic          dirty_renable;
  logic [5:0]    dirty_raddr;
  logic [255:0]  dirty_rdata;
  logic          mc_rd_req_valid;
  logic          mc_rd_req_ready;
  logic [33:0]   mc_rd_req_addr;
  logic          mc_rd_data_valid;
  logic          mc_rd_data_ready;
  logic [511:0]  mc_rd_data;
  logic          mc_wr_valid;
  logic          mc_wr_ready;
  logic [33:0]   mc_wr_addr;
  logic          mc_wr_phys;
  logic [511:0]  mc_wr_data;

  bime_copy u_dut (.*, .test_enable(1'b0));

  // Dirty buffer
  logic         dbuf_wenable;
  logic [5:0]   dbuf_waddr;
  logic [255:0] dbuf_wdata;

  for (genvar k = 0; k < 4; k++) begin : g_dirty
    bime_sram_2c_64x64 u_dirty (
      .wclk    (clk),
      .wenable (dbuf_wenable),
      .waddr   (dbuf_waddr),
      .wdata   (dbuf_wdata[64*k +: 64]),
      .rclk    (clk),
      .renable (dirty_renable),
      .raddr   (dirty_raddr),
      .rdata   (dirty_rdata[64*k +: 64])
    );
  end

  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, msg);
    if (errors > 10)
      $fatal(1, "too many errors");
  endtask

  function automatic logic [511:0] mem_line(input logic [33:0] a);
    logic [511:0] v;
    for (int i = 0; i < 16; i++)
      v[32*i +: 32] = a[31:0] * (i + 7) ^ {a[33:32], 6'h15, i[7:0], 16'h5a3c};
    return v;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] v;
    for (int i = 0; i < 16; i++)
      v[32*i +: 32] = $urandom;
    return v;
  endfunction

  // Knobs
  int rd_req_ready_pct = 70;
  int rd_data_valid_pct = 70;
  int wr_ready_pct = 70;
  int rd_latency = 12;
  int slot_overhead = 0;

  // Memory read side
  logic [33:0] rd_addr_q [$];
  longint      rd_due_q [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      mc_rd_req_ready <= 1'b0;
      mc_rd_data_valid <= 1'b0;
    end else begin
      if (mc_rd_req_valid && mc_rd_req_ready) begin
        rd_addr_q.push_back(mc_rd_req_addr);
        rd_due_q.push_back(cycle + rd_latency);
      end
      mc_rd_req_ready <= ($urandom_range(99) < rd_req_ready_pct);
      if (!mc_rd_data_valid || mc_rd_data_ready) begin
        if (rd_addr_q.size() > 0 && rd_due_q[0] <= cycle && $urandom_range(99) < rd_data_valid_pct) begin
          mc_rd_data_valid <= 1'b1;
          mc_rd_data <= mem_line(rd_addr_q.pop_front());
          void'(rd_due_q.pop_front());
        end else begin
          mc_rd_data_valid <= 1'b0;
          mc_rd_data <= random_line();
        end
      end
    end
  end

  // Port stability
  logic         last_rd_req_stall;
  logic [33:0]  last_rd_req_addr;
  logic         last_wr_stall;
  logic [546:0] last_wr;

  always @(posedge clk) begin
    if (last_rd_req_stall && !(mc_rd_req_valid && mc_rd_req_addr == last_rd_req_addr))
      fail("mc_rd_req changed before it was taken");
    if (last_wr_stall && !(mc_wr_valid && {mc_wr_phys, mc_wr_addr, mc_wr_data} == last_wr))
      fail("mc_wr changed before it was taken");
    last_rd_req_stall <= rst_n && mc_rd_req_valid && !mc_rd_req_ready;
    last_rd_req_addr <= mc_rd_req_addr;
    last_wr_stall <= rst_n && mc_wr_valid && !mc_wr_ready;
    last_wr <= {mc_wr_phys, mc_wr_addr, mc_wr_data};
  end

  // Expected writes
  logic [511:0] expect_copy [logic [33:0]];
  int           frame_slot [logic [27:0]];
  int           drain_count [4];
  logic [511:0] expect_wb_data [32];
  logic [33:0]  expect_wb_addr [32];
  bit           wb_outstanding [32];
  bit           wb_written [32];
  int           pages_done = 0;
  int           writebacks_done = 0;

  // Write-back timing
  // A write-back reaches mc_wr within WbLatency cycles of its dirty-port handshake while
  // mc_wr_ready stays high. Under back-pressure, once WbWaitOut cycles have passed, at most
  // WbAhead other lines leave on mc_wr before it.
  localparam int WbLatency = 24;
  localparam int WbWaitOut = 20;
  localparam int WbAhead = 5;
  longint wb_taken_cycle [32];
  int     wb_passed [32];
  bit     wr_always_ready = 1'b0;
  longint wb_latency_max = 0;

  // mc_wr_ready comes in bursts as well, so that the whole write path fills up
  int wr_stall_left = 0;
  int wr_stall_pct = 4;

  always @(posedge clk) begin
    if (wr_stall_left > 0) begin
      wr_stall_left--;
      mc_wr_ready <= 1'b0;
    end else if ($urandom_range(99) < wr_stall_pct) begin
      wr_stall_left = $urandom_range(16, 1);
      mc_wr_ready <= 1'b0;
    end else
      mc_wr_ready <= rst_n && ($urandom_range(99) < wr_ready_pct);
    if (rst_n && mc_wr_valid && mc_wr_ready) begin
      if (mc_wr_phys) begin
        if (!expect_copy.exists(mc_wr_addr))
          fail($sformatf("unexpected copy write to %h", mc_wr_addr));
        else begin
          if (expect_copy[mc_wr_addr] !== mc_wr_data)
            fail($sformatf("copy write to %h has wrong data", mc_wr_addr));
          expect_copy.delete(mc_wr_addr);
          drain_count[frame_slot[mc_wr_addr[33:6]]]++;
        end
      end else begin
        int found;
        found = -1;
        for (int t = 0; t < 32; t++)
          if (wb_outstanding[t] && !wb_written[t] && expect_wb_addr[t] == mc_wr_addr)
            found = t;
        if (found < 0)
          fail($sformatf("unexpected write-back to %h", mc_wr_addr));
        else begin
          if (expect_wb_data[found] !== mc_wr_data)
            fail($sformatf("write-back to %h has wrong data", mc_wr_addr));
          wb_written[found] = 1'b1;
          if (wr_always_ready) begin
            if (cycle - wb_taken_cycle[found] > wb_latency_max)
              wb_latency_max = cycle - wb_taken_cycle[found];
            if (cycle - wb_taken_cycle[found] > WbLatency)
              fail($sformatf("write-back to %h left %0d cycles after the dirty port took it, bound %0d",
                             mc_wr_addr, cycle - wb_taken_cycle[found], WbLatency));
          end
        end
      end
      for (int t = 0; t < 32; t++)
        if (wb_outstanding[t] && !wb_written[t] && wb_taken_cycle[t] >= 0 &&
            cycle >= wb_taken_cycle[t] + WbWaitOut) begin
          wb_passed[t]++;
          if (wb_passed[t] == WbAhead + 1)
            fail($sformatf("write-back to %h still waits after %0d other lines left on mc_wr",
                           expect_wb_addr[t], wb_passed[t]));
        end
    end
  end

  // Dirty lines
  // Tags come from a pool of 32; the rows of a tag are written, then the line is
  // offered on the dirty port, and the tag returns to the pool at dirty_done.
  typedef struct packed {
    logic [4:0]  tag;
    logic        writeback;
    logic [1:0]  slot;
    logic [33:0] addr;
  } dirty_t;

  bit           tag_busy [32];
  bit           tag_merge [32];
  int           tag_owner [32];
  dirty_t       dirty_q [$];
  dirty_t       dirty_write_q [$];
  logic [511:0] dirty_write_data [$];
  int           dirty_write_beat = 0;
  int           merges_left [4];

  function automatic int free_tag();
    for (int t = 0; t < 32; t++)
      if (!tag_busy[t])
        return t;
    return -1;
  endfunction

  always @(posedge clk) begin
    dbuf_wenable <= 1'b0;
    if (dirty_write_q.size() > 0) begin
      dbuf_wenable <= 1'b1;
      dbuf_waddr <= {dirty_write_q[0].tag, dirty_write_beat[0]};
      dbuf_wdata <= dirty_write_beat == 0 ? dirty_write_data[0][255:0] : dirty_write_data[0][511:256];
      if (dirty_write_beat == 1) begin
        dirty_q.push_back(dirty_write_q.pop_front());
        void'(dirty_write_data.pop_front());
        dirty_write_beat = 0;
      end else
        dirty_write_beat = 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && dirty_valid && dirty_ready && dirty_writeback) begin
      wb_taken_cycle[dirty_tag] = cycle;
      wb_passed[dirty_tag] = 0;
    end
    if (!rst_n)
      dirty_valid <= 1'b0;
    else begin
      if (dirty_valid && dirty_ready)
        dirty_valid <= 1'b0;
      if ((!dirty_valid || dirty_ready) && dirty_q.size() > 0 && $urandom_range(3) != 0) begin
        dirty_t d;
        d = dirty_q.pop_front();
        dirty_valid <= 1'b1;
        dirty_tag <= d.tag;
        dirty_writeback <= d.writeback;
        dirty_slot <= d.slot;
        dirty_addr <= d.addr;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && dirty_done) begin
      int t;
      t = dirty_done_tag;
      if (!tag_busy[t])
        fail($sformatf("dirty_done for idle tag %0d", t));
      if (wb_outstanding[t]) begin
        if (!wb_written[t])
          fail($sformatf("dirty_done for tag %0d before its mc_wr handshake", t));
        wb_outstanding[t] = 1'b0;
        writebacks_done++;
      end else
        merges_left[tag_owner[t]]--;
      tag_busy[t] = 1'b0;
    end
  end

  task automatic add_dirty(input bit writeback, input int slot, input logic [33:0] addr, input logic [511:0] data);
    dirty_t d;
    int t;
    t = free_tag();
    while (t < 0) begin
      @(posedge clk);
      t = free_tag();
    end
    tag_busy[t] = 1'b1;
    tag_owner[t] = slot;
    d.tag = t[4:0];
    d.writeback = writeback;
    d.slot = slot[1:0];
    d.addr = addr;
    if (writeback) begin
      wb_outstanding[t] = 1'b1;
      wb_written[t] = 1'b0;
      wb_taken_cycle[t] = -1;
      expect_wb_addr[t] = addr;
      expect_wb_data[t] = data;
    end else
      merges_left[slot]++;
    dirty_write_q.push_back(d);
    dirty_write_data.push_back(data);
  endtask

  // Fill and drain commands
  int   fill_req_q [$];
  int   drain_req_q [$];
  logic [27:0] slot_src [4];
  logic [27:0] slot_dst [4];
  bit   slot_filled [4];
  bit   slot_drained [4];
  longint drain_done_cycle [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      if (fill_valid && fill_ready)
        fill_valid <= 1'b0;
      if ((!fill_valid || fill_ready) && fill_req_q.size() > 0) begin
        int s;
        s = fill_req_q.pop_front();
        fill_valid <= 1'b1;
        fill_slot <= s[1:0];
        fill_page <= slot_src[s];
      end
      if (drain_valid && drain_ready)
        drain_valid <= 1'b0;
      if ((!drain_valid || drain_ready) && drain_req_q.size() > 0) begin
        int s;
        s = drain_req_q.pop_front();
        drain_valid <= 1'b1;
        drain_slot <= s[1:0];
        drain_frame <= slot_dst[s];
      end
      if (fill_done)
        slot_filled[fill_done_slot] = 1'b1;
      if (drain_done) begin
        if (drain_count[drain_done_slot] != 64)
          fail($sformatf("drain_done for slot %0d after %0d writes", drain_done_slot, drain_count[drain_done_slot]));
        slot_drained[drain_done_slot] = 1'b1;
        drain_done_cycle.push_back(cycle);
      end
    end
  end

  // One page through one slot
  task automatic run_page(input int slot, input logic [27:0] src, input logic [27:0] dst, input int merge_pct, input bit merge_during_fill);
    logic [511:0] line [64];
    bit merged [64];
    slot_src[slot] = src;
    slot_dst[slot] = dst;
    slot_filled[slot] = 1'b0;
    slot_drained[slot] = 1'b0;
    drain_count[slot] = 0;
    for (int i = 0; i < 64; i++) begin
      merged[i] = $urandom_range(99) < merge_pct;
      line[i] = merged[i] ? random_line() : mem_line({src, i[5:0]});
    end
    // walk and wait of the sequencer
    repeat (slot_overhead) @(posedge clk);
    if (merge_during_fill)
      fill_req_q.push_back(slot);
    for (int i = 0; i < 64; i++)
      if (merged[i]) begin
        // a line can be merged twice; the later data must win
        if ($urandom_range(9) == 0)
          add_dirty(1'b0, slot, {src, i[5:0]}, random_line());
        add_dirty(1'b0, slot, {src, i[5:0]}, line[i]);
      end
    while (merges_left[slot] != 0 || dirty_write_q.size() != 0)
      @(posedge clk);
    if (!merge_during_fill)
      fill_req_q.push_back(slot);
    while (!slot_filled[slot] || merges_left[slot] != 0)
      @(posedge clk);
    for (int i = 0; i < 64; i++) begin
      expect_copy[{dst, i[5:0]}] = line[i];
    end
    frame_slot[dst] = slot;
    drain_req_q.push_back(slot);
    while (!slot_drained[slot])
      @(posedge clk);
    // commit of the sequencer
    repeat (slot_overhead / 4) @(posedge clk);
    for (int i = 0; i < 64; i++)
      if (expect_copy.exists({dst, i[5:0]}))
        fail($sformatf("slot %0d line %0d never written", slot, i));
    frame_slot.delete(dst);
    pages_done++;
  endtask

  task automatic slot_loop(input int slot, input int pages, input int merge_pct);
    for (int p = 0; p < pages; p++) begin
      logic [27:0] src;
      logic [27:0] dst;
      src = 28'($urandom);
      dst = {slot[1:0], p[9:0], 16'h0} | 28'(slot);
      run_page(slot, src, dst, merge_pct, $urandom_range(1));
    end
  endtask

  task automatic writeback_loop(input int count, input int gap);
    for (int n = 0; n < count; n++) begin
      repeat ($urandom_range(gap)) @(posedge clk);
      add_dirty(1'b1, 0, {$urandom, 2'b01}, random_line());
    end
  endtask

  // Traffic
  // Processes are started with join_none and counted, since fork-join over task
  // calls does not build in the Verilator release we use.
  int loops_done;

  task automatic slot_process(input int slot, input int pages, input int merge_pct);
    slot_loop(slot, pages, merge_pct);
    loops_done++;
  endtask

  task automatic random_traffic();
    loops_done = 0;
    fork
      slot_process(0, 6, 10);
      slot_process(1, 6, 30);
      slot_process(2, 6, 0);
      slot_process(3, 6, 60);
    join_none
    writeback_loop(60, 40);
    wait (loops_done == 4);
  endtask

  task automatic sustained_traffic();
    loops_done = 0;
    fork
      slot_process(0, 12, 0);
      slot_process(1, 12, 0);
      slot_process(2, 12, 0);
      slot_process(3, 12, 0);
    join_none
    writeback_loop(60, 200);
    wait (loops_done == 4);
  endtask

  longint span;

  initial begin
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    random_traffic();
    while (writebacks_done != 60)
      @(posedge clk);
    $display("random traffic: %0d pages, %0d write-backs", pages_done, writebacks_done);
    if (pages_done != 24)
      fail("pages missing");

    // Sustained uncached pages and write-backs with an always-ready controller
    rd_req_ready_pct = 100;
    rd_data_valid_pct = 100;
    wr_ready_pct = 100;
    wr_stall_pct = 0;
    rd_latency = 256;
    slot_overhead = 32;
    repeat (20) @(posedge clk);
    wr_always_ready = 1'b1;
    drain_done_cycle.delete();
    sustained_traffic();
    while (writebacks_done != 120)
      @(posedge clk);
    span = drain_done_cycle[47] - drain_done_cycle[15];
    $display("steady page rate: %0d cycles for 32 pages, %0d write-backs, at most %0d cycles each",
             span, writebacks_done - 60, wb_latency_max);
    if (span > 32 * 128)
      fail($sformatf("steady page rate %0d cycles per 32 pages", span));

    // a write-back must not hold back the page that is draining
    for (int k = 16; k < 48; k++)
      if (drain_done_cycle[k] - drain_done_cycle[k - 1] > 128)
        fail($sformatf("page %0d drained %0d cycles after the one before", k,
                       drain_done_cycle[k] - drain_done_cycle[k - 1]));

    if (errors == 0)
      $display("PASS bime_copy_tb");
    else
      $fatal(1, "FAIL bime_copy_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL bime_copy_tb: time-out");
  end

endmodule
