// Unit bench for bime_seq: random commands with colliding pages and frames against
// models of the walk, the tracker's pending bits, the copy engine and mc_remap.
`timescale 1ps/1ps
module bime_seq_tb;

  logic clk = 1'b0;
  always #500 clk = ~clk;

  logic rst_n;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic             cmd_valid;
  logic             cmd_ready;
  logic [27:0]      cmd_src;
  logic [27:0]      cmd_dst;
  logic             cq_valid;
  logic [27:0]      cq_src;
  logic             cq_pop;
  logic [3:0]       cmdq_count;
  logic [3:0]       cq_count;
  logic [3:0]       slot_busy;
  logic [3:0][27:0] slot_page;
  logic             walk_valid;
  logic             walk_ready;
  logic [1:0]       walk_slot;
  logic [27:0]      walk_page;
  logic             walk_done;
  logic [1:0]       walk_done_slot;
  logic [3:0]       slot_recall_pending;
  logic [3:0]       slot_other_pending;
  logic             fill_valid;
  logic             fill_ready;
  logic [1:0]       fill_slot;
  logic [27:0]      fill_page;
  logic             fill_done;
  logic [1:0]       fill_done_slot;
  logic             drain_valid;
  logic             drain_ready;
  logic [1:0]       drain_slot;
  logic [27:0]      drain_frame;
  logic             drain_done;
  logic [1:0]       drain_done_slot;
  logic             mc_remap_valid;
  logic             mc_remap_ready;
  logic [27:0]      mc_remap_src;
  logic [27:0]      mc_remap_dst;

  bime_seq u_dut (.*, .test_enable(1'b0));

  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, msg);
    if (errors > 10)
      $fatal(1, "too many errors");
  endtask

  // Commands
  // Sources and frames come from small sets, so that commands collide with busy slots.
  localparam int Commands = 300;
  logic [27:0] cmd_list_src [Commands];
  logic [27:0] cmd_list_dst [Commands];
  int pushed = 0;
  int taken = 0;
  int remapped = 0;
  int popped = 0;

  always @(posedge clk) begin
    if (!rst_n)
      cmd_valid <= 1'b0;
    else begin
      if (cmd_valid && cmd_ready) begin
        pushed++;
        cmd_valid <= 1'b0;
      end
      if ((!cmd_valid || cmd_ready) && pushed + (cmd_valid && cmd_ready ? 0 : int'(cmd_valid)) < Commands && $urandom_range(3) == 0) begin
        cmd_valid <= 1'b1;
        cmd_src <= cmd_list_src[pushed + int'(cmd_valid && cmd_ready ? 0 : cmd_valid)];
        cmd_dst <= cmd_list_dst[pushed + int'(cmd_valid && cmd_ready ? 0 : cmd_valid)];
      end
    end
  end

  // Slot tracking
  typedef enum int {Idle, Walk, Walked, Filling, Filled, Draining, Drained} phase_t;
  phase_t      phase [4];
  logic [27:0] exp_src [4];
  logic [27:0] exp_dst [4];
  logic [3:0]  last_busy;
  longint      pending_low_since [4];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if (slot_busy[s] && !last_busy[s]) begin
          if (taken >= pushed)
            fail("slot taken with no command pushed");
          exp_src[s] = cmd_list_src[taken];
          exp_dst[s] = cmd_list_dst[taken];
          taken++;
          if (slot_page[s] !== exp_src[s])
            fail($sformatf("slot %0d took page %h, expected %h", s, slot_page[s], exp_src[s]));
          for (int o = 0; o < 4; o++)
            if (o != s && last_busy[o] && (exp_src[o] == exp_src[s] || exp_dst[o] == exp_dst[s]))
              fail($sformatf("slot %0d took a command that collides with slot %0d", s, o));
          for (int o = 0; o < s; o++)
            if (!last_busy[o])
              fail($sformatf("slot %0d taken while slot %0d was free", s, o));
          phase[s] = Walk;
        end
        if (!slot_busy[s] && last_busy[s] && phase[s] != Idle)
          fail($sformatf("slot %0d freed before its remap", s));
      end
    end
    last_busy <= rst_n ? slot_busy : 4'd0;
  end

  // Walk and tracker model
  longint walk_done_at;
  int     walk_owner;
  longint recall_until [4];
  longint other_until [4];

  always @(posedge clk) begin
    if (!rst_n) begin
      walk_ready <= 1'b0;
      walk_done <= 1'b0;
      walk_owner = -1;
      slot_recall_pending <= 4'd0;
      slot_other_pending <= 4'd0;
    end else begin
      walk_done <= 1'b0;
      if (walk_valid && walk_ready) begin
        if (phase[walk_slot] != Walk)
          fail($sformatf("walk of slot %0d out of step", walk_slot));
        if (walk_page !== exp_src[walk_slot])
          fail("walk page wrong");
        walk_owner = walk_slot;
        walk_done_at = cycle + $urandom_range(30, 4);
        other_until[walk_slot] = cycle + $urandom_range(60);
      end
      if (walk_owner >= 0 && cycle == walk_done_at) begin
        walk_done <= 1'b1;
        walk_done_slot <= 2'(walk_owner);
        phase[walk_owner] = Walked;
        recall_until[walk_owner] = $urandom_range(2) == 0 ? cycle : cycle + $urandom_range(50, 1);
        walk_owner = -1;
      end
      walk_ready <= walk_owner < 0 && !(walk_valid && walk_ready) && $urandom_range(1) == 0;
      for (int s = 0; s < 4; s++) begin
        slot_recall_pending[s] <= phase[s] == Walked && cycle < recall_until[s];
        slot_other_pending[s] <= phase[s] != Idle && cycle < other_until[s];
        if (slot_recall_pending[s] || slot_other_pending[s])
          pending_low_since[s] = cycle + 1;
      end
    end
  end

  // Copy model
  longint fill_done_at [4];
  longint drain_done_at [4];
  bit     fill_given;
  bit     drain_given;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      drain_ready <= 1'b0;
      fill_done <= 1'b0;
      drain_done <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        fill_done_at[s] = -1;
        drain_done_at[s] = -1;
      end
    end else begin
      fill_done <= 1'b0;
      drain_done <= 1'b0;
      if (fill_valid && fill_ready) begin
        if (phase[fill_slot] != Walked)
          fail($sformatf("fill of slot %0d out of step", fill_slot));
        if (cycle < pending_low_since[fill_slot] + 2)
          fail($sformatf("fill of slot %0d while its recalls were pending", fill_slot));
        if (fill_page !== exp_src[fill_slot])
          fail("fill page wrong");
        phase[fill_slot] = Filling;
        fill_done_at[fill_slot] = cycle + $urandom_range(90, 64);
      end
      if (drain_valid && drain_ready) begin
        if (phase[drain_slot] != Filled)
          fail($sformatf("drain of slot %0d out of step", drain_slot));
        if (drain_frame !== exp_dst[drain_slot])
          fail("drain frame wrong");
        phase[drain_slot] = Draining;
        drain_done_at[drain_slot] = cycle + $urandom_range(90, 64);
      end
      // one done of each kind a cycle, as the copy engine gives them
      fill_given = 1'b0;
      drain_given = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (fill_done_at[s] >= 0 && cycle >= fill_done_at[s] && !fill_given) begin
          fill_given = 1'b1;
          fill_done <= 1'b1;
          fill_done_slot <= 2'(s);
          fill_done_at[s] = -1;
          phase[s] = Filled;
        end
        if (drain_done_at[s] >= 0 && cycle >= drain_done_at[s] && !drain_given) begin
          drain_given = 1'b1;
          drain_done <= 1'b1;
          drain_done_slot <= 2'(s);
          drain_done_at[s] = -1;
          phase[s] = Drained;
        end
      end
      fill_ready <= $urandom_range(2) != 0;
      drain_ready <= $urandom_range(2) != 0;
    end
  end

  // Remap and completion queue
  // An entry enters the completion queue two cycles after its mc_remap transfer
  logic [27:0] cq_expect [$];
  longint      cq_expect_at [$];
  int          cq_visible;
  logic        last_remap_stall;
  logic [55:0] last_remap;
  int          cq_pop_pct = 0;
  int          remap_stall_left = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      mc_remap_ready <= 1'b0;
      cq_pop <= 1'b0;
    end else begin
      cq_visible = 0;
      foreach (cq_expect_at[i])
        if (cq_expect_at[i] <= cycle)
          cq_visible++;
      if (cq_count != 4'(cq_visible))
        fail($sformatf("cq_count %0d, expected %0d", cq_count, cq_visible));
      if (last_remap_stall && !(mc_remap_valid && {mc_remap_src, mc_remap_dst} == last_remap))
        fail("mc_remap changed before it was taken");
      if (mc_remap_valid && mc_remap_ready) begin
        int found;
        found = -1;
        for (int s = 0; s < 4; s++)
          if (phase[s] == Drained && exp_src[s] == mc_remap_src && exp_dst[s] == mc_remap_dst)
            found = s;
        if (found < 0)
          fail($sformatf("remap %h to %h out of step", mc_remap_src, mc_remap_dst));
        else
          phase[found] = Idle;
        cq_expect.push_back(mc_remap_src);
        cq_expect_at.push_back(cycle + 2);
        remapped++;
        if (cq_expect.size() > 8)
          fail("completion queue overflows");
      end
      if (cq_pop && cq_valid) begin
        if (cq_expect.size() == 0)
          fail("completion popped from an empty queue");
        else begin
          if (cq_src !== cq_expect.pop_front())
            fail("completion queue out of order");
          void'(cq_expect_at.pop_front());
        end
        popped++;
      end
      cq_pop <= $urandom_range(99) < cq_pop_pct && !cq_pop;
      if (remap_stall_left > 0) begin
        remap_stall_left--;
        mc_remap_ready <= 1'b0;
      end else if ($urandom_range(99) < 5) begin
        remap_stall_left = $urandom_range(200, 1);
        mc_remap_ready <= 1'b0;
      end else
        mc_remap_ready <= $urandom_range(3) != 0;
      last_remap_stall <= mc_remap_valid && !mc_remap_ready;
      last_remap <= {mc_remap_src, mc_remap_dst};
    end
  end

  initial begin
    for (int n = 0; n < Commands; n++) begin
      cmd_list_src[n] = 28'($urandom_range(9)) + 28'h100;
      cmd_list_dst[n] = 28'($urandom_range(9)) + 28'h200;
    end
    for (int s = 0; s < 4; s++)
      phase[s] = Idle;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // No completion reads for a while, then rare ones, so the queue stays nearly full and
    // remaps wait for a place
    repeat (3000) @(posedge clk);
    cq_pop_pct = 3;
    while (popped < Commands && cycle < 200000)
      @(posedge clk);
    repeat (10) @(posedge clk);

    if (popped != Commands)
      fail($sformatf("only %0d of %0d migrations completed", popped, Commands));
    if (slot_busy != 4'd0 || cmdq_count != 4'd0 || cq_count != 4'd0)
      fail("slots or queues not empty at the end");
    $display("%0d commands, %0d remaps, %0d completions read", pushed, remapped, popped);
    if (errors == 0)
      $display("PASS bime_seq_tb");
    else
      $fatal(1, "FAIL bime_seq_tb: %0d errors", errors);
    $finish;
  end

endmodule
