// Register port and register file.
// The cfg_clk side registers the port, answers ID and STATUS itself and holds MIG_SRC and MIG_DST.
// Every other access is handed to mclk as a payload held stable under a four-phase request and
// acknowledge. The mclk side also reports when it is idle, so that after a cfg_clk reset a new access
// waits for an old one still running in mclk. A second handshake keeps a STATUS snapshot of the mclk
// side fresh on the cfg_clk side.
module bime_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_sync_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        mclk_rst_n,
  input  logic        lclk_rst_n,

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

  // Crossing signals
  logic        cross_request;
  logic        cross_request_mclk;
  logic        mclk_ack;
  logic        mclk_idle;
  logic        mclk_ack_cfg;
  logic        mclk_idle_cfg;
  logic        status_toggle;
  logic        status_toggle_cfg;
  logic        status_seen;
  logic        status_seen_mclk;
  logic [12:0] status_mclk;

  // Request payload, held from the request until mclk is idle again
  logic        payload_write;
  logic [5:0]  payload_addr;
  logic [27:0] payload_wdata;
  logic [27:0] payload_src;

  // Read data of the mclk side, held while mclk_ack is high (bit 28 stands for bit 31)
  logic [28:0] mclk_rdata;

  // cfg_clk side

  logic        port_req;
  logic        port_write;
  logic [5:0]  port_addr;
  logic [27:0] port_wdata;
  logic [1:0]  reset_pins_cfg;
  logic        mclk_in_reset_cfg;
  logic        lclk_in_reset_cfg;
  logic [12:0] status_cfg;
  logic        mclk_not_ready;
  logic [31:0] status_value;
  logic [29:0] read_data;
  logic [27:0] mig_src;
  logic [27:0] mig_dst;
  logic        port_idle;
  logic        local_access;
  logic        start_cross;
  logic        finish_cross;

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

  // Reset pin levels for STATUS
  bime_sync #(.WIDTH(2)) u_reset_pin_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     ({lclk_rst_n, mclk_rst_n}),
    .q     (reset_pins_cfg)
  );

  assign mclk_in_reset_cfg = ~reset_pins_cfg[0];
  assign lclk_in_reset_cfg = ~reset_pins_cfg[1];

  // STATUS snapshot
  bime_sync u_status_toggle_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     (status_toggle),
    .q     (status_toggle_cfg)
  );

  // A snapshot taken before an mclk reset must not report the sweep as done after it, so the
  // sweep bit is cleared while the mclk reset pin is seen low.
  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      status_seen <= 1'b0;
      status_cfg <= '0;
    end else begin
      if (status_toggle_cfg != status_seen) begin
        status_seen <= status_toggle_cfg;
        status_cfg <= status_mclk;
      end
      if (mclk_in_reset_cfg) begin
        status_cfg[12] <= 1'b0;
      end
    end
  end

  assign mclk_not_ready = mclk_in_reset_cfg | ~status_cfg[12];

  always_comb begin
    status_value = '0;
    status_value[0] = mclk_not_ready;
    status_value[1] = lclk_in_reset_cfg;
    if (!mclk_not_ready) begin
      status_value[5:2] = status_cfg[3:0];
      status_value[9:6] = status_cfg[7:4];
      status_value[13:10] = status_cfg[11:8];
      status_value[14] = 1'b1;
    end
  end

  // Access control
  bime_sync #(.WIDTH(2)) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     ({mclk_idle, mclk_ack}),
    .q     ({mclk_idle_cfg, mclk_ack_cfg})
  );

  assign port_idle = ~cross_request & ~reg_ack;
  assign local_access = (port_addr == ADDR_ID) | (port_addr == ADDR_STATUS);
  assign start_cross = port_idle & port_req & ~local_access & mclk_idle_cfg & ~mclk_ack_cfg;
  assign finish_cross = cross_request & mclk_ack_cfg;

  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      cross_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start_cross) begin
        cross_request <= 1'b1;
      end else if (finish_cross) begin
        cross_request <= 1'b0;
      end

      if (port_idle & port_req & local_access) begin
        reg_ack <= 1'b1;
      end else if (finish_cross) begin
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
      payload_wdata <= port_wdata;
      payload_src <= mig_src;
    end
  end

  // Read data
  // Bits 29:28 are 0 in every register, so they get no flop.
  always_ff @(posedge cfg_clk) begin
    if (port_idle & port_req & local_access) begin
      read_data <= (port_addr == ADDR_ID) ? {ID_VALUE[31:30], ID_VALUE[27:0]} : {2'b0, status_value[27:0]};
    end else if (finish_cross) begin
      if (payload_addr == ADDR_MIG_SRC) begin
        read_data <= {2'b0, mig_src};
      end else if (payload_addr == ADDR_MIG_DST) begin
        read_data <= {2'b0, mig_dst};
      end else begin
        read_data <= {mclk_rdata[28], 1'b0, mclk_rdata[27:0]};
      end
    end
  end

  assign reg_rdata = {read_data[29:28], 2'b0, read_data[27:0]};

  // Command registers
  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      mig_src <= '0;
      mig_dst <= '0;
    end else if (finish_cross && payload_write) begin
      if (payload_addr == ADDR_MIG_SRC) begin
        mig_src <= payload_wdata;
      end
      if (payload_addr == ADDR_MIG_DST) begin
        mig_dst <= payload_wdata;
      end
    end
  end

  // mclk side

  logic        mclk_ready;
  logic        mclk_busy;
  logic        mclk_push;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [27:0] access_wdata;
  logic [27:0] access_src;
  logic        start_access;
  logic [5:0]  parity_amount;
  logic [3:0]  error_event;
  logic [5:0]  error_amount [4];
  logic [3:0]  error_flags;
  logic [15:0] error_count [4];
  logic        write_flags;
  logic        write_inject;
  logic [3:0]  clear_count;
  logic [28:0] read_value;

  bime_sync u_request_sync (
    .clk   (mclk),
    .rst_n (mclk_rst_sync_n),
    .d     (cross_request),
    .q     (cross_request_mclk)
  );

  // Accesses wait for the end of the filter sweep
  always_ff @(posedge mclk or negedge mclk_rst_sync_n) begin
    if (!mclk_rst_sync_n) begin
      mclk_ready <= 1'b0;
    end else begin
      mclk_ready <= sweep_done;
    end
  end

  assign start_access = mclk_idle & cross_request_mclk & mclk_ready;

  // Access sequence
  // The payload is copied in once the synchronized request is seen, so no path from the cfg_clk
  // flops goes further than these registers.
  always_ff @(posedge mclk) begin
    if (start_access) begin
      access_write <= payload_write;
      access_addr <= payload_addr;
      access_wdata <= payload_wdata;
      access_src <= payload_src;
    end
  end

  always_ff @(posedge mclk or negedge mclk_rst_sync_n) begin
    if (!mclk_rst_sync_n) begin
      mclk_idle <= 1'b1;
      mclk_busy <= 1'b0;
      mclk_push <= 1'b0;
      mclk_ack <= 1'b0;
      cmd_valid <= 1'b0;
      cq_pop <= 1'b0;
    end else begin
      cq_pop <= 1'b0;
      if (start_access) begin
        mclk_idle <= 1'b0;
        mclk_busy <= 1'b1;
      end
      if (mclk_busy) begin
        mclk_busy <= 1'b0;
        if (access_write && access_addr == ADDR_MIG_DST) begin
          mclk_push <= 1'b1;
          cmd_valid <= 1'b1;
        end else begin
          mclk_ack <= 1'b1;
          cq_pop <= !access_write && access_addr == ADDR_MIG_CPL && cq_valid;
        end
      end
      if (mclk_push && cmd_ready) begin
        mclk_push <= 1'b0;
        cmd_valid <= 1'b0;
        mclk_ack <= 1'b1;
      end
      if (mclk_ack && !cross_request_mclk) begin
        mclk_ack <= 1'b0;
        mclk_idle <= 1'b1;
      end
    end
  end

  assign cmd_src = access_src;
  assign cmd_dst = access_wdata;

  // Register writes
  assign write_flags = mclk_busy & access_write & (access_addr == ADDR_ERR_FLAGS);
  assign write_inject = mclk_busy & access_write & (access_addr == ADDR_INJECT);

  for (genvar i = 0; i < 4; i++) begin : g_clear
    assign clear_count[i] = mclk_busy & access_write & (access_addr == ADDR_ERR_PARITY + 6'(i));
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
      error_flags <= (error_flags & ~access_wdata[3:0]) | error_event;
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

  // Injection arm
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
      ADDR_MIG_CPL: begin
        read_value = {cq_valid, cq_valid ? cq_src : 28'b0};
      end
      ADDR_ERR_FLAGS: begin
        read_value = {25'b0, error_flags};
      end
      ADDR_ERR_PARITY, ADDR_ERR_PARITY + 6'd1, ADDR_ERR_PARITY + 6'd2, ADDR_ERR_PARITY + 6'd3: begin
        read_value = {13'b0, error_count[access_addr[1:0] - 2'd2]};
      end
      ADDR_INJECT: begin
        read_value = {28'b0, inject_arm};
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge mclk) begin
    if (mclk_busy && !access_write) begin
      mclk_rdata <= read_value;
    end
  end

  // STATUS snapshot
  bime_sync u_status_seen_sync (
    .clk   (mclk),
    .rst_n (mclk_rst_sync_n),
    .d     (status_seen),
    .q     (status_seen_mclk)
  );

  always_ff @(posedge mclk or negedge mclk_rst_sync_n) begin
    if (!mclk_rst_sync_n) begin
      status_toggle <= 1'b0;
      status_mclk <= '0;
    end else if (status_seen_mclk == status_toggle) begin
      status_toggle <= ~status_toggle;
      status_mclk <= {sweep_done, cq_count, cmdq_count, slot_busy};
    end
  end

endmodule
