`timescale 1ns/1ps

// Memory controller on the south ports: reads in request order, writes, remap, random back-pressure
module bime_tb_memory
  import bime_tb_pkg::*;
(
  input  logic mclk,
  input  logic mclk_rst_n,
  input  logic test_mode,
  input  logic mc_rd_req_valid,
  output logic mc_rd_req_ready,
  input  logic [33:0] mc_rd_req_addr,
  output logic mc_rd_data_valid,
  input  logic mc_rd_data_ready,
  output logic [511:0] mc_rd_data,
  input  logic mc_wr_valid,
  output logic mc_wr_ready,
  input  logic [33:0] mc_wr_addr,
  input  logic mc_wr_phys,
  input  logic [511:0] mc_wr_data,
  input  logic mc_remap_valid,
  output logic mc_remap_ready,
  input  logic [27:0] mc_remap_src,
  input  logic [27:0] mc_remap_dst
);

  typedef struct {
    data_t data;
    longint ready_cycle;
  } read_return_t;

  read_return_t returns [$];
  longint last_ready;
  bit presenting;
  int unsigned quiet_edges;
  int unsigned release_edges;
  bit rd_waiting;
  bit [33:0] rd_waiting_addr;
  bit wr_waiting;
  bit [546:0] wr_waiting_payload;
  bit remap_waiting;
  bit [55:0] remap_waiting_payload;
  longint last_liveness_scan;

  initial begin
    mc_rd_req_ready = 0;
    mc_rd_data_valid = 0;
    mc_rd_data = 0;
    mc_wr_ready = 0;
    mc_remap_ready = 0;
    last_ready = 0;
    presenting = 0;
    quiet_edges = 0;
    release_edges = 0;
    rd_waiting = 0;
    rd_waiting_addr = 0;
    wr_waiting = 0;
    wr_waiting_payload = 0;
    remap_waiting = 0;
    remap_waiting_payload = 0;
    last_liveness_scan = 0;
  end

  always @(posedge mclk) begin
    bit rd_fire;
    bit data_fire;
    bit wr_fire;
    bit remap_fire;
    read_return_t item;

    mclk_cycle++;
    check_edge_count("mclk", mclk_cycle, 0, mclk_half_ps);
    if (mclk_rst_n !== 1'b1)
      quiet_edges = 0;
    else
      quiet_edges++;
    if (mclk_rst_n !== 1'b1)
      release_edges = 0;
    else if (release_edges < 4)
      release_edges++;

    rd_fire = mc_rd_req_valid === 1'b1 && mc_rd_req_ready;
    data_fire = mc_rd_data_valid && mc_rd_data_ready === 1'b1;
    wr_fire = mc_wr_valid === 1'b1 && mc_wr_ready;
    remap_fire = mc_remap_valid === 1'b1 && mc_remap_ready;

    if (outputs_checked && ($isunknown(mc_rd_req_valid) || $isunknown(mc_rd_data_ready) ||
                            $isunknown(mc_wr_valid) || $isunknown(mc_remap_valid)))
      fail("a south port valid or ready is unknown");

    // ports idle in reset
    if (mclk_rst_n !== 1'b1 && (mc_rd_req_valid === 1'b1 || mc_rd_data_ready === 1'b1 ||
                                mc_wr_valid === 1'b1 || mc_remap_valid === 1'b1))
      fail("south port shows a valid or ready while mclk is in reset");

    // The release passes the two flops of the reset synchronizer, so the port flops are still low at
    // the third mclk edge after mclk_rst_n rises and can rise only there. In test mode the pin acts
    // directly.
    if (!test_mode && release_edges >= 1 && release_edges <= 3 &&
        (mc_rd_req_valid === 1'b1 || mc_rd_data_ready === 1'b1 || mc_wr_valid === 1'b1 || mc_remap_valid === 1'b1))
      fail($sformatf("south port shows a valid or ready at mclk edge %0d after mclk_rst_n rose", release_edges));

    // outputs hold until accepted
    if (rd_waiting && quiet_edges > 1 && (mc_rd_req_valid !== 1'b1 || mc_rd_req_addr !== rd_waiting_addr))
      fail("mc_rd_req dropped or changed before it was accepted");
    if (wr_waiting && quiet_edges > 1 &&
        (mc_wr_valid !== 1'b1 || {mc_wr_phys, mc_wr_addr, mc_wr_data} !== wr_waiting_payload))
      fail("mc_wr dropped or changed before it was accepted");
    if (remap_waiting && quiet_edges > 1 &&
        (mc_remap_valid !== 1'b1 || {mc_remap_src, mc_remap_dst} !== remap_waiting_payload))
      fail("mc_remap dropped or changed before it was accepted");
    rd_waiting = mc_rd_req_valid === 1'b1 && !rd_fire;
    rd_waiting_addr = mc_rd_req_addr;
    wr_waiting = mc_wr_valid === 1'b1 && !wr_fire;
    wr_waiting_payload = {mc_wr_phys, mc_wr_addr, mc_wr_data};
    remap_waiting = mc_remap_valid === 1'b1 && !remap_fire;
    remap_waiting_payload = {mc_remap_src, mc_remap_dst};

    // Read data is taken when the controller accepts the request, so only writes it accepted earlier show.
    if (rd_fire) begin
      item.data = fill_read(mc_rd_req_addr);
      item.ready_cycle = mclk_cycle + random_range(read_latency_min, read_latency_max);
      if (item.ready_cycle < last_ready)
        item.ready_cycle = last_ready;
      last_ready = item.ready_cycle;
      returns.push_back(item);
    end
    if (data_fire) begin
      void'(returns.pop_front());
      presenting = 0;
    end
    if (wr_fire) begin
      if (mc_wr_phys)
        drain_write(mc_wr_addr, mc_wr_data);
      else
        writeback_write(mc_wr_addr, mc_wr_data);
    end
    if (remap_fire)
      remap(mc_remap_src, mc_remap_dst, mclk_cycle);

    // liveness
    if (mclk_cycle - last_liveness_scan >= 256) begin
      last_liveness_scan = mclk_cycle;
      foreach (migrations[index])
        if (migrations[index].acked && !migrations[index].maybe &&
            mclk_cycle - migrations[index].start_cycle > migration_bound) begin
          dump_state();
          fail($sformatf("migration of page %h to frame %h has not completed after %0d mclk cycles",
                         migrations[index].source, migrations[index].frame,
                         mclk_cycle - migrations[index].start_cycle));
        end
    end
  end

  // a reset pulse between two edges restarts the count too
  always @(negedge mclk_rst_n)
    release_edges = 0;

  always @(negedge mclk) begin
    if (memory_flush) begin
      memory_flush = 0;
      returns.delete();
      presenting = 0;
      last_ready = 0;
    end
    mc_rd_req_ready <= random_percent(rd_req_ready_percent);
    mc_wr_ready <= !wr_hold && random_percent(wr_ready_percent);
    mc_remap_ready <= !remap_hold && random_percent(remap_ready_percent);
    if (!presenting && returns.size() > 0 && returns[0].ready_cycle <= mclk_cycle &&
        random_percent(data_valid_percent))
      presenting = 1;
    mc_rd_data_valid <= presenting;
    if (presenting)
      mc_rd_data <= returns[0].data;
  end

endmodule
