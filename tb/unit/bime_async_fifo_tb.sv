// Unit testbench of the asynchronous FIFO
`timescale 1ps/1ps
module bime_async_fifo_tb;

  localparam int WIDTH = 16;
  localparam int DEPTH = 16;

  logic              wclk = 1'b0;
  logic              rclk = 1'b0;
  logic              wrst_n = 1'b0;
  logic              rrst_n = 1'b0;
  logic              wvalid = 1'b0;
  logic              wready;
  logic [WIDTH-1:0]  wdata = '0;
  logic [4:0]        wfree;
  logic              rvalid;
  logic              rready = 1'b0;
  logic [WIDTH-1:0]  rdata;

  int unsigned       seed = 1;
  int                errors = 0;
  logic              writing = 1'b1;
  int                read = 0;
  int                write_percent = 70;
  int                read_percent = 70;
  logic [WIDTH-1:0]  expected [$];

  bime_async_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH      (DEPTH),
    .FREE_COUNT (1)
  ) dut (
    .wclk   (wclk),
    .wrst_n (wrst_n),
    .wvalid (wvalid),
    .wready (wready),
    .wdata  (wdata),
    .wfree  (wfree),
    .rclk   (rclk),
    .rrst_n (rrst_n),
    .rvalid (rvalid),
    .rready (rready),
    .rdata  (rdata)
  );

  // Clocks at unrelated periods
  always #500 wclk = ~wclk;
  always #683 rclk = ~rclk;

  // Write side
  always @(posedge wclk) begin
    if (wrst_n) begin
      if (int'(wfree) > DEPTH + 1 - expected.size()) begin
        $error("wfree %0d above the free entries", wfree);
        errors++;
      end
      if (wvalid && wready) begin
        expected.push_back(wdata);
      end
      if (!wvalid || wready) begin
        wvalid <= ($urandom % 100) < write_percent && writing;
        wdata <= WIDTH'($urandom);
      end
    end
  end

  // Read side
  logic              held_valid = 1'b0;
  logic [WIDTH-1:0]  held_data;

  always @(posedge rclk) begin
    if (rrst_n) begin
      if (held_valid && !(rvalid && rdata == held_data)) begin
        $error("head word changed before it was read");
        errors++;
      end
      held_valid <= rvalid && !rready;
      held_data <= rdata;
      if (rvalid && rready) begin
        if (expected.size() == 0) begin
          $error("read %h from an empty FIFO", rdata);
          errors++;
        end else begin
          if (rdata !== expected[0]) begin
            $error("read %h, expected %h", rdata, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        read++;
      end
      rready <= ($urandom % 100) < read_percent;
    end
  end

  // Occupancy bound
  always @(posedge wclk) begin
    if (expected.size() > DEPTH + 1) begin
      $error("%0d words in a FIFO of %0d with the head register", expected.size(), DEPTH);
      errors++;
    end
  end

  task automatic run_phase(input int writes, input int reads, input int cycles);
    write_percent = writes;
    read_percent = reads;
    repeat (cycles) @(posedge wclk);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));

    repeat (3) @(posedge rclk);
    wrst_n = 1'b1;
    rrst_n = 1'b1;

    // Mixed, then fill, then drain
    run_phase(70, 70, 1500);
    run_phase(100, 10, 800);
    run_phase(10, 100, 800);
    run_phase(100, 100, 1500);

    // Reset of both sides in mid-traffic
    @(negedge wclk);
    wrst_n = 1'b0;
    rrst_n = 1'b0;
    expected.delete();
    wvalid = 1'b0;
    repeat (2) @(posedge rclk);
    if (rvalid || wready) begin
      $error("ports not idle in reset");
      errors++;
    end
    @(negedge rclk);
    rrst_n = 1'b1;
    @(negedge wclk);
    wrst_n = 1'b1;
    run_phase(90, 50, 1500);

    // Drain the rest
    writing = 1'b0;
    run_phase(0, 100, 200);
    if (expected.size() != 0) begin
      $error("%0d words never came out", expected.size());
      errors++;
    end
    if (read < 2000) begin
      $error("only %0d words passed", read);
      errors++;
    end
    if (int'(wfree) != DEPTH) begin
      $error("wfree %0d on an empty FIFO", wfree);
      errors++;
    end

    $display("async fifo: %0d words read, %0d errors", read, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "async fifo test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000000;
    $fatal(1, "watchdog expired");
  end

endmodule
