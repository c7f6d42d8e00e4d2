// Request ingest: the lk_req port on lclk, the request FIFO into mclk, the L1 head register and the
// eight-place wait queue. A request reserves a place when it is read from the FIFO and keeps it until
// its completion is pushed, so the FIFO is read only while a place is free. L1 checks the head for a
// tracker entry of its line, a busy slot of its page and an older request to its line in any place;
// a request that meets one is marked and passes L2 to L5 without effect, then waits in its place.
// The oldest waiting request whose cause has cleared and that has no older request to its line
// goes back through L1 ahead of the FIFO.
module bime_ingest (
  // lclk side
  input  logic              lclk,
  input  logic              lclk_mrst_n,
  input  logic              lclk_port_clear,
  input  logic              test_enable,
  input  logic              lk_req_valid,
  output logic              lk_req_ready,
  input  logic [1:0]        lk_req_host,
  input  logic [1:0]        lk_req_op,
  input  logic [5:0]        lk_req_id,
  input  logic [33:0]       lk_req_addr,

  // mclk side
  input  logic              mclk,
  input  logic              mclk_rst_n,
  input  logic              sweep_done,
  output logic              fifo_read,
  output logic              err_opcode,

  // L1 head to the filter
  output logic              head_valid,
  output logic [33:0]       head_line,
  output logic [1:0]        head_op,
  output logic [1:0]        head_host,
  output logic [2:0]        head_place,
  input  logic              head_accept,
  output logic              head_kill,

  // L1 checks
  input  logic              probe_match,
  input  logic [3:0]        slot_busy,
  input  logic [3:0][27:0]  slot_page,

  // L5 results
  input  logic              result_valid,
  input  logic [2:0]        result_place,
  input  logic              result_complete,
  input  logic              result_wait_track,
  input  logic              result_wait_credit,
  output logic [5:0]        result_id,

  // Wake-up events
  input  logic              entry_freed,
  input  logic [3:0]        pool_full,
  output logic [3:0]        credit_wait
);

  localparam int Width = 44;

  // ---------------------------------------------------------------------------------------------
  // lclk port and request FIFO
  // ---------------------------------------------------------------------------------------------

  logic             sweep_done_lclk;
  logic             port_clear;
  logic             skid_valid;
  logic             fifo_wready;
  logic [Width-1:0] skid_data;
  logic             fifo_rvalid;
  logic             fifo_rready;
  logic [Width-1:0] fifo_rdata;

  // Status outputs of the port buffers that ingest does not use
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]       skid_count;
  logic             skid_taken;
  logic [4:0]       fifo_free;
  /* verilator lint_on UNUSEDSIGNAL */

  bime_sync #(.WIDTH(1)) u_sweep_sync (
    .clk   (lclk),
    .rst_n (lclk_mrst_n),
    .d     (sweep_done),
    .q     (sweep_done_lclk)
  );

  assign port_clear = lclk_port_clear | ~sweep_done_lclk;

  bime_skid_buffer #(.WIDTH(Width)) u_req_skid (
    .clk         (lclk),
    .rst_n       (lclk_mrst_n),
    .clear       (port_clear),
    .test_enable (test_enable),
    .in_valid    (lk_req_valid),
    .in_ready    (lk_req_ready),
    .in_data     ({lk_req_host, lk_req_op, lk_req_id, lk_req_addr}),
    .out_valid   (skid_valid),
    .out_ready   (fifo_wready),
    .out_data    (skid_data),
    .count       (skid_count),
    .taken       (skid_taken)
  );

  bime_async_fifo #(.WIDTH(Width), .DEPTH(16)) u_req_fifo (
    .wclk   (lclk),
    .wrst_n (lclk_mrst_n),
    .wvalid (skid_valid),
    .wready (fifo_wready),
    .wdata  (skid_data),
    .wfree  (fifo_free),
    .rclk   (mclk),
    .rrst_n (mclk_rst_n),
    .rvalid (fifo_rvalid),
    .rready (fifo_rready),
    .rdata  (fifo_rdata)
  );

  logic [1:0]  new_host;
  logic [1:0]  new_op;
  logic [5:0]  new_id;
  logic [33:0] new_line;

  assign {new_host, new_op, new_id, new_line} = fifo_rdata;

  // ---------------------------------------------------------------------------------------------
  // Places
  // ---------------------------------------------------------------------------------------------

  logic [7:0]       place_used;
  logic [7:0]       place_waiting;
  logic [7:0]       wait_track;
  logic [7:0]       wait_slot;
  logic [7:0]       wait_credit;
  logic [7:0][7:0]  place_older;
  logic [7:0][7:0]  place_before;
  logic [1:0]       place_host [8];
  logic [1:0]       place_op [8];
  logic [5:0]       place_id [8];
  logic [33:0]      place_line [8];
  logic [3:0]       slot_busy_last;
  logic             slot_freed;

  // Completion frees the place at once
  logic       completing;
  logic [7:0] freeing;
  logic [7:0] returning;

  assign completing = result_valid & result_complete;
  assign freeing = completing ? (8'd1 << result_place) : 8'd0;
  assign returning = (result_valid & ~result_complete) ? (8'd1 << result_place) : 8'd0;
  assign result_id = place_id[result_place];

  // Free place for a new request
  logic       free_any;
  logic [2:0] free_place;

  always_comb begin
    free_any = 1'b0;
    free_place = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (!place_used[p]) begin
        free_any = 1'b1;
        free_place = 3'(p);
      end
    end
  end

  // Oldest waiting request that may replay. We choose among the requests with nothing older on
  // their line first. A completion in this cycle can add only the one request whose sole older
  // request to its line is the completed one, and it goes first if it is older than that choice. It
  // has the completed request's line, so the late completion steers only the last mux of the head line.
  logic [7:0]      cause_clear;
  logic [7:0]      settled;
  logic [7:0]      ahead_of_settled;
  logic [7:0]      settled_oldest;
  logic            settled_any;
  logic [2:0]      settled_place;
  logic [7:0]      alone_behind;
  logic [7:0][7:0] behind;
  logic [7:0]      wakes;
  logic [7:0]      woken;
  logic [2:0]      woken_place;
  logic [1:0]      woken_op;
  logic [1:0]      woken_host;
  logic            woken_first;
  logic            replay_any;
  logic [2:0]      replay_place;
  logic [33:0]     replay_line;
  logic [1:0]      replay_op;
  logic [1:0]      replay_host;

  for (genvar p = 0; p < 8; p++) begin : g_eligible
    assign cause_clear[p] = place_waiting[p] & ~wait_track[p] & ~wait_slot[p] &
                            (~wait_credit[p] | pool_full[place_line[p][1:0]]);
    assign settled[p] = cause_clear[p] & (place_before[p] == 8'd0);
    assign ahead_of_settled[p] = (place_older[p] & settled) == 8'd0;
    assign settled_oldest[p] = settled[p] & ahead_of_settled[p];

    // At most one older request to its line
    assign alone_behind[p] = (place_before[p] & (place_before[p] - 8'd1)) == 8'd0;
  end

  // Request that waits for each place alone. Whether there is one is known before the completion,
  // so the FIFO read, which waits on it, sees the completion through a single select.
  for (genvar q = 0; q < 8; q++) begin : g_behind
    for (genvar p = 0; p < 8; p++) begin : g_place
      assign behind[q][p] = cause_clear[p] & alone_behind[p] & place_before[p][q];
    end

    assign wakes[q] = |behind[q];
  end

  assign woken = completing ? behind[result_place] : 8'd0;

  always_comb begin
    settled_place = 3'd0;
    woken_place = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (settled_oldest[p]) begin
        settled_place = 3'(p);
      end
      if (woken[p]) begin
        woken_place = 3'(p);
      end
    end
  end

  // At most one request is woken, so its fields are ORed
  always_comb begin
    woken_op = 2'd0;
    woken_host = 2'd0;
    for (int p = 0; p < 8; p++) begin
      woken_op = woken_op | (place_op[p] & {2{woken[p]}});
      woken_host = woken_host | (place_host[p] & {2{woken[p]}});
    end
  end

  assign settled_any = |settled;
  assign woken_first = |(woken & ahead_of_settled);
  assign replay_any = settled_any | (completing & wakes[result_place]);
  assign replay_place = woken_first ? woken_place : settled_place;
  assign replay_line = woken_first ? place_line[result_place] : place_line[settled_place];
  assign replay_op = woken_first ? woken_op : place_op[settled_place];
  assign replay_host = woken_first ? woken_host : place_host[settled_place];

  // Head loading: a replay goes ahead of the FIFO
  logic head_free;
  logic load_replay;
  logic load_new;

  assign head_free = ~head_valid | head_accept;
  assign load_replay = head_free & replay_any;
  assign fifo_rready = head_free & ~replay_any & free_any & sweep_done;
  assign fifo_read = fifo_rvalid & fifo_rready;
  assign load_new = fifo_read;

  // Older requests to the new line, compared at FIFO read
  logic [7:0] same_line;

  for (genvar p = 0; p < 8; p++) begin : g_same_line
    assign same_line[p] = place_line[p] == new_line;
  end

  // ---------------------------------------------------------------------------------------------
  // L1 checks
  // ---------------------------------------------------------------------------------------------

  logic       older_waiting;
  logic [3:0] slot_match;
  logic       slot_hit;
  logic       kill;

  assign older_waiting = (place_before[head_place] & ~freeing) != 8'd0;

  for (genvar s = 0; s < 4; s++) begin : g_slot_match
    assign slot_match[s] = slot_busy[s] & (slot_page[s] == head_line[33:6]);
  end

  assign slot_hit = |slot_match;
  assign kill = older_waiting | probe_match | slot_hit;
  assign slot_freed = |(slot_busy_last & ~slot_busy);

  // ---------------------------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------------------------

  logic [7:0] accepting;

  assign accepting = (head_valid & head_accept) ? (8'd1 << head_place) : 8'd0;

  always_ff @(posedge mclk or negedge mclk_rst_n) begin
    if (!mclk_rst_n) begin
      head_valid <= 1'b0;
      head_kill <= 1'b0;
      err_opcode <= 1'b0;
      place_used <= 8'd0;
      place_waiting <= 8'd0;
      wait_track <= 8'd0;
      wait_slot <= 8'd0;
      wait_credit <= 8'd0;
      place_older <= '0;
      place_before <= '0;
      slot_busy_last <= 4'd0;
    end else begin
      slot_busy_last <= slot_busy;
      err_opcode <= fifo_read & (new_op == 2'd3);
      head_kill <= kill;

      if (head_free) begin
        head_valid <= load_replay | load_new;
      end

      for (int p = 0; p < 8; p++) begin
        // Place reservation
        if (load_new && free_place == 3'(p)) begin
          place_used[p] <= 1'b1;
          place_older[p] <= place_used & ~freeing;
          place_before[p] <= place_used & ~freeing & same_line;
        end else begin
          if (freeing[p]) begin
            place_used[p] <= 1'b0;
          end
          place_older[p] <= place_older[p] & ~freeing;
          place_before[p] <= place_before[p] & ~freeing;
        end

        // Waiting and its causes
        if (load_replay && replay_place == 3'(p)) begin
          place_waiting[p] <= 1'b0;
        end else if (returning[p]) begin
          place_waiting[p] <= 1'b1;
        end

        if (accepting[p]) begin
          wait_track[p] <= probe_match;
          wait_slot[p] <= slot_hit;
          wait_credit[p] <= 1'b0;
        end else if (returning[p]) begin
          wait_track[p] <= result_wait_track | (wait_track[p] & ~entry_freed);
          wait_slot[p] <= wait_slot[p] & ~slot_freed;
          wait_credit[p] <= result_wait_credit;
        end else begin
          wait_track[p] <= wait_track[p] & ~entry_freed;
          wait_slot[p] <= wait_slot[p] & ~slot_freed;
        end
      end
    end
  end

  // Request contents
  always_ff @(posedge mclk) begin
    if (load_new) begin
      place_host[free_place] <= new_host;
      place_op[free_place] <= new_op;
      place_id[free_place] <= new_id;
      place_line[free_place] <= new_line;
    end
    if (load_replay) begin
      head_line <= replay_line;
      head_op <= replay_op;
      head_host <= replay_host;
      head_place <= replay_place;
    end else if (load_new) begin
      head_line <= new_line;
      head_op <= new_op;
      head_host <= new_host;
      head_place <= free_place;
    end
  end

  // Banks of requests waiting for credits stay active
  always_comb begin
    credit_wait = 4'd0;
    for (int p = 0; p < 8; p++) begin
      if (place_waiting[p] && wait_credit[p]) begin
        credit_wait[place_line[p][1:0]] = 1'b1;
      end
    end
  end

endmodule
