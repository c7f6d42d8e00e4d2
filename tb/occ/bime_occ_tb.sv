// Testbench of the on-chip clock controller
`timescale 1ps/1ps
module bime_occ_tb;

  localparam time PLL_PERIOD = 1000;
  localparam time PLL_HALF = PLL_PERIOD / 2;
  localparam time SCAN_HALF = 5000;
  localparam time SCAN_OFFSET = 3300;
  localparam int  CAPTURES = 40;

  // Output edges may trail their source clock by SKEW in a netlist with delays
  time            skew = 0;

  // Two-flop synchronizer plus eight PLL cycles
  localparam int  FIRST_PULSE_MIN = 10;
  localparam int  FIRST_PULSE_MAX = 12;

  logic pll_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic clk_out;

  bime_occ dut (
    .pll_clk   (pll_clk),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (clk_out)
  );

  int unsigned seed = 1;
  int          errors = 0;

  task automatic fail(input string what);
    $error("%0t: %s", $time, what);
    errors++;
  endtask

  function automatic time random_delay(input time low, input time high);
    return low + time'($urandom) % (high - low);
  endfunction

  // Clocks
  // scan_clk edges sit 300 ps off the PLL grid, so every output edge has exactly one source.
  always #(PLL_HALF) pll_clk = ~pll_clk;

  initial begin
    #(SCAN_OFFSET);
    forever begin
      scan_clk = ~scan_clk;
      #(SCAN_HALF);
    end
  end

  // Source edges
  time last_pll_rise = 0;
  time last_scan_rise = 0;
  bit  scan_pulse_due = 1'b0;
  int  pll_edges_since_fall = 0;

  always @(posedge pll_clk) begin
    last_pll_rise = $time;
    pll_edges_since_fall++;
  end

  // The scan gate latch closes at the rising edge with the value scan_en had just before it
  always @(posedge scan_clk) begin
    last_scan_rise = $time;
    scan_pulse_due = test_mode && scan_en;
  end

  // Output edges
  time last_out_rise = 0;
  time last_out_fall = 0;
  int  func_pulses = 0;
  int  shift_pulses = 0;
  int  capture_pulses = 0;
  int  first_pulse_edge = 0;
  int  earliest_first_edge = 1000;
  int  latest_first_edge = 0;
  time first_pulse_time = 0;
  time second_pulse_time = 0;

  always @(posedge clk_out) begin
    bit from_pll;
    bit from_scan;

    from_pll = pll_clk && ($time - last_pll_rise <= skew);
    from_scan = scan_clk && ($time - last_scan_rise <= skew);

    if (last_out_fall != 0 && $time - last_out_fall < PLL_HALF) begin
      fail($sformatf("output low for only %0t", $time - last_out_fall));
    end

    if (!test_mode) begin
      if (!from_pll) begin
        fail("functional output edge not on a PLL edge");
      end
      func_pulses++;
    end else if (from_scan) begin
      if (!scan_pulse_due) begin
        fail("scan_clk pulse passed while scan_en was low");
      end
      shift_pulses++;
    end else if (from_pll) begin
      if (scan_en) begin
        fail("PLL pulse during shift");
      end
      capture_pulses++;
      if (capture_pulses == 1) begin
        first_pulse_edge = pll_edges_since_fall;
        first_pulse_time = $time;
      end else if (capture_pulses == 2) begin
        second_pulse_time = $time;
      end
    end else begin
      fail("output edge with no source edge");
    end

    last_out_rise = $time;
  end

  always @(negedge clk_out) begin
    if ($time - last_out_rise < PLL_HALF) begin
      fail($sformatf("output pulse only %0t wide", $time - last_out_rise));
    end
    last_out_fall = $time;
  end

  // A due scan pulse must appear
  always @(posedge scan_clk) begin
    #1;
    if (scan_pulse_due && !(clk_out && last_out_rise + skew >= last_scan_rise)) begin
      fail("scan_clk pulse missing in shift");
    end
  end

  // Functional mode
  task automatic run_functional(input int cycles);
    int pll_start;

    @(negedge pll_clk);
    #100;
    test_mode = 1'b0;
    func_pulses = 0;
    pll_start = pll_edges_since_fall;

    // scan_en moves freely and must not matter
    for (int i = 0; i < cycles; i++) begin
      @(negedge pll_clk);
      if ($urandom % 7 == 0) begin
        #(random_delay(1, PLL_PERIOD));
        scan_en = ~scan_en;
      end
    end
    @(negedge pll_clk);
    if (func_pulses != pll_edges_since_fall - pll_start) begin
      fail($sformatf("functional mode passed %0d of %0d PLL edges", func_pulses,
                     pll_edges_since_fall - pll_start));
    end
    scan_en = 1'b0;

    // Let the scan gate latch see scan_en low before test mode selects it
    repeat (2) @(posedge scan_clk);
  endtask

  // Test mode is a static pin, so it is switched while the PLL clock is low
  task automatic enter_test_mode();
    @(negedge pll_clk);
    #100;
    test_mode = 1'b1;
    capture_pulses = 0;
    shift_pulses = 0;

    // No shift yet, so no pulse
    repeat (50) @(posedge pll_clk);
    if (capture_pulses != 0 || shift_pulses != 0) begin
      fail("pulses in test mode before the first shift");
    end
  endtask

  // Shift with scan_en changing at a random phase of scan_clk
  task automatic shift(input int scan_cycles);
    @(posedge scan_clk);
    #(random_delay(100, 2 * SCAN_HALF - 100));
    scan_en = 1'b1;
    shift_pulses = 0;
    repeat (scan_cycles) @(posedge scan_clk);
    #1;
    if (shift_pulses != scan_cycles) begin
      fail($sformatf("only %0d scan pulses in %0d scan_clk cycles", shift_pulses, scan_cycles));
    end
  endtask

  // Capture, with scan_clk still toggling
  task automatic capture();
    capture_pulses = 0;
    first_pulse_edge = 0;
    first_pulse_time = 0;
    second_pulse_time = 0;

    // Half the falls come while scan_clk is high
    @(posedge scan_clk);
    if ($urandom % 2 == 0) begin
      #(random_delay(100, SCAN_HALF - 100));
    end else begin
      #(random_delay(SCAN_HALF + 100, 2 * SCAN_HALF - 100));
    end
    scan_en = 1'b0;
    pll_edges_since_fall = 0;

    repeat (40) @(posedge pll_clk);
    #1;
    if (capture_pulses != 2) begin
      fail($sformatf("%0d PLL pulses in a capture", capture_pulses));
    end else begin
      if (first_pulse_edge < FIRST_PULSE_MIN || first_pulse_edge > FIRST_PULSE_MAX) begin
        fail($sformatf("first pulse on PLL edge %0d after scan_en fell", first_pulse_edge));
      end
      earliest_first_edge = first_pulse_edge < earliest_first_edge ? first_pulse_edge : earliest_first_edge;
      latest_first_edge = first_pulse_edge > latest_first_edge ? first_pulse_edge : latest_first_edge;
      if (second_pulse_time - first_pulse_time != PLL_PERIOD) begin
        fail($sformatf("capture pulses %0t apart", second_pulse_time - first_pulse_time));
      end
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("skew=%d", skew)) begin
    end
    void'($urandom(seed));

    run_functional(200);
    enter_test_mode();
    for (int i = 0; i < CAPTURES; i++) begin
      shift(3 + int'($urandom % 20));
      capture();
    end

    // Back to functional and once more
    run_functional(200);
    enter_test_mode();
    for (int i = 0; i < 4; i++) begin
      shift(5);
      capture();
    end
    run_functional(50);

    $display("occ: %0d captures, first pulse on PLL edge %0d to %0d after scan_en fell, %0d errors",
             CAPTURES + 4, earliest_first_edge, latest_first_edge, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "occ test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(50_000_000);
    $fatal(1, "watchdog expired");
  end

endmodule
