// Unit testbench of the SRAM wrappers, synchronizers and clock cells
`timescale 1ps/1ps
module bime_periphery_tb;

  int unsigned seed = 1;
  int          errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  logic clk = 1'b0;
  logic rclk = 1'b0;

  always #500 clk = ~clk;
  always #350 rclk = ~rclk;

  // Single-port SRAM
  logic         ram_enable = 1'b0;
  logic         ram_write = 1'b0;
  logic [7:0]   ram_addr = '0;
  logic [127:0] ram_wdata = '0;
  logic [127:0] ram_rdata;
  logic [127:0] ram_model [0:255];

  bime_sram_256x128 u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  logic [63:0]  narrow_rdata;

  bime_sram_256x64 u_ram_narrow (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata[63:0]),
    .rdata  (narrow_rdata)
  );

  task automatic ram_access(input bit enable, input bit write, input logic [7:0] addr, input logic [127:0] data);
    @(negedge clk);
    ram_enable = enable;
    ram_write = write;
    ram_addr = addr;
    ram_wdata = data;
    @(posedge clk);
    #1;
    ram_enable = 1'b0;
    check(narrow_rdata === ram_rdata[63:0], "256x64 differs from 256x128");
  endtask

  task automatic test_ram();
    logic [127:0] previous;
    logic [7:0]   addr;
    logic [127:0] data;

    // Fill, then random traffic against a model
    for (int i = 0; i < 256; i++) begin
      data = {$urandom, $urandom, $urandom, $urandom};
      ram_access(1'b1, 1'b1, 8'(i), data);
      ram_model[i] = data;
    end
    for (int i = 0; i < 2000; i++) begin
      previous = ram_rdata;
      addr = 8'($urandom);
      data = {$urandom, $urandom, $urandom, $urandom};
      case ($urandom % 3)
        0: begin
          ram_access(1'b1, 1'b0, addr, data);
          check(ram_rdata === ram_model[addr], "256x128 read returned the wrong row");
        end
        1: begin
          ram_access(1'b1, 1'b1, addr, data);
          ram_model[addr] = data;
          check(ram_rdata === previous, "256x128 rdata changed on a write");
        end
        default: begin
          ram_access(1'b0, 1'b1, addr, data);
          check(ram_rdata === previous, "256x128 rdata changed while not enabled");
        end
      endcase
    end
  endtask

  // Two-clock register file
  logic        rf_wenable = 1'b0;
  logic [5:0]  rf_waddr = '0;
  logic [63:0] rf_wdata = '0;
  logic        rf_renable = 1'b0;
  logic [5:0]  rf_raddr = '0;
  logic [63:0] rf_rdata;

  bime_sram_2c_64x64 u_regfile (
    .wclk    (clk),
    .wenable (rf_wenable),
    .waddr   (rf_waddr),
    .wdata   (rf_wdata),
    .rclk    (rclk),
    .renable (rf_renable),
    .raddr   (rf_raddr),
    .rdata   (rf_rdata)
  );

  logic        same_wenable = 1'b0;
  logic        same_renable = 1'b0;
  logic [5:0]  same_addr = '0;
  logic [63:0] same_wdata = '0;
  logic [63:0] same_rdata;

  bime_sram_2c_64x64 u_regfile_one_clock (
    .wclk    (clk),
    .wenable (same_wenable),
    .waddr   (same_addr),
    .wdata   (same_wdata),
    .rclk    (clk),
    .renable (same_renable),
    .raddr   (same_addr),
    .rdata   (same_rdata)
  );

  task automatic test_regfile();
    logic [63:0] previous;

    // Two writes to one row keep the second only
    @(negedge clk);
    rf_wenable = 1'b1;
    rf_waddr = 6'd5;
    rf_wdata = 64'h00ff_00ff_00ff_00ff;
    @(negedge clk);
    rf_wdata = 64'hff00_ff00_ff00_ff00;
    @(negedge clk);
    rf_wenable = 1'b0;
    @(negedge rclk);
    rf_renable = 1'b1;
    rf_raddr = 6'd5;
    @(posedge rclk);
    #1;
    rf_renable = 1'b0;
    check(rf_rdata === 64'hff00_ff00_ff00_ff00, "register file ORed two writes");

    // Read while not enabled holds
    previous = rf_rdata;
    @(negedge rclk);
    rf_raddr = 6'd6;
    @(posedge rclk);
    #1;
    check(rf_rdata === previous, "register file rdata changed while not enabled");

    // Read and write of one row on one edge returns the old data
    @(negedge clk);
    same_wenable = 1'b1;
    same_addr = 6'd9;
    same_wdata = 64'h0f0f_0f0f_0f0f_0f0f;
    @(negedge clk);
    same_wdata = 64'h1234_5678_9abc_def0;
    same_renable = 1'b1;
    @(negedge clk);
    check(same_rdata === 64'h0f0f_0f0f_0f0f_0f0f, "register file read did not return the old data");
    same_wenable = 1'b0;
    @(negedge clk);
    check(same_rdata === 64'h1234_5678_9abc_def0, "register file write was lost");
    same_renable = 1'b0;
  endtask

  // Synchronizer
  logic       sync_rst_n = 1'b0;
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;

  bime_sync #(.WIDTH(4)) u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  task automatic test_sync();
    @(negedge clk);
    sync_d = 4'ha;
    @(posedge clk);
    #1;
    check(sync_q === 4'h0, "synchronizer passed data in reset");
    sync_rst_n = 1'b1;
    @(posedge clk);
    #1;
    check(sync_q === 4'h0, "synchronizer passed data after one flop");
    @(posedge clk);
    #1;
    check(sync_q === 4'ha, "synchronizer output late");
    #100;
    sync_rst_n = 1'b0;
    #1;
    check(sync_q === 4'h0, "synchronizer reset not asynchronous");
  endtask

  // Reset synchronizer
  logic reset_in_n = 1'b0;
  logic reset_test_mode = 1'b0;
  logic reset_out_n;

  bime_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (reset_in_n),
    .test_mode (reset_test_mode),
    .rst_out_n (reset_out_n)
  );

  task automatic test_reset_sync();
    repeat (2) @(posedge clk);
    #1;
    check(reset_out_n === 1'b0, "reset released while its input is low");
    @(negedge clk);
    reset_in_n = 1'b1;
    @(posedge clk);
    #1;
    check(reset_out_n === 1'b0, "reset released after one flop");
    @(posedge clk);
    #1;
    check(reset_out_n === 1'b1, "reset not released after two flops");
    #123;
    reset_in_n = 1'b0;
    #1;
    check(reset_out_n === 1'b0, "reset assertion not asynchronous");

    // Bypass in test mode
    reset_test_mode = 1'b1;
    #10;
    reset_in_n = 1'b1;
    #1;
    check(reset_out_n === 1'b1, "reset not bypassed in test mode");
    reset_in_n = 1'b0;
    #1;
    check(reset_out_n === 1'b0, "reset not bypassed in test mode");
    reset_test_mode = 1'b0;
  endtask

  // Clock gate and clock mux
  logic gate_enable = 1'b0;
  logic gate_test_enable = 1'b0;
  logic gated_clk;
  logic mux_select = 1'b0;
  logic mux_clk;
  logic or_clk;
  int   gated_edges = 0;
  time  gated_rise;

  bime_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (gated_clk)
  );

  bime_clock_mux u_mux (
    .clk0    (clk),
    .clk1    (rclk),
    .select  (mux_select),
    .clk_out (mux_clk)
  );

  bime_clock_or u_or (
    .clk0    (gated_clk),
    .clk1    (1'b0),
    .clk_out (or_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
    gated_rise = $time;
  end

  always @(negedge gated_clk) begin
    check($time - gated_rise == 500, "gated clock pulse cut short");
  end

  task automatic test_clock_cells();
    int start_edges;

    // Enable raised while the clock is high, dropped while it is low
    @(posedge clk);
    #1;
    start_edges = gated_edges;
    #200;
    gate_enable = 1'b1;
    @(posedge clk);
    #1;
    check(gated_edges == start_edges + 1, "clock gate did not open on the next edge");
    repeat (4) @(posedge clk);
    #700;
    gate_enable = 1'b0;
    @(posedge clk);
    #1;
    check(gated_edges == start_edges + 5, "clock gate passed the wrong number of pulses");

    // Test enable alone opens the gate
    #200;
    gate_test_enable = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    check(gated_edges == start_edges + 8, "test enable did not open the clock gate");
    gate_test_enable = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check(gated_edges == start_edges + 8, "clock gate stayed open");

    // Mux and OR follow their inputs, sampled away from every clock edge
    @(posedge clk);
    #7;
    for (int i = 0; i < 40; i++) begin
      #50;
      check(mux_clk === clk, "clock mux did not pass clk0");
      check(or_clk === gated_clk, "clock OR did not pass its input");
    end
    mux_select = 1'b1;
    for (int i = 0; i < 40; i++) begin
      #50;
      check(mux_clk === rclk, "clock mux did not pass clk1");
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));

    test_ram();
    test_regfile();
    test_sync();
    test_reset_sync();
    test_clock_cells();

    $display("periphery: %0d errors", errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "periphery test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10000000;
    $fatal(1, "watchdog expired");
  end

endmodule
