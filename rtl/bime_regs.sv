// Register port and register file.
// The cfg_clk side registers the port and answers ID, STATUS, MIG_SRC, MIG_DST and MIG_CPL itself,
// the last three once it sees the mclk domain out of reset and its sweep. A MIG_DST write leaves its
// command in a holding register that enters the command queue by a handshake of its own, or is
// refused while the command before it waits outside a full queue. A copy of the completion queue
// head lets a MIG_CPL read answer at once and pop afterwards. The error registers and INJECT are
// reached through a third handshake, and a toggle handshake keeps a STATUS snapshot fresh.
module bime_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_sync_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        lclk_rst_n,
  input  logic        cfg_mclk_rst_n,

  input  logic        mclk,
  input  logic        mclk_rst_sync_n,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [27:0] cmd_src,
  output logic [27:0] cmd_dst,
  input  logic        cq_valid,
  input  logic [27:0] cq_src,
  output logic        cq_pop,
  input  logic [3:0]  cmdq_count,
  input  logic [3:0]  cq_count,
  input  logic [3:0]  slot_busy,
  input  logic        sweep_done,
  output logic        inject_arm,
  input  logic        inject_taken,
  input  logic [3:0][3:0] err_parity,
  input  logic        err_stray,
  input  logic        err_opcode,
  input  logic        err_proto
);

  // Word addresses
  localparam logic [5:0] ADDR_ID         = 6'h00;
  localparam logic [5:0] ADDR_STATUS     = 6'h01;
  localparam logic [5:0] ADDR_MIG_SRC    = 6'h02;
  localparam logic [5:0] ADDR_MIG_DST    = 6'h03;
  localparam logic [5:0] ADDR_MIG_CPL    = 6'h04;
  localparam logic [5:0] ADDR_ERR_FLAGS  = 6'h05;
  localparam logic [5:0] ADDR_ERR_PARITY = 6'h06;
  localparam logic [5:0] ADDR_INJECT     = 6'h0A;

  localparam logic [31:0] ID_VALUE = 32'h4249_4D45;

  // Crossing signals, cfg_clk to mclk
  logic        access_request;
  logic        push_request;
  logic        fetch_request;
  logic        fetch_pop;
  logic        status_seen;

  // Crossing signals, mclk to cfg_clk
  logic        mclk_ready;
  logic        push_held;
  logic        access_idle;
  logic        access_ack;
  logic        push_idle;
  logic        push_ack;
  logic        fetch_ack;
  logic        status_toggle;
  logic [11:0] status_mclk;

  // Payloads, held from their request until the other side has acknowledged it
  logic        payload_write;
  logic [5:0]  payload_addr;
  logic [3:0]  payload_wdata;
  logic [27:0] push_src;
  logic [27:0] push_dst;

  // Read data of the mclk side, held while its acknowledge is high
  logic [15:0] access_rdata;
  logic [28:0] fetch_head;

  // cfg_clk side

  logic        port_req;
  logic        port_write;
  logic [5:0]  port_addr;
  logic [27:0] port_wdata;
  logic        lclk_up_cfg;
  logic        mclk_ready_cfg;
  logic        access_idle_cfg;
  logic        access_ack_cfg;
  logic        push_idle_cfg;
  logic        push_ack_cfg;
  logic        push_held_cfg;
  logic        fetch_ack_cfg;
  logic        status_toggle_cfg;
  logic [11:0] status_cfg;
  logic [31:0] status_value;
  logic [29:0] read_data;
  logic [27:0] mig_src;
  logic [27:0] mig_dst;
  logic        dst_refused;
  logic        head_fresh;
  logic        head_valid;
  logic [27:0] head_src;
  logic        port_idle;
  logic        local_access;
  logic        command_access;
  logic        push_free;
  logic        push_blocked;
  logic        fetch_free;
  logic        head_ready;
  logic        command_ready;
  logic        answer_here;
  logic        take_push;
  logic        take_head;
  logic        start_cross;
  logic        finish_cross;
  logic        fetch_finish;
  logic        fetch_start;

  // Port registers
  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    port_write <= reg_write;
    port_addr <= reg_addr[7:2];
    port_wdata <= reg_wdata[27:0];
  end

  // lclk reset pin for STATUS
  bime_sync u_lclk_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     (lclk_rst_n),
    .q     (lclk_up_cfg)
  );

  // mclk readiness
  // The mclk reset, synchronized to cfg_clk, clears this synchronizer as it is asserted, so no
  // access that depends on mclk is answered at a cfg_clk edge after the reset. mclk_ready stays low
  // through the 256-cycle sweep, so the release meets a low input and cannot upset the flops.
  bime_sync u_mclk_ready_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_mclk_rst_n),
    .d     (mclk_ready),
    .q     (mclk_ready_cfg)
  );

  // Levels from mclk
  bime_sync #(.WIDTH(7)) u_mclk_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     ({push_held, status_toggle, fetch_ack, push_idle, push_ack, access_idle, access_ack}),
    .q     ({push_held_cfg, status_toggle_cfg, fetch_ack_cfg, push_idle_cfg, push_ack_cfg,
             access_idle_cfg, access_ack_cfg})
  );

  // STATUS snapshot
  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      status_seen <= 1'b0;
      status_cfg <= '0;
    end else if (status_toggle_cfg != status_seen) begin
      status_seen <= status_toggle_cfg;
      status_cfg <= status_mclk;
    end
  end

  always_comb begin
    status_value = '0;
    status_value[0] = ~mclk_ready_cfg;
    status_value[1] = ~lclk_up_cfg;
    if (mclk_ready_cfg) begin
      status_value[5:2] = status_cfg[3:0];
      status_value[9:6] = status_cfg[7:4];
      status_value[13:10] = status_cfg[11:8];
      status_value[14] = 1'b1;
    end
  end

  // Access control
  // A MIG_DST write is answered when its command can go to mclk at once, and a MIG_CPL read that
  // pops only when its pop can. The request then rises with reg_ack, and mclk has seen it before the
  // requester can see reg_ack, so a cfg_clk reset after that cannot lose the push or the pop. The
  // command queue only drains as completions are read, so a MIG_DST write that finds the command
  // before it held outside a full queue is answered at once and refused, as waiting could hang the
  // port. push_ack_cfg can arrive a cycle after push_held_cfg has fallen, so it vetoes the refusal.
  assign port_idle = ~access_request & ~reg_ack;
  assign local_access = (port_addr == ADDR_ID) | (port_addr == ADDR_STATUS);
  assign command_access = (port_addr == ADDR_MIG_SRC) | (port_addr == ADDR_MIG_DST)
                        | (port_addr == ADDR_MIG_CPL);
  assign push_free = ~push_request & push_idle_cfg & ~push_ack_cfg;
  assign push_blocked = push_held_cfg & ~push_ack_cfg;
  assign fetch_free = ~fetch_request & ~fetch_ack_cfg;
  assign head_ready = head_fresh & (~head_valid | fetch_free);

  always_comb begin
    case (port_addr)
      ADDR_MIG_DST: command_ready = ~port_write | push_free | push_blocked;
      ADDR_MIG_CPL: command_ready = port_write | head_ready;
      default:      command_ready = 1'b1;
    endcase
  end

  assign answer_here = port_idle & port_req
                     & (local_access | (command_access & mclk_ready_cfg & command_ready));
  assign take_push = answer_here & port_write & (port_addr == ADDR_MIG_DST) & push_free;
  assign take_head = answer_here & ~port_write & (port_addr == ADDR_MIG_CPL) & head_valid;
  assign start_cross = port_idle & port_req & ~local_access & ~command_access
                     & access_idle_cfg & ~access_ack_cfg;
  assign finish_cross = access_request & access_ack_cfg & mclk_ready_cfg;

  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      access_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start_cross) begin
        access_request <= 1'b1;
      end else if (finish_cross) begin
        access_request <= 1'b0;
      end

      if (answer_here | finish_cross) begin
        reg_ack <= 1'b1;
      end else if (!port_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (start_cross) begin
      payload_write <= port_write;
      payload_addr <= port_addr;
      payload_wdata <= port_wdata[3:0];
    end
  end

  // Read data
  // Bits 29:28 are 0 in every register, so they get no flop.
  always_ff @(posedge cfg_clk) begin
    if (answer_here) begin
      case (port_addr)
        ADDR_ID:      read_data <= {ID_VALUE[31:30], ID_VALUE[27:0]};
        ADDR_STATUS:  read_data <= {2'b0, status_value[27:0]};
        ADDR_MIG_SRC: read_data <= {2'b0, mig_src};
        ADDR_MIG_DST: read_data <= {dst_refused, 1'b0, mig_dst};
        default:      read_data <= {head_valid, 1'b0, head_src};
      endcase
    end else if (finish_cross) begin
      read_data <= {14'b0, access_rdata};
    end
  end

  assign reg_rdata = {read_data[29:28], 2'b0, read_data[27:0]};

  // Command registers
  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      mig_src <= '0;
      mig_dst <= '0;
      dst_refused <= 1'b0;
    end else if (answer_here && port_write) begin
      if (port_addr == ADDR_MIG_SRC) begin
        mig_src <= port_wdata;
      end
      if (port_addr == ADDR_MIG_DST) begin
        mig_dst <= port_wdata;
        dst_refused <= ~push_free;
      end
    end
  end

  // Posted command
  // An mclk reset empties the command queue, so it drops a command still held here too.
  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      push_request <= 1'b0;
    end else if (take_push) begin
      push_request <= 1'b1;
    end else if (push_ack_cfg || !mclk_ready_cfg) begin
      push_request <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (take_push) begin
      push_src <= mig_src;
      push_dst <= port_wdata;
    end
  end

  // Completion queue head
  // The copy is fresh while it holds the head as mclk last sent it with no pop since. A valid head
  // stays until a read pops it, and an empty one is fetched again and again, so a new completion
  // shows within a few cycles.
  assign fetch_finish = fetch_request & fetch_ack_cfg;
  assign fetch_start = ~fetch_request & ~fetch_ack_cfg & mclk_ready_cfg & ~(head_fresh & head_valid);

  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      fetch_request <= 1'b0;
      head_fresh <= 1'b0;
      head_valid <= 1'b0;
    end else if (!mclk_ready_cfg) begin
      fetch_request <= 1'b0;
      head_fresh <= 1'b0;
    end else if (fetch_finish) begin
      fetch_request <= 1'b0;
      head_fresh <= 1'b1;
      head_valid <= fetch_head[28];
    end else if (take_head) begin
      fetch_request <= 1'b1;
      head_fresh <= 1'b0;
    end else if (fetch_start) begin
      fetch_request <= 1'b1;
    end
  end

  // fetch_pop has no reset, so a cfg_clk reset cannot change it under an mclk edge that reads it
  always_ff @(posedge cfg_clk) begin
    if (take_head || fetch_start) begin
      fetch_pop <= take_head;
    end
    if (fetch_finish) begin
      head_src <= fetch_head[27:0];
    end
  end

  // mclk side

  logic        access_request_mclk;
  logic        push_request_mclk;
  logic        fetch_request_mclk;
  logic        status_seen_mclk;
  logic        access_busy;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [3:0]  access_wdata;
  logic        start_access;
  logic        start_push;
  logic        start_fetch;
  logic        fetch_wait;
  logic        fetch_idle;
  logic        capture_head;
  logic [5:0]  parity_amount;
  logic [3:0]  error_event;
  logic [5:0]  error_amount [4];
  logic [3:0]  error_flags;
  logic [15:0] error_count [4];
  logic        write_flags;
  logic        write_inject;
  logic [3:0]  clear_count;
  logic [15:0] read_value;

  bime_sync #(.WIDTH(4)) u_request_sync (
    .clk   (mclk),
    .rst_n (mclk_rst_sync_n),
    .d     ({status_seen, fetch_request, push_request, access_request}),
    .q     ({status_seen_mclk, fetch_request_mclk, push_request_mclk, access_request_mclk})
  );

  // Accesses wait for the end of the filter sweep
  always_ff @(posedge mclk or negedge mclk_rst_sync_n) begin
    if (!mclk_rst_sync_n) begin
      mclk_ready <= 1'b0;
    end else begin
      mclk_ready <= sweep_done;
    end
  end

  // Command push
  // The command is copied in once the synchronized request is seen, so no path from the cfg_clk
  // flops goes further than these registers. The push is then carried out even if a cfg_clk reset
  // drops the request meanwhile.
  assign start_push = push_idle & push_request_mclk & mclk_ready;

  always_ff @(posedge mclk) begin
    if (start_push) begin
      cmd_src <= push_src;
      cmd_dst <= push_dst;
    end
  end

  always_ff @(posedge mclk or negedge mclk_rst_sync_n) begin
    if (!mclk_rst_sync_n) begin
      push_idle <= 1'b1;
      push_ack <= 1'b0;
      push_held <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      push_held <= cmd_valid & ~cmd_ready;
      if (start_push) begin
        push_idle <= 1'b0;
        cmd_valid <= 1'b1;
      end
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
        push_ack <= 1'b1;
      end
      if (push_ack && !push_request_mclk) begin
        push_ack <= 1'b0;
        push_idle <= 1'b1;
      end
    end
  end

  // Head fetch
  // A pop reaches the completion queue one cycle after cq_pop rises and shows at its head in the
  // cycle after that, so the new head is taken two cycles after the pop starts.
  assign start_fetch = fetch_idle & fetch_request_mclk & mclk_ready;
  assign capture_head = (start_fetch & ~fetch_pop) | fetch_wait;

  always_ff @(posedge mclk or negedge mclk_rst_sync_n) begin
    if (!mclk_rst_sync_n) begin
      fetch_idle <= 1'b1;
      fetch_wait <= 1'b0;
      fetch_ack <= 1'b0;
      cq_pop <= 1'b0;
    end else begin
      cq_pop <= start_fetch & fetch_pop;
      fetch_wait <= cq_pop;
      if (start_fetch) begin
        fetch_idle <= 1'b0;
      end
      if (capture_head) begin
        fetch_ack <= 1'b1;
      end
      if (fetch_ack && !fetch_request_mclk) begin
        fetch_ack <= 1'b0;
        fetch_idle <= 1'b1;
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (capture_head) begin
      fetch_head <= {cq_valid, cq_valid ? cq_src : 28'b0};
    end
  end

  // Register access sequence
  assign start_access = access_idle & access_request_mclk & mclk_ready;

  always_ff @(posedge mclk) begin
    if (start_access) begin
      access_write <= payload_write;
      access_addr <= payload_addr;
      access_wdata <= payload_wdata;
    end
  end

  always_ff @(posedge mclk or negedge mclk_rst_sync_n) begin
    if (!mclk_rst_sync_n) begin
      access_idle <= 1'b1;
      access_busy <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      if (start_access) begin
        access_idle <= 1'b0;
        access_busy <= 1'b1;
      end
      if (access_busy) begin
        access_busy <= 1'b0;
        access_ack <= 1'b1;
      end
      if (access_ack && !access_request_mclk) begin
        access_ack <= 1'b0;
        access_idle <= 1'b1;
      end
    end
  end

  // Register writes
  assign write_flags = access_busy & access_write & (access_addr == ADDR_ERR_FLAGS);
  assign write_inject = access_busy & access_write & (access_addr == ADDR_INJECT);

  for (genvar i = 0; i < 4; i++) begin : g_clear
    assign clear_count[i] = access_busy & access_write & (access_addr == ADDR_ERR_PARITY + 6'(i));
  end

  // Error events
  // Each filter bank reports how many bad entries its lookup read in the cycle, so the parity
  // count can grow by up to 32 at once.
  always_ff @(posedge mclk or negedge mclk_rst_sync_n) begin
    if (!mclk_rst_sync_n) begin
      parity_amount <= '0;
      error_event[3:1] <= '0;
    end else begin
      parity_amount <= 6'(err_parity[0]) + 6'(err_parity[1]) + 6'(err_parity[2]) + 6'(err_parity[3]);
      error_event[3:1] <= {err_proto, err_opcode, err_stray};
    end
  end

  assign error_event[0] = parity_amount != 6'd0;
  assign error_amount[0] = parity_amount;

  for (genvar i = 1; i < 4; i++) begin : g_amount
    assign error_amount[i] = {5'b0, error_event[i]};
  end

  // An event in the cycle of a clear is kept, so the flag stays set and the count restarts from it
  always_ff @(posedge mclk or negedge mclk_rst_sync_n) begin
    if (!mclk_rst_sync_n) begin
      error_flags <= '0;
    end else if (write_flags) begin
      error_flags <= (error_flags & ~access_wdata) | error_event;
    end else begin
      error_flags <= error_flags | error_event;
    end
  end

  // Saturating counts
  for (genvar i = 0; i < 4; i++) begin : g_count
    logic [16:0] sum;

    assign sum = {1'b0, error_count[i]} + 17'(error_amount[i]);

    always_ff @(posedge mclk or negedge mclk_rst_sync_n) begin
      if (!mclk_rst_sync_n) begin
        error_count[i] <= '0;
      end else if (clear_count[i]) begin
        error_count[i] <= 16'(error_amount[i]);
      end else if (sum[16]) begin
        error_count[i] <= 16'hFFFF;
      end else begin
        error_count[i] <= sum[15:0];
      end
    end
  end

  // Injection arm. A write in the cycle of inject_taken is ordered after that use and wins.
  always_ff @(posedge mclk or negedge mclk_rst_sync_n) begin
    if (!mclk_rst_sync_n) begin
      inject_arm <= 1'b0;
    end else if (write_inject) begin
      inject_arm <= access_wdata[0];
    end else if (inject_taken) begin
      inject_arm <= 1'b0;
    end
  end

  // Register reads
  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_ERR_FLAGS: begin
        read_value = {12'b0, error_flags};
      end
      ADDR_ERR_PARITY, ADDR_ERR_PARITY + 6'd1, ADDR_ERR_PARITY + 6'd2, ADDR_ERR_PARITY + 6'd3: begin
        read_value = error_count[access_addr[1:0] - 2'd2];
      end
      ADDR_INJECT: begin
        read_value = {15'b0, inject_arm};
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge mclk) begin
    if (access_busy && !access_write) begin
      access_rdata <= read_value;
    end
  end

  // STATUS snapshot
  always_ff @(posedge mclk or negedge mclk_rst_sync_n) begin
    if (!mclk_rst_sync_n) begin
      status_toggle <= 1'b0;
    end else if (status_seen_mclk == status_toggle) begin
      status_toggle <= ~status_toggle;
    end
  end

  always_ff @(posedge mclk) begin
    if (status_seen_mclk == status_toggle) begin
      status_mclk <= {cq_count, cmdq_count, slot_busy};
    end
  end

endmodule
