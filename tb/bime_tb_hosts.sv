`timescale 1ns/1ps

// Four host caches behind the link: request, completion, snoop and response ports on lclk
module bime_tb_hosts
  import bime_tb_pkg::*;
(
  input  logic lclk,
  input  logic lclk_rst_n,
  input  logic mclk_rst_n,
  output logic lk_req_valid,
  input  logic lk_req_ready,
  output logic [1:0] lk_req_host,
  output logic [1:0] lk_req_op,
  output logic [5:0] lk_req_id,
  output logic [33:0] lk_req_addr,
  input  logic lk_cpl_valid,
  output logic lk_cpl_ready,
  input  logic [1:0] lk_cpl_host,
  input  logic [5:0] lk_cpl_id,
  input  logic lk_snp_valid,
  output logic lk_snp_ready,
  input  logic [1:0] lk_snp_host,
  input  logic [4:0] lk_snp_tag,
  input  logic [33:0] lk_snp_addr,
  output logic lk_rsp_valid,
  input  logic lk_rsp_ready,
  output logic [4:0] lk_rsp_tag,
  output logic lk_rsp_dirty,
  output logic lk_rsp_last,
  output logic [255:0] lk_rsp_data
);

  int unsigned low_edges;
  int unsigned high_edges;
  int unsigned last_low_run;
  int unsigned quiet_edges;
  bit cpl_waiting;
  bit [7:0] cpl_waiting_key;
  bit snp_waiting;
  bit [40:0] snp_waiting_payload;
  bit response_active;
  bit response_second;
  int unsigned response_gap;
  response_t response_current;
  longint head_since;
  longint last_liveness_scan;
  int unsigned presented_serial;

  initial begin
    lk_req_valid = 0;
    lk_req_host = 0;
    lk_req_op = 0;
    lk_req_id = 0;
    lk_req_addr = 0;
    lk_cpl_ready = 0;
    lk_snp_ready = 0;
    lk_rsp_valid = 0;
    lk_rsp_tag = 0;
    lk_rsp_dirty = 0;
    lk_rsp_last = 0;
    lk_rsp_data = 0;
    low_edges = 0;
    high_edges = 0;
    last_low_run = 0;
    quiet_edges = 0;
    cpl_waiting = 0;
    cpl_waiting_key = 0;
    snp_waiting = 0;
    snp_waiting_payload = 0;
    response_active = 0;
    response_second = 0;
    response_gap = 0;
    head_since = 0;
    last_liveness_scan = 0;
    presented_serial = 0;
  end

  // random host traffic
  function automatic void generate_traffic();
    int host;
    line_t line;
    byte state;
    bit own;
    if (!traffic_on || traffic_lines.size() == 0 || send_queue.size() >= 4)
      return;
    if (!random_percent(traffic_percent))
      return;
    host = int'(random_below(HOSTS));
    if (!traffic_hosts[host] || !host_can_issue(host, traffic_depth))
      return;
    line = traffic_lines[random_below(traffic_lines.size())];
    if (traffic_no_conflict && requests_on_line(line) != 0)
      return;
    if (reads_pending(host, line) != 0)
      return;
    state = state_of(host, line);
    if (state == INVALID) begin
      own = random_percent(traffic_own_percent);
      if (traffic_no_conflict && own && other_holder(host, line, 0))
        own = 0;
      if (traffic_no_conflict && !own && other_holder(host, line, 1))
        return;
      void'(host_read(host, line, own, traffic_measure));
    end else if (state == SHARED) begin
      if (random_percent(traffic_evict_percent))
        void'(host_evict(host, line, traffic_measure));
      else if (random_percent(traffic_own_percent) && !(traffic_no_conflict && other_holder(host, line, 0)))
        void'(host_read(host, line, 1, traffic_measure));
    end else begin
      if (random_percent(traffic_evict_percent))
        void'(host_evict(host, line, traffic_measure));
      else if (random_percent(traffic_write_percent))
        host_write(host, line);
    end
  endfunction

  // transfers at the rising edge
  always @(posedge lclk) begin
    bit snp_fire;
    bit cpl_fire;
    bit req_fire;
    bit rsp_fire;
    bit idle;
    int presented;
    request_t request;

    lclk_cycle++;
    check_edge_count("lclk", lclk_cycle, lclk_start_ps, lclk_half_ps);
    if (lclk_rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
    end else begin
      if (low_edges != 0)
        last_low_run = low_edges;
      low_edges = 0;
      high_edges++;
    end
    if (lclk_rst_n !== 1'b1 || mclk_rst_n !== 1'b1)
      quiet_edges = 0;
    else
      quiet_edges++;

    snp_fire = lk_snp_valid === 1'b1 && lk_snp_ready;
    cpl_fire = lk_cpl_valid === 1'b1 && lk_cpl_ready;
    req_fire = lk_req_valid && lk_req_ready === 1'b1;
    rsp_fire = lk_rsp_valid && lk_rsp_ready === 1'b1;

    if (outputs_checked && ($isunknown(lk_req_ready) || $isunknown(lk_cpl_valid) ||
                            $isunknown(lk_snp_valid) || $isunknown(lk_rsp_ready)))
      fail("a north port valid or ready is unknown");

    // ports idle in reset
    // In test mode lclk reaches the port flops only as capture pulses, so lclk_rst_n acts at a pulse.
    idle = mclk_rst_n !== 1'b1 || (low_edges >= 5 && !lclk_pulses_only);
    if (idle && (snp_fire || cpl_fire || req_fire || rsp_fire))
      fail($sformatf("north port transfer while a reset holds it (mclk_rst_n %b, lclk_rst_n low for %0d edges)",
                     mclk_rst_n, low_edges));
    if (idle && (lk_cpl_valid === 1'b1 || lk_snp_valid === 1'b1 || lk_req_ready === 1'b1 || lk_rsp_ready === 1'b1))
      fail("north port shows a valid or ready while a reset holds it");

    // the release passes two synchronizer flops before the port control flops open
    if (last_low_run >= 5 && high_edges >= 1 && high_edges <= 3 && (snp_fire || cpl_fire || req_fire || rsp_fire))
      fail($sformatf("north port transfer at lclk edge %0d after lclk_rst_n rose", high_edges));
    if (lk_req_ready === 1'b1 && request_open_ns < 0.0)
      request_open_ns = $realtime;
    if (req_fire && mclk_release_cycle >= 0 && mclk_cycle - mclk_release_cycle < 256)
      fail($sformatf("lk_req accepted %0d mclk cycles after mclk reset release, inside the filter sweep",
                     mclk_cycle - mclk_release_cycle));

    // outputs hold until accepted
    if (cpl_waiting && quiet_edges > 4 &&
        (lk_cpl_valid !== 1'b1 || {lk_cpl_host, lk_cpl_id} !== cpl_waiting_key))
      fail("lk_cpl dropped or changed before it was accepted");
    if (snp_waiting && quiet_edges > 4 &&
        (lk_snp_valid !== 1'b1 || {lk_snp_host, lk_snp_tag, lk_snp_addr} !== snp_waiting_payload))
      fail("lk_snp dropped or changed before it was accepted");
    cpl_waiting = lk_cpl_valid === 1'b1 && !cpl_fire;
    cpl_waiting_key = {lk_cpl_host, lk_cpl_id};
    snp_waiting = lk_snp_valid === 1'b1 && !snp_fire;
    snp_waiting_payload = {lk_snp_host, lk_snp_tag, lk_snp_addr};

    // A completion accepted at the same edge as a snoop was issued after it, so the snoop goes first.
    if (snp_fire)
      snoop_arrive(lk_snp_host, lk_snp_tag, lk_snp_addr, lclk_cycle);
    if (cpl_fire)
      complete_request(lk_cpl_host, lk_cpl_id, lclk_cycle);

    if (req_fire) begin
      presented = -1;
      foreach (send_queue[index])
        if (presented < 0 && send_queue[index].serial == presented_serial)
          presented = index;
      if (presented < 0) begin
        fail("bench error: lk_req accepted with nothing queued");
      end else begin
        request = send_queue[presented];
        send_queue.delete(presented);
        presented_serial = 0;
        if (request.op == OP_EVICT && writeback_waiting(request.host, request.line))
          fail($sformatf("host %0d sent evict of line %h before the controller took its write-back",
                         request.host, request.line));
        request.accepted_cycle = lclk_cycle;
        request.accepted_ns = $realtime;
        request.order = next_order;
        next_order++;
        outstanding[{request.host, request.id}] = request;
        requests_accepted++;
        if (request.op == OP_READ_SHARED || request.op == OP_READ_OWN)
          ever_requested[host_key(request.host, request.line)] = 1;
        if (request.op == OP_BAD) begin
          expect_opcode++;
          expect_flags[2] = 1;
        end
      end
      head_since = lclk_cycle;
    end
    if (send_queue.size() == 0 || !lk_req_valid || idle)
      head_since = lclk_cycle;

    if (rsp_fire) begin
      if (!response_active) begin
        fail("bench error: lk_rsp accepted with no response active");
      end else if (!response_second && response_current.dirty && !response_current.protocol_error) begin
        response_second = 1;
        response_gap = beat_gap;
        response_between_beats = 1;
      end else begin
        if (!response_current.stray && !response_current.dirty &&
            writeback_waiting(response_current.host, response_current.line))
          fail($sformatf("host %0d answered the snoop of line %h clean before the controller took its write-back",
                         response_current.host, response_current.line));
        response_done(response_current, lclk_cycle);
        if (duplicate_next_dirty && response_current.dirty && !response_current.stray) begin
          duplicate_next_dirty = 0;
          inject_stray(response_current.tag, 1, line_data(snoops[response_current.tag].line, 32'h3FFF_FFFF));
        end
        response_active = 0;
        response_second = 0;
        response_between_beats = 0;
      end
    end

    // liveness
    if (lclk_cycle - last_liveness_scan >= 256) begin
      last_liveness_scan = lclk_cycle;
      foreach (outstanding[key])
        if (lclk_cycle - outstanding[key].accepted_cycle > request_bound) begin
          dump_state();
          fail($sformatf("host %0d request id %0d (op %0d, line %h) has waited %0d lclk cycles for its completion",
                         outstanding[key].host, outstanding[key].id, outstanding[key].op,
                         outstanding[key].line, lclk_cycle - outstanding[key].accepted_cycle));
        end
      foreach (snoops[tag])
        if (snoops[tag].active && lclk_cycle - snoops[tag].accepted_cycle > request_bound)
          fail($sformatf("snoop tag %0d has had no response for %0d lclk cycles", tag,
                         lclk_cycle - snoops[tag].accepted_cycle));
      if (lclk_cycle - head_since > request_bound)
        fail($sformatf("lk_req has not been accepted for %0d lclk cycles", lclk_cycle - head_since));
    end
  end

  // inputs change at the falling edge
  // A request goes out once no older queued request is to its line, its host's write-back of the
  // line, if any, has been taken and its send cycle has come; once presented it stays until accepted.
  function automatic int pick_request();
    bit blocked;
    foreach (send_queue[index])
      if (send_queue[index].serial == presented_serial)
        return index;
    foreach (send_queue[index]) begin
      blocked = send_queue[index].held || send_queue[index].send_cycle > lclk_cycle;
      for (int older = 0; older < index && !blocked; older++)
        if (send_queue[older].line == send_queue[index].line)
          blocked = 1;
      if (!blocked)
        return index;
    end
    return -1;
  endfunction

  always @(negedge lclk) begin
    int index;
    host_writebacks_accept();
    generate_traffic();

    index = pick_request();
    if (index >= 0) begin
      presented_serial = send_queue[index].serial;
      lk_req_valid <= 1;
      lk_req_host <= send_queue[index].host;
      lk_req_op <= send_queue[index].op;
      lk_req_id <= send_queue[index].id;
      lk_req_addr <= send_queue[index].line;
    end else begin
      presented_serial = 0;
      lk_req_valid <= 0;
      lk_req_addr <= 34'(random_word());
    end

    lk_cpl_ready <= !cpl_hold && random_percent(cpl_ready_percent);
    lk_snp_ready <= !snp_hold && random_percent(snp_ready_percent);

    if (response_flush) begin
      response_flush = 0;
      response_active = 0;
      response_second = 0;
      response_between_beats = 0;
    end
    if (!response_active) begin
      index = -1;
      foreach (responses[position])
        if (index < 0 && responses[position].ready_cycle <= lclk_cycle &&
            (responses[position].stray || !writeback_waiting(responses[position].host, responses[position].line)))
          index = position;
      if (index >= 0) begin
        response_current = responses[index];
        responses.delete(index);
        response_active = 1;
        response_second = 0;
      end
    end
    response_in_progress = response_active;
    if (response_active && response_second && response_gap > 0) begin
      response_gap--;
      lk_rsp_valid <= 0;
    end else if (response_active) begin
      lk_rsp_valid <= 1;
      lk_rsp_tag <= response_current.tag;
      lk_rsp_dirty <= response_current.dirty || response_current.protocol_error;
      lk_rsp_last <= response_second || !response_current.dirty || response_current.protocol_error;
      if (response_current.dirty)
        lk_rsp_data <= response_second ? response_current.data[511:256] : response_current.data[255:0];
      else
        lk_rsp_data <= {8{random_word()}};
    end else begin
      lk_rsp_valid <= 0;
      lk_rsp_dirty <= 0;
      lk_rsp_last <= 0;
    end
  end

endmodule
