// Migration sequencer: an 8-entry command queue feeds four page slots, and each slot steps
// through walk, wait, fill, drain and commit. The walk, fill, drain and remap interfaces are
// shared, so each has an owner register that picks the next waiting slot round robin and holds
// its request until the handshake. The remap is presented only while the completion queue
// has a place for it, and the slot is freed at the mc_remap transfer at the pins.
module bime_seq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [27:0]      cmd_src,
  input  logic [27:0]      cmd_dst,
  output logic             cq_valid,
  output logic [27:0]      cq_src,
  input  logic             cq_pop,
  output logic [3:0]       cmdq_count,
  output logic [3:0]       cq_count,

  output logic [3:0]       slot_busy,
  output logic [3:0][27:0] slot_page,

  output logic             walk_valid,
  input  logic             walk_ready,
  output logic [1:0]       walk_slot,
  output logic [27:0]      walk_page,
  input  logic             walk_done,
  input  logic [1:0]       walk_done_slot,

  input  logic [3:0]       slot_recall_pending,
  input  logic [3:0]       slot_other_pending,

  output logic             fill_valid,
  input  logic             fill_ready,
  output logic [1:0]       fill_slot,
  output logic [27:0]      fill_page,
  input  logic             fill_done,
  input  logic [1:0]       fill_done_slot,

  output logic             drain_valid,
  input  logic             drain_ready,
  output logic [1:0]       drain_slot,
  output logic [27:0]      drain_frame,
  input  logic             drain_done,
  input  logic [1:0]       drain_done_slot,

  output logic             mc_remap_valid,
  input  logic             mc_remap_ready,
  output logic [27:0]      mc_remap_src,
  output logic [27:0]      mc_remap_dst
);

  typedef enum logic [3:0] {
    SlotFree,
    SlotWalk,
    SlotWalking,
    SlotSettle,
    SlotWait,
    SlotFill,
    SlotFilling,
    SlotDrain,
    SlotDraining,
    SlotCommit,
    SlotRemapping
  } slot_state_t;

  // Round-robin pick of one request, starting after the last grant
  function automatic logic [2:0] pick(input logic [3:0] request, input logic [1:0] last);
    logic [2:0] choice;
    choice = 3'b000;
    for (int step = 4; step >= 1; step--) begin
      logic [1:0] index;
      index = last + 2'(step);
      if (request[index])
        choice = {1'b1, index};
    end
    return choice;
  endfunction

  slot_state_t state [4];
  logic [27:0] slot_dst [4];

  // Command queue
  // The head is held in its own register, so that the slot compares start at a flop.
  logic [55:0] cmdq_entry [8];
  logic [2:0]  cmdq_wptr;
  logic [2:0]  cmdq_rptr;
  logic        cmd_push;
  logic        cmd_take;
  logic [27:0] head_src;
  logic [27:0] head_dst;
  logic        head_load;
  logic [55:0] head_next;
  logic        head_clk;
  logic        head_blocked;
  logic [3:0]  slot_free;
  logic [1:0]  free_slot;
  logic [7:0]  cmdq_clk;

  assign cmd_ready = cmdq_count != 4'd8;
  assign cmd_push = cmd_valid & cmd_ready;
  assign head_load = cmd_take | (cmdq_count == 4'd0);
  assign head_next = (cmdq_count > 4'd1) ? cmdq_entry[cmdq_rptr + 3'd1] : {cmd_src, cmd_dst};

  bime_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_src, head_dst} <= head_next;
  end

  always_comb begin
    head_blocked = 1'b0;
    for (int s = 0; s < 4; s++) begin
      slot_free[s] = state[s] == SlotFree;
      if (!slot_free[s] && (slot_page[s] == head_src || slot_dst[s] == head_dst))
        head_blocked = 1'b1;
    end
    free_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_free[s])
        free_slot = 2'(s);
    end
  end

  assign cmd_take = (cmdq_count != 4'd0) & (slot_free != 4'd0) & ~head_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmdq_wptr <= 3'd0;
      cmdq_rptr <= 3'd0;
      cmdq_count <= 4'd0;
    end else begin
      if (cmd_push)
        cmdq_wptr <= cmdq_wptr + 3'd1;
      if (cmd_take)
        cmdq_rptr <= cmdq_rptr + 3'd1;
      if (cmd_push && !cmd_take)
        cmdq_count <= cmdq_count + 4'd1;
      else if (cmd_take && !cmd_push)
        cmdq_count <= cmdq_count - 4'd1;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_cmdq
    bime_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (cmd_push && cmdq_wptr == 3'(e)),
      .test_enable (test_enable),
      .gated_clk   (cmdq_clk[e])
    );

    logic [55:0] entry;

    always_ff @(posedge cmdq_clk[e]) begin
      entry <= {cmd_src, cmd_dst};
    end

    assign cmdq_entry[e] = entry;
  end

  // Slot pages
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (cmd_take && free_slot == 2'(s)) begin
        slot_page[s] <= head_src;
        slot_dst[s] <= head_dst;
      end
    end
  end

  // Tracker state, registered once
  // walk_done comes after the walk's last snoop is held in the tracker. The slot spends one
  // settle cycle before it looks at the registered pending bits, so they cover that snoop
  // even if the tracker registers its own pending outputs.
  logic [3:0] recall_pending_q;
  logic [3:0] other_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recall_pending_q <= 4'd0;
      other_pending_q <= 4'd0;
    end else begin
      recall_pending_q <= slot_recall_pending;
      other_pending_q <= slot_other_pending;
    end
  end

  // Shared interfaces
  logic [3:0] walk_request;
  logic [3:0] fill_request;
  logic [3:0] drain_request;
  logic [3:0] commit_request;
  logic       walk_fire;
  logic       fill_fire;
  logic       drain_fire;
  logic       remap_push;
  logic       remap_in_ready;
  logic       remap_valid;
  logic [1:0] remap_slot;
  logic [2:0] walk_pick;
  logic [2:0] fill_pick;
  logic [2:0] drain_pick;
  logic [2:0] remap_pick;
  logic [3:0] reserved;
  logic       cq_room;
  logic [3:0] remapping;

  assign walk_fire = walk_valid & walk_ready;
  assign fill_fire = fill_valid & fill_ready;
  assign drain_fire = drain_valid & drain_ready;
  assign remap_push = remap_valid & remap_in_ready;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      walk_request[s] = state[s] == SlotWalk && !(walk_valid && walk_slot == 2'(s));
      fill_request[s] = state[s] == SlotFill && !(fill_valid && fill_slot == 2'(s));
      drain_request[s] = state[s] == SlotDrain && !(drain_valid && drain_slot == 2'(s));
      commit_request[s] = state[s] == SlotCommit && !(remap_valid && remap_slot == 2'(s));
      remapping[s] = state[s] == SlotRemapping;
    end
  end

  assign walk_pick = pick(walk_request, walk_slot);
  assign fill_pick = pick(fill_request, fill_slot);
  assign drain_pick = pick(drain_request, drain_slot);
  assign remap_pick = pick(commit_request, remap_slot);

  // A remap reserves its completion-queue place from the time it is presented
  assign reserved = cq_count + 4'($countones(remapping)) + {3'd0, remap_valid};
  assign cq_room = reserved < 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      walk_slot <= 2'd0;
      fill_valid <= 1'b0;
      fill_slot <= 2'd0;
      drain_valid <= 1'b0;
      drain_slot <= 2'd0;
      remap_valid <= 1'b0;
      remap_slot <= 2'd0;
    end else begin
      if (!walk_valid || walk_fire) begin
        walk_valid <= walk_pick[2];
        if (walk_pick[2])
          walk_slot <= walk_pick[1:0];
      end
      if (!fill_valid || fill_fire) begin
        fill_valid <= fill_pick[2];
        if (fill_pick[2])
          fill_slot <= fill_pick[1:0];
      end
      if (!drain_valid || drain_fire) begin
        drain_valid <= drain_pick[2];
        if (drain_pick[2])
          drain_slot <= drain_pick[1:0];
      end
      if (!remap_valid || remap_push) begin
        remap_valid <= remap_pick[2] & cq_room;
        if (remap_pick[2])
          remap_slot <= remap_pick[1:0];
      end
    end
  end

  assign walk_page = slot_page[walk_slot];
  assign fill_page = slot_page[fill_slot];
  assign drain_frame = slot_dst[drain_slot];

  // Remap port
  logic [57:0] remap_out;
  logic        remap_taken;
  logic [1:0]  remap_taken_slot;
  logic [1:0]  remap_head_slot;

  bime_skid_buffer #(
    .WIDTH (58)
  ) u_remap_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (1'b0),
    .test_enable (test_enable),
    .in_valid    (remap_valid),
    .in_ready    (remap_in_ready),
    .in_data     ({remap_slot, slot_page[remap_slot], slot_dst[remap_slot]}),
    .out_valid   (mc_remap_valid),
    .out_ready   (mc_remap_ready),
    .out_data    (remap_out),
    .count       (),
    .taken       (remap_taken)
  );

  assign {remap_head_slot, mc_remap_src, mc_remap_dst} = remap_out;

  // The skid reports a transfer a cycle late, so follow the head's slot every cycle
  always_ff @(posedge clk) begin
    remap_taken_slot <= remap_head_slot;
  end

  // Slot steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++)
        state[s] <= SlotFree;
    end else begin
      for (int s = 0; s < 4; s++) begin
        case (state[s])
          SlotFree:
            if (cmd_take && free_slot == 2'(s))
              state[s] <= SlotWalk;
          SlotWalk:
            if (walk_fire && walk_slot == 2'(s))
              state[s] <= SlotWalking;
          SlotWalking:
            if (walk_done && walk_done_slot == 2'(s))
              state[s] <= SlotSettle;
          SlotSettle:
            state[s] <= SlotWait;
          SlotWait:
            if (!recall_pending_q[s] && !other_pending_q[s])
              state[s] <= SlotFill;
          SlotFill:
            if (fill_fire && fill_slot == 2'(s))
              state[s] <= SlotFilling;
          SlotFilling:
            if (fill_done && fill_done_slot == 2'(s))
              state[s] <= SlotDrain;
          SlotDrain:
            if (drain_fire && drain_slot == 2'(s))
              state[s] <= SlotDraining;
          SlotDraining:
            if (drain_done && drain_done_slot == 2'(s))
              state[s] <= SlotCommit;
          SlotCommit:
            if (remap_push && remap_slot == 2'(s))
              state[s] <= SlotRemapping;
          SlotRemapping:
            if (remap_taken && remap_taken_slot == 2'(s))
              state[s] <= SlotFree;
          default:
            state[s] <= SlotFree;
        endcase
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++)
      slot_busy[s] = state[s] != SlotFree;
  end

  // Completion queue
  logic [27:0] cq_entry [8];
  logic [2:0]  cq_wptr;
  logic [2:0]  cq_rptr;
  logic        cq_push;
  logic        cq_take;
  logic [7:0]  cq_clk;

  assign cq_push = remap_taken;
  assign cq_take = cq_pop & cq_valid;
  assign cq_valid = cq_count != 4'd0;
  assign cq_src = cq_entry[cq_rptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_wptr <= 3'd0;
      cq_rptr <= 3'd0;
      cq_count <= 4'd0;
    end else begin
      if (cq_push)
        cq_wptr <= cq_wptr + 3'd1;
      if (cq_take)
        cq_rptr <= cq_rptr + 3'd1;
      if (cq_push && !cq_take)
        cq_count <= cq_count + 4'd1;
      else if (cq_take && !cq_push)
        cq_count <= cq_count - 4'd1;
    end
  end

  // The source page of the remap that left is still in the shadow of the skid head
  logic [27:0] remap_taken_src;

  always_ff @(posedge clk) begin
    remap_taken_src <= mc_remap_src;
  end

  for (genvar e = 0; e < 8; e++) begin : g_cq
    bime_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (cq_push && cq_wptr == 3'(e)),
      .test_enable (test_enable),
      .gated_clk   (cq_clk[e])
    );

    logic [27:0] entry;

    always_ff @(posedge cq_clk[e]) begin
      entry <= remap_taken_src;
    end

    assign cq_entry[e] = entry;
  end

endmodule
