// Two-entry valid/ready stage for block ports. Both in_ready and out_valid come
// straight from flops, and out_ready only steers this buffer. A synchronous clear
// drops the port-facing valid and ready without losing held entries, which are
// presented again once the clear is released.
module bime_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             test_enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic [1:0]       count,
  output logic             taken
);

  logic             head_full;
  logic             spare_full;
  logic [WIDTH-1:0] spare_data;

  logic in_fire;
  logic out_fire;
  logic head_free;
  logic head_load;
  logic spare_load;
  logic head_full_next;
  logic spare_full_next;
  logic head_clk;
  logic spare_clk;

  assign in_fire = in_valid & in_ready;
  assign out_fire = out_valid & out_ready;
  assign head_free = ~head_full | out_fire;
  assign head_load = head_free & (spare_full | in_fire);
  assign spare_load = in_fire & ~head_free;
  assign head_full_next = head_free ? (spare_full | in_fire) : 1'b1;
  assign spare_full_next = spare_full ? ~head_free : spare_load;

  // Entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      spare_full <= 1'b0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
      taken <= 1'b0;
    end else begin
      head_full <= head_full_next;
      spare_full <= spare_full_next;
      out_valid <= head_full_next & ~clear;
      in_ready <= ~spare_full_next & ~clear;
      taken <= out_fire;
    end
  end

  // Entry data
  bime_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  bime_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_full ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign count = {1'b0, head_full} + {1'b0, spare_full};

endmodule
