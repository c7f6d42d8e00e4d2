// One bank of the snoop filter: 256 sets by 8 ways in two 256x128 SRAMs, with its lookup pipeline
// L2 to L5. A lookup reads its row in L2, registers the row in L3 (taking the newest copy from the
// lookup ahead in L4 or from the write buffer), decides its effect, snoops and new row in L4, and
// reports in L5. Changed rows go through a four-row write buffer that writes in cycles without a
// read, and a lookup only starts while the buffer is sure to have room for its row. A lookup that
// starts right behind a lookup of its own set (a follow) reads nothing: it takes the row of the
// lookup ahead in L3, and its SRAM cycle goes to the write buffer, so it needs no buffer room to
// start. The plan's section Port bandwidth and the lookup bound derives the start rules.
module bime_filter_bank (
  input  logic         clk,
  input  logic         rst_n,

  output logic         sweep_done,

  // Lookup start, L1 to L2
  // ready: a request, or a walk set that has waited its turn, may start and read; walk_room: any
  // walk set may start and still leave SPARE rows for requests; follow_ready: a request of
  // follow_set may start as a follow
  output logic         ready,
  output logic         walk_room,
  input  logic  [7:0]  follow_set,
  output logic         follow_ready,
  input  logic         start,
  input  logic         start_walk,
  input  logic [7:0]   start_set,
  input  logic [23:0]  start_tag,
  input  logic [1:0]   start_op,
  input  logic [1:0]   start_host,
  input  logic [2:0]   start_place,
  input  logic [1:0]   start_slot,
  input  logic         kill,

  // Credits
  input  logic         active,
  input  logic         credit_add,
  output logic         pool_full,

  // Recall record to the tracker
  output logic         rec_valid,
  output logic [7:0]   rec_set,
  output logic [23:0]  rec_tag,
  output logic [3:0]   rec_hosts,
  output logic         rec_page,
  output logic [1:0]   rec_slot,
  input  logic         rec_grant,
  input  logic [3:0]   rec_left,

  // Occupancy
  output logic         request_busy,
  output logic         walk_busy,

  // L5 results
  output logic         done_valid,
  output logic [2:0]   done_place,
  output logic [1:0]   done_host,
  output logic         done_complete,
  output logic         done_wait_track,
  output logic         done_wait_credit,
  output logic         walk_result,
  output logic [3:0]   walk_result_index,
  output logic         walk_result_retry,

  // Parity
  input  logic         inject_arm,
  output logic         inject_taken,
  output logic [3:0]   parity_errors
);

  localparam int ROWS = 4;   // write buffer rows
  localparam int SPARE = 2;  // rows a walk set leaves free unless it has waited its turn
  localparam logic [1:0] OpReadShared = 2'd0;
  localparam logic [1:0] OpReadOwn = 2'd1;
  localparam logic [1:0] OpEvict = 2'd2;
  localparam logic [1:0] OpBad = 2'd3;

  // Reset sweep
  logic       sweeping;
  logic [7:0] sweep_row;

  // SRAM port registers
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_addr;
  logic [255:0] sram_rdata;

  // L2
  logic        l2_valid;
  logic        l2_follow;
  logic        l2_walk;
  logic [7:0]  l2_set;
  logic [23:0] l2_tag;
  logic [1:0]  l2_op;
  logic [1:0]  l2_host;
  logic [2:0]  l2_place;
  logic [1:0]  l2_slot;

  // L3
  logic        l3_valid;
  logic        l3_follow;
  logic        l3_walk;
  logic        l3_kill;
  logic [7:0]  l3_set;
  logic [23:0] l3_tag;
  logic [1:0]  l3_op;
  logic [1:0]  l3_host;
  logic [2:0]  l3_place;
  logic [1:0]  l3_slot;
  logic        forward_l4;
  logic [ROWS-1:0] forward_buffer;

  // L4
  logic         l4_valid;
  logic         l4_walk;
  logic         l4_kill;
  logic [7:0]   l4_set;
  logic [23:0]  l4_tag;
  logic [1:0]   l4_op;
  logic [1:0]   l4_host;
  logic [2:0]   l4_place;
  logic [1:0]   l4_slot;
  logic         l4_tag_parity;
  logic [255:0] l4_row;
  logic [7:0]   l4_odd;

  // Write buffer, entry 0 is the head and drives the SRAM write data
  logic [ROWS-1:0] buffer_valid;
  logic [7:0]   buffer_set [ROWS];
  logic [255:0] buffer_row [ROWS];
  logic [7:0]   buffer_odd [ROWS];
  logic         buffer_pop;
  logic [2:0]   buffer_left;
  logic [2:0]   buffer_demand;

  // Credits and recall history
  logic [2:0]  credits;
  logic [2:0]  history_valid;
  logic [7:0]  history_set [3];
  logic [23:0] history_tag [3];

  // SRAMs
  bime_sram_256x128 u_sram_lo (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (buffer_row[0][127:0]),
    .rdata  (sram_rdata[127:0])
  );

  bime_sram_256x128 u_sram_hi (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (buffer_row[0][255:128]),
    .rdata  (sram_rdata[255:128])
  );

  // ---------------------------------------------------------------------------------------------
  // L4 decode of the row
  // ---------------------------------------------------------------------------------------------

  logic [3:0]  host_mask;
  logic        l4_request;
  logic        l4_read;
  logic [23:0] way_tag [8];
  logic [3:0]  way_presence [8];
  logic [1:0]  way_state [8];
  logic [7:0]  way_nru;
  logic [7:0]  way_valid;
  logic [7:0]  way_tag_parity;
  logic [7:0]  way_bad_parity;
  logic [7:0]  way_match;
  logic        hit;

  assign host_mask = 4'b0001 << l4_host;
  assign l4_request = l4_valid & ~l4_walk;
  assign l4_read = l4_op == OpReadShared || l4_op == OpReadOwn;

  for (genvar w = 0; w < 8; w++) begin : g_decode
    assign way_tag[w] = l4_row[32*w +: 24];
    assign way_presence[w] = l4_row[32*w+24 +: 4];
    assign way_state[w] = l4_row[32*w+28 +: 2];
    assign way_nru[w] = l4_row[32*w+30];
    assign way_valid[w] = way_state[w] != 2'd0;
    assign way_tag_parity[w] = l4_odd[w] ^ (^l4_row[32*w+24 +: 8]);
    assign way_bad_parity[w] = way_valid[w] & l4_odd[w];
    assign way_match[w] = way_valid[w] & (way_tag[w] == l4_tag);
  end

  assign hit = |way_match;

  // Record register
  // A walk record takes its entries from the pool when the tracker grants it, as many as the pool
  // holds, and keeps the hosts left. A request record takes its credits here in L4, so it must not
  // pass a walk record granted in this cycle, whose entries still count in credits.
  logic       rec_done;
  logic       walk_blocked;
  logic       request_blocked;
  logic [2:0] rec_taken;

  assign rec_done = rec_grant & (rec_left == 4'b0000);
  assign walk_blocked = rec_valid & ~rec_done;
  assign request_blocked = rec_valid & (rec_page | ~rec_done);
  assign rec_taken = (rec_grant & rec_page) ? 3'($countones(rec_hosts & ~rec_left)) : 3'd0;

  // Effect on each way as if it were the hit way
  logic [3:0] hit_presence [8];
  logic [1:0] hit_state [8];
  logic [3:0] hit_recall [8];
  logic [7:0] hit_change;
  logic [7:0] hit_stays;
  logic [7:0] hit_short;
  logic [2:0] hit_credits_left [8];

  for (genvar w = 0; w < 8; w++) begin : g_effect
    logic [3:0] others;
    logic       exclusive;
    logic [3:0] recall;
    logic [3:0] kept;
    logic [3:0] presence;
    logic [1:0] state;

    assign others = way_presence[w] & ~host_mask;
    assign exclusive = way_state[w][1];
    assign kept = way_presence[w] & host_mask;

    always_comb begin
      recall = 4'b0000;
      presence = way_presence[w];
      state = way_state[w];
      if (l4_walk) begin
        recall = way_presence[w];
        presence = 4'b0000;
        state = 2'd0;
      end else if (l4_op == OpReadShared) begin
        if (exclusive && others != 4'b0000) begin
          recall = others;
          presence = kept;
          state = kept != 4'b0000 ? way_state[w] : 2'd0;
        end else if (!exclusive) begin
          presence = way_presence[w] | host_mask;
          state = 2'd1;
        end
      end else if (l4_op == OpReadOwn) begin
        if (others != 4'b0000) begin
          recall = others;
          presence = kept;
          state = kept != 4'b0000 ? way_state[w] : 2'd0;
        end else begin
          presence = host_mask;
          state = 2'd2;
        end
      end else if (l4_op == OpEvict) begin
        presence = way_presence[w] & ~host_mask;
        state = presence != 4'b0000 ? way_state[w] : 2'd0;
      end
    end

    assign hit_recall[w] = recall;
    assign hit_presence[w] = presence;
    assign hit_state[w] = state;
    assign hit_change[w] = {state, presence} != {way_state[w], way_presence[w]};
    assign hit_stays[w] = state != 2'd0;
    assign hit_short[w] = l4_walk ? ((recall != 4'b0000) & walk_blocked)
                                  : (($countones(recall) > credits) | ((recall != 4'b0000) & request_blocked));
    assign hit_credits_left[w] = credits - 3'($countones(recall));
  end

  // Way for a new entry: lowest free way, else lowest NRU way, else way 0
  logic [7:0] free_first;
  logic [7:0] nru_first;
  logic [7:0] alloc_way;
  logic       set_full;
  logic [3:0] victim_hosts;
  logic [23:0] victim_tag;
  logic       victim_short;
  logic [2:0] victim_credits_left;
  logic       allocate;

  always_comb begin
    free_first = 8'd0;
    for (int w = 7; w >= 0; w--) begin
      if (!way_valid[w]) begin
        free_first = 8'd1 << w;
      end
    end
  end

  always_comb begin
    nru_first = 8'd1;
    for (int w = 7; w >= 0; w--) begin
      if (way_nru[w]) begin
        nru_first = 8'd1 << w;
      end
    end
  end

  assign set_full = &way_valid;
  assign alloc_way = set_full ? nru_first : free_first;

  always_comb begin
    victim_hosts = 4'b0000;
    victim_tag = 24'd0;
    for (int w = 0; w < 8; w++) begin
      victim_hosts = victim_hosts | (way_presence[w] & {4{nru_first[w]}});
      victim_tag = victim_tag | (way_tag[w] & {24{nru_first[w]}});
    end
    victim_hosts = victim_hosts & {4{set_full}};
  end

  assign victim_short = ($countones(victim_hosts) > credits) | ((victim_hosts != 4'b0000) & request_blocked);
  assign victim_credits_left = credits - 3'($countones(victim_hosts));
  assign allocate = l4_request & l4_read & ~hit;

  // NRU after a write that leaves way a valid, for each a
  logic [7:0] nru_none_left;

  for (genvar a = 0; a < 8; a++) begin : g_nru
    logic [7:0] others_mask;

    assign others_mask = ~(8'd1 << a);
    assign nru_none_left[a] = (way_valid & way_nru & others_mask) == 8'd0;
  end

  // Recall seen since L1
  logic history_match;

  always_comb begin
    history_match = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (history_valid[i] && history_set[i] == l4_set && history_tag[i] == l4_tag) begin
        history_match = 1'b1;
      end
    end
  end

  // Outcome
  logic [7:0] accessed;
  logic [3:0] recall_hosts;
  logic       short;
  logic       replay;
  logic       change;
  logic       stays;
  logic       writes;
  logic       record;
  logic       own_recall;
  logic       inject_here;
  logic       none_left;
  logic       check_parity;

  assign accessed = hit ? way_match : alloc_way;

  always_comb begin
    recall_hosts = 4'b0000;
    for (int w = 0; w < 8; w++) begin
      recall_hosts = recall_hosts | (hit_recall[w] & {4{way_match[w]}});
    end
    if (!hit) begin
      recall_hosts = allocate ? victim_hosts : 4'b0000;
    end
  end

  assign short = hit ? |(way_match & hit_short) : (allocate & victim_short);
  assign replay = (l4_request & (l4_kill | history_match)) | short;
  assign change = hit ? |(way_match & hit_change) : allocate;
  assign stays = hit ? |(way_match & hit_stays) : allocate;
  assign writes = l4_valid & ~replay & change & (l4_walk | l4_op != OpBad);
  assign record = l4_valid & ~replay & (recall_hosts != 4'b0000) & (l4_walk | l4_op != OpBad);
  assign own_recall = l4_request & hit & (recall_hosts != 4'b0000);
  assign inject_here = inject_arm & writes & l4_request & stays;
  assign none_left = |(accessed & nru_none_left);
  assign check_parity = l4_valid & (l4_walk | (~l4_kill & l4_op != OpBad));

  // Credits left after this lookup's snoops, chosen late from counts worked out for every way
  logic [2:0] credits_left;

  always_comb begin
    credits_left = victim_credits_left;
    if (hit) begin
      credits_left = 3'd0;
      for (int w = 0; w < 8; w++) begin
        credits_left = credits_left | (hit_credits_left[w] & {3{way_match[w]}});
      end
    end
    if (!record || l4_walk) begin
      credits_left = credits;
    end
  end

  // Parity of every candidate entry, from fields that are known before the way is chosen, so that
  // only the NRU bit's XOR follows the way select. An entry that stays gets its parity afresh, which
  // makes a bad one good when the row is written. The new row is only used when it is written, so
  // its injected parity need not wait for writes.
  logic       inject_now;
  logic [1:0] new_state;
  logic       new_parity;
  logic [7:0] hit_parity;
  logic [7:0] kept_parity;

  assign inject_now = inject_arm & l4_request;
  assign new_state = l4_op == OpReadShared ? 2'd1 : 2'd2;
  assign new_parity = l4_tag_parity ^ (^new_state) ^ (^host_mask) ^ inject_now;

  for (genvar w = 0; w < 8; w++) begin : g_parity
    assign hit_parity[w] = way_tag_parity[w] ^ (^hit_state[w]) ^ (^hit_presence[w]) ^ inject_now;
    assign kept_parity[w] = l4_odd[w] ^ way_nru[w] ^ l4_row[32*w+31];
  end

  // New row. Every entry of it has good parity but the injected one.
  logic [255:0] new_row;
  logic [7:0]   new_odd;

  for (genvar w = 0; w < 8; w++) begin : g_row
    logic [30:0] fields;
    logic        parity;

    always_comb begin
      fields = l4_row[32*w +: 31];
      if (accessed[w]) begin
        if (!stays) begin
          fields = 31'd0;
          parity = 1'b0;
        end else if (hit) begin
          fields = {1'b0, hit_state[w], hit_presence[w], way_tag[w]};
          parity = hit_parity[w];
        end else begin
          fields = {1'b0, new_state, host_mask, l4_tag};
          parity = new_parity;
        end
      end else begin
        fields[30] = way_nru[w] | (stays & none_left & way_valid[w]);
        parity = kept_parity[w] ^ fields[30];
      end
    end

    assign new_row[32*w +: 32] = {parity, fields};
    assign new_odd[w] = accessed[w] & stays & inject_now;
  end

  // ---------------------------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------------------------

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2_follow <= 1'b0;
      l3_valid <= 1'b0;
      l3_follow <= 1'b0;
      l3_kill <= 1'b0;
      l4_valid <= 1'b0;
      l4_kill <= 1'b0;
    end else begin
      l2_valid <= start;
      l2_follow <= follow;
      l3_valid <= l2_valid;
      l3_follow <= l2_follow;
      l3_kill <= kill & l2_valid & ~l2_walk;
      l4_valid <= l3_valid;
      l4_kill <= l3_kill;
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    l2_walk <= start_walk;
    l2_set <= start_set;
    l2_tag <= start_tag;
    l2_op <= start_op;
    l2_host <= start_host;
    l2_place <= start_place;
    l2_slot <= start_slot;

    l3_walk <= l2_walk;
    l3_set <= l2_set;
    l3_tag <= l2_tag;
    l3_op <= l2_op;
    l3_host <= l2_host;
    l3_place <= l2_place;
    l3_slot <= l2_slot;

    l4_walk <= l3_walk;
    l4_set <= l3_set;
    l4_tag <= l3_tag;
    l4_op <= l3_op;
    l4_host <= l3_host;
    l4_place <= l3_place;
    l4_slot <= l3_slot;
    l4_tag_parity <= ^l3_tag;
  end

  // L3 row with forwarding: the row written by the lookup ahead in L4 is newest, then the younger
  // buffer row. A lookup ahead that writes nothing leaves the SRAM and buffer copies current. A
  // follow lookup read nothing, and the lookup ahead in L4 is of its set and holds the newest row,
  // so the follow keeps L4's row when that lookup writes nothing. Each entry's parity check (an odd
  // count of ones) comes along with the row, so that L4 has no wide XOR.
  logic [7:0] sram_odd;

  for (genvar w = 0; w < 8; w++) begin : g_sram_parity
    assign sram_odd[w] = ^sram_rdata[32*w +: 32];
  end

  assign forward_l4 = writes & (l4_set == l3_set);
  for (genvar i = 0; i < ROWS; i++) begin : g_forward
    assign forward_buffer[i] = buffer_valid[i] & (buffer_set[i] == l3_set);
  end

  always_ff @(posedge clk) begin
    if (forward_l4) begin
      l4_row <= new_row;
      l4_odd <= new_odd;
    end else if (l3_follow) begin
      l4_row <= l4_row;
      l4_odd <= l4_odd;
    end else if (forward_buffer != '0) begin
      for (int i = 0; i < ROWS; i++) begin
        if (forward_buffer[i]) begin
          l4_row <= buffer_row[i];
          l4_odd <= buffer_odd[i];
        end
      end
    end else begin
      l4_row <= sram_rdata;
      l4_odd <= sram_odd;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Write buffer and SRAM access
  // ---------------------------------------------------------------------------------------------

  logic push;
  logic write_next;
  logic follow;
  logic reads;

  // A start follows when the lookup ahead, in L2, is of the same set: it is then in L4 when this one
  // is in L3. The head request may start as a follow while the buffer is short of room, since its
  // SRAM cycle writes the buffer (the plan, Port bandwidth and the lookup bound).
  assign follow = start & l2_valid & (start_set == l2_set);
  assign reads = start & ~follow;
  assign follow_ready = ~sweeping & l2_valid & (follow_set == l2_set);
  assign push = writes;
  assign buffer_pop = sram_write & buffer_valid[0];
  assign buffer_left = 3'($countones(buffer_valid)) - {2'b0, buffer_pop};

  // Rows this bank may still have to hold once a new lookup's row arrives, if no other lookup
  // starts after it: the rows left after this cycle's write and one for each lookup in L3 and L4. The
  // lookup in L2 needs no room of its own, since the cycle after this one writes, so a start within
  // ROWS is safe whatever starts later. ready also counts the lookup in L2. That paces a run of
  // writing requests to one bank to a start every two cycles, each held one cycle, where the rule
  // without it lets two start and then holds the next one for two cycles.
  assign buffer_demand = buffer_left + {2'b0, l4_valid} + {2'b0, l3_valid};
  assign ready = ~sweeping & (buffer_demand + {2'b0, l2_valid} <= 3'(ROWS));
  assign walk_room = ~sweeping & (buffer_demand <= 3'(ROWS - SPARE));

  assign write_next = ~reads & ((buffer_left != 3'd0) | push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sweeping <= 1'b1;
      sweep_row <= 8'd0;
    end else if (sweeping) begin
      sram_enable <= 1'b1;
      sram_write <= 1'b1;
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweeping <= 1'b0;
      end
    end else begin
      sram_enable <= reads | write_next;
      sram_write <= write_next;
      for (int i = 0; i < ROWS; i++) begin
        buffer_valid[i] <= (3'(i) < buffer_left) | (push & (3'(i) == buffer_left));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      sram_addr <= sweep_row;
      buffer_row[0] <= 256'd0;
    end else begin
      if (reads) begin
        sram_addr <= start_set;
      end else if (buffer_left != 3'd0) begin
        sram_addr <= buffer_pop ? buffer_set[1] : buffer_set[0];
      end else begin
        sram_addr <= l4_set;
      end

      for (int i = 0; i < ROWS; i++) begin
        if (3'(i) == buffer_left) begin
          buffer_row[i] <= new_row;
          buffer_odd[i] <= new_odd;
          buffer_set[i] <= l4_set;
        end else if (buffer_pop && i < ROWS - 1) begin
          buffer_row[i] <= buffer_row[i + 1];
          buffer_odd[i] <= buffer_odd[i + 1];
          buffer_set[i] <= buffer_set[i + 1];
        end
      end
    end
  end

  assign sweep_done = ~sweeping;

  // ---------------------------------------------------------------------------------------------
  // Credits, recall record and history
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'd0;
      rec_valid <= 1'b0;
      history_valid <= 3'b000;
    end else begin
      if (!active) begin
        credits <= 3'd0;
      end else begin
        credits <= credits_left + {2'b0, credit_add} - rec_taken;
      end
      rec_valid <= record | (rec_valid & ~rec_done);
      history_valid <= {history_valid[1:0], record};
    end
  end

  always_ff @(posedge clk) begin
    if (record) begin
      rec_set <= l4_set;
      rec_tag <= hit ? l4_tag : victim_tag;
      rec_hosts <= recall_hosts;
      rec_page <= l4_walk;
      rec_slot <= l4_slot;
    end else if (rec_grant) begin
      rec_hosts <= rec_left;
    end
    history_set[0] <= l4_set;
    history_tag[0] <= hit ? l4_tag : victim_tag;
    history_set[1] <= history_set[0];
    history_tag[1] <= history_tag[0];
    history_set[2] <= history_set[1];
    history_tag[2] <= history_tag[1];
  end

  // ---------------------------------------------------------------------------------------------
  // L5 results
  // ---------------------------------------------------------------------------------------------

  logic l5_request;
  logic l5_walk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l5_request <= 1'b0;
      l5_walk <= 1'b0;
      inject_taken <= 1'b0;
      parity_errors <= 4'd0;
    end else begin
      l5_request <= l4_request;
      l5_walk <= l4_valid & l4_walk;
      inject_taken <= inject_here;
      parity_errors <= check_parity ? 4'($countones(way_bad_parity)) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    done_place <= l4_place;
    done_host <= l4_host;
    done_complete <= ~replay & ~own_recall;
    done_wait_track <= history_match | (own_recall & ~replay);
    done_wait_credit <= short;
    walk_result_index <= l4_set[3:0];
    walk_result_retry <= replay;
  end

  assign pool_full = credits == 3'd4;
  assign done_valid = l5_request;
  assign walk_result = l5_walk;
  assign request_busy = (l2_valid & ~l2_walk) | (l3_valid & ~l3_walk) | (l4_valid & ~l4_walk);
  assign walk_busy = (l2_valid & l2_walk) | (l3_valid & l3_walk) | (l4_valid & l4_walk) | l5_walk;

endmodule
