// On-chip clock controller at the root of one PLL clock tree.
// In functional mode the output mux passes the PLL clock. In test mode it passes the OR of two
// latch-based gates: scan_clk gated by scan_en for shift, and the PLL clock gated by pulse_enable
// for capture. After the PLL-synchronized scan_en falls, the controller waits eight more PLL cycles,
// opens pulse_enable for exactly two cycles and then stays closed until the next shift.
module bime_occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_out
);

  logic       scan_en_sync;
  logic       clear;
  logic       armed;
  logic [3:0] wait_count;
  logic       pulse_enable;
  logic       scan_gated_clk;
  logic       pulse_gated_clk;
  logic       test_clk;

  // scan_en into the PLL domain
  // These flops have no reset pin. They are cleared synchronously while test_mode is low or a
  // shift runs, so after power-up straight into test mode they may give pulses, or keep the
  // pulse gate open, until the first shift.
  bime_sync u_scan_en_sync (
    .clk   (pll_clk),
    .rst_n (1'b1),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  assign clear = ~test_mode | scan_en_sync;

  // Capture sequence
  // armed is set by a shift and dropped after the two pulses, so test mode entered from
  // functional mode gives no pulse until a shift.
  always_ff @(posedge pll_clk) begin
    if (!test_mode) begin
      armed <= 1'b0;
    end else if (scan_en_sync) begin
      armed <= 1'b1;
    end else if (wait_count == 4'd9) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge pll_clk) begin
    if (clear) begin
      wait_count <= '0;
      pulse_enable <= 1'b0;
    end else if (armed) begin
      wait_count <= wait_count + 1'b1;
      pulse_enable <= (wait_count == 4'd7) | (wait_count == 4'd8);
    end
  end

  // Clock gates and output
  bime_clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (scan_en),
    .test_enable (1'b0),
    .gated_clk   (scan_gated_clk)
  );

  bime_clock_gate u_pulse_gate (
    .clk         (pll_clk),
    .enable      (pulse_enable),
    .test_enable (1'b0),
    .gated_clk   (pulse_gated_clk)
  );

  bime_clock_or u_test_or (
    .clk0    (scan_gated_clk),
    .clk1    (pulse_gated_clk),
    .clk_out (test_clk)
  );

  bime_clock_mux u_out_mux (
    .clk0    (pll_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
