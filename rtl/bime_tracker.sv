// Snoop tracker: one entry per outstanding BISnp, indexed by its tag. Free entries reach the banks
// as credits (each bank holds up to four, in a list of entry numbers). A request's recall record
// takes as many entries from its bank's list as it has hosts. A walk's record takes what the list
// holds, up to its hosts in ascending order, and waits for more credits for the rest. A snoop
// register sends the granted snoops one per cycle in ascending host order. A clean answer frees its
// entry; a dirty one is handed to the copy unit, and its entry is freed when the copy unit reports
// the merge or the mc_wr handshake done.
module bime_tracker #(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic              clk,
  input  logic              rst_n,

  // L1 line match
  input  logic [33:0]       probe_line,
  output logic              probe_match,

  // Recall records of the banks
  input  logic [3:0]        rec_valid,
  input  logic [3:0][7:0]   rec_set,
  input  logic [3:0][23:0]  rec_tag,
  input  logic [3:0][3:0]   rec_hosts,
  input  logic [3:0]        rec_page,
  input  logic [3:0][1:0]   rec_slot,
  output logic [3:0]        rec_grant,
  output logic [3:0]        rec_left,

  // Credits
  input  logic [3:0]        bank_active,
  output logic [3:0]        credit_add,

  // Snoops to the link
  output logic              snp_valid,
  input  logic              snp_ready,
  output logic [4:0]        snp_tag,
  output logic [1:0]        snp_host,
  output logic [33:0]       snp_addr,

  // Responses from the link
  input  logic              rsp_valid,
  output logic              rsp_ready,
  input  logic [4:0]        rsp_tag,
  input  logic              rsp_dirty,

  // Dirty lines to the copy unit
  output logic              dirty_valid,
  input  logic              dirty_ready,
  output logic [4:0]        dirty_tag,
  output logic              dirty_writeback,
  output logic [1:0]        dirty_slot,
  output logic [33:0]       dirty_addr,
  input  logic              dirty_done,
  input  logic [4:0]        dirty_done_tag,

  // Page slots
  input  logic [3:0]        slot_busy,
  input  logic [3:0][27:0]  slot_page,
  output logic [3:0]        slot_recall_pending,
  output logic [3:0]        slot_other_pending,

  output logic              entry_freed
);

  localparam int Depth = TRACKER_DEPTH;
  localparam int IndexWidth = $clog2(TRACKER_DEPTH);

  // Entries
  logic [Depth-1:0]       held;
  logic [Depth-1:0]       pooled;
  logic [Depth-1:0][1:0]  pool_bank;
  logic [Depth-1:0]       is_page;
  logic [Depth-1:0][1:0]  page_slot;
  logic [Depth-1:0]       dirty;
  logic [Depth-1:0]       handed;
  logic [Depth-1:0][3:0]  mark;
  logic [33:0]            line [Depth];

  // Credit lists
  logic [3:0][3:0][4:0]   pool_list;
  logic [3:0][2:0]        pool_length;
  logic [1:0]             topup_turn;
  logic [1:0]             grant_turn;

  // Snoop register
  logic                   issue_valid;
  logic [33:0]            issue_line;
  logic [3:0]             issue_hosts;
  logic [3:0][4:0]        issue_tags;

  // ---------------------------------------------------------------------------------------------
  // L1 line match: held entries and records not yet granted
  // ---------------------------------------------------------------------------------------------

  logic [Depth-1:0] entry_match;
  logic             record_match;
  logic [1:0]       probe_bank;

  for (genvar e = 0; e < Depth; e++) begin : g_match
    assign entry_match[e] = held[e] & (line[e] == probe_line);
  end

  assign probe_bank = probe_line[1:0];
  assign record_match = rec_valid[probe_bank] & ({rec_tag[probe_bank], rec_set[probe_bank]} == probe_line[33:2]);
  assign probe_match = |entry_match | record_match;

  // ---------------------------------------------------------------------------------------------
  // Grant of one recall record, when the snoop register is empty. A walk record is granted while its
  // bank's list holds any credit, a request record's list always covers it.
  // ---------------------------------------------------------------------------------------------

  logic       grant_any;
  logic [1:0] grant_bank;
  logic [3:0] rec_ready;
  logic [3:0] record_hosts;
  logic [2:0] record_count;
  logic [2:0] pool_count;
  logic [3:0] grant_hosts;
  logic [2:0] grant_count;
  logic [33:0] grant_line;
  logic [3:0][4:0] grant_tags;
  logic [3:0][1:0] host_rank;
  logic [Depth-1:0] grant_write;

  for (genvar b = 0; b < 4; b++) begin : g_ready
    assign rec_ready[b] = rec_valid[b] & (~rec_page[b] | (pool_length[b] != 3'd0));
  end

  always_comb begin
    grant_any = 1'b0;
    grant_bank = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (rec_ready[2'(grant_turn + 2'(i))]) begin
        grant_any = 1'b1;
        grant_bank = 2'(grant_turn + 2'(i));
      end
    end
    grant_any = grant_any & ~issue_valid;
  end

  assign rec_grant = grant_any ? (4'b0001 << grant_bank) : 4'b0000;
  assign record_hosts = rec_hosts[grant_bank];
  assign record_count = 3'($countones(record_hosts));
  assign pool_count = pool_length[grant_bank];
  assign grant_count = (rec_page[grant_bank] && pool_count < record_count) ? pool_count : record_count;
  assign grant_line = {rec_tag[grant_bank], rec_set[grant_bank], grant_bank};

  // Host h takes the list position given by the hosts below it
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      host_rank[h] = 2'($countones(record_hosts & ((4'b0001 << h) - 4'b0001)));
      grant_hosts[h] = record_hosts[h] & ({1'b0, host_rank[h]} < grant_count);
      grant_tags[h] = pool_list[grant_bank][host_rank[h]];
    end
  end

  assign rec_left = record_hosts & ~grant_hosts;

  always_comb begin
    grant_write = '0;
    for (int i = 0; i < 4; i++) begin
      if (grant_any && i < int'(grant_count)) begin
        grant_write[IndexWidth'(pool_list[grant_bank][i])] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Credit top-up: one free entry a cycle to an active bank whose list is short, placed behind what
  // this cycle's grant leaves. The top-up stays with one bank until its list is full, also while that
  // bank's record waits for its grant. Entries dealt to the banks in turn could leave every bank one
  // short of a two-host record with none free, and those entries then sat unused until the next answer.
  // A bank with a walk record waiting passes the turn on after each credit, since its record takes
  // every credit as it comes and its list need not fill.
  // ---------------------------------------------------------------------------------------------

  logic [Depth-1:0] entry_free;
  logic             free_any;
  logic [4:0]       free_index;
  logic [3:0][2:0]  length_after_grant;
  logic [3:0]       wants_credit;
  logic             topup_any;
  logic [1:0]       topup_bank;

  assign entry_free = ~held & ~pooled;

  always_comb begin
    free_any = 1'b0;
    free_index = 5'd0;
    for (int e = Depth - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        free_any = 1'b1;
        free_index = 5'(e);
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_credit_need
    assign length_after_grant[b] = pool_length[b] - (rec_grant[b] ? grant_count : 3'd0);
    assign wants_credit[b] = bank_active[b] & (pool_length[b] < 3'd4);
  end

  always_comb begin
    topup_any = 1'b0;
    topup_bank = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (wants_credit[2'(topup_turn + 2'(i))]) begin
        topup_any = 1'b1;
        topup_bank = 2'(topup_turn + 2'(i));
      end
    end
    topup_any = topup_any & free_any;
  end

  // ---------------------------------------------------------------------------------------------
  // Responses and dirty hand-off
  // ---------------------------------------------------------------------------------------------

  logic [Depth-1:0] clean_free;
  logic [Depth-1:0] done_free;
  logic [Depth-1:0] dirty_mark;
  logic [Depth-1:0] handing;
  logic [Depth-1:0] waiting_dirty;
  logic             dirty_load;
  logic             dirty_any;
  logic [4:0]       dirty_index;

  assign rsp_ready = 1'b1;

  always_comb begin
    clean_free = '0;
    dirty_mark = '0;
    done_free = '0;
    if (rsp_valid && {1'b0, rsp_tag} < 6'(Depth)) begin
      if (rsp_dirty) begin
        dirty_mark[IndexWidth'(rsp_tag)] = held[IndexWidth'(rsp_tag)];
      end else begin
        clean_free[IndexWidth'(rsp_tag)] = held[IndexWidth'(rsp_tag)];
      end
    end
    if (dirty_done && {1'b0, dirty_done_tag} < 6'(Depth)) begin
      done_free[IndexWidth'(dirty_done_tag)] = held[IndexWidth'(dirty_done_tag)];
    end
  end

  assign waiting_dirty = held & dirty & ~handed;
  assign dirty_load = ~dirty_valid | dirty_ready;

  always_comb begin
    dirty_any = 1'b0;
    dirty_index = 5'd0;
    for (int e = Depth - 1; e >= 0; e--) begin
      if (waiting_dirty[e]) begin
        dirty_any = 1'b1;
        dirty_index = 5'(e);
      end
    end
  end

  assign handing = (dirty_load & dirty_any) ? (Depth'(1) << dirty_index) : '0;

  // ---------------------------------------------------------------------------------------------
  // Slot page marks: an entry is marked for slot s when its line lies in s's page
  // ---------------------------------------------------------------------------------------------

  logic [3:0]       slot_busy_last;
  logic [3:0]       slot_taken;
  logic [1:0]       take_slot;
  logic [27:0]      take_page;
  logic [Depth-1:0] take_match;
  logic [3:0]       grant_in_slot;

  assign slot_taken = slot_busy & ~slot_busy_last;

  always_comb begin
    take_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_taken[s]) begin
        take_slot = 2'(s);
      end
    end
  end

  assign take_page = slot_page[take_slot];

  for (genvar e = 0; e < Depth; e++) begin : g_take
    assign take_match[e] = held[e] & (line[e][33:6] == take_page);
  end

  for (genvar s = 0; s < 4; s++) begin : g_grant_slot
    assign grant_in_slot[s] = slot_busy[s] & (grant_line[33:6] == slot_page[s]);
  end

  // ---------------------------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------------------------

  logic [Depth-1:0] freeing;
  logic [Depth-1:0] topup_write;

  assign freeing = clean_free | done_free;

  logic [Depth-1:0][3:0] mark_next;

  always_comb begin
    for (int e = 0; e < Depth; e++) begin
      for (int s = 0; s < 4; s++) begin
        if (slot_taken[s]) begin
          mark_next[e][s] = (s == int'(take_slot)) ? take_match[e] : held[e];
        end else begin
          mark_next[e][s] = 1'b0;
        end
        mark_next[e][s] = (mark_next[e][s] | mark[e][s] | (grant_write[e] & grant_in_slot[s])) & slot_busy[s] & ~freeing[e];
      end
    end
  end
  assign topup_write = topup_any ? (Depth'(1) << free_index) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      pooled <= '0;
      dirty <= '0;
      handed <= '0;
      mark <= '0;
      slot_busy_last <= 4'd0;
      entry_freed <= 1'b0;
    end else begin
      slot_busy_last <= slot_busy;
      entry_freed <= |freeing;
      for (int e = 0; e < Depth; e++) begin
        // dirty and handed are already clear on a free entry
        if (grant_write[e]) begin
          held[e] <= 1'b1;
          pooled[e] <= 1'b0;
        end else if (freeing[e]) begin
          held[e] <= 1'b0;
          dirty[e] <= 1'b0;
          handed[e] <= 1'b0;
        end else begin
          if (dirty_mark[e]) begin
            dirty[e] <= 1'b1;
          end
          if (handing[e]) begin
            handed[e] <= 1'b1;
          end
        end

        if (topup_write[e]) begin
          pooled[e] <= 1'b1;
        end else if (pooled[e] && !bank_active[pool_bank[e]]) begin
          pooled[e] <= 1'b0;
        end

        mark[e] <= mark_next[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < Depth; e++) begin
      if (grant_write[e]) begin
        line[e] <= grant_line;
        is_page[e] <= rec_page[grant_bank];
        page_slot[e] <= rec_slot[grant_bank];
      end
      if (topup_write[e]) begin
        pool_bank[e] <= topup_bank;
      end
    end
  end

  // Credit lists
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_length <= '0;
      topup_turn <= 2'd0;
      grant_turn <= 2'd0;
      credit_add <= 4'd0;
    end else begin
      credit_add <= topup_any ? (4'b0001 << topup_bank) : 4'b0000;
      if (topup_any) begin
        topup_turn <= (length_after_grant[topup_bank] == 3'd3 || (rec_valid[topup_bank] && rec_page[topup_bank])) ?
                      topup_bank + 2'd1 : topup_bank;
      end
      if (grant_any) begin
        grant_turn <= grant_bank + 2'd1;
      end
      for (int b = 0; b < 4; b++) begin
        if (!bank_active[b]) begin
          pool_length[b] <= 3'd0;
        end else begin
          pool_length[b] <= length_after_grant[b] + ((topup_any && topup_bank == 2'(b)) ? 3'd1 : 3'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [3:0][4:0] shifted;
      logic [2:0]      used;

      used = rec_grant[b] ? grant_count : 3'd0;
      for (int i = 0; i < 4; i++) begin
        shifted[i] = (i + int'(used) < 4) ? pool_list[b][i + int'(used)] : 5'd0;
      end
      if (topup_any && topup_bank == 2'(b)) begin
        shifted[length_after_grant[b][1:0]] = free_index;
      end
      pool_list[b] <= shifted;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Snoop register
  // ---------------------------------------------------------------------------------------------

  logic [1:0] issue_host;
  logic [3:0] issue_sent;

  always_comb begin
    issue_host = 2'd0;
    for (int h = 3; h >= 0; h--) begin
      if (issue_hosts[h]) begin
        issue_host = 2'(h);
      end
    end
  end

  assign issue_sent = (snp_valid & snp_ready) ? (4'b0001 << issue_host) : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_hosts <= 4'd0;
    end else if (grant_any) begin
      issue_valid <= 1'b1;
      issue_hosts <= grant_hosts;
    end else begin
      issue_hosts <= issue_hosts & ~issue_sent;
      issue_valid <= (issue_hosts & ~issue_sent) != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      issue_line <= grant_line;
      issue_tags <= grant_tags;
    end
  end

  assign snp_valid = issue_valid;
  assign snp_host = issue_host;
  assign snp_tag = issue_tags[issue_host];
  assign snp_addr = issue_line;

  // ---------------------------------------------------------------------------------------------
  // Dirty hand-off register
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty_valid <= 1'b0;
    end else if (dirty_load) begin
      dirty_valid <= dirty_any;
    end
  end

  always_ff @(posedge clk) begin
    if (dirty_load && dirty_any) begin
      dirty_tag <= dirty_index;
      dirty_writeback <= ~is_page[IndexWidth'(dirty_index)];
      dirty_slot <= page_slot[IndexWidth'(dirty_index)];
      dirty_addr <= line[IndexWidth'(dirty_index)];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Slot state to the sequencer
  // ---------------------------------------------------------------------------------------------

  always_comb begin
    slot_recall_pending = 4'd0;
    slot_other_pending = 4'd0;
    for (int e = 0; e < Depth; e++) begin
      for (int s = 0; s < 4; s++) begin
        if (held[e] && is_page[e] && page_slot[e] == 2'(s)) begin
          slot_recall_pending[s] = 1'b1;
        end else if (held[e] && mark[e][s]) begin
          slot_other_pending[s] = 1'b1;
        end
      end
    end
  end

endmodule
