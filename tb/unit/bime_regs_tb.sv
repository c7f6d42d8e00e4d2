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

  int          pops = 0;

  // The queue head is registered like the sequencer's, so it shows a pop from the next cycle on.
  // Completions are added at negedge mclk only.
  always @(posedge mclk) begin
    if (cmd_valid && cmd_ready) begin
      pushed.push_back({cmd_src, cmd_dst});
    end
    if (cq_pop) begin
      check(completions.size() > 0, "cq_pop with the completion queue empty");
      if (completions.size() > 0) begin
        void'(completions.pop_front());
        pops++;
      end
    end
    cq_valid <= completions.size() > 0;
    cq_src <= completions.size() > 0 ? completions[0] : 28'h0;
    cq_count <= 4'(completions.size());
  end

  task automatic add_completion(input logic [27:0] page);
    @(negedge mclk);
    completions.push_back(page);
  endtask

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

  // Requester of a synchronous host
  // It looks at reg_ack as it stands before each cfg_clk edge and answers at that edge, so each
  // of the four phases costs at least one cycle of the requester.
  task automatic clocked_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(negedge cfg_clk);
    end while (!reg_ack);
    rdata = reg_rdata;
    @(posedge cfg_clk);
    #100;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    do begin
      @(negedge cfg_clk);
    end while (reg_ack);
    @(posedge cfg_clk);
    #100;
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

    // A push is posted, and the next one waits until the command queue has taken it
    cmd_ready = 1'b0;
    write_register(REG_MIG_DST, 32'h0000_0042);
    write_register(REG_MIG_SRC, 32'h0def_5678);
    fork
      write_register(REG_MIG_DST, 32'h0000_0043);
      begin
        repeat (40) @(posedge cfg_clk);
        check(!reg_ack && pushed.size() == 1, "MIG_DST acked before the queue took the one before");
        @(negedge mclk);
        cmd_ready = 1'b1;
      end
    join
    repeat (10) @(posedge cfg_clk);
    check(pushed.size() == 3 && pushed[1] === {28'habc_1234, 28'h42}
          && pushed[2] === {28'hdef_5678, 28'h43}, "held commands not pushed once each, in order");
    write_register(REG_MIG_SRC, 32'h0abc_1234);

    // Completion queue
    expect_read(REG_MIG_CPL, 32'h0, "MIG_CPL when empty");
    add_completion(28'h123_4567);
    add_completion(28'h0ff_ffff);
    repeat (5) @(posedge cfg_clk);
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

  // Sustained migration commands
  // Each command is a MIG_SRC write, a MIG_DST write and a MIG_CPL read, back to back, and the
  // engine needs one every 128 ns. First the completion queue holds two or more entries, then it
  // drains and the reads find it empty.
  task automatic test_command_rate();
    localparam int COMMANDS = 24;
    localparam int FILLED = 14;
    localparam time COMMAND_LIMIT = 100_000;

    logic [31:0] value;
    logic [27:0] source;
    logic [27:0] frame;
    logic [27:0] expected [$];
    time         start;
    time         elapsed;
    time         longest;
    time         total;
    int          valid_reads;
    int          first_pop;

    pushed.delete();
    cmd_ready = 1'b1;
    first_pop = pops;
    for (int i = 0; i < 2; i++) begin
      add_completion(28'h100_0000 + 28'(i));
      expected.push_back(28'h100_0000 + 28'(i));
    end
    repeat (20) @(posedge cfg_clk);

    longest = 0;
    total = 0;
    valid_reads = 0;
    @(posedge cfg_clk);
    #100;
    for (int i = 0; i < COMMANDS; i++) begin
      source = 28'h020_0000 + 28'(i);
      frame = 28'h0f0_0000 + 28'(i * 3);
      if (i < FILLED - 2) begin
        fork
          add_completion(28'h100_0002 + 28'(i));
        join_none
        expected.push_back(28'h100_0002 + 28'(i));
      end

      start = $time;
      clocked_access(1'b1, REG_MIG_SRC, {4'hf, source}, value);
      clocked_access(1'b1, REG_MIG_DST, {4'ha, frame}, value);
      clocked_access(1'b0, REG_MIG_CPL, 32'h0, value);
      elapsed = $time - start;
      total += elapsed;
      if (elapsed > longest) begin
        longest = elapsed;
      end
      check(elapsed <= COMMAND_LIMIT,
            $sformatf("command %0d took %0d ps, more than %0d ps", i, elapsed, COMMAND_LIMIT));

      if (expected.size() > 0) begin
        check(value === {4'h8, expected[0]}, $sformatf("MIG_CPL of command %0d read %h, expected %h",
                                                       i, value, {4'h8, expected[0]}));
        void'(expected.pop_front());
        valid_reads++;
      end else begin
        check(value === 32'h0, $sformatf("MIG_CPL of command %0d read %h on an empty queue", i, value));
      end
    end
    $display("regs: three-access command took %0d ps at most, %0d ps on average, over %0d commands",
             longest, total / time'(COMMANDS), COMMANDS);

    // Every command entered the queue once, in order, and every valid read popped once
    repeat (20) @(posedge cfg_clk);
    check(pushed.size() == COMMANDS,
          $sformatf("%0d commands pushed, expected %0d", pushed.size(), COMMANDS));
    for (int i = 0; i < COMMANDS && i < pushed.size(); i++) begin
      check(pushed[i] === {28'h020_0000 + 28'(i), 28'h0f0_0000 + 28'(i * 3)},
            $sformatf("command %0d carries %h", i, pushed[i]));
    end
    check(valid_reads == FILLED && pops - first_pop == FILLED && completions.size() == 0,
          $sformatf("%0d valid reads and %0d pops for %0d completions",
                    valid_reads, pops - first_pop, FILLED));
    pushed.delete();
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

    // A posted command goes with the queue, and a push cut by the reset is performed after it
    cmd_ready = 1'b0;
    pushed.delete();
    write_register(REG_MIG_DST, 32'h0000_0076);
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
    check(seen && sweep_done, "cut push not acked after the sweep");
    reg_req = 1'b0;
    reg_write = 1'b0;
    wait (!reg_ack);
    repeat (10) @(posedge cfg_clk);
    check(pushed.size() == 1 && pushed[0] === {28'habc_1234, 28'h77},
          "cut push not performed once after the sweep");
  endtask

  // One access raised during an mclk reset: no ack until the sweep has ended
  task automatic access_across_mclk_reset(input bit write, input logic [7:0] addr,
                                          input logic [31:0] wdata, input logic [31:0] expected,
                                          input string name);
    bit seen;

    @(negedge mclk);
    mclk_rst_n = 1'b0;
    completions.delete();
    repeat (4) @(posedge cfg_clk);
    #100;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    ack_within(10, seen);
    check(!seen, $sformatf("%s acked during mclk reset", name));
    @(negedge mclk);
    mclk_rst_n = 1'b1;
    ack_within(SWEEP_CYCLES / 5 + 20, seen);
    check(seen && sweep_done, $sformatf("%s acked during the sweep or never", name));
    check(write || reg_rdata === expected,
          $sformatf("%s read %h after mclk reset, expected %h", name, reg_rdata, expected));
    reg_req = 1'b0;
    reg_write = 1'b0;
    wait (!reg_ack);
  endtask

  // Command registers across mclk resets
  task automatic test_mclk_reset_commands();
    int first_pop;

    // The head copied to the cfg_clk side before the reset goes with the queue
    first_pop = pops;
    add_completion(28'h777_7777);
    repeat (20) @(posedge cfg_clk);
    access_across_mclk_reset(1'b0, REG_MIG_CPL, 32'h0, 32'h0, "MIG_CPL");
    access_across_mclk_reset(1'b0, REG_MIG_SRC, 32'h0, 32'h0abc_1234, "MIG_SRC read");
    access_across_mclk_reset(1'b1, REG_MIG_SRC, 32'h0bcd_2345, 32'h0, "MIG_SRC write");
    expect_read(REG_MIG_SRC, 32'h0bcd_2345, "MIG_SRC written across mclk reset");

    pushed.delete();
    access_across_mclk_reset(1'b1, REG_MIG_DST, 32'h0000_0055, 32'h0, "MIG_DST write");
    repeat (10) @(posedge cfg_clk);
    check(pushed.size() == 1 && pushed[0] === {28'hbcd_2345, 28'h55},
          "MIG_DST write across mclk reset not pushed once");
    check(pops == first_pop, "a completion popped across mclk reset");

    // A pop still on its way when the reset falls is dropped with the queue, so it cannot take
    // a completion added at once after the sweep
    add_completion(28'h777_7778);
    repeat (20) @(posedge cfg_clk);
    #100;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_MIG_CPL;
    wait (reg_ack);
    mclk_rst_n = 1'b0;
    completions.delete();
    check(reg_rdata === 32'h8777_7778, "MIG_CPL before the reset");
    reg_req = 1'b0;
    wait (!reg_ack);
    repeat (4) @(posedge cfg_clk);
    @(negedge mclk);
    mclk_rst_n = 1'b1;
    wait (sweep_done);
    add_completion(28'h777_7779);
    expect_read(REG_MIG_CPL, 32'h8777_7779, "MIG_CPL added after the sweep, a pop cut by the reset");
    expect_read(REG_MIG_CPL, 32'h0, "MIG_CPL after that");
    write_register(REG_MIG_SRC, 32'h0abc_1234);
    pushed.delete();
  endtask

  // STATUS bit 0 after the mclk reset pin falls
  // A read whose reg_req rises one cfg_clk period or more after the fall must see it. The request
  // here rises at any phase of cfg_clk, as from an asynchronous requester.
  task automatic test_status_in_mclk_reset();
    bit seen;

    for (int i = 0; i < 20; i++) begin
      #($urandom % 5000);
      mclk_rst_n = 1'b0;
      completions.delete();
      #5001;
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = REG_STATUS;
      ack_within(3, seen);
      check(seen && reg_rdata === 32'h1,
            $sformatf("STATUS read %h one cycle into mclk reset, try %0d", reg_rdata, i));
      reg_req = 1'b0;
      wait (!reg_ack);
      @(negedge mclk);
      mclk_rst_n = 1'b1;
      wait_for_sweep();
    end
  endtask

  // An empty MIG_CPL copy is fetched again continually
  // A read whose reg_req rises 10 cfg_clk cycles or more after a completion entered the empty
  // queue returns it, and its reg_ack comes within 6 cycles.
  task automatic test_completion_delay();
    logic [31:0] value;
    bit          seen;

    for (int i = 0; i < 40; i++) begin
      repeat (2 + $urandom % 8) @(posedge cfg_clk);
      #($urandom % 5000);
      add_completion(28'h0a0_0000 + 28'(i));
      repeat (10) @(posedge cfg_clk);
      #100;
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = REG_MIG_CPL;
      ack_within(6, seen);
      value = reg_rdata;
      check(seen, $sformatf("MIG_CPL read not acked within 6 cycles, try %0d", i));
      check(value === {4'h8, 28'h0a0_0000 + 28'(i)},
            $sformatf("MIG_CPL read %h 10 cycles after the completion, try %0d", value, i));
      reg_req = 1'b0;
      wait (!reg_ack);
      if (completions.size() > 0) begin
        expect_read(REG_MIG_CPL, {4'h8, 28'h0a0_0000 + 28'(i)}, "MIG_CPL read late");
      end
    end
  endtask

  // cfg_clk reset with a push waiting in mclk
  task automatic test_cfg_reset();
    bit seen;
    int first_pop;
    logic [31:0] value;

    // The last mclk read leaves 0 in the mclk read register, and INJECT holds 1
    write_register(REG_INJECT, 32'h1);
    expect_read(REG_ERR_FLAGS, 32'h0, "ERR_FLAGS before cfg reset");

    // The posted command waits in mclk, a second MIG_DST write waits for it
    cmd_ready = 1'b0;
    pushed.delete();
    write_register(REG_MIG_DST, 32'h0000_0099);
    @(posedge cfg_clk);
    #100;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_MIG_DST;
    reg_wdata = 32'h0000_009a;
    wait (cmd_valid);
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    #1;
    check(!reg_ack, "reg_ack kept in cfg reset");
    repeat (2) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    // Access in the first cycle after release: ID at once
    @(posedge cfg_clk);
    #100;
    reg_req = 1'b1;
    reg_addr = REG_ID;
    ack_within(10, seen);
    check(seen && reg_rdata === 32'h4249_4D45, "ID not served after cfg reset");
    reg_req = 1'b0;
    wait (!reg_ack);

    expect_read(REG_MIG_SRC, 32'h0, "MIG_SRC after cfg reset");
    expect_read(REG_MIG_DST, 32'h0, "MIG_DST after cfg reset");

    // A new push must wait for the old one, which completes once
    @(posedge cfg_clk);
    #100;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_MIG_DST;
    reg_wdata = 32'h0000_0088;
    ack_within(30, seen);
    check(!seen, "new push served while the old push waits in mclk");
    @(negedge mclk);
    cmd_ready = 1'b1;
    ack_within(20, seen);
    check(seen, "new push not served after the old one");
    reg_req = 1'b0;
    reg_write = 1'b0;
    wait (!reg_ack);
    repeat (10) @(posedge cfg_clk);
    check(pushed.size() == 2 && pushed[0] === {28'habc_1234, 28'h99}
          && pushed[1] === {28'h0, 28'h88}, "old push not completed once, or the new one not after it");
    expect_read(REG_INJECT, 32'h1, "INJECT after cfg reset");
    expect_read(REG_MIG_DST, 32'h88, "MIG_DST after cfg reset and a write");
    expect_read(REG_STATUS, status_running(), "STATUS after cfg reset");

    // A MIG_CPL read whose ack the requester has seen pops once, whatever the cfg reset does next.
    // The reset falls soon after the edge at which the requester sees reg_ack, within one mclk
    // cycle of it in every other try.
    for (int i = 0; i < 12; i++) begin
      first_pop = pops;
      add_completion(28'h0c0_0000 + 28'(2 * i));
      add_completion(28'h0c0_0001 + 28'(2 * i));
      repeat (20) @(posedge cfg_clk);
      #100;
      reg_req = 1'b1;
      reg_addr = REG_MIG_CPL;
      ack_within(10, seen);
      value = reg_rdata;
      check(seen && value === {4'h8, 28'h0c0_0000 + 28'(2 * i)},
            $sformatf("MIG_CPL read %h before cfg reset", value));
      @(posedge cfg_clk);
      #(1 + $urandom % ((i % 2 == 0) ? 1000 : 4999));
      cfg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (2) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      expect_read(REG_MIG_CPL, {4'h8, 28'h0c0_0001 + 28'(2 * i)},
                  "MIG_CPL after a read cut by cfg reset");
      expect_read(REG_MIG_CPL, 32'h0, "MIG_CPL empty after a read cut by cfg reset");
      check(pops - first_pop == 2,
            $sformatf("%0d pops for two valid reads around a cfg reset", pops - first_pop));
    end

    // Likewise a MIG_DST write whose ack the requester has seen pushes its command once
    for (int i = 0; i < 12; i++) begin
      pushed.delete();
      write_register(REG_MIG_SRC, 32'h0e0_0000 + i);
      @(posedge cfg_clk);
      #100;
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = REG_MIG_DST;
      reg_wdata = 32'h0f0_0000 + i;
      ack_within(10, seen);
      check(seen, "MIG_DST write not acked before cfg reset");
      @(posedge cfg_clk);
      #(1 + $urandom % ((i % 2 == 0) ? 1000 : 4999));
      cfg_rst_n = 1'b0;
      reg_req = 1'b0;
      reg_write = 1'b0;
      repeat (2) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      repeat (10) @(posedge cfg_clk);
      check(pushed.size() == 1 && pushed[0] === {28'h0e0_0000 + 28'(i), 28'h0f0_0000 + 28'(i)},
            $sformatf("%0d pushes for a MIG_DST write acked before cfg reset, try %0d",
                      pushed.size(), i));
    end
    write_register(REG_MIG_SRC, 32'h0abc_1234);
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

    test_command_rate();
    test_map();
    test_completion_delay();
    test_mclk_reset();
    test_mclk_reset_commands();
    test_status_in_mclk_reset();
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
