// Unit bench of one filter bank against a reference model of the entry table
`timescale 1ns/1ps
module bime_filter_bank_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sweep_done;
  logic        ready;
  logic        start = 1'b0;
  logic        start_walk = 1'b0;
  logic [7:0]  start_set = '0;
  logic [23:0] start_tag = '0;
  logic [1:0]  start_op = '0;
  logic [1:0]  start_host = '0;
  logic [2:0]  start_place = '0;
  logic [1:0]  start_slot = '0;
  logic        kill = 1'b0;
  logic        active = 1'b1;
  logic        credit_add = 1'b0;
  logic        pool_full;
  logic        rec_valid;
  logic [7:0]  rec_set;
  logic [23:0] rec_tag;
  logic [3:0]  rec_hosts;
  logic        rec_page;
  logic [1:0]  rec_slot;
  logic        rec_grant = 1'b0;
  logic        lookup_busy;
  logic        walk_busy;
  logic        done_valid;
  logic [2:0]  done_place;
  logic [1:0]  done_host;
  logic        done_complete;
  logic        done_wait_track;
  logic        done_wait_credit;
  logic        walk_result;
  logic [3:0]  walk_result_index;
  logic        walk_result_retry;
  logic        inject_arm = 1'b0;
  logic        inject_taken;
  logic [3:0]  parity_errors;

  bime_filter_bank dut (.*);

  always #0.5 clk = ~clk;

  // Reference model state
  typedef struct {
    bit        walk;
    bit [7:0]  set;
    bit [23:0] tag;
    bit [1:0]  op;
    bit [1:0]  host;
    bit [2:0]  place;
    bit [1:0]  slot;
    bit        kill;
  } lookup_t;

  bit [31:0] rows [256][8];
  bit [255:0] touched;
  int        credits;
  bit        model_rec_valid;
  bit [7:0]  model_rec_set;
  bit [23:0] model_rec_tag;
  bit [3:0]  model_rec_hosts;
  bit        model_rec_page;
  bit [1:0]  model_rec_slot;
  bit [2:0]  hist_valid;
  bit        model_record;
  bit [7:0]  hist_set [3];
  bit [23:0] hist_tag [3];
  lookup_t   pipe [4];
  bit [3:0]  pipe_valid;

  // Expected L5 outputs
  bit        exp_request;
  bit        exp_walk;
  bit [2:0]  exp_place;
  bit [1:0]  exp_host;
  bit        exp_complete;
  bit        exp_track;
  bit        exp_credit;
  bit [3:0]  exp_index;
  bit        exp_retry;
  bit [3:0]  exp_parity;
  bit        exp_inject;

  int errors = 0;
  int lookups = 0;
  int completes = 0;
  int recalls = 0;
  int victims = 0;
  int replays = 0;
  int walks = 0;
  int injects = 0;
  int parity_seen = 0;
  int forwards = 0;
  int buffer_full = 0;

  function automatic bit [31:0] make_entry(bit nru, bit [1:0] state, bit [3:0] presence, bit [23:0] tag);
    bit [30:0] fields;
    fields = {nru, state, presence, tag};
    return {^fields, fields};
  endfunction

  // One lookup in L4 against the model row
  task automatic evaluate(input lookup_t q, input bit grant, input bit arm);
    bit [31:0] row [8];
    bit [7:0]  valid;
    bit [7:0]  match;
    int        hit_way;
    bit [3:0]  host_mask;
    bit [3:0]  recall;
    bit        own_recall;
    bit        change;
    bit        keeps;
    int        way;
    bit [1:0]  state;
    bit [3:0]  presence;
    bit        history;
    bit        short_credit;
    bit        replay;
    bit        writes;
    bit        record;
    bit [23:0] record_tag;
    int        bad;
    bit        others_set;
    bit        inject;

    for (int w = 0; w < 8; w++) begin
      row[w] = rows[q.set][w];
      check($sformatf("L4 view set %0h way %0d", q.set, w), dut.l4_row[32*w +: 32], row[w]);
      valid[w] = row[w][29:28] != 0;
      match[w] = valid[w] && row[w][23:0] == q.tag;
    end
    hit_way = -1;
    for (int w = 7; w >= 0; w--) begin
      if (match[w]) hit_way = w;
    end
    host_mask = 4'b1 << q.host;
    recall = 0;
    own_recall = 0;
    change = 0;
    keeps = 1;
    way = hit_way;
    record_tag = q.tag;
    state = 0;
    presence = 0;

    if (hit_way >= 0) begin
      state = row[hit_way][29:28];
      presence = row[hit_way][27:24];
    end

    if (q.walk) begin
      if (hit_way >= 0) begin
        recall = presence;
        state = 0;
        presence = 0;
        change = 1;
      end
    end else if (q.op == 3) begin
      way = -1;
    end else if (hit_way >= 0) begin
      case (q.op)
        0: begin
          if (state[1] && (presence & ~host_mask) != 0) begin
            recall = presence & ~host_mask;
            own_recall = 1;
            presence = presence & host_mask;
            if (presence == 0) state = 0;
          end else if (!state[1]) begin
            presence = presence | host_mask;
            state = 1;
          end
        end
        1: begin
          if ((presence & ~host_mask) != 0) begin
            recall = presence & ~host_mask;
            own_recall = 1;
            presence = presence & host_mask;
            if (presence == 0) state = 0;
          end else begin
            presence = host_mask;
            state = 2;
          end
        end
        2: begin
          presence = presence & ~host_mask;
          if (presence == 0) state = 0;
        end
        default: ;
      endcase
      change = {state, presence} != row[hit_way][29:24];
    end else if (q.op == 0 || q.op == 1) begin
      way = -1;
      for (int w = 7; w >= 0; w--) begin
        if (!valid[w]) way = w;
      end
      if (way < 0) begin
        way = 0;
        for (int w = 7; w >= 0; w--) begin
          if (row[w][30]) way = w;
        end
        recall = row[way][27:24];
        record_tag = row[way][23:0];
      end
      state = q.op == 0 ? 2'd1 : 2'd2;
      presence = host_mask;
      change = 1;
    end

    history = 0;
    for (int i = 0; i < 3; i++) begin
      if (hist_valid[i] && hist_set[i] == q.set && hist_tag[i] == q.tag) history = 1;
    end
    if (q.walk) history = 0;

    short_credit = $countones(recall) > credits || (recall != 0 && model_rec_valid && !grant);
    replay = (!q.walk && (q.kill || history)) || short_credit;
    writes = !replay && change;
    record = !replay && recall != 0;
    model_record = record;
    keeps = state != 0;
    inject = arm && writes && !q.walk && keeps;

    bad = 0;
    for (int w = 0; w < 8; w++) begin
      if (valid[w] && ^row[w]) bad++;
    end
    if (!q.walk && (q.kill || q.op == 3)) bad = 0;
    if (bad > 0) parity_seen++;

    // Row update
    if (writes) begin
      if (!keeps) begin
        row[way] = 0;
        for (int w = 0; w < 8; w++) begin
          if (w != way) row[w] = make_entry(row[w][30], row[w][29:28], row[w][27:24], row[w][23:0]);
        end
      end else begin
        row[way] = make_entry(1'b0, state, presence, hit_way >= 0 ? row[way][23:0] : q.tag);
        others_set = 0;
        for (int w = 0; w < 8; w++) begin
          if (w != way && row[w][29:28] != 0 && row[w][30]) others_set = 1;
        end
        for (int w = 0; w < 8; w++) begin
          if (w != way) begin
            bit nru;
            nru = row[w][30] | (!others_set && row[w][29:28] != 0);
            row[w] = make_entry(nru, row[w][29:28], row[w][27:24], row[w][23:0]);
          end
        end
        if (inject) row[way][31] = ~row[way][31];
      end
      for (int w = 0; w < 8; w++) rows[q.set][w] = row[w];
      touched[q.set] = 1;
    end

    // Credits and record
    if (record) begin
      credits -= $countones(recall);
      model_rec_valid = 1;
      model_rec_set = q.set;
      model_rec_tag = record_tag;
      model_rec_hosts = recall;
      model_rec_page = q.walk;
      model_rec_slot = q.slot;
      recalls++;
      if (hit_way < 0) victims++;
    end
    if (replay) replays++;
    if (inject) injects++;

    exp_request = !q.walk;
    exp_walk = q.walk;
    exp_place = q.place;
    exp_host = q.host;
    exp_complete = !replay && !own_recall;
    exp_track = history || (own_recall && !replay);
    exp_credit = short_credit;
    exp_index = q.set[3:0];
    exp_retry = replay;
    exp_parity = bad;
    exp_inject = inject;
    if (!q.walk && exp_complete) completes++;
    if (q.walk) walks++;

    hist_set[2] = hist_set[1];
    hist_tag[2] = hist_tag[1];
    hist_set[1] = hist_set[0];
    hist_tag[1] = hist_tag[0];
    hist_set[0] = q.set;
    hist_tag[0] = record_tag;
    hist_valid = {hist_valid[1:0], record};
  endtask

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 20) $display("%0t ERROR %s got %h want %h", $time, name, got, want);
    end
  endtask

  bit [7:0]  set_pool [4] = '{8'h00, 8'h01, 8'h13, 8'hA5};

  int unsigned seed = 1;
  int        cycles = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (sweep_done);
    @(posedge clk);

    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 8; w++) rows[s][w] = 0;
    end
    credits = 0;
    pipe_valid = 0;
    hist_valid = 0;
    model_rec_valid = 0;

    repeat (6000) begin
      bit grant;
      bit add;
      bit was_request;
      lookup_t q;

      #0.1;
      cycles++;

      // Check L5 of the lookup evaluated last cycle
      check("done_valid", done_valid, exp_request && pipe_valid[3]);
      check("walk_result", walk_result, exp_walk && pipe_valid[3]);
      if (pipe_valid[3]) begin
        if (exp_request) begin
          check("done_place", done_place, exp_place);
          check("done_host", done_host, exp_host);
          check("done_complete", done_complete, exp_complete);
          check("done_wait_track", done_wait_track, exp_track);
          check("done_wait_credit", done_wait_credit, exp_credit);
        end else begin
          check("walk_index", walk_result_index, exp_index);
          check("walk_retry", walk_result_retry, exp_retry);
        end
        check("parity_errors", parity_errors, exp_parity);
        check("inject_taken", inject_taken, exp_inject);
      end
      check("rec_valid", rec_valid, model_rec_valid);
      if (model_rec_valid) begin
        check("rec_set", rec_set, model_rec_set);
        check("rec_tag", rec_tag, model_rec_tag);
        check("rec_hosts", rec_hosts, model_rec_hosts);
        check("rec_page", rec_page, model_rec_page);
        if (model_rec_page) check("rec_slot", rec_slot, model_rec_slot);
      end
      if (dut.buffer_left == 2'd2 && dut.push) begin
        errors++;
        $display("%0t ERROR write buffer overflow", $time);
      end
      if (dut.buffer_left == 2'd2) buffer_full++;
      if (dut.l3_valid && (dut.forward_l4 || dut.forward_buffer0 || dut.forward_buffer1)) forwards++;

      // Inputs for this cycle
      grant = model_rec_valid && ($urandom % 3 == 0);
      add = active && credits < 4 && ($urandom % 4 == 0);
      rec_grant = grant;
      credit_add = add;
      if (inject_taken) inject_arm = 1'b0;
      if (!inject_arm && $urandom % 200 == 0) inject_arm = 1'b1;
      if ($urandom % 300 == 0) active = ~active;
      if (!active && $urandom % 8 == 0) active = 1'b1;

      kill = pipe_valid[0] && pipe[0].kill;

      start = ready && cycles < 5980 && ($urandom % 3 != 0);
      q.walk = $urandom % 10 == 0;
      q.set = set_pool[$urandom % 4];
      q.tag = 24'h100 + ($urandom % 11);
      q.op = ($urandom % 20 == 0) ? 2'd3 : 2'($urandom % 3);
      q.host = 2'($urandom);
      q.place = 3'($urandom);
      q.slot = 2'($urandom);
      q.kill = !q.walk && ($urandom % 10 == 0);
      start_walk = q.walk;
      start_set = q.set;
      start_tag = q.tag;
      start_op = q.op;
      start_host = q.host;
      start_place = q.place;
      start_slot = q.slot;
      if (start) lookups++;

      #0.1;

      // Model of the lookup in L4 this cycle
      pipe_valid[3] = pipe_valid[2];
      model_record = 0;
      if (pipe_valid[2]) begin
        evaluate(pipe[2], grant, inject_arm & ~inject_taken);
      end else begin
        hist_set[2] = hist_set[1];
        hist_tag[2] = hist_tag[1];
        hist_set[1] = hist_set[0];
        hist_tag[1] = hist_tag[0];
        hist_valid = {hist_valid[1:0], 1'b0};
      end
      if (grant && !model_record) model_rec_valid = 0;
      if (!active) credits = 0;
      else if (add) credits++;

      pipe[2] = pipe[1];
      pipe[1] = pipe[0];
      pipe[0] = q;
      pipe_valid[2:0] = {pipe_valid[1:0], start};
      @(posedge clk);
    end

    // Drain and compare the SRAM rows
    start = 1'b0;
    repeat (12) @(posedge clk);
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 8; w++) begin
        logic [31:0] got;
        got = w < 4 ? dut.u_sram_lo.u_macro.memory[s][32*w +: 32] : dut.u_sram_hi.u_macro.memory[s][32*(w-4) +: 32];
        check($sformatf("row %0d way %0d", s, w), got, rows[s][w]);
      end
    end

    $display("lookups %0d completes %0d recalls %0d victims %0d replays %0d walks %0d injects %0d parity %0d forwards %0d full %0d",
             lookups, completes, recalls, victims, replays, walks, injects, parity_seen, forwards, buffer_full);
    if (errors == 0 && completes > 100 && victims > 10 && injects > 0 && walks > 20 && forwards > 100 && buffer_full > 10) begin
      $display("PASS bime_filter_bank_tb");
    end else begin
      $fatal(1, "FAIL bime_filter_bank_tb errors %0d", errors);
    end
    $finish;
  end

endmodule
