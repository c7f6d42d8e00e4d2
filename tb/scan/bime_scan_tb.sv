`timescale 1ns/1ps

// Scan shift run of a netlist, with every chain checked bit by bit at scan_out
module bime_scan_tb;

  localparam int Chains = 8;
  localparam int PatternBits = 64;
  localparam real ShiftPeriod = 10.0;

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

  int length [Chains];
  int checked [Chains];
  int wrong [Chains];

  // Pattern
  // A hash of chain and bit index, so that each chain carries its own pattern and a chain that
  // reaches the wrong scan_out is seen.
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] value;
    value = 32'(index) * 32'h9E3779B1 ^ 32'(chain + 1) * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 13);
    return value[7];
  endfunction

  initial begin
    int longest;
    int total;
    int passed;
    int failed;
    logic expected;

    // Chain lengths from the stitch's record
    // Every element of a chain is a flop with only QN, and the lockup latches between clock
    // trees pass their bit unchanged, so a chain of odd length inverts.
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d (+chain%0d=N)", chain, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    // Static pins
    test_mode = 1'b1;
    scan_en = 1'b1;
    mclk_rst_n = 1'b1;
    lclk_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    mclk = 1'b0;
    lclk = 1'b0;
    cfg_clk = 1'b0;
    scan_clk = 1'b0;
    scan_in = '0;
    mc_rd_req_ready = 1'b0;
    mc_rd_data_valid = 1'b0;
    mc_rd_data = '0;
    mc_wr_ready = 1'b0;
    mc_remap_ready = 1'b0;
    lk_req_valid = 1'b0;
    lk_req_host = '0;
    lk_req_op = '0;
    lk_req_id = '0;
    lk_req_addr = '0;
    lk_cpl_ready = 1'b0;
    lk_snp_ready = 1'b0;
    lk_rsp_valid = 1'b0;
    lk_rsp_tag = '0;
    lk_rsp_dirty = 1'b0;
    lk_rsp_last = 1'b0;
    lk_rsp_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // PLL clocks
    // The controllers' flops have no reset. A few PLL cycles with scan_en high clear them and
    // close the pulse gates, and the PLL clocks then stay low for the shift.
    repeat (16) begin
      #0.5 mclk = 1'b1;
      lclk = 1'b1;
      #0.5 mclk = 1'b0;
      lclk = 1'b0;
    end

    // Shift
    // Before rising edge t, scan_out shows the bit that entered its chain at edge t - length.
    total = longest + PatternBits;
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(ShiftPeriod / 2 - 1.0);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern_bit(chain, cycle - length[chain]) ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 4) begin
              $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
      end
      #1.0 scan_clk = 1'b1;
      #(ShiftPeriod / 2) scan_clk = 1'b0;
    end

    // Results
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: %0d elements, %s, %0d bits checked, %0d wrong", chain, length[chain],
        length[chain][0] ? "inverting" : "not inverting", checked[chain], wrong[chain]);
      passed += checked[chain] - wrong[chain];
      failed += wrong[chain];
      if (checked[chain] < PatternBits) begin
        $display("chain %0d: only %0d bits checked", chain, checked[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
