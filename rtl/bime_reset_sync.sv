// Reset synchronizer: asynchronous assertion, release after two flops
module bime_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic release_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      release_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      release_stage <= first_stage;
    end
  end

  // The tester drives the reset pins directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : release_stage;

endmodule
