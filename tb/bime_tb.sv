`timescale 1ns/1ps

// Top-level testbench of bime, one run for each +test=NAME
module bime_tb;
  import bime_tb_pkg::*;

  // clocks and resets
  logic mclk = 0;
  logic lclk = 0;
  logic cfg_clk = 0;
  logic scan_clk = 0;
  logic mclk_rst_n = 0;
  logic lclk_rst_n = 0;
  logic cfg_rst_n = 0;

  // Clock edges for the tasks
  // Tasks wait for these events, which static processes raise at the edges, and never for a clock
  // edge itself. When a task that a delay resumes begins to wait for @(negedge lclk) in the time
  // step in which lclk has just risen, the compiled simulator takes lclk's new level as its
  // previous one and so drops that rising edge for every always @(posedge lclk) process, the
  // design's included. At seeds 228 and 273 of reset_mclk the host monitor missed an lclk edge so.
  event lclk_fall;
  event mclk_fall;
  event cfg_rise;
  event cfg_fall;
  event scan_fall;
  always @(negedge lclk) -> lclk_fall;
  always @(negedge mclk) -> mclk_fall;
  always @(posedge cfg_clk) -> cfg_rise;
  always @(negedge cfg_clk) -> cfg_fall;
  always @(negedge scan_clk) -> scan_fall;

  // south ports
  logic mc_rd_req_valid;
  logic mc_rd_req_ready;
  logic [33:0] mc_rd_req_addr;
  logic mc_rd_data_valid;
  logic mc_rd_data_ready;
  logic [511:0] mc_rd_data;
  logic mc_wr_valid;
  logic mc_wr_ready;
  logic [33:0] mc_wr_addr;
  logic mc_wr_phys;
  logic [511:0] mc_wr_data;
  logic mc_remap_valid;
  logic mc_remap_ready;
  logic [27:0] mc_remap_src;
  logic [27:0] mc_remap_dst;

  // north ports
  logic lk_req_valid;
  logic lk_req_ready;
  logic [1:0] lk_req_host;
  logic [1:0] lk_req_op;
  logic [5:0] lk_req_id;
  logic [33:0] lk_req_addr;
  logic lk_cpl_valid;
  logic lk_cpl_ready;
  logic [1:0] lk_cpl_host;
  logic [5:0] lk_cpl_id;
  logic lk_snp_valid;
  logic lk_snp_ready;
  logic [1:0] lk_snp_host;
  logic [4:0] lk_snp_tag;
  logic [33:0] lk_snp_addr;
  logic lk_rsp_valid;
  logic lk_rsp_ready;
  logic [4:0] lk_rsp_tag;
  logic lk_rsp_dirty;
  logic lk_rsp_last;
  logic [255:0] lk_rsp_data;

  // west ports
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  bime dut (
    .mclk(mclk),
    .lclk(lclk),
    .cfg_clk(cfg_clk),
    .scan_clk(scan_clk),
    .mclk_rst_n(mclk_rst_n),
    .lclk_rst_n(lclk_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .mc_rd_req_valid(mc_rd_req_valid),
    .mc_rd_req_ready(mc_rd_req_ready),
    .mc_rd_req_addr(mc_rd_req_addr),
    .mc_rd_data_valid(mc_rd_data_valid),
    .mc_rd_data_ready(mc_rd_data_ready),
    .mc_rd_data(mc_rd_data),
    .mc_wr_valid(mc_wr_valid),
    .mc_wr_ready(mc_wr_ready),
    .mc_wr_addr(mc_wr_addr),
    .mc_wr_phys(mc_wr_phys),
    .mc_wr_data(mc_wr_data),
    .mc_remap_valid(mc_remap_valid),
    .mc_remap_ready(mc_remap_ready),
    .mc_remap_src(mc_remap_src),
    .mc_remap_dst(mc_remap_dst),
    .lk_req_valid(lk_req_valid),
    .lk_req_ready(lk_req_ready),
    .lk_req_host(lk_req_host),
    .lk_req_op(lk_req_op),
    .lk_req_id(lk_req_id),
    .lk_req_addr(lk_req_addr),
    .lk_cpl_valid(lk_cpl_valid),
    .lk_cpl_ready(lk_cpl_ready),
    .lk_cpl_host(lk_cpl_host),
    .lk_cpl_id(lk_cpl_id),
    .lk_snp_valid(lk_snp_valid),
    .lk_snp_ready(lk_snp_ready),
    .lk_snp_host(lk_snp_host),
    .lk_snp_tag(lk_snp_tag),
    .lk_snp_addr(lk_snp_addr),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_ready(lk_rsp_ready),
    .lk_rsp_tag(lk_rsp_tag),
    .lk_rsp_dirty(lk_rsp_dirty),
    .lk_rsp_last(lk_rsp_last),
    .lk_rsp_data(lk_rsp_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bime_tb_hosts u_hosts (
    .lclk(lclk),
    .lclk_rst_n(lclk_rst_n),
    .mclk_rst_n(mclk_rst_n),
    .lk_req_valid(lk_req_valid),
    .lk_req_ready(lk_req_ready),
    .lk_req_host(lk_req_host),
    .lk_req_op(lk_req_op),
    .lk_req_id(lk_req_id),
    .lk_req_addr(lk_req_addr),
    .lk_cpl_valid(lk_cpl_valid),
    .lk_cpl_ready(lk_cpl_ready),
    .lk_cpl_host(lk_cpl_host),
    .lk_cpl_id(lk_cpl_id),
    .lk_snp_valid(lk_snp_valid),
    .lk_snp_ready(lk_snp_ready),
    .lk_snp_host(lk_snp_host),
    .lk_snp_tag(lk_snp_tag),
    .lk_snp_addr(lk_snp_addr),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_ready(lk_rsp_ready),
    .lk_rsp_tag(lk_rsp_tag),
    .lk_rsp_dirty(lk_rsp_dirty),
    .lk_rsp_last(lk_rsp_last),
    .lk_rsp_data(lk_rsp_data)
  );

  bime_tb_memory u_memory (
    .mclk(mclk),
    .mclk_rst_n(mclk_rst_n),
    .test_mode(test_mode),
    .mc_rd_req_valid(mc_rd_req_valid),
    .mc_rd_req_ready(mc_rd_req_ready),
    .mc_rd_req_addr(mc_rd_req_addr),
    .mc_rd_data_valid(mc_rd_data_valid),
    .mc_rd_data_ready(mc_rd_data_ready),
    .mc_rd_data(mc_rd_data),
    .mc_wr_valid(mc_wr_valid),
    .mc_wr_ready(mc_wr_ready),
    .mc_wr_addr(mc_wr_addr),
    .mc_wr_phys(mc_wr_phys),
    .mc_wr_data(mc_wr_data),
    .mc_remap_valid(mc_remap_valid),
    .mc_remap_ready(mc_remap_ready),
    .mc_remap_src(mc_remap_src),
    .mc_remap_dst(mc_remap_dst)
  );

  bime_tb_regs u_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  real period_ns = 1.0;
  real lclk_period_ns = 1.006;
  int unsigned lclk_ppm = 6000;
  int unsigned seed = 1;
  int unsigned lookup_bound = 16;
  real watchdog_us = 0.0;
  string test = "workload";
  bit lookup_wanted;

  // pages used by the runs; destination frames come from a range no host page uses
  localparam page_t WORKLOAD_PAGE = 28'h0100000;
  localparam page_t TRAFFIC_PAGE = 28'h0200000;
  localparam page_t DIRECTED_PAGE = 28'h0300000;
  localparam page_t LATENCY_PAGE = 28'h0400000;
  localparam page_t RESET_PAGE = 28'h0500000;
  localparam page_t FRAME_BASE = 28'h8000000;

  int unsigned frames_used;

  function automatic page_t new_frame();
    if (free_frames.size() > 0 && random_percent(50))
      return free_frames.pop_front();
    frames_used++;
    return FRAME_BASE + frames_used;
  endfunction

  // waits
  task automatic wait_lclk(int cycles);
    repeat (cycles) @(lclk_fall);
  endtask

  task automatic wait_mclk(int cycles);
    repeat (cycles) @(mclk_fall);
  endtask

  task automatic wait_request(int unsigned serial, string what);
    longint start;
    start = lclk_cycle;
    while (serial != 0 && !request_done.exists(serial)) begin
      @(lclk_fall);
      if (lclk_cycle - start > request_bound) begin
        fail($sformatf("%s: request has not completed after %0d lclk cycles", what, lclk_cycle - start));
        return;
      end
    end
  endtask

  task automatic wait_requests(ref int unsigned serials [$], input string what);
    foreach (serials[index])
      wait_request(serials[index], what);
    serials.delete();
  endtask

  task automatic wait_migration(int unsigned serial, string what);
    longint start;
    start = mclk_cycle;
    while (serial != 0 && migration_pending(serial)) begin
      @(mclk_fall);
      if (mclk_cycle - start > migration_bound) begin
        fail($sformatf("%s: migration has not completed after %0d mclk cycles", what, mclk_cycle - start));
        return;
      end
    end
  endtask

  task automatic wait_snoops(int unsigned count, string what);
    longint start;
    start = lclk_cycle;
    while (snoops_outstanding < count) begin
      @(lclk_fall);
      if (lclk_cycle - start > request_bound) begin
        fail($sformatf("%s: %0d of %0d snoops outstanding after %0d lclk cycles", what, snoops_outstanding,
                       count, lclk_cycle - start));
        return;
      end
    end
  endtask

  // host helpers
  task automatic take_line(int host, line_t line, bit own);
    wait_request(host_read(host, line, own), "take line");
  endtask

  task automatic dirty_line(int host, line_t line);
    wait_request(host_read(host, line, 1), "take line own");
    if (state_of(host, line) >= EXCLUSIVE)
      host_write(host, line);
  endtask

  task automatic release_all();
    bit [35:0] keys [$];
    int unsigned serials [$];
    foreach (cache_state[key])
      keys.push_back(key);
    foreach (keys[index]) begin
      while (!host_can_issue(keys[index][35:34], 32))
        @(lclk_fall);
      if (state_of(keys[index][35:34], keys[index][33:0]) != INVALID &&
          reads_pending(keys[index][35:34], keys[index][33:0]) == 0)
        serials.push_back(host_evict(keys[index][35:34], keys[index][33:0]));
    end
    wait_requests(serials, "evict");
  endtask

  // First reads of the given lines, each sent at its lclk offset from a common start, and each
  // completed within bound lclk cycles of its lk_req. The lines must be free of recalls and pages
  // in migration, so nothing but the filter bank's start rules can hold them.
  task automatic timed_reads(line_t lines [$], int offsets [$], longint bound, string what);
    int unsigned serials [$];
    int unsigned burst [$];
    longint start;
    longint most;
    start = lclk_cycle + 2;
    foreach (lines[index]) begin
      serials.push_back(host_read(index % HOSTS, lines[index], 0));
      send_queue[send_queue.size() - 1].send_cycle = start + offsets[index];
    end
    burst = serials;
    wait_requests(serials, what);
    most = 0;
    foreach (burst[index]) begin
      if (!request_cycles.exists(burst[index])) begin
        fail($sformatf("%s: the read of line %h has not completed", what, lines[index]));
        continue;
      end
      if (request_cycles[burst[index]] > most)
        most = request_cycles[burst[index]];
      if (request_cycles[burst[index]] > bound)
        fail($sformatf("%s: the read of line %h, request %0d of %0d, took %0d lclk cycles from lk_req to lk_cpl, at most %0d allowed",
                       what, lines[index], index + 1, burst.size(), request_cycles[burst[index]], bound));
    end
    $display("%s: %0d reads, at most %0d lclk cycles each, bound %0d", what, burst.size(), most, bound);
  endtask

  function automatic void set_snoop_delay(int unsigned low, int unsigned high);
    for (int host = 0; host < HOSTS; host++) begin
      snoop_delay_min[host] = low;
      snoop_delay_max[host] = high;
    end
  endfunction

  function automatic void set_ready_percent(int unsigned percent);
    cpl_ready_percent = percent;
    snp_ready_percent = percent;
    rd_req_ready_percent = percent;
    wr_ready_percent = percent;
    remap_ready_percent = percent;
    data_valid_percent = percent;
  endfunction

  function automatic void use_traffic_pages(page_t first, int pages, int stride);
    traffic_lines.delete();
    for (int page = 0; page < pages; page++)
      for (int index = 0; index < 64; index++)
        traffic_lines.push_back(make_line(first + page * stride, index));
  endfunction

  // resets
  task automatic assert_mclk_reset();
    mclk_rst_n = 0;
    mclk_release_cycle = -1;
    device_reset();
  endtask

  task automatic release_mclk_reset();
    mclk_rst_n = 1;
    mclk_release_cycle = mclk_cycle;
    mclk_release_ns = $realtime;
    request_open_ns = -1.0;
  endtask

  // A random delay that ends off every clock edge
  // The asynchronous inputs set after a random delay never change at the time of an mclk, lclk or
  // cfg_clk edge: there the compiled simulator may run the change ahead of a process that waits for
  // the edge and drop that process's trigger. At seed 8 of reset_lclk, lclk_rst_n rose at an lclk
  // rising edge; the design's synchronizer took that edge and the host monitor never saw it, so that
  // its count of edges after the release was one short. The monitors now check their counts.
  task automatic random_delay();
    #(real'(1 + random_below(999)) * period_ns / 1000.0);
    while (at_clock_edge())
      #0.001;
  endtask

  task automatic wait_sweep();
    bit [31:0] status;
    longint start;
    start = cfg_cycle;
    forever begin
      u_regs.read(REG_STATUS, status);
      if (status[0] == 0 && status[14] == 1)
        break;
      if (cfg_cycle - start > 2000) begin
        fail($sformatf("STATUS still reads %h long after mclk reset release", status));
        return;
      end
    end
    if (mclk_release_cycle >= 0 && mclk_cycle - mclk_release_cycle < 256)
      fail($sformatf("STATUS shows the filter sweep done %0d mclk cycles after release",
                     mclk_cycle - mclk_release_cycle));
    while (request_open_ns < 0.0)
      @(lclk_fall);
    $display("lk_req_ready rose %0.3f ns after mclk_rst_n", request_open_ns - mclk_release_ns);
  endtask

  task automatic startup();
    mclk_rst_n = 0;
    lclk_rst_n = 0;
    cfg_rst_n = 0;
    repeat (10) @(cfg_rise);
    outputs_checked = 1;
    random_delay();
    cfg_rst_n = 1;
    random_delay();
    lclk_rst_n = 1;
    random_delay();
    release_mclk_reset();
    u_regs.expect_read(REG_ID, ID_VALUE, "ID");
    wait_sweep();
  endtask

  // wait until everything in flight has finished
  task automatic quiesce(string where);
    longint start;
    bit got;
    bit [31:0] status;
    int live;
    traffic_on = 0;
    start = lclk_cycle;
    forever begin
      @(lclk_fall);
      live = 0;
      foreach (migrations[index])
        if (!migrations[index].maybe)
          live++;
      if (send_queue.size() == 0 && outstanding.size() == 0 && responses.size() == 0 &&
          !response_in_progress && snoops_outstanding == 0 && u_regs.backlog.size() == 0 && live == 0)
        break;
      if (lclk_cycle - start > request_bound) begin
        dump_state();
        fail($sformatf("%s: not idle after %0d lclk cycles (%0d queued, %0d outstanding, %0d snoops, %0d migrations)",
                       where, lclk_cycle - start, send_queue.size(), outstanding.size(), snoops_outstanding,
                       live));
        return;
      end
    end
    start = cfg_cycle;
    while (completed_sources.size() > 0 && cfg_cycle - start < 2000)
      u_regs.pop_completion(got);
    if (completed_sources.size() > 0)
      fail($sformatf("%s: MIG_CPL never reported page %h", where, completed_sources[0]));

    // A command cut by a reset may still run; let it finish before forgetting it.
    start = cfg_cycle;
    while (migrations.size() > 0 && cfg_cycle - start < 4000) begin
      u_regs.read(REG_STATUS, status);
      while (completed_sources.size() > 0)
        u_regs.pop_completion(got);
      if (status[9:2] == 0 && migrations.size() > 0) begin
        wait_mclk(200);
        u_regs.read(REG_STATUS, status);
        if (status[9:2] == 0) begin
          foreach (migrations[index])
            note($sformatf("command for page %h cut by a reset did not run", migrations[index].source));
          migrations.delete();
        end
      end
    end
    if (migrations.size() > 0)
      fail($sformatf("%s: migration of page %h never finished", where, migrations[0].source));
  endtask

  task automatic check_counter(bit [7:0] address, int unsigned expected, string name);
    u_regs.expect_read(address, saturate16(expected), name);
  endtask

  task automatic final_checks();
    bit [31:0] status;
    u_regs.read(REG_STATUS, status);
    if (status[13:0] != 0 || status[14] != 1 || status[31:15] != 0)
      fail($sformatf("STATUS reads %h at the end, expected an idle block (only bit 14 set)", status));
    check_counter(REG_ERR_PARITY, expect_parity, "ERR_PARITY");
    check_counter(REG_ERR_STRAY, expect_stray, "ERR_STRAY");
    check_counter(REG_ERR_OPCODE, expect_opcode, "ERR_OPCODE");
    check_counter(REG_ERR_PROTO, expect_proto, "ERR_PROTO");
    u_regs.expect_read(REG_ERR_FLAGS, {28'h0, expect_flags}, "ERR_FLAGS");
    u_regs.expect_read(REG_MIG_CPL, 0, "MIG_CPL when no migration is left");
  endtask

  // Lookups from FIFO read to completion push, with the requests that met a functional wait apart
  task automatic lookup_report(bit required);
    longint count;
    longint over;
    longint maximum;
    longint waits;
    longint hundredths;
    string histogram;
    if (!lookup_probe) begin
      if (lookup_wanted)
        fail("lookup latency: this build has no probe to measure it");
      return;
    end
    count = 0;
    over = 0;
    maximum = 0;
    histogram = "";
    foreach (lookup_cycles[cycles]) begin
      count += lookup_cycles[cycles];
      if (cycles > 5)
        over += lookup_cycles[cycles];
      if (cycles > maximum)
        maximum = cycles;
      histogram = {histogram, $sformatf(" %0d:%0d", cycles, lookup_cycles[cycles])};
    end
    if (count == 0) begin
      if (required)
        fail("lookup latency: no lookup measured");
      else
        $display("lookup: none measured");
      return;
    end
    waits = 0;
    foreach (functional_waits[kind])
      waits += functional_waits[kind];
    hundredths = (over * 10000 + count / 2) / count;

    $display("lookup: %0d lookups with no functional wait, mclk cycles from FIFO read to completion push:%s",
             count, histogram);
    foreach (lookup_over_cause[cause])
      $display("lookup: %0d of those over 5 cycles met %s", lookup_over_cause[cause], cause);
    $display("lookup: at most %0d cycles where only a busy bank or a walk set held L1", lookup_structural_max);
    foreach (hold_count[cause])
      $display("lookup: %0d cycles with a request held in L1 for %s", hold_count[cause], cause);
    $display("lookup: L1 held a request at most %0d cycles for write-buffer room alone and %0d with a walk set's turn, %0d follows",
             hold_room_max, hold_walk_max, follow_count);
    foreach (functional_waits[kind])
      $display("functional wait for a %s first: %0d requests", kind, functional_waits[kind]);
    $display("functional wait: at most %0d cycles from FIFO read to completion push", functional_cycles_max);
    foreach (replay_count[kind])
      if (replay_free_count.exists(kind))
        $display("replay after %s: %0d, of which %0d found L1 free and entered it %0d to %0d cycles after the event",
                 kind, replay_count[kind], replay_free_count[kind], replay_free_min[kind], replay_free_max[kind]);
      else
        $display("replay after %s: %0d, none found L1 free", kind, replay_count[kind]);
    $display("FIGURE lookup_count %0d", count);
    $display("FIGURE lookup_cycles_max %0d", maximum);
    $display("FIGURE lookup_over_5_percent %0d.%02d", hundredths / 100, hundredths % 100);
    $display("FIGURE functional_wait_count %0d", waits);
  endtask

  task automatic finish_run();
    if (lookup_probe || lookup_wanted)
      lookup_report(test == "workload" || test == "collide");
    $display("%0d requests completed, %0d snoops (%0d dirty), %0d write-backs, %0d migrations, %0d fill reads, %0d copy writes",
             requests_completed, snoops_total, responses_dirty, writebacks_seen, migrations_done, fills_seen, drains_seen);
    $display("snoops by tag: %p", tag_uses);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $error("bime_tb %s failed", test);
    end
    $finish;
  endtask

  // errors end the run soon after the first one, keeping the log short
  initial begin
    wait (error_count != 0);
    #(200.0 * period_ns);
    $display("run stopped after an error");
    finish_run();
  end

  // runs

  function automatic real default_watchdog_us(string name);
    if (name == "workload")
      return 60.0;
    if (name == "cached")
      return 120.0;
    return 150.0;
  endfunction

  // sustained uncached migrations
  task automatic run_workload();
    bit [31:0] status;
    bit slots_seen_full;
    int unsigned pages;
    int unsigned first;
    int unsigned last;
    longint span;
    longint start;
    pages = 48;
    slots_seen_full = 0;
    read_latency_min = 20;
    read_latency_max = 20;
    set_snoop_delay(10, 30);
    use_traffic_pages(TRAFFIC_PAGE, 4, 1);
    traffic_percent = 8;
    traffic_depth = 4;
    traffic_on = 1;
    for (int page = 0; page < pages; page++)
      u_regs.queue_migration(WORKLOAD_PAGE + page, new_frame());
    u_regs.engine_on = 1;
    start = mclk_cycle;
    while (migrations_done < pages && mclk_cycle - start < migration_bound) begin
      wait_mclk(16);

      // in the steady state all four slots are busy
      if (migrations_done >= 8 && migrations_done < pages - 8 && !slots_seen_full) begin
        u_regs.read(REG_STATUS, status);
        if (status[9:6] > 8 || status[13:10] > 8 || status[31:15] != 0 || status[1:0] != 0)
          fail($sformatf("STATUS reads %h in the workload", status));
        if (status[5:2] == 4'hF)
          slots_seen_full = 1;
      end
    end
    if (!slots_seen_full)
      fail("STATUS never showed four busy slots in the steady state of the workload");
    if (migrations_done < pages) begin
      fail($sformatf("workload: %0d of %0d migrations done", migrations_done, pages));
      return;
    end

    // steady state: leave out the first pages, while the slots fill, and the last two
    first = 8;
    last = pages - 3;
    span = remap_cycles[last] - remap_cycles[first];
    $display("workload: %0d pages, remaps %0d to %0d took %0d mclk cycles", pages, first, last, span);
    $display("FIGURE page_cycles %0d", (span + (last - first) - 1) / (last - first));
  endtask

  // one migration on its own, mclk cycles from the MIG_SRC write to the remap
  task automatic timed_migration(page_t page, output longint cycles);
    int unsigned serial;
    longint start;
    bit got;
    start = mclk_cycle;
    u_regs.migrate(page, new_frame(), serial);
    wait_migration(serial, "timed migration");
    cycles = remap_cycles[remap_cycles.size() - 1] - start;
    u_regs.pop_completion(got);
  endtask

  task automatic cached_page(page_t page, string name, int holders, int line_step, bit dirty,
                             longint base, int unsigned delay);
    int unsigned serials [$];
    int unsigned snoops_before;
    int unsigned snoops;
    int unsigned allowed;
    longint cycles;
    longint span;
    longint rounds;
    for (int index = 0; index < 64; index += line_step)
      for (int holder = 0; holder < holders; holder++)
        serials.push_back(host_read((index + holder) % HOSTS, make_line(page, index), dirty));
    wait_requests(serials, name);
    if (dirty)
      for (int index = 0; index < 64; index += line_step)
        host_write(index % HOSTS, make_line(page, index));
    wait_lclk(50);

    set_snoop_delay(delay, delay);
    snoop_first_cycle = -1;
    response_last_cycle = 0;
    snoops_outstanding_max = 0;
    wave_answered = 0;
    wave_max = 0;
    snoops_before = snoops_total;
    timed_migration(page, cycles);
    snoops = snoops_total - snoops_before;
    span = response_last_cycle - snoop_first_cycle;

    // A snoop sent after the answer to a snoop of round r belongs to round r + 1.
    rounds = wave_max;
    allowed = (snoops + tracker_depth - 1) / tracker_depth;
    $display("%s: %0d snoops, at most %0d outstanding, first snoop to last answer %0d lclk cycles (%0d host delays)",
             name, snoops, snoops_outstanding_max, span, span / delay);
    $display("FIGURE cached_page_cycles_%s %0d", name, cycles);
    $display("FIGURE snoop_round_trips_%s %0d", name, rounds);
    $display("FIGURE snoops_outstanding_max_%s %0d", name, snoops_outstanding_max);
    $display("%s: %0d mclk cycles over the uncached page, %0d round trips of %0d lclk cycles allowed",
             name, cycles - base, allowed, delay);
    if (snoops != holders * ((64 + line_step - 1) / line_step))
      fail($sformatf("%s: %0d snoops for %0d cached copies", name, snoops,
                     holders * ((64 + line_step - 1) / line_step)));
    if (rounds > allowed)
      fail($sformatf("%s: %0d snoops took %0d round trips, the tracker depth %0d allows %0d",
                     name, snoops, rounds, tracker_depth, allowed));
    if (snoops_outstanding_max != (snoops < tracker_depth ? snoops : tracker_depth))
      fail($sformatf("%s: %0d snoops outstanding at most, expected min(%0d, %0d) before the first answer",
                     name, snoops_outstanding_max, snoops, tracker_depth));
    set_snoop_delay(10, 30);
  endtask

  // cached pages: one snoop round trip per TRACKER_DEPTH snoops
  task automatic run_cached();
    longint base;
    int unsigned delay;
    delay = 500;
    set_snoop_delay(10, 30);
    timed_migration(DIRECTED_PAGE + 28'h10, base);
    $display("FIGURE uncached_page_cycles %0d", base);
    cached_page(DIRECTED_PAGE + 28'h11, "s32", 1, 2, 0, base, delay);
    cached_page(DIRECTED_PAGE + 28'h12, "s64", 1, 1, 0, base, delay);
    cached_page(DIRECTED_PAGE + 28'h13, "s128", 2, 1, 0, base, delay);
    // every fourth line, all in bank 0, two hosts each (review S6)
    cached_page(DIRECTED_PAGE + 28'h14, "bank0_s32", 2, 4, 0, base, delay);
    cached_page(DIRECTED_PAGE + 28'h15, "dirty_s64", 1, 1, 1, base, delay);
    concurrent_walks();
    u_regs.engine_on = 1;
    for (int bank = 0; bank < 4; bank++)
      recall_after_walk(bank);
    tracker_high_tags_requests();
    tracker_high_tags_walk();
    recalls_across_walk();
    walk_with_recalls();
    merges_beside_writebacks();
    for (int bank = 0; bank < 4; bank++)
      credit_pools(bank);
    credit_wait_places(1);
    walk_round_trips();
  endtask

  // A held answer of the given tag, or the oldest held one for a negative tag, is given now.
  function automatic bit answer_now(int tag);
    foreach (responses[index])
      if (!responses[index].stray && responses[index].ready_cycle > lclk_cycle &&
          (tag < 0 || responses[index].tag == tag)) begin
        responses[index].ready_cycle = lclk_cycle;
        return 1;
      end
    return 0;
  endfunction

  // lclk cycles until the first snoop of the watched line, at most the given number
  task automatic wait_watched(int cycles);
    for (int cycle = 0; cycle < cycles && watched_snoops == 0; cycle++)
      @(lclk_fall);
  endtask

  // A walk of a page whose lines host 3 holds presents a snoop for every entry, and host 3 answers
  // them only when told. Requests in the given bank that need snoops then show its credit pool.
  task automatic credit_pools(int bank);
    int unsigned serials [$];
    int unsigned serial;
    int unsigned walk;
    int unsigned taken;
    int released;
    int free_tag;
    page_t page;
    line_t line_one;
    line_t line_two;
    page = DIRECTED_PAGE + 28'h3C0 + 4 * bank;
    line_one = set_line(bank, 8'hB0, 24'hD40 + 2 * bank);
    line_two = set_line(bank, 8'hB1, 24'hD41 + 2 * bank);
    free_tag = (4 + 5 * bank) % tracker_depth;
    for (int index = 0; index < tracker_depth; index++)
      serials.push_back(host_read(3, make_line(page, index), 0));
    serials.push_back(host_read(2, line_one, 0));
    serials.push_back(host_read(1, line_two, 0));
    serials.push_back(host_read(2, line_two, 0));
    wait_requests(serials, "credit pool setup");
    wait_lclk(50);
    snoop_delay_min[3] = 15000;
    snoop_delay_max[3] = 15000;
    u_regs.migrate(page, new_frame(), walk);
    wait_snoops(tracker_depth, "walk holding every snoop entry");
    wait_lclk(50);

    // One entry freed while every other is held. The request waits in L1 behind a full completion
    // path (18 completions fill the downstream FIFO and the lk_cpl skid buffer), its bank counts as
    // busy and takes the entry as a credit, so its snoop leaves with no further answer.
    taken = responses_taken;
    if (!answer_now(free_tag))
      fail($sformatf("no held answer carries snoop tag %0d", free_tag));
    for (int cycle = 0; cycle < 100 && responses_taken == taken; cycle++)
      @(lclk_fall);
    cpl_hold = 1;
    for (int index = 0; index < 18; index++)
      serials.push_back(host_read(1, make_line(page + 1 + index / 16, 4 * (index % 16) + (bank + 1) % 4), 0));
    wait_lclk(200);
    watched_line = line_one;
    watched_snoops = 0;
    serial = host_read(0, line_one, 1);
    wait_lclk(300);
    cpl_hold = 0;
    wait_watched(300);
    if (watched_snoops == 0)
      fail($sformatf("a request held in L1 of bank %0d with one snoop entry free did not send its snoop", bank));
    wait_requests(serials, "completions behind the held lk_cpl");
    wait_request(serial, "read own with one entry free");

    // One entry free and a request that needs two. It waits until its bank's pool holds four
    // credits again, so its snoops leave only after three more entries have been freed.
    watched_line = line_two;
    watched_snoops = 0;
    serial = host_read(0, line_two, 1);
    wait_watched(100);
    released = 0;
    while (watched_snoops == 0 && released < 5) begin
      void'(answer_now(-1));
      released++;
      wait_watched(100);
    end
    if (released != 3)
      fail($sformatf("a request of bank %0d short of credits sent its snoops after %0d freed entries, expected 3 (a full pool of 4)",
                     bank, released));
    while (answer_now(-1));
    wait_request(serial, "read own short of credits");
    wait_migration(walk, "walk holding every snoop entry");
    snoop_delay_min[3] = 10;
    snoop_delay_max[3] = 30;
    release_all();
  endtask

  // The request of credit_pools that needs two snoops with one entry free, now behind none to seven
  // requests that wait for a busy slot, so that it waits in every place of the wait queue in turn.
  // Each time its snoops may leave only once its bank's pool holds four credits again.
  task automatic credit_wait_places(int bank);
    int unsigned serials [$];
    int unsigned parked [$];
    int unsigned serial;
    int unsigned walk;
    int unsigned taken;
    int released;
    page_t page;
    line_t line;
    for (int waiting = 0; waiting < 8; waiting++) begin
      page = DIRECTED_PAGE + 28'h6000 + waiting;
      line = set_line(bank, 8'hC0 + waiting, 24'hE80 + waiting);
      for (int index = 0; index < tracker_depth; index++)
        serials.push_back(host_read(3, make_line(page, index), 0));
      serials.push_back(host_read(1, line, 0));
      serials.push_back(host_read(2, line, 0));
      wait_requests(serials, "credit wait places setup");
      wait_lclk(50);
      snoop_delay_min[3] = 15000;
      snoop_delay_max[3] = 15000;
      u_regs.migrate(page, new_frame(), walk);
      wait_snoops(tracker_depth, "walk holding every snoop entry");

      // requests to the walked page wait for its slot
      for (int index = 0; index < waiting; index++)
        parked.push_back(host_read(index % 3, make_line(page, 32 + 4 * index + (bank + 1) % 4), 0));
      wait_lclk(100);
      taken = responses_taken;
      void'(answer_now(-1));
      for (int cycle = 0; cycle < 100 && responses_taken == taken; cycle++)
        @(lclk_fall);
      wait_lclk(50);

      watched_line = line;
      watched_snoops = 0;
      serial = host_read(0, line, 1);
      wait_watched(100);
      released = 0;
      while (watched_snoops == 0 && released < 5) begin
        void'(answer_now(-1));
        released++;
        wait_watched(100);
      end
      if (released != 3)
        fail($sformatf("a request of bank %0d short of credits behind %0d waiting requests sent its snoops after %0d freed entries, expected 3 (a full pool of 4)",
                       bank, waiting, released));
      snoop_delay_min[3] = 10;
      snoop_delay_max[3] = 30;
      while (answer_now(-1));
      wait_request(serial, "read own short of credits");
      wait_migration(walk, "walk holding every snoop entry");
      wait_requests(parked, "requests behind the walked page's slot");
    end
    release_all();
  endtask

  // Holders of page P for walk_batches, each {host, line index}. Lines of one bank are P's indices
  // bank, bank + 4 and so on. Round robin puts one holder on every line before a line gets its
  // next one, starting at the bank's sixth line so that the first line with an extra holder lies
  // inside the walk rather than at its start. Otherwise each line takes per_line hosts in turn.
  function automatic void walk_holders(int count, int bank, int per_line, bit round_robin,
                                       ref bit [7:0] holders [$]);
    int line;
    int host;
    holders.delete();
    for (int holder = 0; holder < count; holder++) begin
      if (round_robin) begin
        line = (5 + holder) % 16;
        host = (holder / 16 + line) % HOSTS;
      end else begin
        line = holder / per_line;
        host = (line + holder % per_line) % HOSTS;
      end
      if (bank >= 0)
        line = 4 * line + bank;
      holders.push_back({host[1:0], line[5:0]});
    end
  endfunction

  // The hosts hold every BISnp of a walk until none has come for 3 us, then answer them all, so
  // each batch is what the walk can present without an answer. Every batch but the last must hold
  // exactly TRACKER_DEPTH snoops, whichever banks the lines fall in.
  task automatic walk_batches(string name, page_t page, bit [7:0] holders [$]);
    int unsigned serials [$];
    int unsigned batches [$];
    int unsigned expected;
    int unsigned serial;
    int unsigned first;
    int unsigned seen;
    int unsigned batch_start;
    longint start;
    real quiet_since;
    string sizes;
    bit got;
    foreach (holders[index])
      serials.push_back(host_read(holders[index][7:6], make_line(page, holders[index][5:0]), 0));
    wait_requests(serials, name);
    wait_lclk(50);

    // The walk can send its first BISnp before the MIG_DST write is acknowledged, so the first
    // batch counts from before the command. Its quiet time still starts after the command.
    set_snoop_delay(1000000, 1000000);
    first = snoops_total;
    u_regs.migrate(page, new_frame(), serial);
    seen = first;
    batch_start = first;
    quiet_since = $realtime;
    start = mclk_cycle;
    while (migration_pending(serial) && mclk_cycle - start < migration_bound) begin
      @(lclk_fall);
      if (snoops_total != seen) begin
        seen = snoops_total;
        quiet_since = $realtime;
      end else if (snoops_total != batch_start && $realtime - quiet_since >= 3000.0) begin
        batches.push_back(snoops_total - batch_start);
        batch_start = snoops_total;
        foreach (responses[index])
          if (!responses[index].stray && responses[index].ready_cycle > lclk_cycle)
            responses[index].ready_cycle = lclk_cycle;
      end
    end
    set_snoop_delay(10, 30);
    if (migration_pending(serial)) begin
      fail($sformatf("%s: the walk of page %h has not ended after %0d mclk cycles", name, page, migration_bound));
      return;
    end
    u_regs.pop_completion(got);

    sizes = "";
    foreach (batches[index])
      sizes = {sizes, $sformatf(" %0d", batches[index])};
    $display("%s: %0d BISnp in %0d batches:%s", name, snoops_total - first, batches.size(), sizes);
    if (snoops_total - first != holders.size())
      fail($sformatf("%s: %0d BISnp for %0d holders", name, snoops_total - first, holders.size()));
    if (batches.size() != (holders.size() + tracker_depth - 1) / tracker_depth)
      fail($sformatf("%s: %0d holders took %0d round trips (batches%s), TRACKER_DEPTH %0d allows %0d",
                     name, holders.size(), batches.size(), sizes, tracker_depth,
                     (holders.size() + tracker_depth - 1) / tracker_depth));
    foreach (batches[index]) begin
      expected = holders.size() - index * tracker_depth;
      if (expected > tracker_depth)
        expected = tracker_depth;
      if (batches[index] != expected) begin
        fail($sformatf("%s: batch %0d has %0d BISnp before any answer, expected %0d (%0d holders, TRACKER_DEPTH %0d)",
                       name, index + 1, batches[index], expected, holders.size(), tracker_depth));
        break;
      end
    end
  endtask

  // Walks of one bank and of all four with one more holder than the tracker has entries, with
  // twice as many, and with 48. Lines hold three hosts each, except that twice 32 in one bank
  // needs all four.
  task automatic walk_round_trips();
    bit [7:0] holders [$];
    page_t page;
    bit was_on;
    was_on = u_regs.engine_on;
    u_regs.engine_on = 0;
    while (u_regs.busy)
      @(cfg_fall);
    quiesce("before the walk batches");
    set_ready_percent(100);
    page = DIRECTED_PAGE + 28'h6100;

    walk_holders(tracker_depth + 1, 1, 0, 1, holders);
    walk_batches($sformatf("bank1_%0d", holders.size()), page, holders);
    walk_holders(tracker_depth * 2, 2, tracker_depth * 2 > 48 ? 4 : 3, 0, holders);
    walk_batches($sformatf("bank2_%0d", holders.size()), page + 1, holders);
    walk_holders(tracker_depth * 2, -1, 3, 0, holders);
    walk_batches($sformatf("four_banks_%0d", holders.size()), page + 2, holders);
    walk_holders(48, 3, 3, 0, holders);
    walk_batches($sformatf("bank3_%0d", holders.size()), page + 3, holders);
    u_regs.engine_on = was_on;
  endtask

  // request recalls in every bank, one after another, for as long as a cached page is walked
  task automatic walk_with_recalls();
    int unsigned serials [$];
    int unsigned serial;
    int owner [8];
    page_t page;
    line_t lines [8];
    page = DIRECTED_PAGE + 28'h2A;
    for (int index = 0; index < 64; index++) begin
      serials.push_back(host_read(2, make_line(page, index), 0));
      serials.push_back(host_read(3, make_line(page, index), 0));
    end
    for (int index = 0; index < 8; index++) begin
      lines[index] = make_line(DIRECTED_PAGE + 28'h2B, 5 * index);
      owner[index] = 0;
      serials.push_back(host_read(0, lines[index], 1));
    end
    wait_requests(serials, "walk with recalls setup");
    for (int index = 0; index < 8; index++)
      host_write(0, lines[index]);
    snoop_delay_min[0] = 3;
    snoop_delay_max[0] = 8;
    snoop_delay_min[1] = 3;
    snoop_delay_max[1] = 8;
    snoop_delay_min[2] = 150;
    snoop_delay_max[2] = 150;
    snoop_delay_min[3] = 150;
    snoop_delay_max[3] = 150;
    u_regs.migrate(page, new_frame(), serial);
    while (find_migration_source(page) >= 0) begin
      for (int index = 0; index < 8; index++) begin
        owner[index] = 1 - owner[index];
        serials.push_back(host_read(owner[index], lines[index], 1));
      end
      wait_requests(serials, "request recalls beside a walk");
      for (int index = 0; index < 8; index++)
        host_write(owner[index], lines[index]);
    end
    set_snoop_delay(10, 30);
    release_all();
  endtask

  // Dirty request recalls in every bank while dirty pages are walked, with mc_wr_ready low in some
  // cycles, so that write-backs finish at mc_wr in the cycles in which walk answers are merged, at
  // many snoop tags. Every requester must still get its completion once its write-back has been
  // accepted.
  task automatic merges_beside_writebacks();
    int unsigned serials [$];
    int unsigned serial;
    int unsigned writebacks;
    int owner [8];
    page_t page;
    line_t lines [8];
    for (int index = 0; index < 8; index++) begin
      lines[index] = make_line(DIRECTED_PAGE + 28'h7100, 5 * index);
      owner[index] = 0;
      serials.push_back(host_read(0, lines[index], 1));
    end
    wait_requests(serials, "merges beside write-backs setup");
    for (int index = 0; index < 8; index++)
      host_write(0, lines[index]);
    writebacks = writebacks_seen;
    for (int round = 0; round < 12; round++) begin
      page = DIRECTED_PAGE + 28'h7000 + round;
      for (int index = 0; index < 64; index++)
        serials.push_back(host_read(2 + index % 2, make_line(page, index), 1));
      wait_requests(serials, "dirty page for a walk");
      for (int index = 0; index < 64; index++)
        host_write(2 + index % 2, make_line(page, index));
      snoop_delay_min[0] = 3;
      snoop_delay_max[0] = 8;
      snoop_delay_min[1] = 3;
      snoop_delay_max[1] = 8;
      snoop_delay_min[2] = 20 + 5 * round;
      snoop_delay_max[2] = 120;
      snoop_delay_min[3] = 20;
      snoop_delay_max[3] = 120 - 5 * round;
      wr_ready_percent = 50 - 3 * round;
      u_regs.migrate(page, new_frame(), serial);
      while (find_migration_source(page) >= 0) begin
        for (int index = 0; index < 8; index++) begin
          owner[index] = 1 - owner[index];
          serials.push_back(host_read(owner[index], lines[index], 1));
        end
        wait_requests(serials, "request recalls beside a dirty walk");
        for (int index = 0; index < 8; index++)
          host_write(owner[index], lines[index]);
      end
      wait_migration(serial, "dirty walk beside request recalls");
    end
    $display("merges beside write-backs: %0d write-backs", writebacks_seen - writebacks);
    wr_ready_percent = 100;
    set_snoop_delay(10, 30);
    release_all();
  endtask

  // a dirty recall of a request, written back with the requester waiting
  task automatic request_recall(line_t line);
    dirty_line(1, line);
    take_line(2, line, 1);
  endtask

  // A walk of two pages in one bank follows request recalls in the other three, and forty request
  // recalls in each of those follow it, so that every snoop tag serves both kinds: walk answers are
  // merged, request answers written back.
  task automatic recall_after_walk(int bank);
    int unsigned serials [$];
    int unsigned writebacks;
    int owner [8];
    page_t pages [2];
    line_t lines [8];
    pages[0] = DIRECTED_PAGE + 28'h300 + 2 * bank;
    pages[1] = DIRECTED_PAGE + 28'h301 + 2 * bank;
    for (int page = 0; page < 2; page++)
      for (int index = bank; index < 64; index += 4)
        dirty_line((index / 4 + page) % HOSTS, make_line(pages[page], index));
    for (int other = 0; other < 4; other++)
      if (other != bank)
        request_recall(make_line(DIRECTED_PAGE + 28'h1B, 8 * bank + other));
    writebacks = writebacks_seen;
    u_regs.queue_migration(pages[0], new_frame());
    u_regs.queue_migration(pages[1], new_frame());
    while (u_regs.backlog.size() > 0 || find_migration_source(pages[0]) >= 0 ||
           find_migration_source(pages[1]) >= 0)
      wait_mclk(16);
    if (writebacks_seen != writebacks)
      fail($sformatf("%0d dirty answers to walks in bank %0d were written back", writebacks_seen - writebacks, bank));

    for (int other = 0; other < 4; other++) begin
      if (other == bank)
        continue;
      for (int index = 0; index < 8; index++) begin
        lines[index] = make_line(DIRECTED_PAGE + 28'h310 + 4 * bank + other, 4 * index + other);
        owner[index] = 1;
        serials.push_back(host_read(1, lines[index], 1));
      end
      wait_requests(serials, "request recall setup");
      for (int index = 0; index < 8; index++)
        host_write(1, lines[index]);
      writebacks = writebacks_seen;
      for (int round = 0; round < 5; round++) begin
        for (int index = 0; index < 8; index++) begin
          owner[index] = 3 - owner[index];
          serials.push_back(host_read(owner[index], lines[index], 1));
        end
        wait_requests(serials, "request recalls after a walk");
        for (int index = 0; index < 8; index++)
          host_write(owner[index], lines[index]);
      end
      if (writebacks_seen != writebacks + 40)
        fail($sformatf("%0d of 40 dirty answers to request recalls in bank %0d after walks in bank %0d were written back",
                       writebacks_seen - writebacks, other, bank));
    end
    release_all();
  endtask

  // A slow walk in banks 0 and 1 holds all but the top seven snoop entries while dirty request
  // recalls in banks 2 and 3 take those: their answers are written back.
  task automatic tracker_high_tags_requests();
    int unsigned serials [$];
    int unsigned writebacks;
    int unsigned low;
    int owner [8];
    page_t page;
    line_t lines [8];
    page = DIRECTED_PAGE + 28'h320;
    low = tracker_depth - 7;
    for (int index = 0; index < 64 && serials.size() < low; index++)
      if (index % 4 < 2)
        serials.push_back(host_read(3, make_line(page, index), 0));
    for (int index = 0; index < 8; index++) begin
      lines[index] = make_line(DIRECTED_PAGE + 28'h321, 4 * index + 2 + index % 2);
      owner[index] = 1;
      serials.push_back(host_read(1, lines[index], 1));
    end
    wait_requests(serials, "high tag setup");
    for (int index = 0; index < 8; index++)
      host_write(1, lines[index]);
    snoop_delay_min[3] = 1500;
    snoop_delay_max[3] = 1500;
    u_regs.queue_migration(page, new_frame());
    wait_snoops(low, "walk holding the low entries");
    writebacks = writebacks_seen;
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 8; index++) begin
        owner[index] = 3 - owner[index];
        serials.push_back(host_read(owner[index], lines[index], 1));
      end
      wait_requests(serials, "request recalls in the high entries");
      for (int index = 0; index < 8; index++)
        host_write(owner[index], lines[index]);
    end
    if (writebacks_seen != writebacks + 32)
      fail($sformatf("%0d of 32 dirty answers to request recalls beside a slow walk were written back",
                     writebacks_seen - writebacks));
    while (find_migration_source(page) >= 0)
      wait_mclk(16);
    snoop_delay_min[3] = 10;
    snoop_delay_max[3] = 30;
    release_all();
  endtask

  // Slow request recalls in banks 0 and 1, three snoops each, hold the low snoop entries while a
  // walk in banks 2 and 3 takes the high ones: its answers are merged.
  task automatic tracker_high_tags_walk();
    int unsigned serials [$];
    int unsigned writebacks;
    int unsigned recalls;
    page_t page;
    line_t lines [8];
    page = DIRECTED_PAGE + 28'h322;
    recalls = (tracker_depth - 4) / 3 < 8 ? (tracker_depth - 4) / 3 : 8;
    for (int index = 0; index < recalls; index++) begin
      lines[index] = make_line(DIRECTED_PAGE + 28'h323, 4 * index + index % 2);
      for (int host = 1; host < HOSTS; host++)
        serials.push_back(host_read(host, lines[index], 0));
    end
    for (int index = 2; index < 64; index += 4) begin
      serials.push_back(host_read(0, make_line(page, index), 1));
      serials.push_back(host_read(0, make_line(page, index + 1), 1));
    end
    wait_requests(serials, "high tag walk setup");
    for (int index = 2; index < 64; index += 4) begin
      host_write(0, make_line(page, index));
      host_write(0, make_line(page, index + 1));
    end
    for (int host = 1; host < HOSTS; host++) begin
      snoop_delay_min[host] = 1500;
      snoop_delay_max[host] = 1500;
    end
    for (int index = 0; index < recalls; index++)
      serials.push_back(host_read(0, lines[index], 1));
    wait_snoops(3 * recalls, "request recalls holding the low entries");
    writebacks = writebacks_seen;
    u_regs.queue_migration(page, new_frame());
    wait_requests(serials, "slow request recalls");
    while (u_regs.backlog.size() > 0 || find_migration_source(page) >= 0)
      wait_mclk(16);
    if (writebacks_seen != writebacks)
      fail($sformatf("%0d dirty answers to a walk beside slow request recalls were written back",
                     writebacks_seen - writebacks));
    set_snoop_delay(10, 30);
    release_all();
  endtask

  // eight slow request recalls, as many as the block holds, take the low tags while a cached page
  // is walked
  task automatic recalls_across_walk();
    int unsigned serials [$];
    int unsigned serial;
    page_t page;
    page = DIRECTED_PAGE + 28'h1D;
    for (int index = 0; index < 64; index += 2)
      serials.push_back(host_read(3, make_line(page, index), 0));
    for (int index = 0; index < 8; index++)
      serials.push_back(host_read(0, make_line(DIRECTED_PAGE + 28'h1E, 8 + index), 1));
    wait_requests(serials, "recall setup");
    for (int index = 0; index < 8; index++)
      host_write(0, make_line(DIRECTED_PAGE + 28'h1E, 8 + index));
    snoop_delay_min[0] = 400;
    snoop_delay_max[0] = 400;
    for (int index = 0; index < 8; index++)
      serials.push_back(host_read(1 + index % 3, make_line(DIRECTED_PAGE + 28'h1E, 8 + index), 1));
    wait_snoops(8, "request recalls");
    u_regs.migrate(page, new_frame(), serial);
    wait_requests(serials, "request recalls across a walk");
    wait_migration(serial, "walk across request recalls");
    snoop_delay_min[0] = 10;
    snoop_delay_max[0] = 30;
    release_all();
  endtask

  // four cached pages walked at once; every dirty answer of a walk is merged, none written back
  task automatic concurrent_walks();
    int unsigned serials [$];
    int unsigned writebacks;
    page_t page;
    for (int slot = 0; slot < 4; slot++) begin
      page = DIRECTED_PAGE + 28'h18 + slot;
      for (int index = 0; index < 64; index++)
        if (index % 2 == 0) begin
          serials.push_back(host_read((index + slot) % HOSTS, make_line(page, index), 1));
        end else begin
          serials.push_back(host_read((index + slot) % HOSTS, make_line(page, index), 0));
          serials.push_back(host_read((index + slot + 1) % HOSTS, make_line(page, index), 0));
        end
      wait_requests(serials, "concurrent walk setup");
      for (int index = 0; index < 64; index += 2)
        host_write((index + slot) % HOSTS, make_line(page, index));
    end
    set_snoop_delay(5, 60);
    writebacks = writebacks_seen;
    for (int slot = 0; slot < 4; slot++)
      u_regs.queue_migration(DIRECTED_PAGE + 28'h18 + slot, new_frame());
    u_regs.engine_on = 1;
    quiesce("concurrent walks");
    u_regs.engine_on = 0;
    if (writebacks_seen != writebacks)
      fail($sformatf("%0d dirty answers to page walks were written back instead of merged",
                     writebacks_seen - writebacks));
    set_snoop_delay(10, 30);
  endtask

  // every request effect on every way of one set, each host taking every role: a second sharer,
  // an evict of one of two sharers, a recall of both, a dirty recall, a recall of a sharer, an
  // upgrade that changes only the state, and a recall of the upgraded owner
  task automatic way_sweep(int bank);
    line_t lines [8];
    int first;
    int second;
    int third;
    int fourth;
    for (int way = 0; way < 8; way++) begin
      lines[way] = set_line(bank, 8'hC0 + bank, 24'h500 + way);
      take_line(way % HOSTS, lines[way], 0);
    end
    for (int way = 0; way < 8; way++) begin
      first = way % HOSTS;
      second = (way + 1) % HOSTS;
      third = (way + 2) % HOSTS;
      fourth = (way + 3) % HOSTS;
      take_line(second, lines[way], 0);
      wait_request(host_evict(first, lines[way]), "evict of one of two sharers");
      take_line(fourth, lines[way], 0);
      take_line(third, lines[way], 1);
      host_write(third, lines[way]);
      take_line(fourth, lines[way], 0);
      take_line(first, lines[way], 1);
      wait_request(host_evict(first, lines[way]), "evict in the way sweep");
      take_line(second, lines[way], 0);
      take_line(second, lines[way], 1);
      wait_request(new_request(second, OP_BAD, lines[way]), "bad opcode from the owner");
      take_line(third, lines[way], 0);
    end
    release_all();
  endtask

  // one line with a slow recall and six requests waiting behind it, bad opcodes among them
  task automatic same_line_queue(int round);
    int unsigned serials [$];
    line_t line;
    int owner;
    line = set_line(round % 4, 8'hD0 + round, 24'h600 + round);
    owner = round % HOSTS;
    dirty_line(owner, line);
    snoop_delay_min[owner] = 200;
    snoop_delay_max[owner] = 200;
    serials.push_back(host_read((owner + 1) % HOSTS, line, 1));
    serials.push_back(new_request((owner + 2) % HOSTS, OP_BAD, line));
    serials.push_back(host_read((owner + 2) % HOSTS, line, 0));
    serials.push_back(host_read((owner + 3) % HOSTS, line, 1));
    serials.push_back(new_request((owner + 1) % HOSTS, OP_BAD, line));
    serials.push_back(host_read(owner, line, 0));
    wait_requests(serials, "requests queued on one line");
    snoop_delay_min[owner] = 10;
    snoop_delay_max[owner] = 30;
    release_all();
  endtask

  // NRU victim recall with requests for every line of the set right behind it (review R2)
  task automatic victim_collision(int round);
    int unsigned serials [$];
    int bank;
    int set;
    int order [8];
    line_t lines [8];
    bank = round % 4;
    set = 8'h40 + round;
    for (int way = 0; way < 8; way++) begin
      lines[way] = set_line(bank, set, 24'h100 + way);
      serials.push_back(host_read(way % HOSTS, lines[way], 1));
      order[way] = way;
    end
    wait_requests(serials, "victim set fill");
    for (int way = 0; way < 8; way++)
      host_write(way % HOSTS, lines[way]);
    for (int way = 7; way > 0; way--) begin
      int other;
      int swap;
      other = int'(random_below(way + 1));
      swap = order[way];
      order[way] = order[other];
      order[other] = swap;
    end
    serials.push_back(host_read(round % HOSTS, set_line(bank, set, 24'h200 + round), 0));
    for (int way = 0; way < 8; way++)
      serials.push_back(host_read((order[way] + 1) % HOSTS, lines[order[way]], 0));
    wait_requests(serials, "victim collision");
    release_all();
  endtask

  // evict then read own of one line behind a victim choice (review S3)
  task automatic evict_reorder(int round);
    int unsigned serials [$];
    int bank;
    int set;
    int owner;
    line_t lines [8];
    bank = round % 4;
    set = 8'h80 + round;
    for (int way = 0; way < 8; way++) begin
      lines[way] = set_line(bank, set, 24'h300 + way);
      serials.push_back(host_read(way % HOSTS, lines[way], 1));
    end
    wait_requests(serials, "reorder set fill");
    owner = round % HOSTS;
    serials.push_back(host_read((owner + 1) % HOSTS, set_line(bank, set, 24'h400 + round), 0));
    serials.push_back(host_evict(owner, lines[round]));
    serials.push_back(host_read(owner, lines[round], 1));
    wait_requests(serials, "evict and read own");
    if (state_of(owner, lines[round]) != EXCLUSIVE)
      fail($sformatf("evict then read own of line %h leaves host %0d in %s", lines[round], owner,
                     state_name(state_of(owner, lines[round]))));
    // a later owner must recall the first one
    take_line((owner + 2) % HOSTS, lines[round], 1);
    release_all();
  endtask

  // A read that misses in the full set must recall the given line of the filler host. Afterwards
  // the filler holds exactly the lines of held.
  task automatic expect_victim(int reader, line_t line, int filler, line_t victim, line_t lines [8],
                               bit [7:0] held, string step);
    watched_line = victim;
    watched_snoops = 0;
    take_line(reader, line, 0);
    wait_watched(300);
    for (int cycle = 0; cycle < 1000 && snoops_outstanding != 0; cycle++)
      @(lclk_fall);
    for (int way = 0; way < 8; way++)
      if ((state_of(filler, lines[way]) != INVALID) != held[way]) begin
        if (held[way])
          fail($sformatf("NRU, %s: host %0d lost line %h (way %0d) at the miss of line %h, the victim should be line %h",
                         step, filler, lines[way], way, line, victim));
        else
          fail($sformatf("NRU, %s: host %0d still holds line %h (way %0d) after the miss of line %h, which should have recalled it",
                         step, filler, lines[way], way, line));
      end
  endtask

  // NRU bits change only in rows that a lookup writes. Filling a set leaves NRU set on way 0 alone.
  // A re-read by a sharer writes nothing, so that way stays the victim. A second sharer's read
  // changes the presence, and its row write clears the way's NRU bit.
  task automatic nru_victims(int bank);
    line_t lines [8];
    line_t newcomers [3];
    int filler;
    int reader;
    int set;
    filler = bank % HOSTS;
    reader = (bank + 1) % HOSTS;
    set = 8'hA8 + bank;
    for (int way = 0; way < 8; way++) begin
      lines[way] = set_line(bank, set, 24'h700 + way);
      take_line(filler, lines[way], 0);
    end
    for (int step = 0; step < 3; step++)
      newcomers[step] = set_line(bank, set, 24'h780 + step);

    take_line(filler, lines[0], 0);
    expect_victim(reader, newcomers[0], filler, lines[0], lines, 8'b1111_1110, "re-read of the NRU way");
    take_line(filler, lines[1], 0);
    expect_victim(reader, newcomers[1], filler, lines[1], lines, 8'b1111_1100, "re-read after the NRU bits were set");
    take_line((bank + 2) % HOSTS, lines[2], 0);
    expect_victim(reader, newcomers[2], filler, lines[3], lines, 8'b1111_0100, "read by a second sharer");
    release_all();
  endtask

  // A dirty line with a slow recall and six requests behind it that need no snoop. Once the recall
  // is over, each is replayed in the cycle after the completion ahead of it, so their completions
  // follow each other every 5 mclk cycles, to within one lclk cycle at the pins over the six.
  task automatic same_line_chain(int round);
    int unsigned serials [$];
    int unsigned chain [$];
    line_t line;
    int owner;
    real span_ns;
    real bound_ns;
    line = set_line(round % 4, 8'hB8 + round, 24'h800 + round);
    owner = round % HOSTS;
    dirty_line(owner, line);
    snoop_delay_min[owner] = 200;
    snoop_delay_max[owner] = 200;
    serials.push_back(host_read((owner + 1) % HOSTS, line, 0));
    serials.push_back(host_read((owner + 2) % HOSTS, line, 0));
    serials.push_back(host_read((owner + 3) % HOSTS, line, 0));
    serials.push_back(new_request((owner + 1) % HOSTS, OP_BAD, line));
    serials.push_back(new_request((owner + 2) % HOSTS, OP_BAD, line));
    serials.push_back(new_request((owner + 3) % HOSTS, OP_BAD, line));
    serials.push_back(new_request((owner + 1) % HOSTS, OP_BAD, line));
    chain = serials;
    wait_requests(serials, "requests behind a recall");
    span_ns = completed_ns[chain[6]] - completed_ns[chain[0]];
    bound_ns = 30.0 * period_ns + lclk_period_ns;
    $display("same-line chain %0d: six replays completed %0.3f ns after the recalling request, bound %0.3f ns",
             round, span_ns, bound_ns);
    if (span_ns > bound_ns + 0.001)
      fail($sformatf("line %h: six requests replayed behind one another completed over %0.3f ns, at most %0.3f ns (5 mclk cycles each) allowed",
                     line, span_ns, bound_ns));
    snoop_delay_min[owner] = 10;
    snoop_delay_max[owner] = 30;
    release_all();
  endtask

  // Eight reads to the empty ways of one set, back to back. Each starts right behind the lookup of
  // its set as a follow, which needs no write-buffer room, so none may take longer than a request
  // that meets no wait.
  task automatic same_set_burst(int bank);
    line_t lines [$];
    int offsets [$];
    for (int way = 0; way < 8; way++) begin
      lines.push_back(set_line(bank, 8'hE4 + bank, 24'hE00 + 8 * bank + way));
      offsets.push_back(way);
    end
    timed_reads(lines, offsets, lookup_bound, $sformatf("same-set burst in bank %0d", bank));
    release_all();
  endtask

  task automatic run_collide();
    set_snoop_delay(2, 30);
    set_ready_percent(75);

    // two hot lines of one set
    traffic_lines.delete();
    traffic_lines.push_back(set_line(1, 8'h23, 24'h11));
    traffic_lines.push_back(set_line(1, 8'h23, 24'h12));
    traffic_percent = 100;
    traffic_depth = 8;
    traffic_own_percent = 50;
    traffic_write_percent = 60;
    traffic_evict_percent = 30;
    traffic_on = 1;
    wait_lclk(3000);
    quiesce("hot lines");

    // twelve lines in one eight-way set
    traffic_lines.delete();
    for (int tag = 0; tag < 12; tag++)
      traffic_lines.push_back(set_line(2, 8'h35, 24'h20 + tag));
    traffic_on = 1;
    wait_lclk(4000);
    quiesce("one set");
    release_all();

    set_ready_percent(100);
    for (int bank = 0; bank < 4; bank++)
      way_sweep(bank);
    for (int round = 0; round < 4; round++)
      same_line_queue(round);
    for (int round = 0; round < 8; round++)
      victim_collision(round);
    for (int round = 0; round < 8; round++)
      evict_reorder(round);
    for (int bank = 0; bank < 4; bank++)
      nru_victims(bank);
    for (int round = 0; round < 4; round++)
      same_line_chain(round);
    for (int bank = 0; bank < 4; bank++)
      same_set_burst(bank);
  endtask

  // a snoop behind a completion that lk_cpl holds back (review R1)
  task automatic completion_before_snoop(int round);
    int unsigned first;
    int unsigned second;
    int unsigned racing;
    line_t line;
    int owner;
    int reader;
    line = make_line(DIRECTED_PAGE + 28'h20 + round, (round * 7) % 64);
    owner = round % HOSTS;
    reader = (round + 1) % HOSTS;
    racing = snoops_racing_reads;
    cpl_hold = 1;
    first = host_read(owner, line, 1);
    second = host_read(reader, line, 0);
    wait_lclk(300);
    cpl_hold = 0;
    wait_request(first, "read own behind a held completion");
    wait_request(second, "read shared after it");
    if (snoops_racing_reads != racing)
      fail($sformatf("host %0d got a snoop for line %h before the completion of its own earlier read", owner, line));
    if (state_of(owner, line) != INVALID || state_of(reader, line) != SHARED)
      fail($sformatf("line %h ends with host %0d %s and host %0d %s, expected I and S", line, owner,
                     state_name(state_of(owner, line)), reader, state_name(state_of(reader, line))));
    release_all();
  endtask

  // requests to a page while its command is taken (review R3)
  task automatic request_at_command(int round);
    page_t page;
    int unsigned serial;
    int unsigned serials [$];
    page = DIRECTED_PAGE + 28'h40 + round * 28'h11;
    for (int index = 0; index < 16; index++)
      serials.push_back(host_read(0, make_line(page, index), 1));
    for (int index = 16; index < 32; index++)
      serials.push_back(host_read(1 + index % 3, make_line(page, index), 0));
    wait_requests(serials, "page setup");
    for (int index = 0; index < 16; index++)
      host_write(0, make_line(page, index));
    fork
      u_regs.migrate(page, new_frame(), serial);
      begin
        while (find_migration_source(page) < 0)
          @(lclk_fall);
        wait_lclk(round * 3);
        for (int step = 0; step < 80; step++) begin
          int host;
          line_t line;
          host = 1 + step % 3;
          line = make_line(page, (step * 5 + round) % 64);
          if (state_of(host, line) == INVALID && reads_pending(host, line) == 0 && host_can_issue(host, 16))
            serials.push_back(host_read(host, line, step % 2));
          line = make_line(page, step % 16);
          if (state_of(0, line) >= EXCLUSIVE)
            host_write(0, line);
          @(lclk_fall);
        end
      end
    join
    wait_migration(serial, "migration with requests at its start");
    wait_requests(serials, "requests to a migrating page");
    quiesce("request at command");
    release_all();
  endtask

  // A read own by a sharer keeps that sharer in the filter while its recall of the other sharer is
  // out, so a walk of the page that starts meanwhile snoops the requester too before the fill.
  // The line sits in the given way of its set, behind lines of other pages.
  task automatic walk_beside_own_recall(int bank, int way);
    int unsigned serials [$];
    int unsigned reader;
    int unsigned serial;
    int set;
    line_t line;
    set = 8'h70 + 4 * bank + way % 4;
    for (int other = 0; other < way; other++)
      serials.push_back(host_read(2, set_line(bank, set, 24'hC00 + other), 0));
    wait_requests(serials, "set fill ahead of the line");
    line = set_line(bank, set, 24'hC80 + 8 * bank + way);
    take_line(0, line, 0);
    take_line(1, line, 0);
    snoop_delay_min[1] = 400;
    snoop_delay_max[1] = 400;
    reader = host_read(0, line, 1);
    wait_snoops(1, "recall of the other sharer");
    u_regs.migrate(line[33:6], new_frame(), serial);
    wait_migration(serial, "walk beside an own recall");
    wait_request(reader, "read own across the walk of its page");
    snoop_delay_min[1] = 10;
    snoop_delay_max[1] = 30;
    release_all();
  endtask

  // back-to-back recalls in two banks behind a full wait queue (review R4)
  task automatic two_bank_recalls(int round);
    int unsigned serials [$];
    page_t page;
    page = DIRECTED_PAGE + 28'h60 + round;
    for (int index = 0; index < 16; index++)
      dirty_line(0, make_line(page, index));
    snoop_delay_min[0] = 150;
    snoop_delay_max[0] = 150;
    serials.push_back(host_read(1, make_line(page, 0), 1));
    serials.push_back(host_read(2, make_line(page, 1), 1));
    for (int index = 2; index < 16; index++)
      serials.push_back(host_read(1 + index % 3, make_line(page, index), index % 2));
    for (int index = 0; index < 4; index++)
      serials.push_back(host_read(3, make_line(page, index), 0));
    for (int index = 16; index < 48; index++)
      serials.push_back(host_read(index % HOSTS, make_line(page, index), 0));
    wait_requests(serials, "recalls in two banks");
    set_snoop_delay(10, 30);
    release_all();
  endtask

  task automatic run_order();
    set_snoop_delay(10, 30);
    for (int round = 0; round < 8; round++)
      completion_before_snoop(round);
    u_regs.engine_on = 1;
    for (int round = 0; round < 8; round++)
      request_at_command(round);
    for (int bank = 0; bank < 4; bank++) begin
      walk_beside_own_recall(bank, 0);
      walk_beside_own_recall(bank, 1 + 2 * bank);
    end
    request_bound = 4000;
    for (int round = 0; round < 4; round++)
      two_bank_recalls(round);
  endtask

  // Eighteen reads that allocate in as many sets of one bank: six back to back, then one every
  // second cycle. From the sixth on each finds the write buffer short of room and waits one cycle
  // in L1, which the specification allows, and no more. An mclk cycle is shorter than an lclk
  // cycle, so the wait adds at most one lclk cycle to the bound at the pins.
  task automatic bank_burst(int bank);
    line_t lines [$];
    int offsets [$];
    for (int index = 0; index < 18; index++) begin
      lines.push_back(set_line(bank, 8'h80 + 3 * index, 24'hF00 + 32 * bank + index));
      offsets.push_back(index < 6 ? index : 2 * index - 5);
    end
    timed_reads(lines, offsets, lookup_bound + 1, $sformatf("writing burst in bank %0d", bank));
    release_all();
  endtask

  // Six reads that allocate in as many sets of one bank, back to back, then six more that allocate
  // in the set of the sixth. The sixth waits one cycle for write-buffer room. Each of the rest
  // starts right behind the lookup of its own set as a follow, which is never held for room, so it
  // takes no longer than the sixth. Held instead, each would wait one cycle more than the one before.
  task automatic follow_burst(int bank);
    line_t lines [$];
    int offsets [$];
    for (int index = 0; index < 12; index++) begin
      lines.push_back(set_line(bank, 8'h80 + 3 * (index < 6 ? index : 5), 24'hD00 + 32 * bank + index));
      offsets.push_back(index);
    end
    timed_reads(lines, offsets, lookup_bound + 1, $sformatf("follows behind a writing burst in bank %0d", bank));
    release_all();
  endtask

  // lookup latency of requests that meet no recall, migration or older request (review R5)
  task automatic run_latency();
    longint mean_tenths;
    use_traffic_pages(LATENCY_PAGE, 8, 1);
    traffic_no_conflict = 1;
    traffic_measure = 1;
    traffic_percent = 50;
    traffic_depth = 16;
    traffic_on = 1;
    wait_lclk(6000);
    quiesce("latency");
    if (latency_count == 0) begin
      fail("latency: no request measured");
      return;
    end
    mean_tenths = (latency_sum * 10) / latency_count;
    $display("latency: %0d requests, mean %0d.%0d lclk cycles from lk_req to lk_cpl", latency_count,
             mean_tenths / 10, mean_tenths % 10);
    $display("FIGURE request_cycles_max %0d", latency_max);
    $display("FIGURE request_cycles_mean %0d", (latency_sum + latency_count - 1) / latency_count);

    // Random traffic can put more than one writing lookup into a bank every two cycles, which the
    // specification allows to hold a lookup for 2 more cycles; nothing else may delay these requests.
    if (latency_max > lookup_bound + 2)
      fail($sformatf("latency: a request that meets no recall, page or older request took %0d lclk cycles, the bound is %0d",
                     latency_max, lookup_bound + 2));
    if (mean_tenths > 10 * lookup_bound)
      fail($sformatf("latency: the mean of %0d.%0d lclk cycles is over the bound of %0d for a request with no wait",
                     mean_tenths / 10, mean_tenths % 10, lookup_bound));

    for (int bank = 0; bank < 4; bank++)
      bank_burst(bank);
    for (int bank = 0; bank < 4; bank++)
      follow_burst(bank);
  endtask

  // error cases and the error registers
  task automatic run_errors();
    int unsigned serials [$];
    int unsigned serial;
    int unsigned earlier;
    bit [31:0] value;
    line_t line;
    set_snoop_delay(10, 30);

    // bad opcode: completed, counted, and the holder is left alone
    line = make_line(DIRECTED_PAGE + 28'h80, 3);
    take_line(0, line, 1);
    earlier = snoops_total;
    for (int count = 0; count < 4; count++)
      serials.push_back(new_request(1 + count % 3, OP_BAD, line));
    wait_requests(serials, "bad opcode");
    wait_lclk(100);
    if (snoops_total != earlier || state_of(0, line) != EXCLUSIVE)
      fail("a bad opcode request changed the filter");
    check_counter(REG_ERR_OPCODE, expect_opcode, "ERR_OPCODE");

    // stray responses, one clean and one dirty
    wait_lclk(20);
    snp_hold = 1;
    wait_lclk(20);
    for (int tag = 0; tag < 32; tag++)
      if (!snoops[tag].active && tag % 8 == 5) begin
        inject_stray(tag, tag % 16 == 13, line_data(line, 32'h3FFF_0000 + tag));
      end
    while (responses.size() > 0 || response_in_progress)
      @(lclk_fall);
    snp_hold = 0;
    wait_mclk(25);
    check_counter(REG_ERR_STRAY, expect_stray, "ERR_STRAY after stray responses");

    // duplicate clean response with no new snoop of its tag possible
    line = make_line(DIRECTED_PAGE + 28'h81, 9);
    take_line(2, line, 0);
    serial = host_read(3, line, 1);
    while (snoops_outstanding == 0)
      @(lclk_fall);
    snp_hold = 1;
    for (int tag = 0; tag < 32; tag++)
      if (snoops[tag].active) begin
        while (snoops[tag].active)
          @(lclk_fall);
        inject_stray(tag, 0, '0);
      end
    while (responses.size() > 0 || response_in_progress)
      @(lclk_fall);
    snp_hold = 0;
    wait_request(serial, "read own after a duplicate clean response");

    // duplicate dirty response while the write-back waits for mc_wr (review R7)
    line = make_line(DIRECTED_PAGE + 28'h82, 17);
    dirty_line(0, line);
    wr_hold = 1;
    duplicate_next_dirty = 1;
    earlier = expect_stray;
    serial = host_read(1, line, 1);
    while (expect_stray == earlier)
      @(lclk_fall);
    wait_lclk(100);
    wr_hold = 0;
    wait_request(serial, "read own after a duplicate dirty response");

    // protocol error: a first beat with dirty and last, on a clean line
    line = make_line(DIRECTED_PAGE + 28'h83, 33);
    take_line(2, line, 1);
    next_response_protocol_error = 1;
    take_line(3, line, 1);
    wait_mclk(25);
    check_counter(REG_ERR_PROTO, expect_proto, "ERR_PROTO");

    // parity errors through INJECT, armed twice
    for (int round = 0; round < 2; round++) begin
      line = make_line(DIRECTED_PAGE + 28'h84 + round, 40 + round);
      u_regs.write(REG_INJECT, 1);
      u_regs.expect_read(REG_INJECT, 1, "INJECT armed");
      take_line(0, line, 0);
      u_regs.expect_read(REG_INJECT, 0, "INJECT after the filter write");
      take_line(1, line, 0);
      expect_parity++;
      expect_flags[0] = 1;
      take_line(2, line, 0);
      check_counter(REG_ERR_PARITY, expect_parity, "ERR_PARITY");
    end

    // flags are sticky and clear by writing ones
    u_regs.expect_read(REG_ERR_FLAGS, {28'h0, expect_flags}, "ERR_FLAGS");
    u_regs.write(REG_ERR_FLAGS, 32'h2);
    expect_flags[1] = 0;
    u_regs.expect_read(REG_ERR_FLAGS, {28'h0, expect_flags}, "ERR_FLAGS after clearing bit 1");
    u_regs.write(REG_ERR_FLAGS, 32'hD);
    expect_flags = 0;
    u_regs.expect_read(REG_ERR_FLAGS, 0, "ERR_FLAGS after clearing all");

    // counters clear on any write
    check_counter(REG_ERR_STRAY, expect_stray, "ERR_STRAY");
    u_regs.write(REG_ERR_STRAY, 32'h1234);
    expect_stray = 0;
    u_regs.write(REG_ERR_OPCODE, 0);
    expect_opcode = 0;
    u_regs.write(REG_ERR_PROTO, 0);
    expect_proto = 0;
    u_regs.write(REG_ERR_PARITY, 0);
    expect_parity = 0;

    // read-only and unmapped addresses
    u_regs.write(REG_ID, 32'h0);
    u_regs.expect_read(REG_ID, ID_VALUE, "ID after a write");
    u_regs.write(8'h2C, 32'hFFFF_FFFF);
    u_regs.expect_read(8'h2C, 0, "unmapped address 0x2C");
    u_regs.expect_read(8'hFC, 0, "unmapped address 0xFC");
    u_regs.write(REG_MIG_SRC, 32'hFABC_DEF1);
    u_regs.expect_read(REG_MIG_SRC, 32'h0ABC_DEF1, "MIG_SRC");
    u_regs.expect_read(REG_ID | 8'h3, ID_VALUE, "ID at byte address 3");

    for (int bank = 0; bank < 4; bank++)
      unchanged_rows(bank);
    for (int bank = 0; bank < 4; bank++)
      repaired_row_follows(bank);

    // cfg_clk cycles from reg_req to reg_ack of the accesses answered on the mclk side
    $display("errors: %0d register accesses answered on the mclk side", u_regs.ack_cycles_count);
    $display("FIGURE reg_ack_cycles_max %0d", u_regs.ack_cycles_max);

    for (int variant = 0; variant < 3; variant++)
      for (int round = 0; round < 10; round++)
        inject_used_once(variant, round);
    inject_rewritten_during_use();
  endtask

  // A lookup that changes no field writes nothing, so an entry that INJECT left with bad parity is
  // counted again by every lookup of its row until one changes the row. Host 0 fills a set, which
  // leaves the NRU bit on way 0 alone; a read shared of ways 1 to 7 by that sharer, or an evict by
  // a host that holds nothing, then changes no field.
  task automatic unchanged_rows(int bank);
    line_t lines [8];
    int injected;
    injected = 1 + (3 * bank) % 7;
    for (int way = 0; way < 8; way++) begin
      lines[way] = set_line(bank, 8'hE4 + bank, 24'hA00 + way);
      take_line(0, lines[way], 0);
    end
    u_regs.write(REG_INJECT, 1);
    take_line(1, lines[injected], 0);
    u_regs.expect_read(REG_INJECT, 0, "INJECT after the filter write");
    for (int way = 1; way < 8; way++) begin
      take_line(0, lines[way], 0);
      expect_parity++;
    end
    wait_request(host_evict(3, lines[7 - bank]), "evict of a line the host does not hold");
    expect_parity++;
    expect_flags[0] = 1;
    check_counter(REG_ERR_PARITY, expect_parity, $sformatf("ERR_PARITY after lookups of bank %0d that change nothing", bank));

    // the second sharer's evict changes the row, and its write makes the parity good
    wait_request(host_evict(1, lines[injected]), "evict of the injected entry's second sharer");
    expect_parity++;
    take_line(0, lines[injected], 0);
    check_counter(REG_ERR_PARITY, expect_parity, $sformatf("ERR_PARITY after a row write in bank %0d", bank));
  endtask

  // An evict that repairs an injected entry, then seven evicts of its set that change nothing, back
  // to back. These follow, so each must take the parity flags of the repaired row from the lookup
  // ahead. From the third on the buffer has already written the row to the SRAM, whose output still
  // holds the row read before the repair, so flags taken from there count the injected error again.
  task automatic repaired_row_follows(int bank);
    line_t lines [8];
    int injected;
    int unsigned serials [$];
    longint start;
    injected = (5 * bank + 2) % 8;
    for (int way = 0; way < 8; way++) begin
      lines[way] = set_line(bank, 8'hC4 + bank, 24'hB00 + way);
      take_line(0, lines[way], 0);
    end
    u_regs.write(REG_INJECT, 1);
    take_line(1, lines[injected], 0);
    u_regs.expect_read(REG_INJECT, 0, "INJECT after the filter write");

    start = lclk_cycle + 2;
    serials.push_back(host_evict(1, lines[injected]));
    send_queue[send_queue.size() - 1].send_cycle = start;
    for (int index = 1; index < 8; index++) begin
      serials.push_back(host_evict(3, lines[(injected + index) % 8]));
      send_queue[send_queue.size() - 1].send_cycle = start + index;
    end
    wait_requests(serials, $sformatf("evicts behind a repair in bank %0d", bank));
    expect_parity++;
    expect_flags[0] = 1;
    check_counter(REG_ERR_PARITY, expect_parity, $sformatf("ERR_PARITY after evicts that follow a repair in bank %0d", bank));
  endtask

  // INJECT arms one inverted entry. Host 1's reads of x and y reach the filter in consecutive
  // cycles and both write their rows, x first, so only x's entry may take the bad parity. Host 0's
  // reads afterwards write nothing and count what the rows hold. With y in x's set (variant 2) the
  // lookup of y follows x's and takes the row that x's lookup wrote, so it counts x's entry once.
  // The write for y then makes the whole row good again, and host 0's reads count nothing more.
  // If y's entry also took bad parity, these reads would find 2 and then 3.
  task automatic inject_used_once(int variant, int round);
    int unsigned serials [$];
    int unsigned expected;
    longint start;
    line_t x;
    line_t y;
    bit [31:0] count;
    int bank;
    bank = round % 4;
    case (variant)
      0: begin
        x = set_line(bank, 8'h90 + round, 24'hC00 + 2 * round);
        y = set_line(bank, 8'hA0 + round, 24'hC01 + 2 * round);
      end
      1: begin
        x = set_line(bank, 8'hB0 + round, 24'hC40 + 2 * round);
        y = set_line((bank + 1 + round / 4) % 4, 8'hB0 + round, 24'hC41 + 2 * round);
      end
      default: begin
        x = set_line(bank, 8'h70 + round, 24'hC80 + 2 * round);
        y = set_line(bank, 8'h70 + round, 24'hC81 + 2 * round);
      end
    endcase

    u_regs.write(REG_ERR_PARITY, 0);
    u_regs.write(REG_ERR_FLAGS, 32'hF);
    expect_parity = 0;
    expect_flags = 0;
    take_line(0, x, 0);
    take_line(0, y, 0);
    u_regs.write(REG_INJECT, 1);

    start = lclk_cycle + 2;
    serials.push_back(host_read(1, x, 0));
    send_queue[send_queue.size() - 1].send_cycle = start;
    serials.push_back(host_read(1, y, 0));
    send_queue[send_queue.size() - 1].send_cycle = start + 1;
    wait_requests(serials, "reads of x and y with INJECT armed");
    u_regs.expect_read(REG_INJECT, 0, "INJECT after two row writes");

    // only the follow of variant 2 has counted so far
    expected = variant == 2 ? 1 : 0;
    u_regs.read(REG_ERR_PARITY, count);
    if (count != expected)
      fail($sformatf("INJECT round %0d of variant %0d: ERR_PARITY reads %0d after host 1's reads, expected %0d",
                     round, variant, count, expected));

    expected = 1;
    take_line(0, x, 0);
    u_regs.read(REG_ERR_PARITY, count);
    if (count != expected)
      fail($sformatf("INJECT round %0d of variant %0d: ERR_PARITY reads %0d after the read of x (line %h), expected %0d",
                     round, variant, count, x, expected));
    take_line(0, y, 0);
    u_regs.read(REG_ERR_PARITY, count);
    if (count != expected)
      fail($sformatf("INJECT round %0d of variant %0d: ERR_PARITY reads %0d after the read of y (line %h), expected %0d",
                     round, variant, count, y, expected));

    // Release the lines here, because an entry still bad at the end of the run would be counted
    // again there. In variants 0 and 1 host 1's evict of x counts x's entry and its write repairs it.
    wait_request(host_evict(1, x), "evict of x by host 1");
    expected = variant == 2 ? 1 : 2;
    u_regs.read(REG_ERR_PARITY, count);
    if (count != expected)
      fail($sformatf("INJECT round %0d of variant %0d: ERR_PARITY reads %0d after host 1's evict of x, expected %0d",
                     round, variant, count, expected));
    serials.delete();
    serials.push_back(host_evict(1, y));
    serials.push_back(host_evict(0, x));
    serials.push_back(host_evict(0, y));
    wait_requests(serials, "evicts of x and y");
    expect_parity = expected;
    expect_flags[0] = 1;
  endtask

  // window of inject_rewritten_during_use, in ns from reg_req to lk_req
  localparam int INJECT_RACE_FIRST = -2;
  localparam int INJECT_RACE_LAST = 2;

  // A second write of INJECT = 1 while host 1's read of x takes the first arming. The filter may
  // order the write before or after that use, and INJECT must read 1 afterwards only if injection
  // is armed again. The window is centred on the offset at which the write reaches mclk in the
  // cycle of the filter's report of the use, 0 ns at the phase set below, and must show both orders.
  task automatic inject_rewritten_during_use();
    int unsigned armed;
    int unsigned cleared;
    bit rearmed;
    armed = 0;
    cleared = 0;
    for (int offset = INJECT_RACE_FIRST; offset <= INJECT_RACE_LAST; offset++) begin
      inject_rewrite_race(offset - INJECT_RACE_FIRST, offset, rearmed);
      if (rearmed)
        armed++;
      else
        cleared++;
    end
    $display("inject_rewritten_during_use: INJECT armed again at %0d offsets, cleared at %0d", armed, cleared);
    if (armed == 0 || cleared == 0)
      fail($sformatf("INJECT race: offsets %0d to %0d ns left INJECT at 1 %0d times and at 0 %0d times, expected both",
                     INJECT_RACE_FIRST, INJECT_RACE_LAST, armed, cleared));
  endtask

  // reg_req of the second write rises offset ns before host 1's read of x is transferred. x and y
  // lie in two banks, and every read adds a sharer, so every read writes its row.
  task automatic inject_rewrite_race(int step, int offset, output bit rearmed);
    int unsigned serial;
    int unsigned serials [$];
    int unsigned expected;
    longint phase;
    longint rise_ps;
    longint transfer_cycle;
    line_t x;
    line_t y;
    bit [31:0] value;
    string what;
    x = set_line(1, 8'hD0 + step, 24'hD00 + step);
    y = set_line(2, 8'hD0 + step, 24'hD40 + step);
    what = $sformatf("INJECT race at %0d ns", offset);

    u_regs.write(REG_ERR_PARITY, 0);
    u_regs.write(REG_INJECT, 0);
    expect_parity = 0;
    take_line(0, x, 0);
    take_line(0, y, 0);
    u_regs.write(REG_INJECT, 1);
    u_regs.expect_read(REG_INJECT, 1, $sformatf("%s: INJECT armed", what));

    // Wait until lclk rises 0.4 to 0.5 ns after mclk, which takes at most one turn of 167 lclk
    // cycles. lclk drifts against mclk, so at a free phase a step of 1 ns could move the read's
    // arrival by zero or two mclk cycles and skip the race.
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(lclk_fall);
      phase = (now_ps() + lclk_half_ps - mclk_half_ps) % (2 * mclk_half_ps);
      if (phase >= 400 && phase < 500)
        break;
    end

    // second write and host 1's read of x
    @(cfg_rise);
    rise_ps = now_ps() + 3 * cfg_half_ps;
    transfer_cycle = (rise_ps + offset * 1000 - lclk_start_ps + 2 * lclk_half_ps) / (2 * lclk_half_ps);
    serial = host_read(1, x, 0);
    send_queue[send_queue.size() - 1].send_cycle = transfer_cycle - 1;
    fork
      begin
        @(cfg_rise);
        u_regs.write(REG_INJECT, 1);
      end
      begin
        while (send_queue.size() > 0)
          @(lclk_fall);
        if (lclk_cycle != transfer_cycle)
          fail($sformatf("bench error: %s: host 1's read went out at lclk edge %0d, planned for %0d",
                         what, lclk_cycle, transfer_cycle));
        wait_request(serial, what);
      end
    join
    u_regs.read(REG_INJECT, value);
    rearmed = value[0];

    // host 1's read of y takes the second arming, if there is one
    take_line(1, y, 0);
    u_regs.expect_read(REG_INJECT, 0, $sformatf("%s: INJECT after host 1's read of y", what));
    take_line(2, x, 0);
    u_regs.expect_read(REG_INJECT, 0, $sformatf("%s: INJECT after host 2's read of x", what));
    check_counter(REG_ERR_PARITY, 1, $sformatf("%s: ERR_PARITY after host 2's read of x", what));
    take_line(2, y, 0);
    u_regs.expect_read(REG_INJECT, 0, $sformatf("%s: INJECT after host 2's read of y", what));
    expected = 1 + rearmed;
    check_counter(REG_ERR_PARITY, expected, $sformatf("%s: ERR_PARITY after host 2's read of y", what));
    take_line(3, x, 0);
    u_regs.expect_read(REG_INJECT, 0, $sformatf("%s: INJECT after host 3's read of x", what));

    // Both rows are good again, so the evicts count nothing unless a later read took bad parity.
    for (int host = 0; host < 4; host++)
      serials.push_back(host_evict(host, x));
    for (int host = 0; host < 3; host++)
      serials.push_back(host_evict(host, y));
    wait_requests(serials, $sformatf("%s: evicts of x and y", what));
    check_counter(REG_ERR_PARITY, expected, $sformatf("%s: ERR_PARITY after the evicts", what));
    expect_parity = expected;
    expect_flags[0] = 1;
  endtask

  // eviction data crossing a migration (review S1)
  task automatic evict_across_migration(int round);
    page_t page;
    int unsigned serial;
    int unsigned serials [$];
    page = DIRECTED_PAGE + 28'hA0 + round;
    for (int index = 0; index < 8; index++)
      dirty_line(index % HOSTS, make_line(page, index * 8 + round));
    fork
      u_regs.migrate(page, new_frame(), serial);
      begin
        while (find_migration_source(page) < 0)
          @(lclk_fall);
        wait_lclk(round * 4);
        for (int index = 0; index < 8; index++) begin
          serials.push_back(host_evict(index % HOSTS, make_line(page, index * 8 + round)));
          wait_lclk(3);
        end
      end
    join
    wait_migration(serial, "migration across evictions");
    wait_requests(serials, "evictions across a migration");
  endtask

  // remap turns one write-back address into another frame (review S2)
  task automatic remap_addresses();
    page_t page_a;
    page_t page_c;
    page_t frame_a;
    page_t frame_b;
    int unsigned serial;
    line_t line;
    longint cycles;
    page_a = DIRECTED_PAGE + 28'hC0;
    page_c = DIRECTED_PAGE + 28'hC1;
    frame_a = translate(make_line(page_a, 0)) >> 6;
    frame_b = new_frame();
    dirty_line(0, make_line(page_a, 5));
    dirty_line(1, make_line(page_c, 6));
    u_regs.migrate(page_a, frame_b, serial);
    wait_migration(serial, "migrate A to B");

    // dirty line of A after the remap, written back through a recall
    line = make_line(page_a, 9);
    dirty_line(2, line);
    take_line(3, line, 1);
    dirty_line(3, line);
    take_line(0, line, 0);

    // C into the frame A left free
    u_regs.migrate(page_c, frame_a, serial);
    wait_migration(serial, "migrate C to A's old frame");
    take_line(1, make_line(page_a, 9), 0);
    take_line(1, make_line(page_a, 5), 0);
    take_line(2, make_line(page_c, 6), 0);
    release_all();
    timed_migration(page_a, cycles);
  endtask

  // write-back and page copy under mc_wr back-pressure (review S4), in slot round:
  // the slots below it stay busy with pages whose host answers late
  task automatic held_writes(int round);
    page_t page;
    line_t line;
    int unsigned serial;
    int unsigned reader;
    int unsigned blockers [$];
    snoop_delay_min[3] = 3000;
    snoop_delay_max[3] = 3000;
    for (int slot = 0; slot < round; slot++) begin
      take_line(3, make_line(DIRECTED_PAGE + 28'hE0 + 4 * round + slot, slot), 0);
      u_regs.migrate(DIRECTED_PAGE + 28'hE0 + 4 * round + slot, new_frame(), serial);
      blockers.push_back(serial);
    end
    wait_snoops(round, "snoops of the busy slots");
    page = DIRECTED_PAGE + 28'hD0 + round;
    line = make_line(page, 12 + round);
    dirty_line(0, line);
    wr_hold = 1;
    reader = host_read(1, line, 1);
    wait_lclk(40);
    u_regs.migrate(page, new_frame(), serial);
    wait_mclk(300);
    wr_hold = 0;
    wr_ready_percent = 30;
    wait_migration(serial, "migration behind a held write-back");
    wait_request(reader, "read own behind a held write-back");
    wr_ready_percent = 100;
    foreach (blockers[index])
      wait_migration(blockers[index], "migration waiting for a late answer");
    snoop_delay_min[3] = 10;
    snoop_delay_max[3] = 30;
  endtask

  task automatic run_review();
    set_snoop_delay(10, 30);
    u_regs.engine_on = 1;
    for (int round = 0; round < 8; round++)
      evict_across_migration(round);
    quiesce("evictions across migrations");
    remap_addresses();
    for (int round = 0; round < 4; round++)
      held_writes(round);
    quiesce("held writes");
    for (int held = 0; held < 4; held++)
      completion_queue_full(held);
    refused_commands();
  endtask

  // With seven completions unread, a slot still commits into the last free place, and while its
  // remap is held at the pins no other slot commits. The held slot takes every position in turn,
  // the other slots waiting for late answers.
  task automatic completion_queue_full(int held);
    int unsigned serials [$];
    int unsigned serial;
    int unsigned held_serial;
    int index;
    page_t base;
    bit [31:0] status;
    bit got;
    base = DIRECTED_PAGE + 28'h200 + 28'h10 * held;
    u_regs.engine_on = 0;
    while (completed_sources.size() > 0)
      u_regs.pop_completion(got);
    for (int count = 0; count < 7; count++) begin
      u_regs.migrate(base + count, new_frame(), serial);
      serials.push_back(serial);
    end
    foreach (serials[position])
      wait_migration(serials[position], "migration into the completion queue");
    serials.delete();
    wait_mclk(50);
    u_regs.read(REG_STATUS, status);
    if (status[13:10] != 7)
      fail($sformatf("STATUS shows %0d completions queued, expected 7", status[13:10]));
    snoop_delay_min[3] = 2000;
    snoop_delay_max[3] = 2000;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot == held) begin
        remap_hold = 1;
        u_regs.migrate(base + 8 + slot, new_frame(), held_serial);
      end else begin
        take_line(3, make_line(base + 8 + slot, slot), 0);
        u_regs.migrate(base + 8 + slot, new_frame(), serial);
        serials.push_back(serial);
        wait_snoops(serials.size(), "snoops of the busy slots");
      end
      wait_mclk(20);
    end

    // every slot drained, one remap waiting at the pins
    serials.push_back(held_serial);
    foreach (serials[position]) begin
      index = -1;
      while (index < 0 || migrations[index].drain_next < 64) begin
        wait_mclk(16);
        index = -1;
        foreach (migrations[candidate])
          if (migrations[candidate].serial == serials[position])
            index = candidate;
      end
    end
    void'(serials.pop_back());
    wait_mclk(300);
    remap_hold = 0;
    wait_migration(held_serial, "migration into the last completion place");
    wait_mclk(300);
    u_regs.read(REG_STATUS, status);
    if (status[13:10] != 8 || status[5:2] != (4'b1111 & ~(4'b0001 << held)))
      fail($sformatf("STATUS reads %h with the completion queue full, expected 8 completions and the slots other than %0d busy",
                     status, held));
    while (completed_sources.size() > 0)
      u_regs.pop_completion(got);
    foreach (serials[position])
      wait_migration(serials[position], "migration behind a full completion queue");
    while (completed_sources.size() > 0)
      u_regs.pop_completion(got);
    snoop_delay_min[3] = 10;
    snoop_delay_max[3] = 30;
    u_regs.engine_on = 1;
  endtask

  // Twenty-two commands and no MIG_CPL read. The block holds at most 21 of them (8 completions,
  // 4 slots, 8 queued and 1 waiting outside the queue), so a MIG_DST write must be refused with
  // MIG_DST[31] set instead of being left without an ack. Every access has 2 us for its ack. Once
  // the completions are read, exactly the taken pages must have moved, and the refused ones run
  // when posted again.
  task automatic refused_commands();
    page_t sources [$];
    page_t frames [$];
    int unsigned serials [$];
    bit refused [$];
    page_t popped [$];
    page_t page;
    int unsigned serial;
    int unsigned taken;
    int unsigned seen;
    bit [31:0] value;
    bit ok;
    bit cut;
    bit got;
    bit pending;
    longint start;
    bit was_on;
    was_on = u_regs.engine_on;
    u_regs.engine_on = 0;
    while (u_regs.busy)
      @(cfg_fall);
    quiesce("before the refused commands");
    u_regs.ack_bound = 400;

    for (int command = 0; command < 22; command++) begin
      sources.push_back(DIRECTED_PAGE + 28'h280 + command);
      frames.push_back(new_frame());
      u_regs.access(1, REG_MIG_SRC, {4'h0, sources[command]}, value, ok, cut);
      if (!ok) begin
        fail($sformatf("MIG_SRC write %0d of 22 had no reg_ack within 2 us", command + 1));
        return;
      end
      serial = add_migration(sources[command], frames[command], mclk_cycle);
      serials.push_back(serial);
      u_regs.access(1, REG_MIG_DST, {4'h0, frames[command]}, value, ok, cut);
      if (!ok) begin
        fail($sformatf("MIG_DST write %0d of 22 (page %h to frame %h) had no reg_ack within 2 us, with %0d completions unread",
                       command + 1, sources[command], frames[command], completed_sources.size()));
        return;
      end
      u_regs.access(0, REG_MIG_DST, 0, value, ok, cut);
      if (!ok) begin
        fail($sformatf("MIG_DST read after write %0d of 22 had no reg_ack within 2 us", command + 1));
        return;
      end
      if (value[30:0] != {3'h0, frames[command]})
        fail($sformatf("MIG_DST reads %h after write %0d of frame %h", value, command + 1, frames[command]));
      refused.push_back(value[31]);
      if (value[31]) begin
        foreach (migrations[index])
          if (migrations[index].serial == serial) begin
            migrations.delete(index);
            break;
          end
      end else begin
        migration_acked(serial, 1, mclk_cycle);
      end
    end
    u_regs.ack_bound = 20000;

    taken = 0;
    foreach (refused[command])
      if (!refused[command])
        taken++;
    $display("refused commands: %0d of 22 MIG_DST writes taken with no MIG_CPL read", taken);
    if (taken == 22)
      fail("all 22 MIG_DST writes were taken with no MIG_CPL read, but the block holds at most 21 commands");

    // completions of the taken commands
    start = cfg_cycle;
    forever begin
      pending = 0;
      foreach (serials[command])
        if (!refused[command] && migration_pending(serials[command]))
          pending = 1;
      if (!pending && completed_sources.size() == 0)
        break;
      if (cfg_cycle - start > 4000) begin
        fail($sformatf("refused commands: the taken commands have not all completed 20 us after the first MIG_CPL read (%0d migrations left)",
                       migrations.size()));
        return;
      end
      page = completed_sources.size() > 0 ? completed_sources[0] : 0;
      u_regs.pop_completion(got);
      if (got)
        popped.push_back(page);
    end
    foreach (sources[command]) begin
      seen = 0;
      foreach (popped[index])
        if (popped[index] == sources[command])
          seen++;
      if (refused[command] && (seen != 0 || remap_time.exists(sources[command])))
        fail($sformatf("page %h of the refused MIG_DST write %0d was remapped", sources[command], command + 1));
      if (!refused[command] && seen != 1)
        fail($sformatf("page %h of the taken MIG_DST write %0d completed %0d times in MIG_CPL, expected once",
                       sources[command], command + 1, seen));
    end
    if (popped.size() != taken)
      fail($sformatf("MIG_CPL returned %0d pages for %0d taken commands", popped.size(), taken));

    // the refused commands posted again
    foreach (sources[command])
      if (refused[command]) begin
        u_regs.migrate(sources[command], frames[command], serial);
        u_regs.read(REG_MIG_DST, value);
        if (value[31])
          fail($sformatf("MIG_DST reads %h after posting page %h again into an empty queue", value, sources[command]));
        wait_migration(serial, "refused command posted again");
        start = cfg_cycle;
        got = 0;
        while (!got && cfg_cycle - start < 200)
          u_regs.pop_completion(got);
        if (!got)
          fail($sformatf("MIG_CPL did not return page %h posted again", sources[command]));
      end
    u_regs.engine_on = was_on;
  endtask

  // mixed random traffic with migrations of the pages in use
  function automatic void queue_random_migrations(int count);
    for (int index = 0; index < count; index++)
      u_regs.queue_migration(TRAFFIC_PAGE + random_below(8), new_frame());
  endfunction

  task automatic start_mixed_traffic();
    use_traffic_pages(TRAFFIC_PAGE, 8, 1);
    for (int tag = 0; tag < 12; tag++)
      traffic_lines.push_back(set_line(0, 8'h77, 24'h50 + tag));
    traffic_percent = 100;
    traffic_depth = 12;
    traffic_own_percent = 40;
    traffic_write_percent = 40;
    traffic_evict_percent = 25;
    traffic_on = 1;
    u_regs.engine_on = 1;
  endtask

  task automatic run_random();
    set_snoop_delay(1, 60);
    set_ready_percent(70);
    data_valid_percent = 80;
    read_latency_min = 5;
    read_latency_max = 40;
    start_mixed_traffic();
    for (int phase = 0; phase < 8; phase++) begin
      queue_random_migrations(6);
      beat_gap = random_below(4);
      set_ready_percent(50 + random_below(51));
      set_snoop_delay(1, 10 + random_below(80));
      wait_lclk(3000);
    end
  endtask

  // mclk reset alone, in mid-traffic (review R8, R11)
  task automatic run_reset_mclk();
    bit [31:0] status;
    longint cycles;
    set_snoop_delay(2, 40);
    set_ready_percent(85);
    start_mixed_traffic();
    queue_random_migrations(8);
    for (int round = 0; round < 2; round++) begin
      wait_lclk(1500 + random_below(1000));
      u_regs.engine_on = 0;
      while (u_regs.busy)
        @(cfg_fall);
      random_delay();
      assert_mclk_reset();

      // ID and STATUS answer during the reset, once the STATUS snapshot has caught up
      repeat (8) @(cfg_rise);
      u_regs.expect_read(REG_STATUS, 32'h1, "STATUS during mclk reset");
      u_regs.expect_read(REG_ID, ID_VALUE, "ID during mclk reset");
      if (round == 1) begin
        // an access raised during the reset waits for the reset and the sweep
        fork
          begin
            u_regs.read(REG_MIG_CPL, status);
            if (mclk_release_cycle < 0 || mclk_cycle - mclk_release_cycle < 256)
              fail("MIG_CPL read acknowledged before mclk left reset and its sweep");
            if (status != 0)
              fail($sformatf("MIG_CPL reads %h after mclk reset, expected 0", status));
          end
          begin
            wait_mclk(100);
            if (send_queue.size() == 0)
              void'(host_read(1, make_line(RESET_PAGE + 1, round), 0));
            random_delay();
            release_mclk_reset();
          end
        join
      end else begin
        wait_mclk(100);
        if (send_queue.size() == 0)
          void'(host_read(1, make_line(RESET_PAGE + 1, round), 0));
        random_delay();
        release_mclk_reset();

        // an access in the first cfg_clk cycle after the reset ends
        u_regs.read(REG_ERR_FLAGS, status);
        cycles = mclk_cycle - mclk_release_cycle;
        if (cycles < 256)
          fail($sformatf("ERR_FLAGS read acknowledged %0d mclk cycles after release, inside the sweep", cycles));
        if (status != 0)
          fail($sformatf("ERR_FLAGS reads %h after mclk reset, expected 0", status));
      end
      wait_sweep();
      queue_random_migrations(6);
      u_regs.engine_on = 1;
    end
    wait_lclk(1500);
    test_mode_reset();
    capture_clear();
    capture_sweep();
    accesses_across_mclk_reset();
  endtask

  // wait for a transfer about to happen on lk_snp (which 1) or lk_cpl (which 0), then return the
  // given time ahead of the edge that takes it
  task automatic before_transfer(bit which, real ahead_ns);
    longint start;
    start = lclk_cycle;
    forever begin
      @(lclk_fall);
      #(lclk_period_ns * 0.05);
      if (which ? (lk_snp_valid === 1'b1 && lk_snp_ready) : (lk_cpl_valid === 1'b1 && lk_cpl_ready))
        break;
      if (lclk_cycle - start > 5000) begin
        fail($sformatf("no %s transfer to cut with the lclk reset", which ? "lk_snp" : "lk_cpl"));
        return;
      end
    end
    #(lclk_period_ns * 0.45 - ahead_ns);
  endtask

  // In test mode the reset pins act directly: mclk_rst_n closes the north ports at once, with the
  // mclk and lclk trees stopped. Leaving test mode, every domain is reset as at power-up.
  task automatic test_mode_reset();
    quiesce("before test mode");
    while (lk_req_ready !== 1'b1)
      @(lclk_fall);
    test_mode = 1;
    wait_lclk(8);
    if (lk_req_ready !== 1'b1)
      fail("lk_req_ready fell on entering test mode with no reset");
    random_delay();
    assert_mclk_reset();
    #(0.1 * period_ns);
    if (lk_req_ready !== 1'b0 || lk_rsp_ready !== 1'b0)
      fail($sformatf("in test mode mclk_rst_n leaves lk_req_ready %b and lk_rsp_ready %b", lk_req_ready, lk_rsp_ready));
    wait_lclk(8);
    lclk_rst_n = 0;
    cfg_rst_n = 0;
    test_mode = 0;
    wait_lclk(20);
    startup();
  endtask

  // In test mode lclk reaches the north port flops only as the controller's two capture pulses,
  // gated lclk cycles that follow scan_en's fall through its synchronizer and an eight-cycle wait.
  // lclk_rst_n, which acts directly in test mode, therefore closes the ports at a rising edge of
  // lclk, at the first pulse and not before. A scan_en pulse inside a low phase of scan_clk arms
  // the controllers without a shift edge, so every flop keeps its functional state.
  task automatic capture_clear();
    int rises;
    quiesce("before capture");
    while (lk_req_ready !== 1'b1)
      @(lclk_fall);
    test_mode = 1;
    lclk_pulses_only = 1;
    wait_lclk(8);
    lclk_rst_n = 0;
    wait_lclk(8);
    if (lk_req_ready !== 1'b1 || lk_rsp_ready !== 1'b1)
      fail("in test mode lclk_rst_n closed the north ports with no capture pulse");

    @(scan_fall);
    #(0.5);
    scan_en = 1;
    #(3.0);
    scan_en = 0;
    rises = 0;
    while (lk_req_ready === 1'b1 && rises < 20) begin
      @(lclk);
      #(0.05 * lclk_period_ns);
      if (lclk)
        rises++;
    end
    if (lk_req_ready === 1'b1)
      fail("no capture pulse closed the north ports within 20 lclk cycles of scan_en falling");
    else if (lclk !== 1'b1)
      fail("a capture pulse closed the north ports at a falling edge of lclk");
    else if (rises < 10)
      fail($sformatf("a capture pulse closed the north ports at lclk edge %0d after scan_en fell, inside the controller's wait",
                     rises));
    if (lk_rsp_ready !== 1'b0)
      fail("the capture pulse that cleared lk_req_ready left lk_rsp_ready high");
    wait_lclk(20);
    if (lk_req_ready !== 1'b0 || lk_rsp_ready !== 1'b0)
      fail("the north ports opened again in capture with lclk_rst_n low");

    // leave test mode as at power-up
    assert_mclk_reset();
    cfg_rst_n = 0;
    test_mode = 0;
    lclk_pulses_only = 0;
    wait_lclk(20);
    startup();
  endtask

  // In test mode mclk reaches the block only as the controller's capture pulses, two for each fall
  // of scan_en, so the 256-cycle filter sweep after an mclk reset takes 128 captures. lk_req_ready
  // stays low until the sweep has ended, then rises once the release has passed the lclk
  // synchronizer on lclk's own capture pulses. We allow 8 captures for that. The scan_en pulses sit
  // inside low phases of scan_clk, as in capture_clear, so no shift edge reaches the flops.
  task automatic capture_sweep();
    int captures;
    quiesce("before the capture sweep");
    @(mclk_fall);
    test_mode = 1;
    lclk_pulses_only = 1;
    wait_lclk(8);
    random_delay();
    assert_mclk_reset();
    wait_lclk(8);
    random_delay();
    release_mclk_reset();
    wait_lclk(8);
    if (lk_req_ready !== 1'b0)
      fail("lk_req_ready rose in test mode after mclk_rst_n with no capture pulse");

    captures = 0;
    while (lk_req_ready !== 1'b1 && captures < 136) begin
      @(scan_fall);
      #(0.5);
      scan_en = 1;
      #(3.0);
      scan_en = 0;
      wait_mclk(16);
      wait_lclk(16);
      captures++;
    end
    if (lk_req_ready !== 1'b1)
      fail($sformatf("lk_req_ready still low after %0d captures in test mode, well past the 256 mclk pulses of the filter sweep",
                     captures));
    else if (captures < 128)
      fail($sformatf("lk_req_ready rose after %0d captures in test mode, before 256 mclk pulses could sweep the filter",
                     captures));
    else
      $display("lk_req_ready rose after %0d captures in test mode", captures);

    // leave test mode as at power-up
    assert_mclk_reset();
    lclk_rst_n = 0;
    cfg_rst_n = 0;
    test_mode = 0;
    lclk_pulses_only = 0;
    wait_lclk(20);
    startup();
  endtask

  // reg_ack against mclk_rst_n, for access_across_mclk_reset
  bit reset_ack_watch;
  string reset_ack_access;
  longint reset_ack_mclk;
  always @(posedge reg_ack)
    reset_ack_mclk = mclk_cycle;
  always @(reg_ack or mclk_rst_n)
    if (reset_ack_watch && reg_ack === 1'b1 && mclk_rst_n === 1'b0) begin
      fail($sformatf("reg_ack high while mclk_rst_n is low, for a %s the reset fell", reset_ack_access));
      reset_ack_watch = 0;
    end

  // An access whose reg_req is up when mclk_rst_n falls, 0 to 5 ns after it rose, with the command
  // queue empty and two completions queued. The reset is held for 40 ns. The access must get no
  // ack while mclk_rst_n is low, and is then performed after the sweep against the cleared state.
  // A case whose reg_ack has already risen when the reset is due is not counted.
  task automatic access_across_mclk_reset(int number, ref int unsigned counted [6]);
    int kind;
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    bit [31:0] rdata;
    string what;
    page_t source;
    int unsigned serials [$];
    int unsigned serial;
    int index;
    real raised_ns;
    real fall_ns;
    bit ok;
    bit cut;
    bit got;
    bit early;
    longint start;
    kind = number % 6;
    for (int count = 0; count < 2; count++) begin
      u_regs.migrate(RESET_PAGE + 28'h100 + 2 * number + count, new_frame(), serial);
      serials.push_back(serial);
    end
    foreach (serials[position])
      wait_migration(serials[position], "completions before the mclk reset");
    source = RESET_PAGE + 28'h200 + number;
    u_regs.write(REG_MIG_SRC, {4'h0, source});

    write = 0;
    data = 0;
    serial = 0;
    case (kind)
      0: begin
        write = 1;
        address = REG_MIG_DST;
        data = {4'h0, new_frame()};
        what = "MIG_DST write";
        serial = add_migration(source, data[27:0], mclk_cycle);
      end
      1: begin
        write = 1;
        address = REG_MIG_SRC;
        data = {4'h0, RESET_PAGE + 28'h300 + number};
        what = "MIG_SRC write";
      end
      2: begin
        address = REG_MIG_SRC;
        what = "MIG_SRC read";
      end
      3: begin
        address = REG_MIG_CPL;
        what = "MIG_CPL read";
      end
      4: begin
        address = REG_ERR_FLAGS;
        what = "ERR_FLAGS read";
      end
      default: begin
        address = REG_ERR_PARITY;
        what = "ERR_PARITY read";
      end
    endcase

    fork
      u_regs.access(write, address, data, rdata, ok, cut);
      begin
        do begin
          @(cfg_fall);
          #0.01;
        end while (reg_req !== 1'b1);
        raised_ns = $realtime - 0.01;
        #(real'(random_below(4990)) / 1000.0);
        while (at_clock_edge())
          #0.001;
        early = reg_ack === 1'b1;
        fall_ns = $realtime - raised_ns;
        reset_ack_access = $sformatf("%s raised %0.3f ns before", what, fall_ns);
        reset_ack_watch = !early;
        assert_mclk_reset();
        #40.0;
        while (at_clock_edge())
          #0.001;
        release_mclk_reset();
      end
    join
    reset_ack_watch = 0;
    if (!ok) begin
      fail($sformatf("the %s raised before the mclk reset did not complete", what));
      return;
    end
    if (early) begin
      note($sformatf("the %s was acknowledged before mclk_rst_n was due to fall, case not counted", what));
      if (kind == 0) begin
        index = find_migration_source(source);
        if (index >= 0)
          migrations.delete(index);
      end
    end else begin
      counted[kind]++;
      if (reset_ack_mclk - mclk_release_cycle < 256)
        fail($sformatf("the %s raised %0.3f ns before mclk_rst_n fell is acknowledged %0d mclk cycles after release, before the sweep has ended",
                       what, fall_ns, reset_ack_mclk - mclk_release_cycle));
    end
    wait_sweep();

    case (kind)
      0: if (!early) begin
        index = find_migration_source(source);
        if (index >= 0) begin
          migrations[index].maybe = 0;
          migration_acked(serial, 1, mclk_cycle);
        end
        wait_migration(serial, "MIG_DST write held across the mclk reset");
        start = cfg_cycle;
        got = 0;
        while (!got && cfg_cycle - start < 200)
          u_regs.pop_completion(got);
        if (!got)
          fail($sformatf("MIG_CPL did not return page %h, whose MIG_DST write was held across the mclk reset", source));
      end
      1: u_regs.expect_read(REG_MIG_SRC, data, "MIG_SRC written across the mclk reset");
      2: if (rdata != {4'h0, source})
        fail($sformatf("MIG_SRC read across the mclk reset returns %h, expected %h", rdata, source));
      3: if (!early && rdata != 0)
        fail($sformatf("MIG_CPL read across the mclk reset returns %h, expected 0 from the cleared queue", rdata));
      default: if (rdata != 0)
        fail($sformatf("%s across the mclk reset returns %h, expected 0", what, rdata));
    endcase
  endtask

  task automatic accesses_across_mclk_reset();
    int unsigned counted [6];
    bit was_on;
    was_on = u_regs.engine_on;
    u_regs.engine_on = 0;
    while (u_regs.busy)
      @(cfg_fall);
    quiesce("before accesses across the mclk reset");
    counted = '{default: 0};
    for (int number = 0; number < 30; number++)
      access_across_mclk_reset(number, counted);
    $display("accesses across the mclk reset: %p cases of MIG_DST write, MIG_SRC write and read, MIG_CPL, ERR_FLAGS and ERR_PARITY read",
             counted);
    foreach (counted[kind])
      if (counted[kind] == 0)
        fail($sformatf("accesses across the mclk reset: no case of kind %0d had reg_ack low when the reset fell", kind));
    u_regs.engine_on = was_on;
  endtask

  // lclk reset alone, in mid-traffic (review R6, R8 and S5)
  task automatic run_reset_lclk();
    bit [31:0] status;
    set_snoop_delay(2, 40);
    set_ready_percent(90);
    start_mixed_traffic();
    queue_random_migrations(8);
    for (int round = 0; round < 12; round++) begin
      wait_lclk(400 + random_below(400));
      case (round % 4)
        0: begin
          // between the two beats of a dirty response
          beat_gap = 12;
          while (!response_between_beats)
            @(lclk_fall);
          #(lclk_period_ns * 0.3);
        end
        1:
          before_transfer(1, 0.01 + 0.15 * (round / 4));
        2:
          before_transfer(0, 0.01 + 0.15 * (round / 4));
        default:
          random_delay();
      endcase
      lclk_rst_n = 0;
      if (round == 11) begin
        // long enough for a STATUS read inside it
        wait_lclk(60);
        u_regs.read(REG_STATUS, status);
        if (status[1] != 1 || status[0] != 0)
          fail($sformatf("STATUS reads %h during lclk reset, expected bit 1 set and bit 0 clear", status));
        wait_lclk(20);
      end else begin
        wait_lclk(4 + random_below(12));
      end

      // a request waits at lk_req when the reset ends
      if (send_queue.size() == 0)
        void'(host_read(0, make_line(RESET_PAGE, round), 0));
      random_delay();
      lclk_rst_n = 1;
      beat_gap = 0;
      queue_random_migrations(2);
    end
    wait_lclk(1500);
  endtask

  // cfg_clk reset alone, during register accesses
  task automatic run_reset_cfg();
    int unsigned serial;
    bit [31:0] status;
    page_t page;
    longint release_cycle;
    set_snoop_delay(2, 40);
    set_ready_percent(90);
    start_mixed_traffic();
    for (int round = 0; round < 4; round++) begin
      wait_lclk(600 + random_below(400));
      u_regs.engine_on = 0;
      page = TRAFFIC_PAGE + 8 + round;
      fork
        if (round % 2 == 0)
          u_regs.migrate(page, new_frame(), serial);
        else
          u_regs.read(REG_ERR_FLAGS, status);
        begin
          while (!(reg_req && (round % 2 == 1 || reg_addr == REG_MIG_DST)))
            @(cfg_rise);
          repeat (random_below(4)) @(cfg_rise);
          random_delay();
          cfg_rst_n = 0;
        end
      join
      repeat (4 + random_below(6)) @(cfg_rise);
      random_delay();
      cfg_rst_n = 1;
      release_cycle = cfg_cycle;

      // An access in the first cfg_clk cycle after the reset ends. The release passes the two
      // flops of the reset synchronizer, and the ID read then takes its usual two edges.
      u_regs.expect_read(REG_ID, ID_VALUE, "ID after cfg reset");
      if (u_regs.ack_rise_cycle - release_cycle != 4)
        fail($sformatf("the ID read raised as cfg_rst_n rose is acknowledged at cfg_clk edge %0d after the release, expected the 4th",
                       u_regs.ack_rise_cycle - release_cycle));
      u_regs.expect_read(REG_MIG_SRC, 0, "MIG_SRC after cfg reset");
      u_regs.expect_read(REG_MIG_DST, 0, "MIG_DST after cfg reset");
      u_regs.read(REG_STATUS, status);
      if (status[1:0] != 0 || status[14] != 1)
        fail($sformatf("STATUS reads %h after cfg reset", status));
      u_regs.engine_on = 1;
      queue_random_migrations(2);
    end
    wait_lclk(1000);
  endtask

  // Counterexamples of the protocol models, each driven at the ports (tests/cases/murphi_cases.rst).
  // Hosts 0 and 1 play the models' hosts; lines A and B lie in page P, line C in another page and
  // in the set of A.

  function automatic void expect_before(real earlier_ns, real later_ns, string what);
    if (earlier_ns < 0.0 || later_ns < 0.0 || earlier_ns >= later_ns)
      fail($sformatf("%s: %0.3f ns is not before %0.3f ns", what, earlier_ns, later_ns));
  endfunction

  // M1: a snoop behind a held completion, from a request and from a walk
  task automatic murphi_m1(int variant);
    page_t page;
    line_t line_a;
    int unsigned first;
    int unsigned second;
    int unsigned serial;
    int unsigned racing;
    page = DIRECTED_PAGE + 28'h100 + variant;
    line_a = make_line(page, 0);
    racing = snoops_racing_reads;
    cpl_hold = 1;
    first = host_read(1, line_a, 0);
    wait_lclk(60);
    if (variant == 0) begin
      second = host_read(0, line_a, 1);
      wait_lclk(300);
      cpl_hold = 0;
      wait_request(second, "M1 read own behind a held completion");
      if (state_of(0, line_a) != EXCLUSIVE || state_of(1, line_a) != INVALID)
        fail($sformatf("M1: line A ends with host 0 %s and host 1 %s, expected E and I",
                       state_name(state_of(0, line_a)), state_name(state_of(1, line_a))));
    end else begin
      fork
        u_regs.migrate(page, new_frame(), serial);
        begin
          wait_lclk(300);
          cpl_hold = 0;
        end
      join
      wait_migration(serial, "M1 walk behind a held completion");
    end
    wait_request(first, "M1 read shared with its completion held");
    if (snoops_racing_reads != racing)
      fail("M1: BISnp(A) reached host 1 before the completion of its read shared");
  endtask

  // M2: the evict header waits for the host's write-back
  task automatic murphi_m2();
    line_t line_a;
    line_a = make_line(DIRECTED_PAGE + 28'h102, 0);
    dirty_line(1, line_a);
    host_writeback_delay = 200;
    wait_request(host_evict(1, line_a), "M2 evict behind its write-back");
    host_writeback_delay = 0;
    take_line(0, line_a, 0);
  endtask

  // M3: the clean answer waits for the host's write-back, with a walk and with a read
  task automatic murphi_m3(int variant);
    page_t page;
    line_t line_a;
    int unsigned serial;
    int unsigned evict;
    page = DIRECTED_PAGE + 28'h104 + variant;
    line_a = make_line(page, 0);
    dirty_line(1, line_a);
    host_writeback_delay = 300;
    evict = host_evict(1, line_a);
    if (variant == 0) begin
      u_regs.migrate(page, new_frame(), serial);
      wait_migration(serial, "M3 walk during a write-back");
    end else begin
      take_line(0, line_a, 0);
    end
    wait_request(evict, "M3 evict");
    host_writeback_delay = 0;
  endtask

  // M4: a write-back frees its entry only at the mc_wr handshake, before a replay or a fill
  task automatic murphi_m4(int variant);
    page_t page;
    line_t line_a;
    int unsigned serial;
    int unsigned reader;
    int index;
    page = DIRECTED_PAGE + 28'h106 + variant;
    line_a = make_line(page, 0);
    dirty_line(1, line_a);
    wr_hold = 1;
    reader = host_read(0, line_a, 0);
    wait_snoops(1, "M4 recall of host 1");
    if (variant == 1)
      u_regs.migrate(page, new_frame(), serial);
    wait_lclk(300);
    writeback_ns = -1.0;
    wr_hold = 0;
    wait_request(reader, "M4 read shared behind the write-back");
    if (variant == 1) begin
      index = find_migration_source(page);
      while (index >= 0 && migrations[index].first_fill_ns < 0.0) begin
        wait_mclk(4);
        index = find_migration_source(page);
      end
      if (index >= 0)
        expect_before(writeback_ns, migrations[index].first_fill_ns, "M4 write-back of A before the fill");
      wait_migration(serial, "M4 walk behind the write-back");
    end
  endtask

  // M5: evict and read shared of one line from host 1 around a victim recall of it
  task automatic murphi_m5();
    int unsigned serials [$];
    line_t lines [8];
    line_t line_c;
    for (int way = 0; way < 8; way++) begin
      lines[way] = set_line(2, 8'h90, 24'h800 + way);
      take_line(1, lines[way], 0);
    end
    line_c = set_line(2, 8'h90, 24'h8FF);
    snoop_delay_min[1] = 100;
    snoop_delay_max[1] = 100;
    evict_on_snoop[1] = 1;
    take_line(0, line_c, 0);
    while (evict_on_snoop[1] || read_after_answer.size() != 0 || outstanding.size() != 0 || send_queue.size() != 0)
      @(lclk_fall);
    snoop_delay_min[1] = 10;
    snoop_delay_max[1] = 30;

    // host 1 must hold the recalled line again, and the filter must know it
    foreach (lines[way])
      serials.push_back(host_read(3, lines[way], 1));
    wait_requests(serials, "M5 recall of every line of the set");
  endtask

  // M6: the fill waits for a victim recall of a line of its page
  task automatic murphi_m6();
    int unsigned serials [$];
    int unsigned serial;
    int index;
    page_t page;
    line_t line_a;
    line_t line_c;
    page = DIRECTED_PAGE + 28'h110;
    line_a = make_line(page, 0);
    dirty_line(1, line_a);
    for (int way = 1; way < 8; way++)
      serials.push_back(host_read(2, {page + 28'h10 * way, 6'd0}, 0));
    wait_requests(serials, "M6 set fill");
    line_c = {page + 28'h80, 6'd0};
    snoop_delay_min[1] = 300;
    snoop_delay_max[1] = 300;
    writeback_ns = -1.0;
    take_line(0, line_c, 0);
    u_regs.migrate(page, new_frame(), serial);
    index = find_migration_source(page);
    while (index >= 0 && migrations[index].first_fill_ns < 0.0) begin
      wait_mclk(4);
      index = find_migration_source(page);
    end
    if (index >= 0 && writeback_line == line_a)
      expect_before(writeback_ns, migrations[index].first_fill_ns, "M6 write-back of A before the fill");
    wait_migration(serial, "M6 fill behind a victim recall");
    snoop_delay_min[1] = 10;
    snoop_delay_max[1] = 30;
  endtask

  // M6 with the recall of A in a different snoop entry each time. A walk of another page, whose
  // host holds its answers, keeps from none to twelve entries of banks 1 to 3 busy first. The fill
  // must still wait for the write-back of A, whichever entry its recall holds.
  task automatic murphi_m6_entries();
    int unsigned serials [$];
    int unsigned serial;
    int unsigned walk;
    int index;
    int recall_tag;
    string tags;
    page_t page;
    page_t held_page;
    line_t line_a;
    line_t line_c;
    tags = "";
    for (int held = 0; held <= 12; held++) begin
      page = DIRECTED_PAGE + 28'h5000 + held;
      held_page = DIRECTED_PAGE + 28'h5100 + held;
      walk = 0;
      if (held > 0) begin
        for (int line = 1; serials.size() < held; line++)
          if (line % 4 != 0)
            serials.push_back(host_read(3, make_line(held_page, line), 0));
        wait_requests(serials, "M6 entries walk setup");
        snoop_delay_min[3] = 15000;
        snoop_delay_max[3] = 15000;
        u_regs.migrate(held_page, new_frame(), walk);
        wait_snoops(held, "M6 entries walk holding its answers");
      end

      line_a = make_line(page, 0);
      dirty_line(1, line_a);
      for (int way = 1; way < 8; way++)
        serials.push_back(host_read(2, {page + 28'h10 * way, 6'd0}, 0));
      wait_requests(serials, "M6 entries set fill");
      line_c = {page + 28'h80, 6'd0};
      snoop_delay_min[1] = 300;
      snoop_delay_max[1] = 300;
      writeback_ns = -1.0;
      watched_line = line_a;
      watched_snoops = 0;
      take_line(0, line_c, 0);
      wait_watched(300);
      recall_tag = -1;
      foreach (snoops[tag])
        if (snoops[tag].active && snoops[tag].line == line_a)
          recall_tag = tag;
      if (recall_tag < 0)
        fail($sformatf("M6 entries: no recall of line %h outstanding after the read of its victim set", line_a));
      tags = $sformatf("%s %0d", tags, recall_tag);

      u_regs.migrate(page, new_frame(), serial);
      index = find_migration_source(page);
      while (index >= 0 && migrations[index].first_fill_ns < 0.0) begin
        wait_mclk(4);
        index = find_migration_source(page);
      end
      if (index >= 0 && writeback_line == line_a)
        expect_before(writeback_ns, migrations[index].first_fill_ns,
                      $sformatf("M6 write-back of A in snoop entry %0d before the fill", recall_tag));
      else if (index >= 0)
        fail($sformatf("M6 entries: the fill of page %h began before the write-back of A, recalled in snoop entry %0d",
                       page, recall_tag));
      wait_migration(serial, "M6 entries fill behind a victim recall");
      snoop_delay_min[1] = 10;
      snoop_delay_max[1] = 30;
      snoop_delay_min[3] = 10;
      snoop_delay_max[3] = 30;
      while (answer_now(-1));
      wait_migration(walk, "M6 entries walk");
    end
    $display("M6 entries: recalls of A in snoop entries%s", tags);
  endtask

  // M7: a request of the page waits for the slot and never holds the walk
  task automatic murphi_m7();
    page_t page;
    line_t line_a;
    int unsigned serial;
    int unsigned evict;
    page = DIRECTED_PAGE + 28'h118;
    line_a = make_line(page, 0);
    take_line(1, line_a, 0);
    take_line(1, make_line(page, 1), 1);
    u_regs.migrate(page, new_frame(), serial);
    evict = host_evict(1, line_a);
    wait_migration(serial, "M7 walk with a request of its page waiting");
    wait_request(evict, "M7 evict of a migrating page");
    if (completed_ns[evict] <= remap_time[page])
      fail("M7: the evict of a migrating page completed before its mc_remap");
  endtask

  // P1: a request right behind a lookup that picks its line as victim
  task automatic murphi_p1();
    int unsigned serials [$];
    int unsigned reader;
    line_t line_x;
    line_t line_v;
    line_x = set_line(3, 8'h91, 24'h900);
    dirty_line(1, line_x);
    for (int way = 1; way < 8; way++)
      serials.push_back(host_read(2, set_line(3, 8'h91, 24'h900 + way), 0));
    wait_requests(serials, "P1 set fill");
    line_v = set_line(3, 8'h91, 24'h9FF);
    writeback_ns = -1.0;
    serials.push_back(host_read(2, line_v, 0));
    reader = host_read(0, line_x, 0);
    serials.push_back(reader);
    wait_requests(serials, "P1 read behind the victim choice");
    if (writeback_line == line_x && completed_ns[reader] < writeback_ns)
      fail("P1: the read of the victim completed before its write-back");
  endtask

  // P2: back-to-back lookups of one set, with a free way and in a full set
  task automatic murphi_p2(int full);
    int unsigned serials [$];
    line_t line_x;
    line_t line_v;
    if (full)
      for (int way = 0; way < 7; way++)
        take_line(2, set_line(0, 8'h92 + full, 24'hA00 + way), 0);
    line_x = set_line(0, 8'h92 + full, 24'hA10);
    line_v = set_line(0, 8'h92 + full, 24'hA11);
    serials.push_back(host_read(1, line_x, 0));
    serials.push_back(host_read(1, line_v, 0));
    wait_requests(serials, "P2 back-to-back lookups");
    take_line(0, line_x, 1);
    take_line(0, line_v, 1);
    if (state_of(1, line_x) != INVALID || state_of(1, line_v) != INVALID)
      fail("P2: a read own left host 1 holding its line");
  endtask

  // P3: a request held in L1 by a full downstream FIFO while its page's command is taken
  task automatic murphi_p3(int round);
    int unsigned serials [$];
    int unsigned serial;
    page_t page;
    page = DIRECTED_PAGE + 28'h120 + round;
    for (int index = 0; index < 16; index++)
      take_line(2, make_line(page, index), 0);
    cpl_hold = 1;
    for (int index = 0; index < 20; index++)
      serials.push_back(host_read(3, make_line(DIRECTED_PAGE + 28'h128, 20 * round + index), 0));
    serials.push_back(host_read(1, make_line(page, 4 * round + 1), 0));
    wait_lclk(10 * round);
    fork
      u_regs.migrate(page, new_frame(), serial);
      begin
        wait_lclk(200);
        cpl_hold = 0;
      end
    join
    wait_requests(serials, "P3 requests behind a full downstream FIFO");
    wait_migration(serial, "P3 walk beside a request held in L1");
  endtask

  // P4: a recall in L5 behind requests that fill the wait queue
  task automatic murphi_p4();
    int unsigned serials [$];
    line_t line_x;
    line_x = set_line(1, 8'h93, 24'hB00);
    take_line(1, line_x, 1);
    snoop_delay_min[1] = 300;
    snoop_delay_max[1] = 300;
    serials.push_back(host_read(0, line_x, 1));
    for (int count = 0; count < 14; count++)
      serials.push_back(new_request(2 + count % 2, count % 2 ? OP_BAD : OP_EVICT, line_x));
    wait_requests(serials, "P4 requests behind a recall");
    snoop_delay_min[1] = 10;
    snoop_delay_max[1] = 30;
  endtask

  // P5: a walk in bank 0 beside a request to another bank-0 set in every cycle, four lines a set
  // at most so that no lookup needs a snoop, first read owns and evicts, which write their rows,
  // then evicts of lines nobody holds, which write nothing. The walk must finish while the stream
  // goes on. The stream queues in the request FIFO, so its time at the pins is only printed.
  task automatic murphi_p5(bit writing);
    page_t page;
    line_t stream [$];
    line_t line;
    int unsigned serial;
    int host;
    int next;
    longint start;
    page = DIRECTED_PAGE + 28'h130 + writing;
    for (int index = 0; index < 64; index += 4)
      take_line(index / 4 % HOSTS, make_line(page, index), 0);
    for (int offset = 1; offset < 64; offset++)
      if (((DIRECTED_PAGE + 28'h140 + offset) & 28'hF) != (page & 28'hF))
        for (int index = 0; index < 64; index += 4)
          stream.push_back(make_line(DIRECTED_PAGE + 28'h140 + offset, index));
    latency_max = 0;
    latency_sum = 0;
    latency_count = 0;
    next = 0;
    fork
      u_regs.migrate(page, new_frame(), serial);
    join_none
    start = lclk_cycle;
    while (serial == 0 || migration_pending(serial)) begin
      @(lclk_fall);
      if (send_queue.size() < 2) begin
        line = stream[next];
        host = next % HOSTS;
        next = (next + 1) % stream.size();
        if (requests_on_line(line) == 0 && host_can_issue(host, 32)) begin
          if (!writing)
            void'(new_request(host, OP_EVICT, line, 1));
          else if (state_of(host, line) == INVALID)
            void'(host_read(host, line, 1));
          else
            void'(host_evict(host, line));
        end
      end
      if (lclk_cycle - start > 5000) begin
        fail("P5: the walk did not finish beside the request stream");
        break;
      end
    end
    quiesce("P5 stream");
    release_all();
    $display("P5: walk done after %0d lclk cycles beside %0s", lclk_cycle - start,
             writing ? "read owns and evicts" : "evicts of lines nobody holds");
    if (!writing)
      $display("P5: %0d evicts beside the walk, at most %0d lclk cycles each at the pins", latency_count,
               latency_max);
  endtask

  task automatic run_murphi();
    set_snoop_delay(10, 30);
    u_regs.engine_on = 1;
    murphi_m1(0);
    murphi_m1(1);
    murphi_m2();
    murphi_m3(0);
    murphi_m3(1);
    murphi_m4(0);
    murphi_m4(1);
    murphi_m5();
    murphi_m6();
    murphi_m7();
    murphi_p1();
    murphi_p2(0);
    murphi_p2(1);
    for (int round = 0; round < 4; round++)
      murphi_p3(round);
    murphi_p4();
    murphi_p5(1);
    murphi_p5(0);

    // last, so that the cases above keep the traffic they had without it
    murphi_m6_entries();
  endtask

  task automatic run_test(string name);
    startup();
    case (name)
      "workload": run_workload();
      "cached": run_cached();
      "collide": run_collide();
      "order": run_order();
      "latency": run_latency();
      "errors": run_errors();
      "review": run_review();
      "random": run_random();
      "reset_mclk": run_reset_mclk();
      "reset_lclk": run_reset_lclk();
      "reset_cfg": run_reset_cfg();
      "murphi": run_murphi();
      default: fail($sformatf("no run named %s", name));
    endcase
    quiesce(name);
    release_all();
    quiesce(name);
    final_checks();
  endtask

  initial begin
    real watchdog_ns;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lclk_ppm=%d", lclk_ppm));
    void'($value$plusargs("tracker_depth=%d", tracker_depth));
    void'($value$plusargs("lookup_bound=%d", lookup_bound));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    lookup_wanted = $test$plusargs("lookup_probe");
    seed_random(seed);
    lclk_period_ns = period_ns * real'(1000000 + lclk_ppm) / 1000000.0;
    mclk_half_ps = longint'(period_ns * 500.0);
    lclk_half_ps = longint'(lclk_period_ns * 500.0);

    fork
      forever #(period_ns / 2.0) mclk = ~mclk;
      begin
        #(real'(1 + random_below(999)) * period_ns / 1000.0);
        lclk_start_ps = now_ps();
        forever #(lclk_period_ns / 2.0) lclk = ~lclk;
      end
      forever #(2.5) cfg_clk = ~cfg_clk;
      forever #(5.0) scan_clk = ~scan_clk;
    join_none

    if (watchdog_us == 0.0)
      watchdog_us = default_watchdog_us(test);
    watchdog_ns = watchdog_us * 1000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.1f us", test, watchdog_us));
        finish_run();
      end
    join_none

    $display("bime_tb run %s, seed %0d, mclk %0.3f ns, lclk %0.4f ns", test, seed, period_ns, lclk_period_ns);
    run_test(test);
    finish_run();
  end

endmodule
