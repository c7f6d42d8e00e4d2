`timescale 1ns/1ps

// Register port requester on cfg_clk, with the migration command and completion traffic
module bime_tb_regs
  import bime_tb_pkg::*;
(
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  output logic reg_req,
  output logic reg_write,
  output logic [7:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic reg_ack,
  input  logic [31:0] reg_rdata
);

  typedef struct {
    page_t source;
    page_t frame;
  } command_t;

  typedef struct {
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    int unsigned ticket;
  } job_t;

  job_t jobs [$];
  bit [31:0] job_data [int unsigned];
  bit job_ok [int unsigned];
  bit job_aborted [int unsigned];
  int unsigned next_ticket;

  // busy: an access is queued, under way, or finished but not yet taken by its caller. The caller
  // takes the result up to one cfg_clk edge after the handshake ends, and acts on it then (a MIG_CPL
  // read retires its completion): at seed 31 of reset_mclk, busy fell when the handshake ended and
  // the mclk reset, which waits for it, cleared the expected completions before the read's caller
  // compared its page with them.
  bit busy;
  int unsigned accesses_open;
  // The tasks wait for these events, never for a cfg_clk edge itself (as in bime_tb).
  event cfg_rise;
  event cfg_fall;
  always @(posedge cfg_clk) -> cfg_rise;
  always @(negedge cfg_clk) -> cfg_fall;
  bit cut_by_reset;
  bit ack_seen;
  longint ack_bound;
  command_t backlog [$];
  bit engine_on;
  int unsigned engine_limit;
  int unsigned engine_slots;
  int unsigned popped;
  bit pop_uncertain;
  longint ack_cycles_max;
  longint ack_cycles_count;
  longint ack_rise_cycle;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    busy = 0;
    cut_by_reset = 0;
    next_ticket = 0;
    ack_seen = 0;
    ack_bound = 20000;
    engine_on = 0;
    engine_limit = 8;
    engine_slots = 4;
    popped = 0;
    pop_uncertain = 0;
    ack_cycles_max = 0;
    ack_cycles_count = 0;
    ack_rise_cycle = 0;
  end

  // four-phase handshake checks
  always @(posedge cfg_clk) begin
    cfg_cycle++;
    check_edge_count("cfg_clk", cfg_cycle, 0, cfg_half_ps);
    if (outputs_checked && $isunknown(reg_ack))
      fail("reg_ack is unknown");
    if (cfg_rst_n !== 1'b1) begin
      if (reg_ack === 1'b1)
        fail("reg_ack high while cfg_rst_n is low");
      ack_seen = 0;
    end else begin
      if (reg_ack === 1'b1 && !reg_req && !ack_seen)
        fail("reg_ack rises with no reg_req");
      if (reg_ack !== 1'b1 && reg_req && ack_seen)
        fail("reg_ack falls before reg_req was dropped");
      if (reg_ack === 1'b1 && reg_req)
        ack_seen = 1;
      if (reg_ack !== 1'b1 && !reg_req)
        ack_seen = 0;
    end
  end

  // cfg_clk edge at which reg_ack last rose
  always @(posedge reg_ack)
    ack_rise_cycle = cfg_cycle;

  // The requester is reset with the port: a cfg reset drops reg_req at once.
  always @(negedge cfg_rst_n) begin
    cut_by_reset = 1;
    reg_req = 0;
  end

  // One process performs every access, so the handshake code exists once; callers queue a job and wait.
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data,
                        output bit [31:0] rdata, output bit ok, output bit cut);
    job_t job;
    accesses_open++;
    busy = 1;
    next_ticket++;
    job.write = write;
    job.address = address;
    job.data = data;
    job.ticket = next_ticket;
    jobs.push_back(job);
    while (!job_ok.exists(job.ticket))
      @(cfg_rise);
    rdata = job_data[job.ticket];
    ok = job_ok[job.ticket];
    cut = job_aborted[job.ticket];
    job_data.delete(job.ticket);
    job_ok.delete(job.ticket);
    job_aborted.delete(job.ticket);
    accesses_open--;
    busy = accesses_open > 0;
  endtask

  initial begin
    job_t job;
    longint start;
    longint waited;
    bit ok;
    bit cut;
    bit [31:0] rdata;
    forever begin
      @(cfg_fall);
      if (jobs.size() == 0)
        continue;
      job = jobs.pop_front();
      ok = 0;
      cut = 0;
      rdata = 0;
      if (cfg_rst_n !== 1'b1) begin
        cut = 1;
      end else begin
        cut_by_reset = 0;
        reg_req = 1;
        reg_write = job.write;
        reg_addr = job.address;
        reg_wdata = job.data;
        // The wait counts the rising edges before the one that shows reg_ack, in this process, so
        // that it does not depend on whether the cfg_clk monitor has counted that edge yet.
        waited = 0;
        forever begin
          @(cfg_rise);
          if (cut_by_reset) begin
            cut = 1;
            break;
          end
          if (reg_ack === 1'b1) begin
            rdata = reg_rdata;
            ok = 1;
            if (job.address != REG_MIG_DST && job.address[7:2] > 1) begin
              ack_cycles_count++;
              if (waited > ack_cycles_max)
                ack_cycles_max = waited;
            end
            break;
          end
          waited++;
          if (waited > ack_bound) begin
            fail($sformatf("register %s of address %h has had no acknowledge for %0d cfg_clk cycles",
                           job.write ? "write" : "read", job.address, waited));
            break;
          end
        end
        @(cfg_fall);
        reg_req = 0;
        reg_wdata = 32'(random_word());
        start = cfg_cycle;
        while (ok && !cut_by_reset && reg_ack === 1'b1) begin
          @(cfg_rise);
          if (cfg_cycle - start > 64) begin
            fail($sformatf("reg_ack stays high after reg_req fell (address %h)", job.address));
            break;
          end
        end
      end
      job_data[job.ticket] = rdata;
      job_aborted[job.ticket] = cut;
      job_ok[job.ticket] = ok;
    end
  end

  task automatic write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit ok;
    bit cut;
    access(1, address, data, rdata, ok, cut);
    if (!ok && !cut)
      fail($sformatf("register write of address %h did not complete", address));
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] data);
    bit ok;
    bit cut;
    access(0, address, 0, data, ok, cut);
    if (!ok && !cut)
      fail($sformatf("register read of address %h did not complete", address));
  endtask

  task automatic expect_read(input bit [7:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  // migration command; returns 0 when the port was reset before the command went out
  task automatic migrate(input page_t source, input page_t frame, output int unsigned serial);
    bit [31:0] rdata;
    bit ok;
    bit cut;
    serial = 0;
    access(1, REG_MIG_SRC, {4'h0, source}, rdata, ok, cut);
    if (!ok)
      return;
    serial = add_migration(source, frame, mclk_cycle);
    access(1, REG_MIG_DST, {4'h0, frame}, rdata, ok, cut);
    migration_acked(serial, ok, mclk_cycle);
  endtask

  function automatic void retire_completion();
    void'(completed_sources.pop_front());
    void'(completed_cycles.pop_front());
    popped++;
  endfunction

  // A MIG_CPL read cut by the cfg reset may have popped its entry in mclk, so the next read may skip it.
  task automatic pop_completion(output bit got);
    bit [31:0] data;
    bit ok;
    bit cut;
    got = 0;
    pop_in_flight = 1;
    access(0, REG_MIG_CPL, 0, data, ok, cut);
    pop_in_flight = 0;
    if (!ok) begin
      if (cut)
        pop_uncertain = 1;
      return;
    end
    if (data[31]) begin
      if (data[30:28] != 0)
        fail($sformatf("MIG_CPL reads %h with reserved bits set", data));
      if (pop_uncertain && completed_sources.size() > 1 && completed_sources[0] != data[27:0] &&
          completed_sources[1] == data[27:0])
        retire_completion();
      pop_uncertain = 0;
      if (completed_sources.size() == 0)
        fail($sformatf("MIG_CPL returns page %h, but no remap is waiting to be reported", data[27:0]));
      else if (completed_sources[0] != data[27:0])
        fail($sformatf("MIG_CPL returns page %h, expected page %h", data[27:0], completed_sources[0]));
      else begin
        retire_completion();
        got = 1;
      end
    end else if (data != 0) begin
      fail($sformatf("MIG_CPL reads %h with its valid bit low, expected 0", data));
    end else if (pop_uncertain && completed_sources.size() > 0 && mclk_cycle - completed_cycles[0] > 400) begin
      retire_completion();
      pop_uncertain = 0;
    end
  endtask

  function automatic int unsigned engine_load();
    return migrations.size() + completed_sources.size();
  endfunction

  function automatic void queue_migration(page_t source, page_t frame);
    command_t command;
    command.source = source;
    command.frame = frame;
    backlog.push_back(command);
  endfunction

  // Commands in flight stay at eight or fewer, so a MIG_DST write waiting for queue space can never
  // hold up the MIG_CPL reads that free that space. A command goes ahead of a completion read while
  // the engine holds no more commands than slots. Three accesses a page leave the shared port little
  // margin over the page rate, and other reads on it (STATUS) would otherwise let the slots run dry.
  initial begin
    command_t command;
    int unsigned serial;
    bit got;
    bit ready;
    forever begin
      @(cfg_rise);
      if (!engine_on || cfg_rst_n !== 1'b1)
        continue;
      ready = backlog.size() > 0 && engine_load() < engine_limit;
      if (ready && (completed_sources.size() == 0 || migrations.size() <= engine_slots)) begin
        command = backlog.pop_front();
        migrate(command.source, command.frame, serial);
      end else if (completed_sources.size() > 0) begin
        pop_completion(got);
      end
    end
  end

endmodule
