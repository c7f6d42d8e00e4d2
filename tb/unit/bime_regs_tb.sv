// Unit testbench of the register unit
`timescale 1ps/1ps
module bime_regs_tb;

  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h04;
  localparam logic [7:0] REG_MIG_SRC    = 8'h08;
  localparam logic [7:0] REG_MIG_DST    = 8'h0C;
  localparam logic [7:0] REG_MIG_CPL    = 8'h10;
  localparam logic [7:0] REG_ERR_FLAGS  = 8'h14;
  localparam logic [7:0] REG_ERR_PARITY = 8'h18;
  localparam logic [7:0] REG_ERR_STRAY  = 8'h1C;
  localparam logic [7:0] REG_ERR_OPCODE = 8'h20;
  localparam logic [7:0] REG_ERR_PROTO  = 8'h24;
  localparam logic [7:0] REG_INJECT     = 8'h28;
  localparam int         SWEEP_CYCLES   = 256;

  logic        cfg_clk = 1'b0;
  logic        mclk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        mclk_rst_n = 1'b0;
  logic        lclk_rst_n = 1'b1;
  logic        cfg_rst_sync_n;
  logic        mclk_rst_sync_n;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        cmd_valid;
  logic        cmd_ready = 1'b1;
  logic [27:0] cmd_src;
  logic [27:0] cmd_dst;
  logic        cq_valid;
  logic [27:0] cq_src;
  logic        cq_pop;
  logic [3:0]  cmdq_count = 4'd3;
  logic [3:0]  cq_count;
  logic [3:0]  slot_busy = 4'b1010;
  logic        sweep_done = 1'b0;
  logic        inject_arm;
  logic        inject_taken = 1'b0;
  logic [3:0]  error_pulse = '0;
  logic [3:0][3:0] parity_counts = '0;

  int          errors = 0;
  int unsigned seed = 1;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $error("%0t: %s", $time, what);
      errors++;
    end
  endtask

  bime_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (cfg_rst_sync_n)
  );

  bime_reset_sync u_mclk_reset (
    .clk       (mclk),
    .rst_in_n  (mclk_rst_n),
    .test_mode (1'b0),
    .rst_out_n (mclk_rst_sync_n)
  );

  bime_regs dut (
    .cfg_clk         (cfg_clk),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .mclk_rst_n      (mclk_rst_n),
    .lclk_rst_n      (lclk_rst_n),
    .mclk            (mclk),
    .mclk_rst_sync_n (mclk_rst_sync_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_src         (cmd_src),
    .cmd_dst         (cmd_dst),
    .cq_valid        (cq_valid),
    .cq_src          (cq_src),
    .cq_pop          (cq_pop),
    .cmdq_count      (cmdq_count),
    .cq_count        (cq_count),
    .slot_busy       (slot_busy),
    .sweep_done      (sweep_done),
    .inject_arm      (inject_arm),
    .inject_taken    (inject_taken),
    .err_parity      (parity_counts),
    .err_stray       (error_pulse[1]),
    .err_opcode      (error_pulse[2]),
    .err_proto       (error_pulse[3])
  );

  // Clocks
  always #2500 cfg_clk = ~cfg_clk;
  always #503 mclk = ~mclk;

  // Filter sweep after the mclk reset
  int sweep_count = 0;

  always @(posedge mclk or negedge mclk_rst_sync_n) begin
    if (!mclk_rst_sync_n) begin
      sweep_count <= 0;
      sweep_done <= 1'b0;
    end else if (sweep_count < SWEEP_CYCLES) begin
      sweep_count <= sweep_count + 1;
    end else begin
      sweep_done <= 1'b1;
    end
  end

  // Command queue and completion queue
  logic [55:0] pushed [$];
  logic [27:0] completions [$];

  always @(posedge mclk) begin
    if (cmd_valid && cmd_ready) begin
      pushed.push_back({cmd_src, cmd_dst});
    end
    if (cq_pop) begin
      check(completions.size() > 0, "cq_pop with the completion queue empty");
      if (completions.size() > 0) begin
        void'(completions.pop_front());
      end
    end
  end

  // Queue head as registered outputs, like the sequencer's
  always @(posedge mclk) begin
    cq_valid <= completions.size() > 0;
    cq_src <= completions.size() > 0 ? completions[0] : 28'h0;
    cq_count <= 4'(completions.size());
  end

  // Four-phase requester
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(posedge cfg_clk);
    #100;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    while (!reg_ack) begin
      @(posedge cfg_clk);
      #100;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    while (reg_ack) begin
      @(posedge cfg_clk);
      #100;
    end
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    access(1'b1, addr, wdata, ignored);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    access(1'b0, addr, 32'h0, value);
    check(value === expected, $sformatf("%s read %h, expected %h", name, value, expected));
  endtask

  // Waits until reg_ack rises or the time runs out
  task automatic ack_within(input int cycles, output bit seen);
    seen = 1'b0;
    for (int i = 0; i < cycles && !seen; i++) begin
      @(posedge cfg_clk);
      #100;
      seen = reg_ack;
    end
  endtask

  // A parity event is one bad entry, reported by the banks in turn
  task automatic pulse_errors(input logic [3:0] which, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge mclk);
      error_pulse = which;
      parity_counts[i % 4] = 4'(which[0]);
      @(negedge mclk);
      error_pulse = '0;
      parity_counts = '0;
    end
  endtask

  // Several bad entries in several banks in one cycle
  task automatic parity_burst(input logic [3:0][3:0] counts, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge mclk);
      parity_counts = counts;
    end
    @(negedge mclk);
    parity_counts = '0;
  endtask

  function automatic logic [31:0] status_running();
    return {17'b0, 1'b1, cq_count, cmdq_count, slot_busy, ~lclk_rst_n, 1'b0};
  endfunction

  task automatic wait_for_sweep();
    wait (sweep_done);
    repeat (8) @(posedge cfg_clk);
  endtask

  // Register map
  task automatic test_map();
    logic [31:0] value;

    expect_read(REG_ID, 32'h4249_4D45, "ID");
    expect_read(REG_STATUS, status_running(), "STATUS");
    slot_busy = 4'b0101;
    cmdq_count = 4'd8;
    repeat (8) @(posedge cfg_clk);
    expect_read(REG_STATUS, status_running(), "STATUS after a change");

    // A STATUS read sees state at most 6 cfg_clk cycles old when reg_ack rises
    for (int i = 0; i < 20; i++) begin
      @(negedge mclk);
      repeat ($urandom % 5) @(negedge mclk);
      slot_busy = 4'($urandom);
      cmdq_count = 4'($urandom % 9);
      repeat (5) @(posedge cfg_clk);
      expect_read(REG_STATUS, status_running(), "STATUS 6 cycles after a change");
    end

    // Command registers and their push
    write_register(REG_MIG_SRC, 32'hfabc_1234);
    expect_read(REG_MIG_SRC, 32'h0abc_1234, "MIG_SRC");
    check(pushed.size() == 0, "MIG_SRC write pushed a command");
    write_register(REG_MIG_DST, 32'h0765_4321);
    expect_read(REG_MIG_DST, 32'h0765_4321, "MIG_DST");
    check(pushed.size() == 1, "MIG_DST write did not push one command");
    if (pushed.size() > 0) begin
      check(pushed[0] === {28'habc_1234, 28'h765_4321}, "command carries the wrong pages");
    end

    // The ack of a push waits for the command queue
    cmd_ready = 1'b0;
    fork
      write_register(REG_MIG_DST, 32'h0000_0042);
      begin
        repeat (40) @(posedge cfg_clk);
        check(!reg_ack && pushed.size() == 1, "MIG_DST acked before the queue took it");
        @(negedge mclk);
        cmd_ready = 1'b1;
      end
    join
    check(pushed.size() == 2 && pushed[1] === {28'habc_1234, 28'h42}, "held command not pushed once");

    // Completion queue
    expect_read(REG_MIG_CPL, 32'h0, "MIG_CPL when empty");
    completions.push_back(28'h123_4567);
    completions.push_back(28'h0ff_ffff);
    expect_read(REG_STATUS, status_running(), "STATUS with completions");
    expect_read(REG_MIG_CPL, 32'h8123_4567, "first MIG_CPL");
    expect_read(REG_MIG_CPL, 32'h80ff_ffff, "second MIG_CPL");
    expect_read(REG_MIG_CPL, 32'h0, "MIG_CPL after the pops");

    // Errors
    pulse_errors(4'b0010, 5);
    pulse_errors(4'b1001, 3);
    expect_read(REG_ERR_FLAGS, 32'hb, "ERR_FLAGS");
    expect_read(REG_ERR_PARITY, 32'd3, "ERR_PARITY");
    expect_read(REG_ERR_STRAY, 32'd5, "ERR_STRAY");
    expect_read(REG_ERR_OPCODE, 32'd0, "ERR_OPCODE");
    expect_read(REG_ERR_PROTO, 32'd3, "ERR_PROTO");
    write_register(REG_ERR_FLAGS, 32'h2);
    expect_read(REG_ERR_FLAGS, 32'h9, "ERR_FLAGS after clearing bit 1");
    write_register(REG_ERR_STRAY, 32'h1234);
    expect_read(REG_ERR_STRAY, 32'd0, "ERR_STRAY after its clear");
    expect_read(REG_ERR_PROTO, 32'd3, "ERR_PROTO after another clear");
    parity_burst({4'd1, 4'd0, 4'd8, 4'd3}, 1);
    parity_burst({4'd2, 4'd2, 4'd2, 4'd2}, 3);
    expect_read(REG_ERR_PARITY, 32'd39, "ERR_PARITY after bursts in several banks");
    parity_burst({4'd8, 4'd8, 4'd8, 4'd8}, 2100);
    expect_read(REG_ERR_PARITY, 32'hffff, "ERR_PARITY saturated");
    write_register(REG_ERR_PARITY, 32'h0);
    expect_read(REG_ERR_PARITY, 32'd0, "ERR_PARITY after its clear");
    pulse_errors(4'b0100, 65600);
    expect_read(REG_ERR_OPCODE, 32'hffff, "ERR_OPCODE saturated");
    expect_read(REG_ERR_FLAGS, 32'hd, "ERR_FLAGS after the opcode errors");
    write_register(REG_ERR_FLAGS, 32'hffff_ffff);
    expect_read(REG_ERR_FLAGS, 32'h0, "ERR_FLAGS after clearing all");

    // Injection
    write_register(REG_INJECT, 32'h1);
    check(inject_arm === 1'b1, "INJECT write did not arm");
    expect_read(REG_INJECT, 32'h1, "INJECT armed");
    @(negedge mclk);
    inject_taken = 1'b1;
    @(negedge mclk);
    inject_taken = 1'b0;
    check(inject_arm === 1'b0, "inject_taken did not clear the arm");
    expect_read(REG_INJECT, 32'h0, "INJECT after use");

    // Unmapped addresses
    write_register(8'h2C, 32'hffff_ffff);
    expect_read(8'h2C, 32'h0, "unmapped 0x2C");
    expect_read(8'hFC, 32'h0, "unmapped 0xFC");
    expect_read(REG_ERR_FLAGS, 32'h0, "ERR_FLAGS after an unmapped write");
    expect_read(REG_MIG_SRC, 32'h0abc_1234, "MIG_SRC after an unmapped write");
  endtask

  // mclk reset with an access in flight
  task automatic test_mclk_reset();
    bit seen;

    pulse_errors(4'b0001, 2);
    write_register(REG_INJECT, 32'h1);
    @(negedge mclk);
    mclk_rst_n = 1'b0;
    completions.delete();
    repeat (4) @(posedge cfg_clk);

    // ID and STATUS answer, STATUS shows the reset
    expect_read(REG_ID, 32'h4249_4D45, "ID in mclk reset");
    expect_read(REG_STATUS, 32'h1, "STATUS in mclk reset");
    lclk_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    expect_read(REG_STATUS, 32'h3, "STATUS in mclk and lclk reset");
    lclk_rst_n = 1'b1;

    // A read of ERR_PARITY waits for the reset and the sweep
    @(posedge cfg_clk);
    #100;
    reg_req = 1'b1;
    reg_addr = REG_ERR_PARITY;
    ack_within(20, seen);
    check(!seen, "access acked during mclk reset");
    @(negedge mclk);
    mclk_rst_n = 1'b1;
    repeat (SWEEP_CYCLES / 5 - 4) @(posedge cfg_clk);
    #100;
    check(!reg_ack && !sweep_done, "access acked during the sweep");
    ack_within(20, seen);
    check(seen && sweep_done, "access not acked after the sweep");
    check(reg_rdata === 32'h0, "ERR_PARITY not cleared by the mclk reset");
    reg_req = 1'b0;
    wait (!reg_ack);
    expect_read(REG_STATUS, status_running(), "STATUS after the sweep");
    expect_read(REG_INJECT, 32'h0, "INJECT after mclk reset");
    expect_read(REG_MIG_SRC, 32'h0abc_1234, "MIG_SRC kept across mclk reset");

    // A push cut by the reset is performed again after it
    cmd_ready = 1'b0;
    pushed.delete();
    @(posedge cfg_clk);
    #100;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_MIG_DST;
    reg_wdata = 32'h0000_0077;
    wait (cmd_valid);
    repeat (3) @(posedge mclk);
    mclk_rst_n = 1'b0;
    repeat (3) @(posedge mclk);
    check(!cmd_valid, "cmd_valid kept in mclk reset");
    @(negedge mclk);
    mclk_rst_n = 1'b1;
    cmd_ready = 1'b1;
    ack_within(SWEEP_CYCLES / 5 + 20, seen);
    check(seen && pushed.size() == 1, "cut push not performed once after the sweep");
    reg_req = 1'b0;
    reg_write = 1'b0;
    wait (!reg_ack);
  endtask

  // cfg_clk reset with an access waiting in mclk
  task automatic test_cfg_reset();
    bit seen;

    // The last mclk read leaves 0 in the mclk read register, and INJECT holds 1
    write_register(REG_INJECT, 32'h1);
    expect_read(REG_ERR_FLAGS, 32'h0, "ERR_FLAGS before cfg reset");
    cmd_ready = 1'b0;
    pushed.delete();
    @(posedge cfg_clk);
    #100;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_MIG_DST;
    reg_wdata = 32'h0000_0099;
    wait (cmd_valid);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    #1;
    check(!reg_ack, "reg_ack kept in cfg reset");
    repeat (2) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    // Access in the first cycle after release: ID at once, then MIG_SRC after the old push
    @(posedge cfg_clk);
    #100;
    reg_req = 1'b1;
    reg_addr = REG_ID;
    ack_within(10, seen);
    check(seen && reg_rdata === 32'h4249_4D45, "ID not served after cfg reset");
    reg_req = 1'b0;
    wait (!reg_ack);

    // An mclk read must wait for the old push and return its own data
    @(posedge cfg_clk);
    #100;
    reg_req = 1'b1;
    reg_addr = REG_INJECT;
    ack_within(30, seen);
    check(!seen, "new access served while the old push waits in mclk");
    @(negedge mclk);
    cmd_ready = 1'b1;
    ack_within(20, seen);
    check(seen && reg_rdata === 32'h1, "read after cfg reset took the old access's answer");
    check(pushed.size() == 1 && pushed[0] === {28'habc_1234, 28'h99}, "old push not completed once");
    reg_req = 1'b0;
    wait (!reg_ack);
    expect_read(REG_MIG_SRC, 32'h0, "MIG_SRC after cfg reset");
    expect_read(REG_MIG_DST, 32'h0, "MIG_DST after cfg reset");
    expect_read(REG_STATUS, status_running(), "STATUS after cfg reset");
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));

    repeat (3) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge mclk);
    mclk_rst_n = 1'b1;
    wait_for_sweep();

    test_map();
    test_mclk_reset();
    test_cfg_reset();

    $display("regs: %0d errors", errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "regs test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400_000_000);
    $fatal(1, "watchdog expired");
  end

endmodule
