// Asynchronous FIFO with flop storage and Gray-coded pointers.
// Each side keeps a binary and a Gray pointer one bit wider than the address and sees the other
// side's Gray pointer through a bime_sync. The read side holds the head word in an output register,
// so rdata and rvalid come from flops, and wfree (with FREE_COUNT = 1) is a conservative count of
// free entries taken from a registered copy of the synchronized read pointer.
module bime_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  parameter bit FREE_COUNT = 0,
  localparam int ADDR = $clog2(DEPTH)
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             wvalid,
  output logic             wready,
  input  logic [WIDTH-1:0] wdata,
  output logic [ADDR:0]    wfree,

  input  logic             rclk,
  input  logic             rrst_n,
  output logic             rvalid,
  input  logic             rready,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] entries [0:DEPTH-1];

  // Pointers
  logic [ADDR:0] write_bin;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] write_bin_inc;
  logic [ADDR:0] write_gray_inc;
  logic [ADDR:0] read_gray_wclk;
  logic [ADDR:0] full_gray;
  logic          write;
  logic [ADDR:0] read_bin;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_bin_inc;
  logic [ADDR:0] read_gray_inc;
  logic [ADDR:0] write_gray_rclk;
  logic          stored;
  logic          load;

  // Write side
  assign write = wvalid & wready;
  assign write_bin_inc = write_bin + 1'b1;
  assign write_gray_inc = write_bin_inc ^ (write_bin_inc >> 1);

  bime_sync #(.WIDTH(ADDR + 1)) u_read_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (read_gray),
    .q     (read_gray_wclk)
  );

  // Full when the write pointer is one lap ahead of the read pointer
  assign full_gray = {~read_gray_wclk[ADDR:ADDR-1], read_gray_wclk[ADDR-2:0]};

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      wready <= 1'b0;
    end else begin
      if (write) begin
        write_bin <= write_bin_inc;
        write_gray <= write_gray_inc;
        wready <= write_gray_inc != full_gray;
      end else begin
        wready <= write_gray != full_gray;
      end
    end
  end

  // Storage
  always_ff @(posedge wclk) begin
    if (write) begin
      entries[write_bin[ADDR-1:0]] <= wdata;
    end
  end

  // Free count
  if (FREE_COUNT) begin : g_free
    logic [ADDR:0] read_bin_wclk;
    logic [ADDR:0] write_bin_next;

    assign write_bin_next = write ? write_bin_inc : write_bin;

    always_ff @(posedge wclk or negedge wrst_n) begin
      if (!wrst_n) begin
        read_bin_wclk <= '0;
        wfree <= '0;
      end else begin
        for (int i = 0; i <= ADDR; i++) begin
          read_bin_wclk[i] <= ^(read_gray_wclk >> i);
        end
        wfree <= (ADDR + 1)'(DEPTH) - (write_bin_next - read_bin_wclk);
      end
    end
  end else begin : g_no_free
    assign wfree = '0;
  end

  // Read side
  assign read_bin_inc = read_bin + 1'b1;
  assign read_gray_inc = read_bin_inc ^ (read_bin_inc >> 1);

  bime_sync #(.WIDTH(ADDR + 1)) u_write_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (write_gray),
    .q     (write_gray_rclk)
  );

  // Head register takes the next word whenever it is empty or being read
  assign load = stored & (~rvalid | rready);

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      stored <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (load) begin
        read_bin <= read_bin_inc;
        read_gray <= read_gray_inc;
        stored <= read_gray_inc != write_gray_rclk;
        rvalid <= 1'b1;
      end else begin
        stored <= read_gray != write_gray_rclk;
        if (rready) begin
          rvalid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (load) begin
      rdata <= entries[read_bin[ADDR-1:0]];
    end
  end

endmodule
