// Lookup latency, L1 holds and replay delays, taken from the RTL's own signals by hierarchical name,
// and checks of the start rules on them. make bench binds this probe into the testbench. Netlist and
// sign-off runs of the testbench go without it.
module bime_tb_lookup;
  import bime_tb_pkg::*;

  // what holds a lookup beyond five cycles
  localparam int HeldBank = 0;
  localparam int HeldWalk = 1;
  localparam int HeldDownstream = 2;
  localparam int ReplayCredit = 3;
  localparam int ReplayFull = 4;
  localparam int Causes = 5;

  // functional waits and replay events
  localparam int WaitRecall = 0;
  localparam int WaitPage = 1;
  localparam int WaitLine = 2;
  localparam int EventCredit = 3;
  localparam int EventReturn = 4;

  function automatic string held_name(int cause);
    case (cause)
      HeldBank: return "bank not ready";
      HeldWalk: return "walk set's turn";
      HeldDownstream: return "downstream FIFO room";
      ReplayCredit: return "credit wait";
      default: return "full FIFO at L5";
    endcase
  endfunction

  function automatic string wait_name(int kind);
    case (kind)
      WaitRecall: return "recall";
      WaitPage: return "page";
      WaitLine: return "line";
      EventCredit: return "credit";
      default: return "return";
    endcase
  endfunction

  longint cycle;

  // one record per wait-queue place
  bit active [8];
  longint read_cycle [8];
  bit functional [8];
  bit [Causes-1:0] held [8];
  longint event_cycle [8];
  int event_kind [8];
  bit event_seen [8];
  bit blocked [8];

  logic [3:0] slot_busy_last;
  logic [3:0] pool_full_last;

  // the request in L1 and the walk sets
  int hold_cycles;
  bit hold_walk;
  int starts_ahead [4];

  initial lookup_probe = 1;

  function automatic void count_lookup(int place);
    longint cycles;
    bit structural;
    cycles = cycle - read_cycle[place];
    if (lookup_cycles.exists(cycles))
      lookup_cycles[cycles]++;
    else
      lookup_cycles[cycles] = 1;
    if (cycles > 5)
      for (int cause = 0; cause < Causes; cause++)
        if (held[place][cause]) begin
          if (lookup_over_cause.exists(held_name(cause)))
            lookup_over_cause[held_name(cause)]++;
          else
            lookup_over_cause[held_name(cause)] = 1;
        end
    structural = (held[place] & ~((1 << HeldBank) | (1 << HeldWalk))) == 0;
    if (structural && cycles > lookup_structural_max)
      lookup_structural_max = cycles;
  endfunction

  function automatic void count_functional(int place, int kind);
    if (functional[place])
      return;
    functional[place] = 1;
    if (functional_waits.exists(wait_name(kind)))
      functional_waits[wait_name(kind)]++;
    else
      functional_waits[wait_name(kind)] = 1;
  endfunction

  function automatic void mark_event(int place, int kind);
    event_cycle[place] = cycle;
    event_kind[place] = kind;
    event_seen[place] = 1;
    blocked[place] = 0;
  endfunction

  function automatic void count_replay(int place);
    string name;
    longint delay;
    if (!event_seen[place])
      return;
    name = wait_name(event_kind[place]);
    delay = cycle + 1 - event_cycle[place];
    if (replay_count.exists(name))
      replay_count[name]++;
    else
      replay_count[name] = 1;
    if (blocked[place])
      return;
    if (!replay_free_count.exists(name)) begin
      replay_free_count[name] = 0;
      replay_free_min[name] = delay;
      replay_free_max[name] = delay;
    end
    replay_free_count[name]++;
    if (delay < replay_free_min[name])
      replay_free_min[name] = delay;
    if (delay > replay_free_max[name])
      replay_free_max[name] = delay;
  endfunction

  // Sampled at the falling edge, when the cycle's values have settled
  always @(negedge bime_tb.mclk) begin
    logic [7:0] waiting;
    logic [7:0][7:0] older_same_line;
    logic [3:0] slot_busy;
    logic [3:0] pool_full;
    int head;
    int bank;
    int place;
    int cause;
    string reason;
    bit freed;
    bit freed_last;
    logic [7:0] head_set;
    logic [3:0] l2_valid;
    logic [7:0] l2_set [4];
    logic [3:0] push;
    logic [3:0] follow;
    logic [2:0] rows_left [4];

    cycle++;
    slot_busy = bime_tb.dut.slot_busy;
    pool_full = bime_tb.dut.pool_full;
    waiting = bime_tb.dut.u_ingest.place_waiting;
    older_same_line = bime_tb.dut.u_ingest.place_before;
    head = int'(bime_tb.dut.u_ingest.head_place);
    bank = int'(bime_tb.dut.u_filter.head_bank);
    head_set = bime_tb.dut.u_filter.head_line[9:2];

    // filter banks
    l2_valid = {bime_tb.dut.u_filter.u_bank3.l2_valid, bime_tb.dut.u_filter.u_bank2.l2_valid,
                bime_tb.dut.u_filter.u_bank1.l2_valid, bime_tb.dut.u_filter.u_bank0.l2_valid};
    l2_set[0] = bime_tb.dut.u_filter.u_bank0.l2_set;
    l2_set[1] = bime_tb.dut.u_filter.u_bank1.l2_set;
    l2_set[2] = bime_tb.dut.u_filter.u_bank2.l2_set;
    l2_set[3] = bime_tb.dut.u_filter.u_bank3.l2_set;
    push = {bime_tb.dut.u_filter.u_bank3.push, bime_tb.dut.u_filter.u_bank2.push,
            bime_tb.dut.u_filter.u_bank1.push, bime_tb.dut.u_filter.u_bank0.push};
    follow = {bime_tb.dut.u_filter.u_bank3.follow, bime_tb.dut.u_filter.u_bank2.follow,
              bime_tb.dut.u_filter.u_bank1.follow, bime_tb.dut.u_filter.u_bank0.follow};
    rows_left[0] = bime_tb.dut.u_filter.u_bank0.buffer_left;
    rows_left[1] = bime_tb.dut.u_filter.u_bank1.buffer_left;
    rows_left[2] = bime_tb.dut.u_filter.u_bank2.buffer_left;
    rows_left[3] = bime_tb.dut.u_filter.u_bank3.buffer_left;

    if (!bime_tb.dut.u_ingest.mclk_rst_n) begin
      for (int p = 0; p < 8; p++) begin
        active[p] = 0;
        event_seen[p] = 0;
      end
      for (int b = 0; b < 4; b++)
        starts_ahead[b] = 0;
      hold_cycles = 0;
      hold_walk = 0;
    end else begin
      freed = bime_tb.dut.u_tracker.freeing != '0;
      freed_last = bime_tb.dut.entry_freed;

      // L5
      if (bime_tb.dut.u_ingest.result_valid) begin
        place = int'(bime_tb.dut.u_ingest.result_place);
        if (active[place]) begin
          if (bime_tb.dut.u_ingest.result_complete) begin
            if (functional[place]) begin
              if (cycle - read_cycle[place] > functional_cycles_max)
                functional_cycles_max = cycle - read_cycle[place];
            end else begin
              count_lookup(place);
            end
            active[place] = 0;
          end else begin
            if (bime_tb.dut.u_ingest.result_wait_track)
              count_functional(place, WaitRecall);
            else if (bime_tb.dut.u_ingest.result_wait_credit)
              held[place][ReplayCredit] = 1;
            else if (!functional[place])
              held[place][ReplayFull] = 1;
            mark_event(place, EventReturn);

            // An entry freed now clears the line cause that the request takes back to its place.
            if (freed && (bime_tb.dut.u_ingest.result_wait_track ||
                          (bime_tb.dut.u_ingest.wait_track[place] && !freed_last)))
              mark_event(place, WaitRecall);
          end
        end
      end

      // Events that clear a waiting request's cause. A freed entry clears every line cause, and one
      // freed while the pulse of an earlier one is still on changes nothing.
      if (bime_tb.dut.u_ingest.result_valid && bime_tb.dut.u_ingest.result_complete) begin
        place = int'(bime_tb.dut.u_ingest.result_place);
        for (int p = 0; p < 8; p++)
          if (waiting[p] && older_same_line[p][place] && (older_same_line[p] & ~(8'd1 << place)) == 8'd0)
            mark_event(p, WaitLine);
      end
      for (int p = 0; p < 8; p++) begin
        if (!waiting[p])
          continue;
        if (bime_tb.dut.u_ingest.wait_track[p] && freed && !freed_last)
          mark_event(p, WaitRecall);
        if (bime_tb.dut.u_ingest.wait_slot[p] && (slot_busy_last & ~slot_busy) != 4'd0)
          mark_event(p, WaitPage);
        if (bime_tb.dut.u_ingest.wait_credit[p] && pool_full[bime_tb.dut.u_ingest.place_line[p][1:0]] &&
            !pool_full_last[bime_tb.dut.u_ingest.place_line[p][1:0]])
          mark_event(p, EventCredit);
      end

      // a place that could replay loses its turn to a held L1 or to another replay
      for (int p = 0; p < 8; p++)
        if (waiting[p] && event_seen[p] &&
            ((bime_tb.dut.u_ingest.head_valid && !bime_tb.dut.u_ingest.head_accept) ||
             (bime_tb.dut.u_ingest.load_replay && int'(bime_tb.dut.u_ingest.replay_place) != p)))
          blocked[p] = 1;

      if (bime_tb.dut.u_ingest.load_replay) begin
        place = int'(bime_tb.dut.u_ingest.replay_place);
        count_replay(place);
        event_seen[place] = 0;
      end

      // L1 holds
      // A request is held for downstream room, for a walk set's turn or, failing both, for
      // write-buffer room. A stretch of the last two ends when the request starts or meets the first.
      if (bime_tb.dut.u_ingest.head_valid && !bime_tb.dut.u_ingest.head_accept) begin
        if (!bime_tb.dut.u_filter.completion_room) begin
          cause = HeldDownstream;
          hold_cycles = 0;
          hold_walk = 0;
        end else begin
          if (bime_tb.dut.u_filter.walk_take[bank] || (bime_tb.dut.u_filter.walk_want[bank] && starts_ahead[bank] >= 4)) begin
            cause = HeldWalk;
            hold_walk = 1;
          end else begin
            cause = HeldBank;
            if (l2_valid[bank] && l2_set[bank] == head_set)
              fail($sformatf("lookup: a request to set %h of bank %0d is held for write-buffer room behind the lookup of its set in L2, where it should start as a follow",
                             head_set, bank));
          end
          hold_cycles++;
          if (hold_walk && hold_cycles > hold_walk_max)
            hold_walk_max = hold_cycles;
          if (!hold_walk && hold_cycles > hold_room_max)
            hold_room_max = hold_cycles;
          if (hold_walk && hold_cycles > 3)
            fail($sformatf("lookup: a request to set %h of bank %0d has been held in L1 for %0d cycles for write-buffer room and a walk set's turn, at most 3 allowed",
                           head_set, bank, hold_cycles));
          if (!hold_walk && hold_cycles > 1)
            fail($sformatf("lookup: a request to set %h of bank %0d has been held in L1 for %0d cycles for write-buffer room, at most 1 allowed",
                           head_set, bank, hold_cycles));
        end
        case (cause)
          HeldBank: reason = "write-buffer room";
          HeldWalk: reason = "a walk set's turn";
          default: reason = "downstream FIFO room";
        endcase
        if (hold_count.exists(reason))
          hold_count[reason]++;
        else
          hold_count[reason] = 1;
        if (active[head])
          held[head][cause] = 1;
      end else begin
        hold_cycles = 0;
        hold_walk = 0;
        if (bime_tb.dut.u_ingest.head_valid && active[head] && bime_tb.dut.u_ingest.kill) begin
          if (bime_tb.dut.u_ingest.probe_match)
            count_functional(head, WaitRecall);
          else if (bime_tb.dut.u_ingest.slot_hit)
            count_functional(head, WaitPage);
          else
            count_functional(head, WaitLine);
        end
      end

      // Requests that start ahead of a waiting walk set, and follows
      for (int b = 0; b < 4; b++) begin
        if (bime_tb.dut.u_filter.walk_take[b])
          starts_ahead[b] = 0;
        else if (bime_tb.dut.u_filter.walk_want[b] && bime_tb.dut.u_ingest.head_valid &&
                 bime_tb.dut.u_ingest.head_accept && bank == b)
          starts_ahead[b]++;
        if (follow[b])
          follow_count++;
      end

      // Write-buffer overflow
      for (int b = 0; b < 4; b++)
        if (push[b] && rows_left[b] == 3'd4)
          fail($sformatf("lookup: bank %0d pushes a row into its write buffer while all four rows stay full", b));

      // FIFO read
      if (bime_tb.dut.u_ingest.fifo_read) begin
        place = int'(bime_tb.dut.u_ingest.free_place);
        active[place] = 1;
        read_cycle[place] = cycle;
        functional[place] = 0;
        held[place] = '0;
        event_seen[place] = 0;
      end
    end

    slot_busy_last = slot_busy;
    pool_full_last = pool_full;
  end

endmodule

bind bime_tb bime_tb_lookup u_lookup ();
