// Reset synchronizer: asynchronous assertion, release after two flops
module bime_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic release_stage;
  logic test_mode_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      release_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      release_stage <= first_stage;
    end
  end

  // Test-mode bypass
  // The tester drives the reset pins directly in test mode. The bypass is one AND-OR cell with its
  // own select inverter, as in bime_clock_mux, because a mux left to synthesis came out with a
  // consensus term through which timing saw the raw reset pass with test_mode low.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (rst_in_n),
    .A2 (test_mode),
    .B1 (release_stage),
    .B2 (test_mode_n),
    .Y  (rst_out_n)
  );

endmodule
