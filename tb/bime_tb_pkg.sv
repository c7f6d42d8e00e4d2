`timescale 1ns/1ps

// Shared state of the bime testbench: memory, host caches, requests, snoops, migrations, knobs
package bime_tb_pkg;

  localparam int HOSTS = 4;
  localparam bit [31:0] ID_VALUE = 32'h42494D45;

  // register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_MIG_SRC = 8'h08;
  localparam bit [7:0] REG_MIG_DST = 8'h0C;
  localparam bit [7:0] REG_MIG_CPL = 8'h10;
  localparam bit [7:0] REG_ERR_FLAGS = 8'h14;
  localparam bit [7:0] REG_ERR_PARITY = 8'h18;
  localparam bit [7:0] REG_ERR_STRAY = 8'h1C;
  localparam bit [7:0] REG_ERR_OPCODE = 8'h20;
  localparam bit [7:0] REG_ERR_PROTO = 8'h24;
  localparam bit [7:0] REG_INJECT = 8'h28;

  // request opcodes
  localparam bit [1:0] OP_READ_SHARED = 2'd0;
  localparam bit [1:0] OP_READ_OWN = 2'd1;
  localparam bit [1:0] OP_EVICT = 2'd2;
  localparam bit [1:0] OP_BAD = 2'd3;

  // host cache states
  localparam byte INVALID = 0;
  localparam byte SHARED = 1;
  localparam byte EXCLUSIVE = 2;
  localparam byte MODIFIED = 3;

  typedef bit [33:0] line_t;
  typedef bit [27:0] page_t;
  typedef bit [511:0] data_t;

  typedef struct {
    int unsigned serial;
    bit [1:0] host;
    bit [1:0] op;
    bit [5:0] id;
    line_t line;
    longint accepted_cycle;
    real accepted_ns;
    longint order;
    bit measure;
    bit held;
    longint send_cycle;
  } request_t;

  typedef struct {
    bit active;
    bit [1:0] host;
    line_t line;
    longint accepted_cycle;
    int unsigned wave;
  } snoop_t;

  typedef struct {
    bit [4:0] tag;
    bit [1:0] host;
    line_t line;
    bit dirty;
    bit protocol_error;
    bit stray;
    data_t data;
    longint ready_cycle;
  } response_t;

  typedef struct {
    page_t source;
    page_t frame;
    bit [63:0] drained;
    bit maybe;
    bit acked;
    longint start_cycle;
    int unsigned serial;
    int unsigned fill_next;
    int unsigned drain_next;
    real first_fill_ns;
  } migration_t;

  // run status
  int unsigned error_count;
  bit state_dumped;
  int unsigned tracker_depth = 16;

  // An own generator keeps runs equal in every simulator and independent of $urandom seeding.
  bit [63:0] random_state = 64'h2545F4914F6CDD1D;

  // memory behind the controller, physical line addresses
  data_t memory [line_t];
  page_t frame_of [page_t];

  // newest version of every host line
  int unsigned newest [line_t];

  // host caches, key {host, line}
  byte cache_state [bit [35:0]];
  int unsigned cache_version [bit [35:0]];
  bit ever_requested [bit [35:0]];

  // host write-backs on the host's own write path, accepted by the controller after a delay
  typedef struct {
    int host;
    line_t line;
    data_t data;
    longint ready_cycle;
  } host_writeback_t;

  host_writeback_t host_writebacks [$];
  int unsigned host_writeback_delay;
  int unsigned writeback_pending [bit [35:0]];

  // one-shot host behaviour armed by directed tests: at its next snoop the host sends evict of the
  // line, and after its answer a read shared of it
  bit evict_on_snoop [HOSTS];
  bit read_after_answer [int unsigned];

  // requests
  request_t send_queue [$];
  request_t outstanding [bit [7:0]];
  bit id_reserved [bit [7:0]];
  int unsigned host_reserved [HOSTS];
  int unsigned next_id [HOSTS];
  int unsigned next_serial = 1;
  int unsigned id_space = 64;
  longint next_order;
  bit request_done [int unsigned];
  int unsigned pending_reads [bit [35:0]];
  int unsigned line_pending [line_t];
  int unsigned requests_accepted;
  int unsigned requests_completed;

  // lookup latency of measured requests, lclk cycles
  longint latency_max;
  longint latency_sum;
  longint latency_count;

  // lclk cycles from lk_req to lk_cpl of every completed request
  longint request_cycles [int unsigned];

  // Lookups and replays in mclk cycles, counted by the probe that make bench binds in. Runs without
  // it leave lookup_probe low and count nothing.
  bit lookup_probe;
  longint lookup_cycles [longint];
  longint lookup_over_cause [string];
  longint lookup_structural_max;
  longint functional_waits [string];
  longint functional_cycles_max;
  longint replay_count [string];
  longint replay_free_count [string];
  longint replay_free_min [string];
  longint replay_free_max [string];
  longint hold_count [string];
  longint hold_room_max;
  longint hold_walk_max;
  longint follow_count;

  // snoops and responses
  snoop_t snoops [32];
  response_t responses [$];
  int unsigned snoop_delay_min [HOSTS] = '{20, 20, 20, 20};
  int unsigned snoop_delay_max [HOSTS] = '{40, 40, 40, 40};
  int unsigned snoops_total;
  int unsigned snoops_outstanding;
  int unsigned snoops_outstanding_max;
  longint snoop_first_cycle = -1;
  longint response_last_cycle;
  int unsigned responses_dirty;
  int unsigned responses_taken;
  line_t watched_line;
  int unsigned watched_snoops;
  int unsigned snoops_racing_reads;
  int unsigned tag_uses [32];
  int unsigned wave_answered;
  int unsigned wave_max;

  // one-shot response faults armed by directed tests
  bit next_response_protocol_error;
  bit duplicate_next_dirty;
  bit response_between_beats;
  bit response_flush;
  bit memory_flush;
  bit outputs_checked;

  int unsigned expect_stray;
  int unsigned expect_opcode;
  int unsigned expect_proto;
  int unsigned expect_parity;
  bit [3:0] expect_flags;
  bit response_in_progress;

  // migrations
  page_t free_frames [$];
  migration_t migrations [$];
  page_t completed_sources [$];
  longint completed_cycles [$];
  longint remap_cycles [$];
  int unsigned migrations_done;
  bit pop_in_flight;
  real remap_time [page_t];
  real writeback_ns = -1.0;
  line_t writeback_line;
  real completed_ns [int unsigned];
  int unsigned fills_seen;
  int unsigned drains_seen;
  int unsigned writebacks_seen;
  int unsigned migration_serial = 1;

  // clocks, resets and knobs
  longint lclk_cycle;
  longint mclk_cycle;
  longint cfg_cycle;
  // Clock edge times in ps: mclk and cfg_clk start at time 0, lclk at lclk_start_ps; every half
  // period is rounded to the time precision of 1 ps, as the clock generators' delays are.
  longint mclk_half_ps = 500;
  longint lclk_half_ps = 503;
  longint cfg_half_ps = 2500;
  longint lclk_start_ps = -1;
  bit edge_count_broken;

  // Through a real variable: the compiled simulator truncated $realtime to whole ns in
  // longint'($realtime * 1000.0).
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // The number of rising edges up to now of a clock that starts low at start_ps
  function automatic longint rising_edges(longint start_ps, longint half_ps);
    return (now_ps() - start_ps + half_ps) / (2 * half_ps);
  endfunction

  function automatic bit at_clock_edge();
    return now_ps() % mclk_half_ps == 0 || now_ps() % cfg_half_ps == 0 ||
           (lclk_start_ps >= 0 && now_ps() >= lclk_start_ps && (now_ps() - lclk_start_ps) % lclk_half_ps == 0);
  endfunction
  bit mclk_reset_active;
  longint mclk_release_cycle = -1;
  real mclk_release_ns;
  real request_open_ns = -1.0;

  int unsigned cpl_ready_percent = 100;
  int unsigned snp_ready_percent = 100;
  bit cpl_hold;
  bit snp_hold;
  int unsigned beat_gap;
  int unsigned rd_req_ready_percent = 100;
  int unsigned wr_ready_percent = 100;
  int unsigned remap_ready_percent = 100;
  int unsigned data_valid_percent = 100;
  bit wr_hold;
  bit remap_hold;
  bit lclk_pulses_only;
  int unsigned read_latency_min = 16;
  int unsigned read_latency_max = 24;

  // random host traffic
  bit traffic_on;
  int unsigned traffic_percent = 50;
  int unsigned traffic_depth = 8;
  int unsigned traffic_own_percent = 40;
  int unsigned traffic_write_percent = 30;
  int unsigned traffic_evict_percent = 30;
  bit traffic_no_conflict;
  bit traffic_measure;
  line_t traffic_lines [$];
  int unsigned traffic_hosts = 4'b1111;

  // liveness bounds, lclk and mclk cycles
  longint request_bound = 20000;
  longint migration_bound = 40000;

  // The checking functions live in a class so that each exists once in a compiled bench;
  // the package functions below only forward to them.
  class scoreboard;

    static function automatic void fail(string message);
      error_count++;
      $display("ERROR %0.3f ns: %s", $realtime, message);
    endfunction

    static function automatic void note(string message);
      $display("%0.3f ns: %s", $realtime, message);
    endfunction

    static function automatic void seed_random(int unsigned seed);
      random_state = {32'h9E3779B9 ^ seed, seed ^ 32'h7F4A7C15} | 64'd1;
    endfunction

    static function automatic int unsigned random_word();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    static function automatic int unsigned random_below(int unsigned limit);
      if (limit == 0)
        return 0;
      return random_word() % limit;
    endfunction

    static function automatic int unsigned random_range(int unsigned low, int unsigned high);
      if (high <= low)
        return low;
      return low + random_below(high - low + 1);
    endfunction

    static function automatic bit random_percent(int unsigned percent);
      return random_below(100) < percent;
    endfunction

    // line data
    static function automatic bit [63:0] mix64(bit [63:0] value);
      value ^= value >> 33;
      value *= 64'hFF51AFD7ED558CCD;
      value ^= value >> 33;
      value *= 64'hC4CEB9FE1A85EC53;
      value ^= value >> 33;
      return value;
    endfunction

    // Word 0 carries the line and version; the other seven words hash them, so a swapped beat,
    // a stale version or a line of the wrong address never decodes as the expected data.
    static function automatic data_t line_data(line_t line, int unsigned version);
      bit [63:0] key;
      data_t data;
      key = {version[29:0], line};
      data[63:0] = key;
      for (int word = 1; word < 8; word++)
        data[word*64 +: 64] = mix64(key ^ {word[7:0], 56'h0});
      return data;
    endfunction

    static function automatic bit decode_data(data_t data, output line_t line, output int unsigned version);
      line = data[33:0];
      version = 32'(data[63:34]);
      return data == line_data(line, version);
    endfunction

    static function automatic string describe_data(data_t data);
      line_t line;
      int unsigned version;
      if (decode_data(data, line, version))
        return $sformatf("line %h version %0d", line, version);
      return $sformatf("undecodable data %h", data[63:0]);
    endfunction

    static function automatic line_t translate(line_t host_line);
      page_t page;
      page = host_line[33:6];
      if (frame_of.exists(page))
        return {frame_of[page], host_line[5:0]};
      return host_line;
    endfunction

    static function automatic data_t memory_read(line_t physical);
      if (memory.exists(physical))
        return memory[physical];
      return line_data(physical, 0);
    endfunction

    static function automatic void memory_write(line_t physical, data_t data);
      memory[physical] = data;
    endfunction

    static function automatic int unsigned newest_version(line_t line);
      if (newest.exists(line))
        return newest[line];
      return 0;
    endfunction

    static function automatic bit [35:0] host_key(int host, line_t line);
      return {host[1:0], line};
    endfunction

    static function automatic byte state_of(int host, line_t line);
      bit [35:0] key;
      key = host_key(host, line);
      if (cache_state.exists(key))
        return cache_state[key];
      return INVALID;
    endfunction

    static function automatic void set_state(int host, line_t line, byte state, int unsigned version);
      bit [35:0] key;
      key = host_key(host, line);
      if (state == INVALID) begin
        cache_state.delete(key);
        cache_version.delete(key);
      end else begin
        cache_state[key] = state;
        cache_version[key] = version;
      end
    endfunction

    static function automatic string state_name(byte state);
      case (state)
        INVALID: return "I";
        SHARED: return "S";
        EXCLUSIVE: return "E";
        default: return "M";
      endcase
    endfunction

    static function automatic bit host_can_issue(int host, int depth);
      return host_reserved[host] < depth && host_reserved[host] < 64;
    endfunction

    static function automatic int unsigned new_request(int host, bit [1:0] op, line_t line, bit measure = 0);
      request_t request;
      int unsigned id;
      id = next_id[host];
      for (int step = 0; step < id_space; step++) begin
        id = (next_id[host] + step) % id_space;
        if (!id_reserved.exists({host[1:0], id[5:0]}))
          break;
      end
      if (id_reserved.exists({host[1:0], id[5:0]})) begin
        fail($sformatf("bench ran out of request ids for host %0d", host));
        return 0;
      end
      next_id[host] = (id + 1) % id_space;
      request.serial = next_serial;
      next_serial++;
      request.host = host[1:0];
      request.op = op;
      request.id = id[5:0];
      request.line = line;
      request.accepted_cycle = 0;
      request.accepted_ns = 0.0;
      request.order = 0;
      request.measure = measure;
      request.held = 0;
      request.send_cycle = 0;
      id_reserved[{host[1:0], id[5:0]}] = 1;
      host_reserved[host]++;
      if (line_pending.exists(line))
        line_pending[line]++;
      else
        line_pending[line] = 1;
      if (op == OP_READ_SHARED || op == OP_READ_OWN) begin
        if (pending_reads.exists(host_key(host, line)))
          pending_reads[host_key(host, line)]++;
        else
          pending_reads[host_key(host, line)] = 1;
      end
      send_queue.push_back(request);
      return request.serial;
    endfunction

    static function automatic void release_request(request_t request);
      bit [35:0] key;
      key = host_key(request.host, request.line);
      id_reserved.delete({request.host, request.id});
      host_reserved[request.host]--;
      if (line_pending.exists(request.line)) begin
        line_pending[request.line]--;
        if (line_pending[request.line] == 0)
          line_pending.delete(request.line);
      end
      if ((request.op == OP_READ_SHARED || request.op == OP_READ_OWN) && pending_reads.exists(key)) begin
        pending_reads[key]--;
        if (pending_reads[key] == 0)
          pending_reads.delete(key);
      end
    endfunction

    static function automatic int unsigned reads_pending(int host, line_t line);
      if (pending_reads.exists(host_key(host, line)))
        return pending_reads[host_key(host, line)];
      return 0;
    endfunction

    static function automatic int unsigned requests_on_line(line_t line);
      if (line_pending.exists(line))
        return line_pending[line];
      return 0;
    endfunction

    static function automatic bit other_holder(int host, line_t line, bit exclusive_only);
      byte state;
      for (int other = 0; other < HOSTS; other++) begin
        if (other == host)
          continue;
        state = state_of(other, line);
        if (exclusive_only ? state >= EXCLUSIVE : state != INVALID)
          return 1;
      end
      return 0;
    endfunction

    // host actions
    static function automatic int unsigned host_read(int host, line_t line, bit own, bit measure = 0);
      return new_request(host, own ? OP_READ_OWN : OP_READ_SHARED, line, measure);
    endfunction

    // Evicted dirty data reaches memory through the host's own write path before the evict header.
    // The evict header waits until the controller has accepted the write-back.
    static function automatic int unsigned host_evict(int host, line_t line, bit measure = 0);
      byte state;
      int unsigned serial;
      host_writeback_t writeback;
      state = state_of(host, line);
      if (state == MODIFIED && host_writeback_delay == 0)
        memory_write(translate(line), line_data(line, cache_version[host_key(host, line)]));
      if (state == MODIFIED && host_writeback_delay != 0) begin
        writeback.host = host;
        writeback.line = line;
        writeback.data = line_data(line, cache_version[host_key(host, line)]);
        writeback.ready_cycle = lclk_cycle + host_writeback_delay;
        host_writebacks.push_back(writeback);
        if (writeback_pending.exists(host_key(host, line)))
          writeback_pending[host_key(host, line)]++;
        else
          writeback_pending[host_key(host, line)] = 1;
      end
      set_state(host, line, INVALID, 0);
      serial = new_request(host, OP_EVICT, line, measure);
      if (state == MODIFIED && host_writeback_delay != 0)
        send_queue[send_queue.size() - 1].held = 1;
      return serial;
    endfunction

    // host write-backs whose time has come reach memory, and their evict headers may leave
    static function automatic void host_writebacks_accept();
      host_writeback_t writeback;
      while (host_writebacks.size() > 0 && host_writebacks[0].ready_cycle <= lclk_cycle) begin
        writeback = host_writebacks.pop_front();
        memory_write(translate(writeback.line), writeback.data);
        writeback_pending[host_key(writeback.host, writeback.line)]--;
        if (writeback_pending[host_key(writeback.host, writeback.line)] == 0)
          writeback_pending.delete(host_key(writeback.host, writeback.line));
        foreach (send_queue[index])
          if (send_queue[index].held && send_queue[index].host == writeback.host &&
              send_queue[index].line == writeback.line) begin
            send_queue[index].held = 0;
            break;
          end
      end
    endfunction

    static function automatic bit writeback_waiting(int host, line_t line);
      return writeback_pending.exists(host_key(host, line));
    endfunction

    static function automatic void host_write(int host, line_t line);
      byte state;
      int unsigned version;
      state = state_of(host, line);
      if (state != EXCLUSIVE && state != MODIFIED) begin
        fail($sformatf("bench error: host %0d writes line %h in state %s", host, line, state_name(state)));
        return;
      end
      version = cache_version[host_key(host, line)];
      if (version != newest_version(line))
        fail($sformatf("host %0d owns line %h at version %0d but version %0d was written since",
                       host, line, version, newest_version(line)));
      for (int other = 0; other < HOSTS; other++)
        if (other != host && state_of(other, line) != INVALID)
          fail($sformatf("host %0d writes line %h while host %0d holds it %s",
                         host, line, other, state_name(state_of(other, line))));
      version = newest_version(line) + 1;
      newest[line] = version;
      set_state(host, line, MODIFIED, version);
    endfunction

    // completion of a request at its host
    static function automatic void complete_request(int host, int id, longint cycle);
      request_t request;
      bit [7:0] key;
      data_t data;
      line_t data_line;
      int unsigned version;
      key = {host[1:0], id[5:0]};
      if (!outstanding.exists(key)) begin
        fail($sformatf("completion for host %0d id %0d, which has no request outstanding", host, id));
        return;
      end
      request = outstanding[key];
      outstanding.delete(key);

      // same-line order, bad opcodes included
      foreach (outstanding[other])
        if (outstanding[other].line == request.line && outstanding[other].order < request.order)
          fail($sformatf("line %h: host %0d id %0d completes before the older host %0d id %0d",
                         request.line, host, id, outstanding[other].host, outstanding[other].id));

      // a request taken after its page's fill began waits for the remap
      foreach (migrations[index])
        if (migrations[index].source == request.line[33:6] && migrations[index].first_fill_ns >= 0.0 &&
            request.accepted_ns > migrations[index].first_fill_ns)
          fail($sformatf("host %0d id %0d for line %h completes while its page is being copied",
                         host, id, request.line));

      release_request(request);
      request_done[request.serial] = 1;
      completed_ns[request.serial] = $realtime;
      request_cycles[request.serial] = cycle - request.accepted_cycle;
      requests_completed++;
      if (request.measure) begin
        latency_count++;
        latency_sum += cycle - request.accepted_cycle;
        if (cycle - request.accepted_cycle > latency_max)
          latency_max = cycle - request.accepted_cycle;
      end

      if (request.op == OP_READ_SHARED || request.op == OP_READ_OWN) begin
        for (int other = 0; other < HOSTS; other++) begin
          if (other == host)
            continue;
          if (request.op == OP_READ_OWN && state_of(other, request.line) != INVALID)
            fail($sformatf("host %0d is granted line %h own while host %0d still holds it %s",
                           host, request.line, other, state_name(state_of(other, request.line))));
          if (request.op == OP_READ_SHARED && state_of(other, request.line) >= EXCLUSIVE)
            fail($sformatf("host %0d is granted line %h shared while host %0d still holds it %s",
                           host, request.line, other, state_name(state_of(other, request.line))));
        end
        data = memory_read(translate(request.line));
        if (!decode_data(data, data_line, version) || data_line != request.line ||
            version != newest_version(request.line))
          fail($sformatf("host %0d reads line %h at its completion and finds %s, newest version is %0d",
                         host, request.line, describe_data(data), newest_version(request.line)));
        if (request.op == OP_READ_OWN)
          set_state(host, request.line, EXCLUSIVE, newest_version(request.line));
        else if (state_of(host, request.line) == INVALID)
          set_state(host, request.line, SHARED, newest_version(request.line));
      end
    endfunction

    // A stray response goes out ahead of every queued one.
    static function automatic void inject_stray(int tag, bit dirty, data_t data);
      response_t response;
      response.tag = tag[4:0];
      response.host = 0;
      response.line = 0;
      response.dirty = dirty;
      response.protocol_error = 0;
      response.stray = 1;
      response.data = data;
      response.ready_cycle = 0;
      responses.push_front(response);
    endfunction

    static function automatic void snoop_arrive(int host, int tag, line_t line, longint cycle);
      response_t response;
      byte state;
      if (tag >= tracker_depth)
        fail($sformatf("snoop tag %0d is beyond the tracker depth %0d", tag, tracker_depth));
      if (snoops[tag].active)
        fail($sformatf("snoop tag %0d reissued to host %0d line %h while its snoop to host %0d line %h is unanswered",
                       tag, host, line, snoops[tag].host, snoops[tag].line));
      if (!ever_requested.exists(host_key(host, line)))
        fail($sformatf("snoop to host %0d for line %h, which that host never requested", host, line));
      foreach (outstanding[key])
        if (outstanding[key].host == host && outstanding[key].line == line &&
            (outstanding[key].op == OP_READ_SHARED || outstanding[key].op == OP_READ_OWN))
          snoops_racing_reads++;
      if (line == watched_line)
        watched_snoops++;
      snoops[tag].active = 1;
      tag_uses[tag]++;
      snoops[tag].host = host[1:0];
      snoops[tag].line = line;
      snoops[tag].accepted_cycle = cycle;
      snoops[tag].wave = wave_answered + 1;
      if (snoops[tag].wave > wave_max)
        wave_max = snoops[tag].wave;
      if (snoops_outstanding == 0 && snoop_first_cycle < 0)
        snoop_first_cycle = cycle;
      snoops_total++;
      snoops_outstanding++;
      if (snoops_outstanding > snoops_outstanding_max)
        snoops_outstanding_max = snoops_outstanding;

      state = state_of(host, line);
      response.tag = tag[4:0];
      response.host = host[1:0];
      response.line = line;
      response.dirty = state == MODIFIED;
      response.protocol_error = 0;
      response.stray = 0;
      response.data = state == MODIFIED ? line_data(line, cache_version[host_key(host, line)]) : '0;
      if (!response.dirty && next_response_protocol_error) begin
        response.protocol_error = 1;
        next_response_protocol_error = 0;
      end
      response.ready_cycle = cycle + random_range(snoop_delay_min[host], snoop_delay_max[host]);
      set_state(host, line, INVALID, 0);
      responses.push_back(response);
      if (evict_on_snoop[host]) begin
        evict_on_snoop[host] = 0;
        void'(new_request(host, OP_EVICT, line));
        read_after_answer[tag] = 1;
      end
    endfunction

    static function automatic int unsigned saturate16(int unsigned value);
      return value > 65535 ? 65535 : value;
    endfunction

    // last beat of a response accepted
    static function automatic void response_done(response_t response, longint cycle);
      if (response.stray) begin
        if (snoops[response.tag].active)
          fail($sformatf("bench error: stray response for tag %0d while that tag is outstanding", response.tag));
        expect_stray++;
        expect_flags[1] = 1;
        return;
      end
      if (!snoops[response.tag].active)
        fail($sformatf("bench error: response for tag %0d with no snoop outstanding", response.tag));
      snoops[response.tag].active = 0;
      snoops_outstanding--;
      responses_taken++;
      if (read_after_answer.exists(response.tag)) begin
        read_after_answer.delete(response.tag);
        void'(new_request(snoops[response.tag].host, OP_READ_SHARED, snoops[response.tag].line));
      end
      if (snoops[response.tag].wave > wave_answered)
        wave_answered = snoops[response.tag].wave;
      response_last_cycle = cycle;
      if (response.protocol_error) begin
        expect_proto++;
        expect_flags[3] = 1;
      end
      if (response.dirty)
        responses_dirty++;
    endfunction

    static function automatic int find_migration_frame(page_t frame);
      foreach (migrations[index])
        if (migrations[index].frame == frame)
          return index;
      return -1;
    endfunction

    static function automatic int find_migration_source(page_t source);
      foreach (migrations[index])
        if (migrations[index].source == source)
          return index;
      return -1;
    endfunction

    static function automatic int unsigned add_migration(page_t source, page_t frame, longint cycle);
      migration_t migration;
      migration.source = source;
      migration.frame = frame;
      migration.drained = '0;
      migration.maybe = 0;
      migration.acked = 0;
      migration.start_cycle = cycle;
      migration.fill_next = 0;
      migration.drain_next = 0;
      migration.first_fill_ns = -1.0;
      migration.serial = migration_serial;
      migration_serial++;
      migrations.push_back(migration);
      return migration.serial;
    endfunction

    static function automatic void migration_acked(int unsigned serial, bit ok, longint cycle);
      foreach (migrations[index])
        if (migrations[index].serial == serial) begin
          migrations[index].acked = ok;
          migrations[index].start_cycle = cycle;
          if (!ok)
            migrations[index].maybe = 1;
        end
    endfunction

    static function automatic bit migration_pending(int unsigned serial);
      foreach (migrations[index])
        if (migrations[index].serial == serial)
          return 1;
      return 0;
    endfunction

    // page-copy write at the pins
    static function automatic void drain_write(line_t address, data_t data);
      int index;
      line_t source_line;
      data_t expected;
      index = find_migration_frame(address[33:6]);
      if (index < 0) begin
        fail($sformatf("page-copy write to frame %h, which no migration in flight has as destination", address[33:6]));
        return;
      end
      if (migrations[index].drained[address[5:0]])
        fail($sformatf("page-copy write of frame %h line %0d arrives twice", address[33:6], address[5:0]));
      if (address[5:0] != migrations[index].drain_next[5:0] || migrations[index].fill_next != 64)
        fail($sformatf("page-copy write of frame %h line %0d out of order (next line %0d, %0d lines read)",
                       address[33:6], address[5:0], migrations[index].drain_next, migrations[index].fill_next));
      migrations[index].drain_next++;
      source_line = {migrations[index].source, address[5:0]};
      expected = line_data(source_line, newest_version(source_line));
      if (data != expected)
        fail($sformatf("page-copy write of page %h line %0d to frame %h carries %s, expected version %0d",
                       migrations[index].source, address[5:0], address[33:6], describe_data(data),
                       newest_version(source_line)));
      migrations[index].drained[address[5:0]] = 1;
      drains_seen++;
      memory_write(address, data);
    endfunction

    // write-back of a recalled dirty line at the pins
    static function automatic void writeback_write(line_t address, data_t data);
      data_t expected;
      foreach (migrations[index])
        if (migrations[index].source == address[33:6] && migrations[index].first_fill_ns >= 0.0)
          fail($sformatf("write-back of line %h while its page is being copied", address));
      writebacks_seen++;
      writeback_ns = $realtime;
      writeback_line = address;
      expected = line_data(address, newest_version(address));
      if (data != expected)
        fail($sformatf("write-back of line %h carries %s, newest version is %0d",
                       address, describe_data(data), newest_version(address)));
      memory_write(translate(address), data);
    endfunction

    // page read for a fill
    static function automatic data_t fill_read(line_t address);
      int index;
      index = find_migration_source(address[33:6]);
      if (index < 0) begin
        fail($sformatf("memory read of line %h, whose page is in no migration", address));
        return memory_read(translate(address));
      end
      if (address[5:0] != migrations[index].fill_next[5:0] || migrations[index].fill_next >= 64)
        fail($sformatf("fill read of page %h line %0d out of order (next line %0d)", address[33:6],
                       address[5:0], migrations[index].fill_next));
      if (migrations[index].fill_next == 0) begin
        migrations[index].first_fill_ns = $realtime;
        for (int host = 0; host < HOSTS; host++)
          for (int line = 0; line < 64; line++)
            if (state_of(host, {address[33:6], line[5:0]}) != INVALID)
              fail($sformatf("fill of page %h starts while host %0d still holds its line %0d %s",
                             address[33:6], host, line, state_name(state_of(host, {address[33:6], line[5:0]}))));
      end
      migrations[index].fill_next++;
      fills_seen++;
      return memory_read(translate(address));
    endfunction

    static function automatic void remap(page_t source, page_t frame, longint cycle);
      int index;
      index = -1;
      foreach (migrations[position])
        if (index < 0 && migrations[position].source == source && migrations[position].frame == frame)
          index = position;
      if (index < 0) begin
        fail($sformatf("remap of page %h to frame %h with no such migration in flight", source, frame));
        return;
      end
      for (int position = 0; position < index; position++)
        if (!migrations[position].maybe &&
            (migrations[position].source == source || migrations[position].frame == frame))
          fail($sformatf("remap of page %h to frame %h overtakes the earlier command for page %h to frame %h",
                         source, frame, migrations[position].source, migrations[position].frame));
      if (migrations[index].drained != '1)
        fail($sformatf("remap of page %h to frame %h before all page-copy writes were accepted (mask %h)",
                       source, frame, migrations[index].drained));
      for (int host = 0; host < HOSTS; host++)
        for (int line = 0; line < 64; line++)
          if (state_of(host, {source, line[5:0]}) != INVALID)
            fail($sformatf("remap of page %h while host %0d still holds its line %0d %s",
                           source, host, line, state_name(state_of(host, {source, line[5:0]}))));
      free_frames.push_back(frame_of.exists(source) ? frame_of[source] : source);
      frame_of[source] = frame;
      completed_sources.push_back(source);
      if (completed_sources.size() > 8 && !pop_in_flight)
        fail($sformatf("remap of page %h leaves %0d completions waiting, the queue holds 8",
                       source, completed_sources.size()));
      completed_cycles.push_back(cycle);
      remap_cycles.push_back(cycle);
      remap_time[source] = $realtime;
      migrations.delete(index);
      migrations_done++;
    endfunction

    // what is still in flight, printed once when a liveness bound runs out
    static function automatic void dump_state();
      if (state_dumped)
        return;
      state_dumped = 1;
      $display("in flight at %0.3f ns: %0d queued and %0d outstanding requests, %0d snoops, %0d migrations",
               $realtime, send_queue.size(), outstanding.size(), snoops_outstanding, migrations.size());
      foreach (outstanding[key])
        $display("  request host %0d id %0d op %0d line %h, taken at lclk cycle %0d", outstanding[key].host,
                 outstanding[key].id, outstanding[key].op, outstanding[key].line, outstanding[key].accepted_cycle);
      foreach (snoops[tag])
        if (snoops[tag].active)
          $display("  snoop tag %0d to host %0d line %h, taken at lclk cycle %0d", tag, snoops[tag].host,
                   snoops[tag].line, snoops[tag].accepted_cycle);
      foreach (responses[index])
        $display("  answer to tag %0d from host %0d due at lclk cycle %0d", responses[index].tag,
                 responses[index].host, responses[index].ready_cycle);
      foreach (migrations[index])
        $display("  migration of page %h to frame %h: %0d lines read, %0d written, %0s", migrations[index].source,
                 migrations[index].frame, migrations[index].fill_next, migrations[index].drain_next,
                 migrations[index].acked ? "command taken" : "command not acknowledged");
    endfunction

    // device reset as the system sees it: hosts drop their lines, everything queued in the block is lost
    static function automatic void device_reset();
      bit [35:0] key;
      line_t line;
      int unsigned version;
      request_t request;

      foreach (host_writebacks[index])
        memory_write(translate(host_writebacks[index].line), host_writebacks[index].data);
      host_writebacks.delete();
      writeback_pending.delete();
      foreach (send_queue[index])
        send_queue[index].held = 0;
      read_after_answer.delete();
      foreach (cache_state[cache_key])
        if (cache_state[cache_key] == MODIFIED)
          memory_write(translate(cache_key[33:0]), line_data(cache_key[33:0], cache_version[cache_key]));
      cache_state.delete();
      cache_version.delete();
      ever_requested.delete();

      foreach (outstanding[request_key]) begin
        request = outstanding[request_key];
        release_request(request);
        request_done[request.serial] = 1;
      end
      outstanding.delete();

      foreach (snoops[tag])
        snoops[tag].active = 0;
      snoops_outstanding = 0;
      responses.delete();
      response_flush = 1;
      memory_flush = 1;

      foreach (newest[newest_line]) begin
        if (!decode_data(memory_read(translate(newest_line)), line, version) || line != newest_line)
          fail($sformatf("line %h is not readable from memory at the device reset", newest_line));
        else
          newest[newest_line] = version;
      end

      for (int index = migrations.size() - 1; index >= 0; index--)
        if (migrations[index].acked)
          migrations.delete(index);
        else
          migrations[index].maybe = 1;
      completed_sources.delete();
      completed_cycles.delete();

      expect_stray = 0;
      expect_opcode = 0;
      expect_proto = 0;
      expect_parity = 0;
      expect_flags = 0;
    endfunction

    // lines and pages
    static function automatic line_t make_line(page_t page, int index);
      return {page, index[5:0]};
    endfunction

    // Lines of one bank and set differ only in the tag, line address bits 33:10.
    static function automatic line_t set_line(int bank, int set, int tag);
      return {tag[23:0], set[7:0], bank[1:0]};
    endfunction

  endclass

  function automatic void fail(string message);
    scoreboard::fail(message);
  endfunction

  // A monitor's edge count must follow its clock: a missed edge would shift every count after it.
  function automatic void check_edge_count(string clock, longint counted, longint start_ps, longint half_ps);
    if (!edge_count_broken && counted != rising_edges(start_ps, half_ps)) begin
      edge_count_broken = 1;
      fail($sformatf("bench error: the %s monitor counted %0d rising edges where the clock has had %0d",
                     clock, counted, rising_edges(start_ps, half_ps)));
    end
  endfunction

  function automatic void note(string message);
    scoreboard::note(message);
  endfunction

  function automatic void seed_random(int unsigned seed);
    scoreboard::seed_random(seed);
  endfunction

  function automatic int unsigned random_word();
    return scoreboard::random_word();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return scoreboard::random_below(limit);
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return scoreboard::random_range(low, high);
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return scoreboard::random_percent(percent);
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    return scoreboard::mix64(value);
  endfunction

  function automatic data_t line_data(line_t line, int unsigned version);
    return scoreboard::line_data(line, version);
  endfunction

  function automatic bit decode_data(data_t data, output line_t line, output int unsigned version);
    return scoreboard::decode_data(data, line, version);
  endfunction

  function automatic string describe_data(data_t data);
    return scoreboard::describe_data(data);
  endfunction

  function automatic line_t translate(line_t host_line);
    return scoreboard::translate(host_line);
  endfunction

  function automatic data_t memory_read(line_t physical);
    return scoreboard::memory_read(physical);
  endfunction

  function automatic void memory_write(line_t physical, data_t data);
    scoreboard::memory_write(physical, data);
  endfunction

  function automatic int unsigned newest_version(line_t line);
    return scoreboard::newest_version(line);
  endfunction

  function automatic bit [35:0] host_key(int host, line_t line);
    return scoreboard::host_key(host, line);
  endfunction

  function automatic byte state_of(int host, line_t line);
    return scoreboard::state_of(host, line);
  endfunction

  function automatic void set_state(int host, line_t line, byte state, int unsigned version);
    scoreboard::set_state(host, line, state, version);
  endfunction

  function automatic string state_name(byte state);
    return scoreboard::state_name(state);
  endfunction

  function automatic bit host_can_issue(int host, int depth);
    return scoreboard::host_can_issue(host, depth);
  endfunction

  function automatic int unsigned new_request(int host, bit [1:0] op, line_t line, bit measure = 0);
    return scoreboard::new_request(host, op, line, measure);
  endfunction

  function automatic void release_request(request_t request);
    scoreboard::release_request(request);
  endfunction

  function automatic int unsigned reads_pending(int host, line_t line);
    return scoreboard::reads_pending(host, line);
  endfunction

  function automatic int unsigned requests_on_line(line_t line);
    return scoreboard::requests_on_line(line);
  endfunction

  function automatic bit other_holder(int host, line_t line, bit exclusive_only);
    return scoreboard::other_holder(host, line, exclusive_only);
  endfunction

  function automatic int unsigned host_read(int host, line_t line, bit own, bit measure = 0);
    return scoreboard::host_read(host, line, own, measure);
  endfunction

  function automatic int unsigned host_evict(int host, line_t line, bit measure = 0);
    return scoreboard::host_evict(host, line, measure);
  endfunction

  function automatic void host_write(int host, line_t line);
    scoreboard::host_write(host, line);
  endfunction

  function automatic void complete_request(int host, int id, longint cycle);
    scoreboard::complete_request(host, id, cycle);
  endfunction

  function automatic void inject_stray(int tag, bit dirty, data_t data);
    scoreboard::inject_stray(tag, dirty, data);
  endfunction

  function automatic void snoop_arrive(int host, int tag, line_t line, longint cycle);
    scoreboard::snoop_arrive(host, tag, line, cycle);
  endfunction

  function automatic int unsigned saturate16(int unsigned value);
    return scoreboard::saturate16(value);
  endfunction

  function automatic void response_done(response_t response, longint cycle);
    scoreboard::response_done(response, cycle);
  endfunction

  function automatic int find_migration_frame(page_t frame);
    return scoreboard::find_migration_frame(frame);
  endfunction

  function automatic int find_migration_source(page_t source);
    return scoreboard::find_migration_source(source);
  endfunction

  function automatic int unsigned add_migration(page_t source, page_t frame, longint cycle);
    return scoreboard::add_migration(source, frame, cycle);
  endfunction

  function automatic void migration_acked(int unsigned serial, bit ok, longint cycle);
    scoreboard::migration_acked(serial, ok, cycle);
  endfunction

  function automatic bit migration_pending(int unsigned serial);
    return scoreboard::migration_pending(serial);
  endfunction

  function automatic void drain_write(line_t address, data_t data);
    scoreboard::drain_write(address, data);
  endfunction

  function automatic void writeback_write(line_t address, data_t data);
    scoreboard::writeback_write(address, data);
  endfunction

  function automatic data_t fill_read(line_t address);
    return scoreboard::fill_read(address);
  endfunction

  function automatic void remap(page_t source, page_t frame, longint cycle);
    scoreboard::remap(source, frame, cycle);
  endfunction

  function automatic void dump_state();
    scoreboard::dump_state();
  endfunction

  function automatic void host_writebacks_accept();
    scoreboard::host_writebacks_accept();
  endfunction

  function automatic bit writeback_waiting(int host, line_t line);
    return scoreboard::writeback_waiting(host, line);
  endfunction

  function automatic void device_reset();
    scoreboard::device_reset();
  endfunction

  function automatic line_t make_line(page_t page, int index);
    return scoreboard::make_line(page, index);
  endfunction

  function automatic line_t set_line(int bank, int set, int tag);
    return scoreboard::set_line(bank, set, tag);
  endfunction

endpackage
