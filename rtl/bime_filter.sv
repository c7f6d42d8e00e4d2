// Snoop filter: four banks, the choice of what each bank starts, page walks and completions.
// Each cycle a bank starts the request in L1 if it is the request's bank, or a set of the page
// walk, which takes a start no request wants while the bank keeps write-buffer rows for requests,
// and takes the start after 4 request starts. A walk reads the page's 16 sets in every bank,
// banks in parallel, and repeats a set whose snoops found too few credits. Completions leave
// from L5 straight into the link's downstream FIFO, only while its free count has room.
module bime_filter (
  input  logic              clk,
  input  logic              rst_n,

  // L1 head from ingest
  input  logic              head_valid,
  input  logic [33:0]       head_line,
  input  logic [1:0]        head_op,
  input  logic [1:0]        head_host,
  input  logic [2:0]        head_place,
  output logic              head_accept,
  input  logic              head_kill,

  // L5 results to ingest
  output logic              result_valid,
  output logic [2:0]        result_place,
  output logic              result_complete,
  output logic              result_wait_track,
  output logic              result_wait_credit,
  input  logic [5:0]        result_id,
  input  logic [3:0]        credit_wait,
  output logic [3:0]        pool_full,

  // Completions to the link
  output logic              cpl_valid,
  output logic [1:0]        cpl_host,
  output logic [5:0]        cpl_id,
  input  logic [4:0]        ds_free,

  // Page walks
  input  logic [3:0]        slot_busy,
  input  logic              walk_valid,
  output logic              walk_ready,
  input  logic [1:0]        walk_slot,
  input  logic [27:0]       walk_page,
  output logic              walk_done,
  output logic [1:0]        walk_done_slot,

  // Tracker
  output logic [3:0]        rec_valid,
  output logic [3:0][7:0]   rec_set,
  output logic [3:0][23:0]  rec_tag,
  output logic [3:0][3:0]   rec_hosts,
  output logic [3:0]        rec_page,
  output logic [3:0][1:0]   rec_slot,
  input  logic [3:0]        rec_grant,
  input  logic [3:0]        rec_left,
  output logic [3:0]        bank_active,
  input  logic [3:0]        credit_add,

  // Registers
  input  logic              inject_arm,
  output logic              inject_taken,
  output logic              sweep_done,
  output logic [3:0][3:0]   err_parity
);

  // Bank interface
  logic [3:0]       bank_ready;
  logic [3:0]       bank_follow_ready;
  logic [3:0]       bank_walk_room;
  logic [3:0]       request_go;
  logic [3:0]       bank_start;
  logic [3:0]       bank_request_busy;
  logic [3:0]       bank_walk_busy;
  logic [3:0]       bank_done_valid;
  logic [3:0][2:0]  bank_done_place;
  logic [3:0][1:0]  bank_done_host;
  logic [3:0]       bank_done_complete;
  logic [3:0]       bank_done_wait_track;
  logic [3:0]       bank_done_wait_credit;
  logic [3:0]       bank_walk_result;
  logic [3:0][3:0]  bank_walk_result_index;
  logic [3:0]       bank_walk_result_retry;
  logic [3:0]       bank_inject_taken;
  logic             inject_open;

  // Walk state
  logic             walk_active;
  logic [1:0]       walk_active_slot;
  logic [27:0]      walk_active_page;
  logic [3:0][15:0] walk_todo;
  logic [3:0][2:0]  walk_waited;
  logic [3:0][3:0]  walk_index;
  logic [3:0]       walk_want;
  logic [3:0]       walk_take;
  logic [3:0][2:0]  slot_age;
  logic             walk_finished;

  // Requests in L2 to L5, one bit per stage
  logic [3:0]       request_stages;
  logic [2:0]       requests_in_flight;
  logic             completion_room;
  logic [1:0]       head_bank;
  logic [3:0]       request_here;

  // Idle time of each bank for credit return
  // Walk sets need no credits to start or to record, so a bank that only walks gives its credits
  // back, and they can go to a bank whose walk record waits for more.
  logic [3:0][2:0]  bank_idle;
  logic [3:0]       bank_busy_now;

  // Request admission
  assign head_bank = head_line[1:0];
  assign requests_in_flight = 3'($countones(request_stages));
  assign completion_room = ds_free > {2'b0, requests_in_flight};
  assign request_here = {4{head_valid & completion_room & sweep_done}} & (4'b0001 << head_bank);

  // Walk set choice per bank: lowest set still to do
  for (genvar b = 0; b < 4; b++) begin : g_walk_choice
    always_comb begin
      walk_index[b] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (walk_todo[b][i]) begin
          walk_index[b] = 4'(i);
        end
      end
    end

    assign walk_want[b] = walk_active & (walk_todo[b] != 16'd0);
    // A walk set takes a start that no request wants while its bank keeps rows for requests, and
    // any start once 4 requests have started ahead of it.
    assign walk_take[b] = walk_want[b] & (walk_waited[b] == 3'd4 ? bank_ready[b] : bank_walk_room[b]) &
                          (~request_here[b] | (walk_waited[b] == 3'd4));
    // The head request starts when its bank has buffer room, or as a follow of the lookup in L2 of
    // its set. A walk that has waited its 4 starts stops follows, so the buffer drains and it starts.
    assign request_go[b] = request_here[b] &
                           (bank_ready[b] | (bank_follow_ready[b] & ~(walk_want[b] & (walk_waited[b] == 3'd4))));
    assign bank_start[b] = walk_take[b] | request_go[b];
  end

  assign head_accept = |(request_go & ~walk_take);

  // Start fields: a walk set or the head request
  logic [3:0][7:0]  start_set;
  logic [3:0][23:0] start_tag;

  for (genvar b = 0; b < 4; b++) begin : g_start
    assign start_set[b] = walk_take[b] ? {walk_active_page[3:0], walk_index[b]} : head_line[9:2];
    assign start_tag[b] = walk_take[b] ? walk_active_page[27:4] : head_line[33:10];
  end

  // Banks
  // The banks sweep in step from the same reset, so bank 0's sweep flop stands for all four. The
  // lclk side of ingest synchronizes it, and a synchronizer takes a single flop, not an AND of four.
  bime_filter_bank u_bank0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .sweep_done        (sweep_done),
    .ready             (bank_ready[0]),
    .walk_room         (bank_walk_room[0]),
    .follow_set        (head_line[9:2]),
    .follow_ready      (bank_follow_ready[0]),
    .start             (bank_start[0]),
    .start_walk        (walk_take[0]),
    .start_set         (start_set[0]),
    .start_tag         (start_tag[0]),
    .start_op          (head_op),
    .start_host        (head_host),
    .start_place       (head_place),
    .start_slot        (walk_active_slot),
    .kill              (head_kill),
    .active            (bank_active[0]),
    .credit_add        (credit_add[0]),
    .pool_full         (pool_full[0]),
    .rec_valid         (rec_valid[0]),
    .rec_set           (rec_set[0]),
    .rec_tag           (rec_tag[0]),
    .rec_hosts         (rec_hosts[0]),
    .rec_page          (rec_page[0]),
    .rec_slot          (rec_slot[0]),
    .rec_grant         (rec_grant[0]),
    .rec_left          (rec_left),
    .request_busy      (bank_request_busy[0]),
    .walk_busy         (bank_walk_busy[0]),
    .done_valid        (bank_done_valid[0]),
    .done_place        (bank_done_place[0]),
    .done_host         (bank_done_host[0]),
    .done_complete     (bank_done_complete[0]),
    .done_wait_track   (bank_done_wait_track[0]),
    .done_wait_credit  (bank_done_wait_credit[0]),
    .walk_result       (bank_walk_result[0]),
    .walk_result_index (bank_walk_result_index[0]),
    .walk_result_retry (bank_walk_result_retry[0]),
    .inject_arm        (inject_open),
    .inject_taken      (bank_inject_taken[0]),
    .parity_errors     (err_parity[0])
  );

  bime_filter_bank u_bank1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .sweep_done        (),
    .ready             (bank_ready[1]),
    .walk_room         (bank_walk_room[1]),
    .follow_set        (head_line[9:2]),
    .follow_ready      (bank_follow_ready[1]),
    .start             (bank_start[1]),
    .start_walk        (walk_take[1]),
    .start_set         (start_set[1]),
    .start_tag         (start_tag[1]),
    .start_op          (head_op),
    .start_host        (head_host),
    .start_place       (head_place),
    .start_slot        (walk_active_slot),
    .kill              (head_kill),
    .active            (bank_active[1]),
    .credit_add        (credit_add[1]),
    .pool_full         (pool_full[1]),
    .rec_valid         (rec_valid[1]),
    .rec_set           (rec_set[1]),
    .rec_tag           (rec_tag[1]),
    .rec_hosts         (rec_hosts[1]),
    .rec_page          (rec_page[1]),
    .rec_slot          (rec_slot[1]),
    .rec_grant         (rec_grant[1]),
    .rec_left          (rec_left),
    .request_busy      (bank_request_busy[1]),
    .walk_busy         (bank_walk_busy[1]),
    .done_valid        (bank_done_valid[1]),
    .done_place        (bank_done_place[1]),
    .done_host         (bank_done_host[1]),
    .done_complete     (bank_done_complete[1]),
    .done_wait_track   (bank_done_wait_track[1]),
    .done_wait_credit  (bank_done_wait_credit[1]),
    .walk_result       (bank_walk_result[1]),
    .walk_result_index (bank_walk_result_index[1]),
    .walk_result_retry (bank_walk_result_retry[1]),
    .inject_arm        (inject_open),
    .inject_taken      (bank_inject_taken[1]),
    .parity_errors     (err_parity[1])
  );

  bime_filter_bank u_bank2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .sweep_done        (),
    .ready             (bank_ready[2]),
    .walk_room         (bank_walk_room[2]),
    .follow_set        (head_line[9:2]),
    .follow_ready      (bank_follow_ready[2]),
    .start             (bank_start[2]),
    .start_walk        (walk_take[2]),
    .start_set         (start_set[2]),
    .start_tag         (start_tag[2]),
    .start_op          (head_op),
    .start_host        (head_host),
    .start_place       (head_place),
    .start_slot        (walk_active_slot),
    .kill              (head_kill),
    .active            (bank_active[2]),
    .credit_add        (credit_add[2]),
    .pool_full         (pool_full[2]),
    .rec_valid         (rec_valid[2]),
    .rec_set           (rec_set[2]),
    .rec_tag           (rec_tag[2]),
    .rec_hosts         (rec_hosts[2]),
    .rec_page          (rec_page[2]),
    .rec_slot          (rec_slot[2]),
    .rec_grant         (rec_grant[2]),
    .rec_left          (rec_left),
    .request_busy      (bank_request_busy[2]),
    .walk_busy         (bank_walk_busy[2]),
    .done_valid        (bank_done_valid[2]),
    .done_place        (bank_done_place[2]),
    .done_host         (bank_done_host[2]),
    .done_complete     (bank_done_complete[2]),
    .done_wait_track   (bank_done_wait_track[2]),
    .done_wait_credit  (bank_done_wait_credit[2]),
    .walk_result       (bank_walk_result[2]),
    .walk_result_index (bank_walk_result_index[2]),
    .walk_result_retry (bank_walk_result_retry[2]),
    .inject_arm        (inject_open),
    .inject_taken      (bank_inject_taken[2]),
    .parity_errors     (err_parity[2])
  );

  bime_filter_bank u_bank3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .sweep_done        (),
    .ready             (bank_ready[3]),
    .walk_room         (bank_walk_room[3]),
    .follow_set        (head_line[9:2]),
    .follow_ready      (bank_follow_ready[3]),
    .start             (bank_start[3]),
    .start_walk        (walk_take[3]),
    .start_set         (start_set[3]),
    .start_tag         (start_tag[3]),
    .start_op          (head_op),
    .start_host        (head_host),
    .start_place       (head_place),
    .start_slot        (walk_active_slot),
    .kill              (head_kill),
    .active            (bank_active[3]),
    .credit_add        (credit_add[3]),
    .pool_full         (pool_full[3]),
    .rec_valid         (rec_valid[3]),
    .rec_set           (rec_set[3]),
    .rec_tag           (rec_tag[3]),
    .rec_hosts         (rec_hosts[3]),
    .rec_page          (rec_page[3]),
    .rec_slot          (rec_slot[3]),
    .rec_grant         (rec_grant[3]),
    .rec_left          (rec_left),
    .request_busy      (bank_request_busy[3]),
    .walk_busy         (bank_walk_busy[3]),
    .done_valid        (bank_done_valid[3]),
    .done_place        (bank_done_place[3]),
    .done_host         (bank_done_host[3]),
    .done_complete     (bank_done_complete[3]),
    .done_wait_track   (bank_done_wait_track[3]),
    .done_wait_credit  (bank_done_wait_credit[3]),
    .walk_result       (bank_walk_result[3]),
    .walk_result_index (bank_walk_result_index[3]),
    .walk_result_retry (bank_walk_result_retry[3]),
    .inject_arm        (inject_open),
    .inject_taken      (bank_inject_taken[3]),
    .parity_errors     (err_parity[3])
  );

  // L5 results, at most one request a cycle since L1 starts at most one
  logic       done_complete;
  logic       done_track;
  logic       done_credit;
  logic [1:0] done_host;

  always_comb begin
    result_place = 3'd0;
    done_complete = 1'b0;
    done_track = 1'b0;
    done_credit = 1'b0;
    done_host = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (bank_done_valid[b]) begin
        result_place = result_place | bank_done_place[b];
        done_complete = done_complete | bank_done_complete[b];
        done_track = done_track | bank_done_wait_track[b];
        done_credit = done_credit | bank_done_wait_credit[b];
        done_host = done_host | bank_done_host[b];
      end
    end
  end

  // A completion that finds the downstream FIFO full is replayed, which changes nothing the second time
  assign result_valid = |bank_done_valid;
  assign cpl_valid = result_valid & done_complete & (ds_free != 5'd0);
  assign cpl_host = done_host;
  assign cpl_id = result_id;
  assign result_complete = cpl_valid;
  assign result_wait_track = done_track;
  assign result_wait_credit = done_credit;

  // Injection goes to one lookup, whichever bank writes first. A bank reports its use one cycle
  // after L4, when a request of another bank can already be in L4, so that report closes it too,
  // and inject_taken closes it in the next cycle, at whose end the register file clears INJECT.
  // From then on INJECT alone opens it: a write of INJECT at that same edge wins over the clear,
  // so a 1 written there leaves injection open to the next writing lookup.
  assign inject_open = inject_arm & ~inject_taken & ~(|bank_inject_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_taken <= 1'b0;
    end else begin
      inject_taken <= |bank_inject_taken;
    end
  end

  // Requests in flight and bank activity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_stages <= 4'd0;
      bank_idle <= {4{3'd4}};
    end else begin
      request_stages <= {request_stages[2:0], head_accept};
      for (int b = 0; b < 4; b++) begin
        if (bank_busy_now[b]) begin
          bank_idle[b] <= 3'd0;
        end else if (bank_idle[b] != 3'd4) begin
          bank_idle[b] <= bank_idle[b] + 3'd1;
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_active
    assign bank_busy_now[b] = (head_valid & (head_bank == 2'(b))) | bank_request_busy[b] | rec_valid[b] |
                              credit_wait[b];
    assign bank_active[b] = bank_idle[b] != 3'd4;
  end

  // Walk sequencing. A slot's walk starts once the slot has been busy for 4 cycles, so every request
  // of its page that passed L1 before the slot took the page has finished L5.
  assign walk_finished = walk_active & (walk_todo == '0) & (bank_walk_busy == 4'd0) & (rec_valid == 4'd0);
  assign walk_ready = ~walk_active & sweep_done & (slot_age[walk_slot] == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_todo <= '0;
      walk_waited <= '0;
      walk_done <= 1'b0;
      slot_age <= '0;
    end else begin
      walk_done <= walk_finished;
      if (walk_valid && walk_ready) begin
        walk_active <= 1'b1;
        walk_todo <= {4{16'hFFFF}};
      end else if (walk_finished) begin
        walk_active <= 1'b0;
      end
      for (int b = 0; b < 4; b++) begin
        if (walk_take[b]) begin
          walk_todo[b][walk_index[b]] <= 1'b0;
          walk_waited[b] <= 3'd0;
        end else if (walk_want[b] && bank_start[b] && walk_waited[b] != 3'd4) begin
          walk_waited[b] <= walk_waited[b] + 3'd1;
        end
        if (bank_walk_result[b] && bank_walk_result_retry[b]) begin
          walk_todo[b][bank_walk_result_index[b]] <= 1'b1;
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (!slot_busy[s]) begin
          slot_age[s] <= 3'd0;
        end else if (slot_age[s] != 3'd4) begin
          slot_age[s] <= slot_age[s] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_valid && walk_ready) begin
      walk_active_slot <= walk_slot;
      walk_active_page <= walk_page;
    end
    if (walk_finished) begin
      walk_done_slot <= walk_active_slot;
    end
  end

endmodule
