`timescale 1ns/1ps

// Four-state reset run, in which no one-bit output may stay unknown after the resets
module bime_reset_x_tb;

  localparam int Outputs = 18;

  logic          mclk;
  logic          lclk;
  logic          cfg_clk;
  logic          scan_clk;
  logic          mclk_rst_n;
  logic          lclk_rst_n;
  logic          cfg_rst_n;
  logic          mc_rd_req_valid;
  logic          mc_rd_req_ready;
  logic [33:0]   mc_rd_req_addr;
  logic          mc_rd_data_valid;
  logic          mc_rd_data_ready;
  logic [511:0]  mc_rd_data;
  logic          mc_wr_valid;
  logic          mc_wr_ready;
  logic [33:0]   mc_wr_addr;
  logic          mc_wr_phys;
  logic [511:0]  mc_wr_data;
  logic          mc_remap_valid;
  logic          mc_remap_ready;
  logic [27:0]   mc_remap_src;
  logic [27:0]   mc_remap_dst;
  logic          lk_req_valid;
  logic          lk_req_ready;
  logic [1:0]    lk_req_host;
  logic [1:0]    lk_req_op;
  logic [5:0]    lk_req_id;
  logic [33:0]   lk_req_addr;
  logic          lk_cpl_valid;
  logic          lk_cpl_ready;
  logic [1:0]    lk_cpl_host;
  logic [5:0]    lk_cpl_id;
  logic          lk_snp_valid;
  logic          lk_snp_ready;
  logic [1:0]    lk_snp_host;
  logic [4:0]    lk_snp_tag;
  logic [33:0]   lk_snp_addr;
  logic          lk_rsp_valid;
  logic          lk_rsp_ready;
  logic [4:0]    lk_rsp_tag;
  logic          lk_rsp_dirty;
  logic          lk_rsp_last;
  logic [255:0]  lk_rsp_data;
  logic          reg_req;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  bime u_dut (.*);

  // Clocks
  // The two fast clocks differ slightly so that their edges drift against each other.
  initial begin
    mclk = 1'b0;
    forever #0.5 mclk = ~mclk;
  end

  initial begin
    lclk = 1'b0;
    #0.2;
    forever #0.53 lclk = ~lclk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // Outputs checked
  logic [Outputs-1:0] control;
  string names [Outputs] = '{
    "mc_rd_req_valid", "mc_rd_data_ready", "mc_wr_valid", "mc_wr_phys", "mc_remap_valid",
    "lk_req_ready", "lk_cpl_valid", "lk_snp_valid", "lk_rsp_ready", "reg_ack",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
    "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};

  assign control = {scan_out[7], scan_out[6], scan_out[5], scan_out[4],
                    scan_out[3], scan_out[2], scan_out[1], scan_out[0],
                    reg_ack, lk_rsp_ready, lk_snp_valid, lk_cpl_valid, lk_req_ready,
                    mc_remap_valid, mc_wr_phys, mc_wr_valid, mc_rd_data_ready, mc_rd_req_valid};

  int samples;
  int unknown [Outputs];
  realtime first_unknown [Outputs];
  bit checking;

  // Sampled between the edges of mclk and lclk
  always @(negedge mclk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < Outputs; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
  end

  initial begin
    int passed;
    int failed;
    bit failed_start;

    // Inputs
    // Data inputs stay unknown, as from a host that drives nothing in particular. Valids and
    // requests are low, readies high, and the test pins in functional mode.
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    scan_in = 'x;
    mc_rd_req_ready = 1'b1;
    mc_rd_data_valid = 1'b0;
    mc_rd_data = 'x;
    mc_wr_ready = 1'b1;
    mc_remap_ready = 1'b1;
    lk_req_valid = 1'b0;
    lk_req_host = 'x;
    lk_req_op = 'x;
    lk_req_id = 'x;
    lk_req_addr = 'x;
    lk_cpl_ready = 1'b1;
    lk_snp_ready = 1'b1;
    lk_rsp_valid = 1'b0;
    lk_rsp_tag = 'x;
    lk_rsp_dirty = 'x;
    lk_rsp_last = 'x;
    lk_rsp_data = 'x;
    reg_req = 1'b0;
    reg_write = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    samples = 0;
    checking = 1'b0;
    failed_start = 1'b0;
    for (int index = 0; index < Outputs; index++) begin
      unknown[index] = 0;
    end

    // Resets
    // All three are asserted with the clocks running and held for 40 cfg_clk cycles, more than
    // the four lclk cycles that the lclk reset needs. Checking starts once the reset
    // synchronizers and the lclk port clear have had 20 mclk cycles, and runs past the release,
    // the filter's 256-cycle sweep and 300 more mclk cycles.
    mclk_rst_n = 1'b1;
    lclk_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #3.1;

    // Before the resets the outputs must be unknown, or the run is not in four states
    if (!$isunknown(control)) begin
      $display("every output known before the resets: the run is not in four states");
      failed_start = 1'b1;
    end
    mclk_rst_n = 1'b0;
    lclk_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #20.0;
    checking = 1'b1;
    #180.0;
    mclk_rst_n = 1'b1;
    #7.3;
    lclk_rst_n = 1'b1;
    #11.9;
    cfg_rst_n = 1'b1;
    #600.0;

    // Results
    passed = 0;
    failed = int'(failed_start);
    for (int index = 0; index < Outputs; index++) begin
      if (unknown[index] == 0) begin
        $display("%s: known in all %0d samples", names[index], samples);
        passed++;
      end else begin
        $display("%s: unknown in %0d of %0d samples, first at %0.1f ns", names[index], unknown[index], samples,
          first_unknown[index]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("a control output is unknown after reset");
    end
    $finish;
  end

endmodule
