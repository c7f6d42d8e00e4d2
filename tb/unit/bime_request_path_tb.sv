// Unit bench of the request path (ingest, filter, tracker) with models of the hosts, the link,
// the copy unit and the page-slot sequencer
`timescale 1ns/1ps
module bime_request_path_tb;

  parameter int TRACKER_DEPTH = 32;

  logic mclk = 1'b0;
  logic lclk = 1'b0;
  logic mclk_rst_n = 1'b0;
  logic lclk_mrst_n = 1'b0;

  always #0.5 mclk = ~mclk;
  always #0.55 lclk = ~lclk;

  // Ports and internal interfaces
  logic              lk_req_valid = 1'b0;
  logic              lk_req_ready;
  logic [1:0]        lk_req_host = '0;
  logic [1:0]        lk_req_op = '0;
  logic [5:0]        lk_req_id = '0;
  logic [33:0]       lk_req_addr = '0;
  logic              sweep_done;
  logic              fifo_read;
  logic              err_opcode;
  logic              head_valid;
  logic [33:0]       head_line;
  logic [1:0]        head_op;
  logic [1:0]        head_host;
  logic [2:0]        head_place;
  logic              head_accept;
  logic              head_kill;
  logic              probe_match;
  logic [3:0]        slot_busy = '0;
  logic [3:0][27:0]  slot_page = '0;
  logic              result_valid;
  logic [2:0]        result_place;
  logic              result_complete;
  logic              result_wait_track;
  logic              result_wait_credit;
  logic [5:0]        result_id;
  logic              entry_freed;
  logic [3:0]        pool_full;
  logic [3:0]        credit_wait;
  logic              cpl_valid;
  logic [1:0]        cpl_host;
  logic [5:0]        cpl_id;
  logic [4:0]        ds_free = 5'd16;
  logic              walk_valid = 1'b0;
  logic              walk_ready;
  logic [1:0]        walk_slot = '0;
  logic [27:0]       walk_page = '0;
  logic              walk_done;
  logic [1:0]        walk_done_slot;
  logic [3:0]        rec_valid;
  logic [3:0][7:0]   rec_set;
  logic [3:0][23:0]  rec_tag;
  logic [3:0][3:0]   rec_hosts;
  logic [3:0]        rec_page;
  logic [3:0][1:0]   rec_slot;
  logic [3:0]        rec_grant;
  logic [3:0]        bank_active;
  logic [3:0]        credit_add;
  logic              inject_taken;
  logic [3:0][3:0]   err_parity;
  logic              snp_valid;
  logic              snp_ready;
  logic [4:0]        snp_tag;
  logic [1:0]        snp_host;
  logic [33:0]       snp_addr;
  logic              rsp_valid = 1'b0;
  logic              rsp_ready;
  logic [4:0]        rsp_tag = '0;
  logic              rsp_dirty = 1'b0;
  logic              dirty_valid;
  logic              dirty_ready = 1'b0;
  logic [4:0]        dirty_tag;
  logic              dirty_writeback;
  logic [1:0]        dirty_slot;
  logic [33:0]       dirty_addr;
  logic              dirty_done = 1'b0;
  logic [4:0]        dirty_done_tag = '0;
  logic [3:0]        slot_recall_pending;
  logic [3:0]        slot_other_pending;

  bime_ingest u_ingest (
    .lclk               (lclk),
    .lclk_mrst_n        (lclk_mrst_n),
    .lclk_port_clear    (1'b0),
    .test_enable        (1'b0),
    .lk_req_valid       (lk_req_valid),
    .lk_req_ready       (lk_req_ready),
    .lk_req_host        (lk_req_host),
    .lk_req_op          (lk_req_op),
    .lk_req_id          (lk_req_id),
    .lk_req_addr        (lk_req_addr),
    .mclk               (mclk),
    .mclk_rst_n         (mclk_rst_n),
    .sweep_done         (sweep_done),
    .fifo_read          (fifo_read),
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
    .clk                (mclk),
    .rst_n              (mclk_rst_n),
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
    .bank_active        (bank_active),
    .credit_add         (credit_add),
    .inject_arm         (1'b0),
    .inject_taken       (inject_taken),
    .sweep_done         (sweep_done),
    .err_parity         (err_parity)
  );

  bime_tracker #(.TRACKER_DEPTH(TRACKER_DEPTH)) u_tracker (
    .clk                 (mclk),
    .rst_n               (mclk_rst_n),
    .probe_line          (head_line),
    .probe_match         (probe_match),
    .rec_valid           (rec_valid),
    .rec_set             (rec_set),
    .rec_tag             (rec_tag),
    .rec_hosts           (rec_hosts),
    .rec_page            (rec_page),
    .rec_slot            (rec_slot),
    .rec_grant           (rec_grant),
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

  // ---------------------------------------------------------------------------------------------
  // Line pool: 12 pages that share their sets, first 8 lines of each
  // ---------------------------------------------------------------------------------------------

  localparam int Pages = 12;
  localparam int LinesPerPage = 8;
  localparam int Lines = Pages * LinesPerPage;

  function automatic logic [33:0] pool_line(int n);
    logic [27:0] page;
    page = 28'((n / LinesPerPage) + 1) << 4;
    return {page, 6'(n % LinesPerPage)};
  endfunction

  function automatic int line_number(logic [33:0] line);
    for (int n = 0; n < Lines; n++) begin
      if (pool_line(n) == line) return n;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Host model
  // ---------------------------------------------------------------------------------------------

  typedef struct {
    int        host;
    int        op;
    int        id;
    int        line;
    longint    order;
  } request_t;

  bit        holds [4][Lines];
  bit        modified [4][Lines];
  bit        pending [4][Lines];
  request_t  outstanding [4][64];
  bit        id_busy [4][64];
  longint    last_completed_order [Lines];
  longint    order_count = 0;
  request_t  send_queue [$];
  int        errors = 0;
  int        sent = 0;
  int        completed = 0;
  int        snoops = 0;
  int        dirty_answers = 0;
  int        writebacks = 0;
  int        merges = 0;
  int        walks_done = 0;
  int        bad_ops = 0;
  int        opcode_errors = 0;
  bit        generating = 1'b1;
  int        tags_outstanding = 0;
  logic [33:0] tag_addr [32];
  int        tag_host [32];
  bit        tag_live [32];
  bit        slot_walked [4];
  longint    slot_release [4];

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("%0t ERROR %s", $time, message);
  endtask

  // Request generation on lclk
  always @(posedge lclk) begin
    if (lclk_mrst_n && generating && send_queue.size() < 4 && $urandom % 3 == 0) begin
      request_t r;
      int       id;
      r.host = $urandom % 4;
      r.line = $urandom % Lines;
      if (!pending[r.host][r.line]) begin
        if ($urandom % 40 == 0) begin
          r.op = 3;
        end else if (holds[r.host][r.line]) begin
          r.op = ($urandom % 2) ? 2 : 1;
        end else begin
          r.op = $urandom % 3;
        end
        id = -1;
        for (int i = 0; i < 64; i++) begin
          if (!id_busy[r.host][i] && id < 0) id = i;
        end
        if (id >= 0) begin
          r.id = id;
          id_busy[r.host][id] = 1;
          pending[r.host][r.line] = 1;
          if (r.op == 2) begin
            holds[r.host][r.line] = 0;
            modified[r.host][r.line] = 0;
          end
          send_queue.push_back(r);
        end
      end
    end
  end

  // No request is taken before the filter sweep has ended
  int ready_during_sweep = 0;

  always @(posedge lclk) begin
    if (lk_req_ready && !sweep_done) ready_during_sweep++;
  end

  // lk_req driver
  always @(posedge lclk) begin
    if (lk_req_valid && lk_req_ready) begin
      request_t r;
      r = send_queue.pop_front();
      r.order = order_count++;
      outstanding[r.host][r.id] = r;
      sent++;
    end
    if (!lk_req_valid || lk_req_ready) begin
      lk_req_valid <= send_queue.size() > 0;
      if (send_queue.size() > 0) begin
        lk_req_host <= 2'(send_queue[0].host);
        lk_req_op <= 2'(send_queue[0].op);
        lk_req_id <= 6'(send_queue[0].id);
        lk_req_addr <= pool_line(send_queue[0].line);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Link model: one downstream FIFO for completions and snoops, delivered in order
  // ---------------------------------------------------------------------------------------------

  typedef struct {
    bit          snoop;
    int          host;
    int          id;
    int          tag;
    logic [33:0] addr;
  } down_t;

  down_t down [$];

  typedef struct {
    int     tag;
    bit     dirty;
    longint due;
  } answer_t;

  answer_t answers [$];
  longint  cycle = 0;

  assign snp_ready = !cpl_valid && down.size() < 16;

  always @(posedge mclk) begin
    cycle++;

    // Pushes
    if (cpl_valid) begin
      down_t d;
      if (down.size() >= 16) fail("completion pushed into a full downstream FIFO");
      d.snoop = 0;
      d.host = cpl_host;
      d.id = cpl_id;
      down.push_back(d);
      begin
        request_t r;
        r = outstanding[cpl_host][cpl_id];
        for (int t = 0; t < 32; t++) begin
          if (r.op != 3 && tag_live[t] && tag_addr[t] == pool_line(r.line)) begin
            fail($sformatf("completion of line %h while its snoop tag %0d is unfinished", tag_addr[t], t));
          end
        end
      end
      for (int s = 0; s < 4; s++) begin
        request_t r;
        r = outstanding[cpl_host][cpl_id];
        if (slot_walked[s] && slot_page[s] == pool_line(r.line)[33:6] && r.op != 3) begin
          fail($sformatf("request to page %h completed while its slot %0d was migrating", slot_page[s], s));
        end
      end
    end
    if (snp_valid && snp_ready) begin
      down_t d;
      d.snoop = 1;
      d.host = snp_host;
      d.tag = snp_tag;
      d.addr = snp_addr;
      if (tag_live[snp_tag]) fail($sformatf("tag %0d sent while live", snp_tag));
      tag_live[snp_tag] = 1;
      tag_addr[snp_tag] = snp_addr;
      tag_host[snp_tag] = snp_host;
      down.push_back(d);
      snoops++;
    end

    // Delivery to the hosts, with back-pressure
    if (down.size() > 0 && $urandom % 4 != 0) begin
      down_t d;
      int    n;
      d = down.pop_front();
      if (d.snoop) begin
        answer_t a;
        n = line_number(d.addr);
        if (n < 0) fail("snoop of a line outside the pool");
        a.tag = d.tag;
        a.dirty = n >= 0 && holds[d.host][n] && modified[d.host][n];
        a.due = cycle + 3 + $urandom % 20;
        if (n >= 0) begin
          holds[d.host][n] = 0;
          modified[d.host][n] = 0;
        end
        answers.push_back(a);
      end else begin
        request_t r;
        if (!id_busy[d.host][d.id]) fail($sformatf("completion for idle id host %0d id %0d", d.host, d.id));
        r = outstanding[d.host][d.id];
        id_busy[d.host][d.id] = 0;
        pending[r.host][r.line] = 0;
        if (r.order < last_completed_order[r.line]) fail($sformatf("line %0d completed out of FIFO order", r.line));
        last_completed_order[r.line] = r.order;
        if (r.op == 0 || r.op == 1) begin
          holds[r.host][r.line] = 1;
          modified[r.host][r.line] = r.op == 1 && $urandom % 2 == 0;
        end
        if (r.op == 3) bad_ops++;
        completed++;
      end
    end

    // Answers, one per cycle
    rsp_valid <= 1'b0;
    if (answers.size() > 0 && answers[0].due <= cycle) begin
      answer_t a;
      a = answers.pop_front();
      rsp_valid <= 1'b1;
      rsp_tag <= 5'(a.tag);
      rsp_dirty <= a.dirty;
      if (a.dirty) dirty_answers++;
      else tag_live[a.tag] = 0;
    end

    ds_free <= 5'(16 - down.size());
  end

  // ---------------------------------------------------------------------------------------------
  // Copy model: takes dirty lines and reports them done a few cycles later
  // ---------------------------------------------------------------------------------------------

  int     copy_busy_tag = -1;
  longint copy_due = 0;

  always @(posedge mclk) begin
    dirty_done <= 1'b0;
    if (dirty_valid && dirty_ready) begin
      int n;
      n = line_number(dirty_addr);
      if (!tag_live[dirty_tag]) fail($sformatf("dirty hand-off of idle tag %0d", dirty_tag));
      if (dirty_addr != tag_addr[dirty_tag]) fail($sformatf("dirty tag %0d address %h, snooped %h", dirty_tag, dirty_addr, tag_addr[dirty_tag]));
      if (!dirty_writeback) begin
        if (!(slot_busy[dirty_slot] && slot_page[dirty_slot] == dirty_addr[33:6])) fail("merge outside a busy slot's page");
        merges++;
      end else begin
        writebacks++;
      end
      copy_busy_tag = dirty_tag;
      copy_due = cycle + 2 + $urandom % 8;
    end
    if (copy_busy_tag >= 0 && cycle >= copy_due) begin
      dirty_done <= 1'b1;
      dirty_done_tag <= 5'(copy_busy_tag);
      tag_live[copy_busy_tag] = 0;
      copy_busy_tag = -1;
    end
    dirty_ready <= copy_busy_tag < 0 && !(dirty_valid && dirty_ready) && $urandom % 2 == 0;
  end

  // ---------------------------------------------------------------------------------------------
  // Sequencer model: slot 0 and 1 take pages, walk them and wait for their snoops
  // ---------------------------------------------------------------------------------------------

  int     walk_owner = -1;

  always @(posedge mclk) begin
    if (walk_valid && walk_ready) begin
      walk_valid <= 1'b0;
      slot_walked[walk_slot] = 1;
    end
    for (int s = 0; s < 2; s++) begin
      if (!slot_busy[s] && generating && sweep_done && $urandom % 300 == 0) begin
        logic [27:0] page;
        page = 28'((($urandom % Pages) + 1) << 4);
        if (!(slot_busy[1 - s] && slot_page[1 - s] == page)) begin
          slot_busy[s] <= 1'b1;
          slot_page[s] <= page;
          slot_walked[s] = 0;
          slot_release[s] = 0;
        end
      end else if (slot_busy[s] && !slot_walked[s] && !walk_valid && walk_owner < 0) begin
        walk_valid <= 1'b1;
        walk_slot <= 2'(s);
        walk_page <= slot_page[s];
        walk_owner = s;
      end
    end
    if (walk_done) begin
      if (walk_done_slot != 2'(walk_owner)) fail("walk_done for the wrong slot");
      walk_owner = -1;
      walks_done++;
    end
    for (int s = 0; s < 2; s++) begin
      if (slot_busy[s] && slot_walked[s] && walk_owner != s && slot_release[s] == 0 &&
          !slot_recall_pending[s] && !slot_other_pending[s]) begin
        for (int h = 0; h < 4; h++) begin
          for (int n = 0; n < Lines; n++) begin
            if (holds[h][n] && pool_line(n)[33:6] == slot_page[s]) begin
              fail($sformatf("host %0d still holds line %h of migrating page", h, pool_line(n)));
            end
          end
        end
        for (int t = 0; t < 32; t++) begin
          if (tag_live[t] && tag_addr[t][33:6] == slot_page[s]) begin
            fail($sformatf("tag %0d of the migrating page still live at fill", t));
          end
        end
        slot_release[s] = cycle + 40;
      end
      if (slot_busy[s] && slot_release[s] != 0 && cycle >= slot_release[s]) begin
        slot_busy[s] <= 1'b0;
        slot_walked[s] = 0;
        slot_release[s] = 0;
      end
    end
  end

  always @(posedge mclk) begin
    if (err_opcode) opcode_errors++;
  end

  // Lookup latency from FIFO read to completion push
  longint read_cycle [8];
  int     latency_min = 1000;
  int     latency_five = 0;

  always @(posedge mclk) begin
    if (fifo_read) read_cycle[u_ingest.free_place] = cycle;
    if (cpl_valid) begin
      int latency;
      latency = int'(cycle - read_cycle[result_place]);
      if (latency < latency_min) latency_min = latency;
      if (latency == 5) latency_five++;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Filter contents at the end
  // ---------------------------------------------------------------------------------------------

  function automatic logic [255:0] filter_row(logic [1:0] bank, logic [7:0] set);
    case (bank)
      2'd0: return {u_filter.u_bank0.u_sram_hi.u_macro.memory[set], u_filter.u_bank0.u_sram_lo.u_macro.memory[set]};
      2'd1: return {u_filter.u_bank1.u_sram_hi.u_macro.memory[set], u_filter.u_bank1.u_sram_lo.u_macro.memory[set]};
      2'd2: return {u_filter.u_bank2.u_sram_hi.u_macro.memory[set], u_filter.u_bank2.u_sram_lo.u_macro.memory[set]};
      default: return {u_filter.u_bank3.u_sram_hi.u_macro.memory[set], u_filter.u_bank3.u_sram_lo.u_macro.memory[set]};
    endcase
  endfunction

  task automatic check_filter();
    for (int n = 0; n < Lines; n++) begin
      logic [33:0]  line;
      logic [255:0] row;
      logic [3:0]   presence;
      logic [3:0]   holders;
      line = pool_line(n);
      row = filter_row(line[1:0], line[9:2]);
      presence = 0;
      for (int w = 0; w < 8; w++) begin
        if (row[32*w+28 +: 2] != 0 && row[32*w +: 24] == line[33:10]) presence |= row[32*w+24 +: 4];
        if (^row[32*w +: 32]) fail("bad parity in the filter");
      end
      holders = 0;
      for (int h = 0; h < 4; h++) holders[h] = holds[h][n];
      if (presence != holders) fail($sformatf("line %h filter presence %b, hosts hold %b", line, presence, holders));
    end
  endtask

  int unsigned seed = 1;
  int          run_cycles = 20000;

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("cycles=%d", run_cycles)) ;
    void'($urandom(seed));
    for (int n = 0; n < Lines; n++) last_completed_order[n] = -1;
    repeat (4) @(posedge mclk);
    mclk_rst_n = 1'b1;
    repeat (3) @(posedge lclk);
    lclk_mrst_n = 1'b1;
    repeat (run_cycles) @(posedge mclk);
    generating = 1'b0;
    wait (send_queue.size() == 0 && !lk_req_valid);
    repeat (3000) begin
      @(posedge mclk);
      if (completed == sent && down.size() == 0 && answers.size() == 0 && copy_busy_tag < 0 &&
          slot_busy == 0 && !walk_valid && u_tracker.held == 0) break;
    end
    repeat (20) @(posedge mclk);
    if (completed != sent) fail($sformatf("%0d requests sent, %0d completed", sent, completed));
    if (u_tracker.held != 0) fail("tracker entries left held");
    if (opcode_errors != bad_ops) fail($sformatf("%0d bad opcodes completed, %0d counted", bad_ops, opcode_errors));
    check_filter();
    if (ready_during_sweep != 0) fail("lk_req_ready high during the filter sweep");
    if (latency_min != 5) fail($sformatf("shortest lookup took %0d cycles", latency_min));
    $display("sent %0d completed %0d snoops %0d dirty %0d writebacks %0d merges %0d walks %0d bad %0d five-cycle %0d",
             sent, completed, snoops, dirty_answers, writebacks, merges, walks_done, bad_ops, latency_five);
    if (errors == 0 && completed > 1000 && snoops > 100 && writebacks > 10 && merges > 0 && walks_done > 5) begin
      $display("PASS bime_request_path_tb");
    end else begin
      $fatal(1, "FAIL bime_request_path_tb errors %0d", errors);
    end
    $finish;
  end

endmodule
