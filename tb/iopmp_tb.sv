interface iopmp_tb_bus;

  import iopmp_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [PORTS-1:0] req_valid = '0;
  logic [PORTS-1:0][ADDR_W-1:0] req_addr = '0;
  logic [PORTS-1:0][7:0] req_len = '0;
  logic [PORTS-1:0][2:0] req_size = '0;
  logic [PORTS-1:0][1:0] req_burst = '0;
  logic [PORTS-1:0] req_write = '0;
  logic [PORTS-1:0][SOURCE_W-1:0] req_source = '0;
  logic [PORTS-1:0][TAG_W-1:0] req_tag = '0;
  logic [PORTS-1:0] req_ready;
  logic [PORTS-1:0] rsp_valid;
  logic [PORTS-1:0][TAG_W-1:0] rsp_tag;
  logic [PORTS-1:0] rsp_allow;
  logic [PORTS-1:0][FAULT_W-1:0] rsp_fault;
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic [RING_ADDR_W-1:0] ring_in_addr = '0;
  logic [RING_DATA_W-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_error;
  logic [RING_DATA_W-1:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

endinterface

package iopmp_tb_pkg;

  import iopmp_pkg::*;
  import iopmp_model::*;

  localparam longint NEVER = 64'sh7fff_ffff_ffff_ffff;
  localparam int RESPONSE_LIMIT = 64;
  localparam int RING_LIMIT = 64;
  localparam int IDLE_STRETCH = 10;
  localparam int HOLD_STRETCH = 28;
  localparam int WALK_LIMIT = 100;
  localparam real RESET_LENGTH = 60.0;
  localparam real SLOW_REGISTERS_NS = 37.0;
  localparam real SLOW_RESET_NS = 33.0;
  localparam longint RING_SETTLE_PS = 35000;
  localparam logic [ADDR_W-1:0] SPACE_TOP = '1;
  localparam int BLOCK_BITS = $clog2(ENTRIES);
  localparam int BLOCK_SHIFT = GRANULE_W - BLOCK_BITS;
  localparam longint PAGE_BYTES = 4096;

  typedef struct packed {
    request_t request;
    longint accepted;
    longint accepted_ps;
    result_t expect_old;
    result_t expect_new;
    int window;
    logic lone;
    longint ring_events;
    logic stated;
    result_t stated_result;
  } expectation_t;

  // a result worked out by hand, for the request that leaves its port's stimulus queue as number serial
  typedef struct packed {
    longint serial;
    result_t result;
  } stated_t;

  // one ring write from its arrival to its commit
  typedef struct packed {
    change_t change;
    longint arrival_ps;
    longint leave_ps;
    logic open;
    logic applied;
    logic cut;
    longint last_old;
    longint first_new;
    int first_observation;
  } window_t;

  // a queued ring transfer and the edge after ring_rst_n rises that must sample it (0 for any)
  typedef struct packed {
    logic write;
    logic [RING_ADDR_W-1:0] addr;
    logic [RING_DATA_W-1:0] data;
    logic counted;
    int rise;
  } transfer_t;

  typedef struct packed {
    int window;
    longint accepted;
    longint accepted_ps;
    logic old_match;
    logic new_match;
  } observation_t;

  class iopmp_tb_runner;

    virtual iopmp_tb_bus bus;

    // run settings
    string test_name = "directed";
    bit verbose = 1'b0;
    int unsigned seed = 1;
    real period_ns = 0.937;
    real base_period_ns = 0.937;
    real ring_period_ns = 10.0;
    real reset_length_ns = RESET_LENGTH;
    real clk_high = 0.468;
    real clk_low = 0.469;
    longint clk_period_ps = 937;
    longint ring_period_ps = 10000;

    // reset pulses, driven by the bench module
    bit pulse_main = 1'b0;
    bit pulse_ring = 1'b0;
    bit pulse_align = 1'b0;
    real pulse_phase = 0.5;
    bit pulse_done = 1'b1;
    int pulse_requests = 0;
    longint pulse_at_ps = 0;
    bit pulse_armed = 1'b0;
    longint pulse_offset_ps = 0;

    iopmp_reference model;
    logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

    // scoreboard state
    bit failed = 1'b0;
    longint cycle = 0;
    request_t stimulus [PORTS][$];
    expectation_t expected [PORTS][$];
    logic [PORTS-1:0][TAG_W-1:0] next_tag = '0;
    int stretch [PORTS];
    bit stretch_ring [PORTS];
    int idle_cycles = 0;
    longint accepted_total = 0;
    longint responses_total = 0;
    longint lone_count = 0;
    longint lone_latency_max = 0;
    longint informative = 0;
    window_t windows [$];
    observation_t observations [$];
    int current_window = -1;

    // stated results and page crossings
    stated_t stated [PORTS][$];
    longint taken [PORTS];
    bit keep_going = 1'b0;
    int misses = 0;
    longint crossing_total = 0;
    int traffic_cross_pct = 0;

    // main reset tracking
    bit main_counting = 1'b1;
    int main_fall_edges = 0;
    bit main_quiet = 1'b0;
    bit main_judge = 1'b0;
    int main_rise_edges = 0;
    longint main_fall_ps = 0;
    longint walk_end_ps = 0;
    int main_resets = 0;
    int walks = 0;
    longint walk_longest = 0;

    // main reset seen from the ports
    int flow_run = 0;
    bit edge_watch = 1'b0;
    int edge_count = 0;
    longint edge_ps = 0;
    longint fall_phase_ps = 0;
    int taken_edge = -1;
    int taken_port = 0;
    int missing_edge = -1;
    int edge_watches = 0;
    int edge_tight = 0;
    longint cut_first_new = NEVER;
    int cut_decided = 0;

    // ring tracking
    bit ring_counting = 1'b1;
    int ring_fall_edges = 0;
    int ring_rise_edges = 0;
    bit ring_judge = 1'b0;
    int ring_resets = 0;
    int ring_outstanding = 0;
    longint ring_accesses = 0;
    longint ring_responses = 0;
    longint ring_dropped = 0;
    longint ring_events = 0;
    bit ring_in_flight = 1'b0;
    transfer_t ring_queue [$];
    transfer_t ring_wire;
    transfer_t ring_current;
    bit ring_custom = 1'b0;
    bit ring_wire_valid = 1'b0;
    int ring_arrivals = 0;
    ring_result_t arrival_predicted;
    change_t arrival_change;
    int arrival_response_serial = 0;
    int ring_response_serial = 0;
    ring_result_t ring_response;
    longint ring_response_ps = 0;

    // next values of the design inputs, copied to the pins by the bench module
    logic [PORTS-1:0] drive_valid = '0;
    logic [PORTS-1:0][ADDR_W-1:0] drive_addr = '0;
    logic [PORTS-1:0][7:0] drive_len = '0;
    logic [PORTS-1:0][2:0] drive_size = '0;
    logic [PORTS-1:0][1:0] drive_burst = '0;
    logic [PORTS-1:0] drive_write = '0;
    logic [PORTS-1:0][SOURCE_W-1:0] drive_source = '0;
    logic [PORTS-1:0][TAG_W-1:0] drive_tag = '0;
    logic ring_drive_valid = 1'b0;
    logic ring_drive_write = 1'b0;
    logic [RING_ADDR_W-1:0] ring_drive_addr = '0;
    logic [RING_DATA_W-1:0] ring_drive_data = '0;
    bit ring_access_cut = 1'b0;
    bit ring_access_dropped = 1'b0;
    bit ring_tolerant = 1'b0;
    longint ring_arrival_ps = 0;
    longint ring_idle_from_ps = 0;
    int ring_transfer_edges = 0;

    // traffic
    bit traffic_on = 1'b0;
    bit traffic_saturate = 1'b0;
    bit traffic_pinned = 1'b0;
    request_t pinned_request;
    int traffic_idle_pct = 20;
    int traffic_foreign_pct = 6;
    logic [SOURCE_W-1:0] traffic_sources [$];
    logic [ADDR_W-1:0] traffic_addrs [$];
    logic [ADDR_W-1:0] traffic_focus [$];
    int traffic_focus_pct = 40;
    int programmed_domain [$];
    int programmed_index [$];

    // bursts aimed at single entries
    logic [SOURCE_W-1:0] aim_sources [$];
    int aim_port = 0;
    int sram_id [SLICES][STAGES];

    bit recording = 1'b0;
    longint accept_cycles [PORTS][$];

    // workload window
    bit measuring = 1'b0;
    bit measure_broken = 1'b0;
    longint measure_cycles = 0;
    longint measure_accepts = 0;
    longint measure_crossings = 0;

    function new(virtual iopmp_tb_bus pins);
      bus = pins;
      model = new();
      stretch = '{default: 0};
      stretch_ring = '{default: 1'b0};
      taken = '{default: 0};
    endfunction

    function void note_main_fall();
      edge_watch = flow_run >= 24 && main_judge && !main_quiet && !main_counting;
      edge_count = 0;
      fall_phase_ps = now_ps() - edge_ps;
      taken_edge = -1;
      missing_edge = -1;
      if (edge_watch) begin
        edge_watches++;
      end
      main_counting = 1'b1;
      main_fall_edges = 0;
      main_fall_ps = now_ps();
    endfunction

    function void note_ring_fall();
      ring_counting = 1'b1;
      ring_fall_edges = 0;
    endfunction

    function longint now_ps();
      realtime moment;
      moment = $realtime;
      return longint'(moment * 1000.0);
    endfunction

    function void fail(string text);
      if (!failed) begin
        failed = 1'b1;
        $display("BENCH FAIL %s (test %s, %0.3f ns)", text, test_name, $realtime);
        $finish;
      end
    endfunction

    // with +keep_going a wrong response is reported and the run goes on, so that one run lists every case it misses
    function void miss(string text);
      if (!keep_going) begin
        fail(text);
        return;
      end
      misses++;
      $display("BENCH FAIL %s (test %s, %0.3f ns)", text, test_name, $realtime);
    endfunction

    // worked out apart from the model: the aligned start's offset in its page plus the burst's bytes
    function bit page_crossing(request_t request);
      longint beat;
      longint offset;
      beat = longint'(1) << request.size;
      offset = longint'(request.addr[11:0]) & ~(beat - 1);
      return request.burst == BURST_INCR && offset + (longint'(request.len) + 1) * beat > PAGE_BYTES;
    endfunction

    // random numbers of the bench's own, so a run repeats whatever the simulator seeds
    function logic [63:0] random64();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function string describe(request_t request);
      return $sformatf("addr %h len %0d size %0d burst %0d %s source %h tag %0d", request.addr, request.len, request.size,
                       request.burst, request.write ? "write" : "read", request.source, request.tag);
    endfunction

    function string result_text(result_t result);
      return $sformatf("allow %0d fault %0d", result.allow, result.fault);
    endfunction

    function bit ring_busy();
      return ring_queue.size() > 0 || ring_wire_valid || ring_in_flight || current_window >= 0 || now_ps() < ring_idle_from_ps;
    endfunction

    // the specification's bound of 43 clk cycles plus 6 ring_clk cycles, doubled for an access that waits behind an earlier one
    function int ring_limit();
      longint bound;
      bound = 2 * ((43 * clk_period_ps + 6 * ring_period_ps) / ring_period_ps + 1);
      return bound > RING_LIMIT ? int'(bound) : RING_LIMIT;
    endfunction

    // a reset pulse lasts six cycles of the slower clock
    function void apply_period(real period);
      period_ns = period;
      clk_period_ps = longint'(period * 1000.0 + 0.5);
      clk_high = real'(clk_period_ps / 2) / 1000.0;
      clk_low = real'(clk_period_ps - clk_period_ps / 2) / 1000.0;
      reset_length_ns = 6.0 * (period > ring_period_ns ? period : ring_period_ns);
      if (reset_length_ns < RESET_LENGTH) begin
        reset_length_ns = RESET_LENGTH;
      end
    endfunction

    function bit all_drained();
      for (int port = 0; port < PORTS; port++) begin
        if (stimulus[port].size() != 0 || expected[port].size() != 0) begin
          return 1'b0;
        end
      end
      return drive_valid == '0;
    endfunction

    // ordering windows
    function void judge_observation(observation_t observation);
      window_t window;
      window = windows[observation.window];
      if (observation.accepted_ps <= window.arrival_ps) begin
        if (!observation.old_match) begin
          fail($sformatf("check accepted at cycle %0d before the ring write arrived saw the new contents", observation.accepted));
        end
      end else if (!window.cut && !window.applied) begin
        if (!observation.old_match) begin
          fail($sformatf("check accepted at cycle %0d saw a ring write that never took effect", observation.accepted));
        end
      end else if (!window.cut && observation.accepted_ps > window.leave_ps) begin
        if (!observation.new_match) begin
          fail($sformatf("check accepted at cycle %0d after the ring response saw the old contents", observation.accepted));
        end
      end else begin
        if (observation.old_match && !observation.new_match && observation.accepted > window.last_old) begin
          windows[observation.window].last_old = observation.accepted;
        end
        if (observation.new_match && !observation.old_match && observation.accepted < window.first_new) begin
          windows[observation.window].first_new = observation.accepted;
        end
        if (windows[observation.window].last_old >= windows[observation.window].first_new) begin
          fail($sformatf("ring write is not atomic for checking: old contents at cycle %0d after new contents at cycle %0d",
                         windows[observation.window].last_old, windows[observation.window].first_new));
        end
      end
    endfunction

    function void open_window(change_t change, longint arrival);
      window_t window;
      window = '0;
      window.change = change;
      window.arrival_ps = arrival;
      window.open = 1'b1;
      window.last_old = -1;
      window.first_new = NEVER;
      window.first_observation = observations.size();
      windows.push_back(window);
      current_window = windows.size() - 1;
    endfunction

    function void close_window(bit applied, bit cut);
      if (current_window < 0) begin
        return;
      end
      windows[current_window].open = 1'b0;
      windows[current_window].applied = applied;
      windows[current_window].cut = cut;
      windows[current_window].leave_ps = ring_response_ps - ring_period_ps;
      for (int k = windows[current_window].first_observation; k < observations.size(); k++) begin
        if (observations[k].window == current_window) begin
          judge_observation(observations[k]);
        end
      end
      if (cut) begin
        cut_first_new = windows[current_window].first_new;
      end
      current_window = -1;
    endfunction

    // scoreboard
    function void accept(int port, bit lone);
      expectation_t entry;
      request_t request;
      stated_t hand;
      request = stimulus[port].pop_front();
      if (request.addr != drive_addr[port] || request.tag != drive_tag[port] || request.source != drive_source[port]) begin
        fail($sformatf("port %0d presented other than its stimulus", port));
      end
      entry = '0;
      entry.request = request;
      entry.accepted = cycle;
      entry.accepted_ps = now_ps();
      entry.expect_old = model.check(request);
      entry.window = current_window;
      if (current_window >= 0) begin
        entry.expect_new = model.check_after(request, windows[current_window].change);
      end else begin
        entry.expect_new = entry.expect_old;
      end
      entry.lone = lone;
      entry.ring_events = ring_events;
      if (stated[port].size() > 0 && stated[port][0].serial == taken[port]) begin
        hand = stated[port].pop_front();
        entry.stated = 1'b1;
        entry.stated_result = hand.result;
      end
      taken[port]++;
      if (page_crossing(request)) begin
        crossing_total++;
        if (measuring) begin
          measure_crossings++;
        end
      end
      expected[port].push_back(entry);
      accepted_total++;
      if (recording) begin
        accept_cycles[port].push_back(cycle);
      end
    endfunction

    function void resolve(int port);
      expectation_t entry;
      result_t seen;
      observation_t observation;
      longint latency;
      entry = expected[port].pop_front();
      seen.allow = bus.rsp_allow[port];
      seen.fault = bus.rsp_fault[port];
      if (verbose) begin
        $display("%0.3f port %0d %s accepted %0d: %s, model %s", $realtime, port, describe(entry.request), entry.accepted, result_text(seen), result_text(entry.expect_old));
      end
      latency = cycle - entry.accepted;
      responses_total++;
      if (bus.rsp_tag[port] !== entry.request.tag) begin
        fail($sformatf("port %0d returned tag %0d where tag %0d (%s) was due", port, bus.rsp_tag[port], entry.request.tag, describe(entry.request)));
        return;
      end
      if (entry.stated && seen !== entry.stated_result) begin
        miss($sformatf("port %0d %s: the case states %s, seen %s", port, describe(entry.request), result_text(entry.stated_result), result_text(seen)));
      end
      if (page_crossing(entry.request) && (seen.allow || !(seen.fault inside {FAULT_UNMAPPED, FAULT_BURST}))) begin
        miss($sformatf("port %0d %s crosses a 4 KB page, seen %s", port, describe(entry.request), result_text(seen)));
      end
      if (entry.request.burst == BURST_INCR && !page_crossing(entry.request) && seen.fault == FAULT_BURST) begin
        miss($sformatf("port %0d %s lies in one 4 KB page, seen %s", port, describe(entry.request), result_text(seen)));
      end
      if (failed) begin
        return;
      end
      if (entry.window < 0) begin
        if (seen !== entry.expect_old) begin
          miss($sformatf("port %0d %s: expected %s, seen %s", port, describe(entry.request), result_text(entry.expect_old), result_text(seen)));
          if (failed) begin
            return;
          end
        end
      end else begin
        observation.window = entry.window;
        observation.accepted = entry.accepted;
        observation.accepted_ps = entry.accepted_ps;
        observation.old_match = seen == entry.expect_old;
        observation.new_match = seen == entry.expect_new;
        if (!observation.old_match && !observation.new_match) begin
          miss($sformatf("port %0d %s during a ring write: expected %s (old) or %s (new), seen %s", port, describe(entry.request),
                         result_text(entry.expect_old), result_text(entry.expect_new), result_text(seen)));
          return;
        end
        if (entry.expect_old != entry.expect_new) begin
          informative++;
        end
        if (windows[entry.window].open) begin
          observations.push_back(observation);
        end else begin
          judge_observation(observation);
        end
      end
      if (entry.lone && entry.ring_events == ring_events) begin
        lone_count++;
        if (latency > lone_latency_max) begin
          lone_latency_max = latency;
        end
        if (latency != LATENCY) begin
          fail($sformatf("lone request on port %0d answered after %0d cycles, not %0d", port, latency, LATENCY));
        end
      end
    endfunction

    function request_t random_request(int port);
      request_t request;
      logic [ADDR_W-1:0] base;
      int offset;
      int choice;
      longint span;
      int reach;
      if (traffic_pinned) begin
        request = pinned_request;
        request.tag = next_tag[port];
        next_tag[port] = next_tag[port] + 1;
        return request;
      end
      request = '0;
      if (traffic_sources.size() > 0 && !chance(traffic_foreign_pct)) begin
        request.source = traffic_sources[random_below(traffic_sources.size())];
      end else begin
        request.source = SOURCE_W'(random64());
      end
      if (traffic_focus.size() > 0 && chance(traffic_focus_pct)) begin
        base = traffic_focus[random_below(traffic_focus.size())];
      end else if (traffic_addrs.size() > 0 && chance(92)) begin
        base = traffic_addrs[random_below(traffic_addrs.size())];
      end else if (chance(50)) begin
        base = SPACE_TOP - ADDR_W'(random_below(512));
      end else begin
        base = ADDR_W'(random64());
      end
      offset = random_below(97) - 48;
      request.addr = base + ADDR_W'(offset);
      choice = random_below(10);
      case (choice)
        0, 1: request.size = 3'(random_below(8));
        2, 3, 4: request.size = 3'd2;
        default: request.size = 3'(random_below(5));
      endcase
      choice = random_below(20);
      case (choice)
        0, 1: request.burst = BURST_FIXED;
        2, 3, 4: request.burst = BURST_WRAP;
        5: request.burst = 2'd3;
        default: request.burst = BURST_INCR;
      endcase
      if (request.burst == BURST_WRAP && chance(85)) begin
        choice = random_below(4);
        case (choice)
          0: request.len = 8'd1;
          1: request.len = 8'd3;
          2: request.len = 8'd7;
          default: request.len = 8'd15;
        endcase
        if (chance(85)) begin
          request.addr = request.addr & ~((ADDR_W'(1) << request.size) - 1);
        end
      end else if (chance(8)) begin
        request.len = 8'(random64());
      end else begin
        request.len = 8'(random_below(16));
      end

      // the last reach bytes of the page hold the start, so the bytes cross into the next page or past the top
      if (traffic_cross_pct > 0 && chance(traffic_cross_pct)) begin
        request.burst = BURST_INCR;
        request.len = 8'(1 + random_below(chance(80) ? 15 : 255));
        span = (longint'(request.len) + 1) << request.size;
        reach = 1 + random_below(int'(span - (longint'(1) << request.size)));
        request.addr = (base | ADDR_W'(PAGE_BYTES - 1)) - ADDR_W'(reach - 1);
      end
      request.write = random64() & 1;
      request.tag = next_tag[port];
      next_tag[port] = next_tag[port] + 1;
      return request;
    endfunction

    function void present(int port);
      if (stimulus[port].size() > 0) begin
        drive_valid[port] = 1'b1;
        drive_addr[port] = stimulus[port][0].addr;
        drive_len[port] = stimulus[port][0].len;
        drive_size[port] = stimulus[port][0].size;
        drive_burst[port] = stimulus[port][0].burst;
        drive_write[port] = stimulus[port][0].write;
        drive_source[port] = stimulus[port][0].source;
        drive_tag[port] = stimulus[port][0].tag;
      end else begin
        drive_valid[port] = 1'b0;
        drive_addr[port] = ADDR_W'(random64());
        drive_len[port] = 8'(random64());
        drive_size[port] = 3'(random64());
        drive_burst[port] = 2'(random64());
        drive_write[port] = random64() & 1;
        drive_source[port] = SOURCE_W'(random64());
        drive_tag[port] = TAG_W'(random64());
      end
    endfunction

    function void enter_main_reset();
      for (int port = 0; port < PORTS; port++) begin
        expected[port].delete();
      end
      model.main_reset();
      main_quiet = 1'b1;
      main_judge = 1'b1;
      main_resets++;
      if (current_window >= 0) begin
        close_window(1'b0, 1'b1);
      end
      if (ring_in_flight) begin
        ring_access_cut = 1'b1;
      end
    endfunction

    function void main_reset_edge();
      if (!bus.rst_n) begin
        main_rise_edges = 0;
        if (main_counting) begin
          main_fall_edges++;
          if (main_fall_edges == 5) begin
            main_counting = 1'b0;
            enter_main_reset();
          end
        end
        if (main_quiet && bus.req_ready !== '0) begin
          fail("reqN_ready is 1 during the main reset");
        end
      end else if (main_quiet) begin
        main_rise_edges++;
        if (bus.req_ready === '1) begin
          main_quiet = 1'b0;
          model.walk_done();
          walk_end_ps = now_ps();
          walks++;
          if (main_rise_edges > walk_longest) begin
            walk_longest = main_rise_edges;
          end
        end else if (bus.req_ready !== '0) begin
          fail($sformatf("the ports leave the walk apart: reqN_ready %b", bus.req_ready));
        end else if (main_rise_edges >= WALK_LIMIT) begin
          fail($sformatf("reqN_ready still 0 at the %0dth clk edge after rst_n rose", main_rise_edges));
        end
      end
    endfunction

    // with every port saturated one response leaves at each edge, and the response registers are reset with the
    // port buffers, so the first edge without a response comes one edge after the logic behind the ports entered reset
    function void watch_reset_edges();
      logic [PORTS-1:0] taken_now;
      bit flowing;
      int entered;
      taken_now = bus.req_valid & bus.req_ready;
      flowing = (|taken_now) === 1'b1 && (|bus.rsp_valid) === 1'b1;
      flow_run = flowing && bus.rst_n ? flow_run + 1 : 0;
      edge_ps = now_ps();
      if (!edge_watch) begin
        return;
      end
      edge_count++;
      if ((|taken_now) === 1'b1) begin
        taken_edge = edge_count;
        for (int port = PORTS - 1; port >= 0; port--) begin
          if (taken_now[port] === 1'b1) begin
            taken_port = port;
          end
        end
      end
      if (missing_edge < 0 && (|bus.rsp_valid) !== 1'b1) begin
        missing_edge = edge_count;
      end
      if (missing_edge < 0) begin
        return;
      end
      entered = missing_edge - 1;
      if (taken_edge >= entered) begin
        miss($sformatf("req%0d took a request at clk edge %0d after rst_n fell %0d ps after an edge, with the logic behind it in reset from edge %0d (no response at edge %0d)",
                       taken_port, taken_edge, fall_phase_ps, entered, missing_edge));
        edge_watch = 1'b0;
      end else if (edge_count >= missing_edge + 4) begin
        if (taken_edge == entered - 1) begin
          edge_tight++;
        end
        edge_watch = 1'b0;
      end
    endfunction

    function void main_edge();
      request_t fresh;
      logic [PORTS-1:0] accepted_now;
      int pending;
      bit quiet_port;
      cycle++;
      watch_reset_edges();
      main_reset_edge();
      if (failed) begin
        return;
      end

      // responses
      if (main_judge) begin
        for (int port = 0; port < PORTS; port++) begin
          if (bus.rsp_valid[port] === 1'b1) begin
            if (main_quiet) begin
              fail($sformatf("rsp%0d_valid is 1 during the main reset or the walk", port));
            end else if (expected[port].size() == 0) begin
              fail($sformatf("port %0d responded with no request outstanding (tag %0d)", port, bus.rsp_tag[port]));
            end else begin
              resolve(port);
            end
          end else if (bus.rsp_valid[port] !== 1'b0 || bus.rsp_tag[port] !== '0 || bus.rsp_allow[port] !== 1'b0 || bus.rsp_fault[port] !== '0) begin
            fail($sformatf("port %0d response outputs not 0 without rsp_valid", port));
          end
          if (expected[port].size() > 0 && cycle - expected[port][0].accepted > RESPONSE_LIMIT) begin
            fail($sformatf("port %0d got no response for %s within %0d cycles", port, describe(expected[port][0].request), RESPONSE_LIMIT));
          end
        end
      end
      if (failed) begin
        return;
      end

      // acceptance
      pending = 0;
      for (int port = 0; port < PORTS; port++) begin
        pending += expected[port].size();
      end
      accepted_now = '0;
      if (main_judge && !main_quiet) begin
        accepted_now = drive_valid & bus.req_ready;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (accepted_now[port]) begin
          accept(port, pending == 0 && $countones(accepted_now) == 1 && !ring_busy());
        end
      end

      // ready
      if (main_judge && !main_quiet && !main_counting) begin
        for (int port = 0; port < PORTS; port++) begin
          if (bus.req_ready[port] === 1'b1) begin
            stretch[port] = 0;
            stretch_ring[port] = 1'b0;
          end else begin
            stretch[port]++;
            if (ring_busy()) begin
              stretch_ring[port] = 1'b1;
            end
            if (stretch[port] > (stretch_ring[port] ? HOLD_STRETCH : IDLE_STRETCH)) begin
              fail($sformatf("req%0d_ready has been 0 for %0d cycles", port, stretch[port]));
            end
          end
        end
        quiet_port = drive_valid == '0 && pending == 0 && !ring_busy();
        idle_cycles = quiet_port ? idle_cycles + 1 : 0;
        if (idle_cycles > 4 && bus.req_ready !== '1) begin
          fail($sformatf("reqN_ready %b while the block is idle", bus.req_ready));
        end
      end else begin
        for (int port = 0; port < PORTS; port++) begin
          stretch[port] = 0;
          stretch_ring[port] = 1'b0;
        end
        idle_cycles = 0;
      end
      if (measuring) begin
        measure_cycles++;
        measure_accepts += $countones(accepted_now);
        if (drive_valid != '1 || ring_busy()) begin
          measure_broken = 1'b1;
        end
      end

      // next presentation
      for (int port = 0; port < PORTS; port++) begin
        if (!drive_valid[port] || accepted_now[port]) begin
          if (stimulus[port].size() == 0 && traffic_on && (traffic_saturate || !chance(traffic_idle_pct))) begin
            fresh = random_request(port);
            stimulus[port].push_back(fresh);
          end
          present(port);
        end
      end
    endfunction

    // ring side
    function void enter_ring_reset();
      ring_judge = 1'b1;
      ring_resets++;
      if (ring_outstanding > 0) begin
        ring_outstanding = 0;
        ring_dropped++;
        ring_access_dropped = 1'b1;
        ring_in_flight = 1'b0;
        ring_events++;
      end
      model.ring_reset();
    endfunction

    function void ring_arrive();
      ring_arrival_ps = now_ps();
      if (verbose) begin
        $display("%0.3f ring arrival %s%s", $realtime, ring_text(ring_wire.write, ring_wire.addr, ring_wire.data), ring_wire.counted ? "" : " (to be ignored)");
      end
      if (ring_wire.rise > 0 && ring_rise_edges != ring_wire.rise) begin
        fail($sformatf("bench: a ring transfer meant for edge %0d after ring_rst_n rose arrived at edge %0d", ring_wire.rise, ring_rise_edges));
      end
      ring_events++;
      if (!ring_wire.counted) begin
        return;
      end
      ring_current = ring_wire;
      arrival_predicted = model.access(ring_wire.write, ring_wire.addr, ring_wire.data, arrival_change);
      ring_in_flight = 1'b1;
      ring_access_cut = 1'b0;
      ring_access_dropped = 1'b0;
      cut_first_new = NEVER;
      ring_tolerant = status_unsettled(ring_arrival_ps) && main_judge && !main_quiet && ring_wire.addr != RING_STATUS;
      ring_outstanding++;
      ring_accesses++;
      arrival_response_serial = ring_response_serial;
      if (arrival_change.entry_valid || arrival_change.source_valid) begin
        open_window(arrival_change, ring_arrival_ps);
      end
      if (pulse_armed) begin
        pulse_armed = 1'b0;
        pulse_at_ps = ring_arrival_ps + pulse_offset_ps;
        pulse_requests++;
      end
      ring_arrivals++;
    endfunction

    function void ring_monitor_edge();
      if (!bus.ring_rst_n) begin
        ring_rise_edges = 0;
        if (ring_counting) begin
          ring_fall_edges++;
          if (ring_fall_edges == 5) begin
            ring_counting = 1'b0;
            enter_ring_reset();
          end
        end
      end else if (ring_rise_edges < 1000) begin
        ring_rise_edges++;
      end

      // response
      if (ring_judge) begin
        if (bus.ring_out_valid === 1'b1) begin
          if (verbose) begin
            $display("%0.3f ring response error %0d data %h", $realtime, bus.ring_out_error, bus.ring_out_data);
          end
          if (ring_outstanding <= 0) begin
            fail("ring response with no access outstanding");
          end else begin
            ring_outstanding--;
            ring_responses++;
            ring_response.error = bus.ring_out_error;
            ring_response.data = bus.ring_out_data;
            ring_response_ps = now_ps();
            ring_response_serial++;
            ring_in_flight = 1'b0;
            if (!ring_custom) begin
              ring_settle(ring_response);
            end
            ring_events++;
            ring_idle_from_ps = now_ps() + 8 * clk_period_ps;
          end
        end else if (bus.ring_out_valid !== 1'b0 || bus.ring_out_error !== 1'b0 || bus.ring_out_data !== '0) begin
          fail("ring_out outputs not 0 without a response");
        end
      end

      // the transfer driven at the last edge arrives at this one
      if (ring_wire_valid) begin
        ring_wire_valid = 1'b0;
        ring_arrive();
      end

      // next transfer
      ring_drive_valid = 1'b0;
      ring_drive_write = random64() & 1;
      ring_drive_addr = RING_ADDR_W'(random64());
      ring_drive_data = random64();
      if (ring_queue.size() > 0 && (ring_queue[0].rise == 0 || (bus.ring_rst_n && ring_rise_edges + 1 >= ring_queue[0].rise))) begin
        ring_wire = ring_queue.pop_front();
        ring_wire_valid = 1'b1;
        ring_drive_valid = 1'b1;
        ring_drive_write = ring_wire.write;
        ring_drive_addr = ring_wire.addr;
        ring_drive_data = ring_wire.data;
      end
    endfunction

    task ring_edge();
      @(posedge bus.ring_clk);
    endtask

    function bit status_unsettled(longint arrival);
      return (main_fall_ps > 0 && arrival - main_fall_ps < RING_SETTLE_PS) || (walk_end_ps > 0 && arrival - walk_end_ps < RING_SETTLE_PS);
    endfunction

    // queue one access and return at the edge that samples it, with what the model predicts
    task ring_send_at(bit write, logic [RING_ADDR_W-1:0] addr, logic [RING_DATA_W-1:0] data, int rise, output ring_result_t predicted, output change_t change);
      int target;
      transfer_t transfer;
      predicted = '0;
      change = '0;
      if (failed) begin
        return;
      end
      target = ring_arrivals + 1;
      transfer.write = write;
      transfer.addr = addr;
      transfer.data = data;
      transfer.counted = 1'b1;
      transfer.rise = rise;
      ring_queue.push_back(transfer);
      while (ring_arrivals < target && !failed) begin
        ring_edge();
      end
      predicted = arrival_predicted;
      change = arrival_change;
    endtask

    task ring_send(bit write, logic [RING_ADDR_W-1:0] addr, logic [RING_DATA_W-1:0] data, output ring_result_t predicted, output change_t change);
      ring_send_at(write, addr, data, 0, predicted, change);
    endtask

    task ring_wait(int limit, output ring_result_t seen, output bit answered);
      answered = 1'b0;
      seen = '0;
      for (int count = 0; count < limit && !failed; count++) begin
        if (ring_response_serial > arrival_response_serial) begin
          seen = ring_response;
          answered = 1'b1;
          ring_transfer_edges = int'((ring_response_ps - ring_arrival_ps + ring_period_ps / 2) / ring_period_ps);
          break;
        end
        if (ring_access_dropped) begin
          break;
        end
        ring_edge();
      end
    endtask

    function string ring_text(bit write, logic [RING_ADDR_W-1:0] addr, logic [RING_DATA_W-1:0] data);
      return $sformatf("ring %s %h data %h", write ? "write" : "read", addr, data);
    endfunction

    // judge an answered access and let it take effect, at the edge that samples the response
    function void ring_settle(ring_result_t seen);
      bit write;
      logic [RING_ADDR_W-1:0] addr;
      logic [RING_DATA_W-1:0] data;
      ring_result_t predicted;
      change_t change;
      ring_result_t refused;
      ring_result_t masked;
      write = ring_current.write;
      addr = ring_current.addr;
      data = ring_current.data;
      predicted = arrival_predicted;
      change = arrival_change;
      if (verbose) begin
        $display("%0.3f %s: error %0d data %h, model error %0d data %h", $realtime, ring_text(write, addr, data), seen.error, seen.data, predicted.error, predicted.data);
      end
      refused = '{error: 1'b1, data: '0};
      if (ring_access_cut && cut_first_new != NEVER) begin
        cut_decided++;
      end
      if (ring_access_cut && seen == refused && cut_first_new != NEVER) begin
        miss($sformatf("%s answered with an error after the check accepted at cycle %0d saw its new contents (rst_n fell %0.3f ns after it arrived)",
                       ring_text(write, addr, data), cut_first_new, real'(main_fall_ps - ring_arrival_ps) / 1000.0));
        return;
      end
      if (ring_access_cut) begin
        if (seen != predicted && seen != refused) begin
          fail($sformatf("%s cut by the main reset: expected error %0d data %h or an error, seen error %0d data %h",
                         ring_text(write, addr, data), predicted.error, predicted.data, seen.error, seen.data));
        end
        return;
      end
      if (ring_tolerant && seen == refused && predicted != refused) begin
        close_window(1'b0, 1'b0);
        return;
      end
      masked = predicted;
      if (addr == RING_STATUS && !write && status_unsettled(ring_arrival_ps)) begin
        masked.data[0] = seen.data[0];
      end
      if (seen != masked) begin
        fail($sformatf("%s: expected error %0d data %h, seen error %0d data %h", ring_text(write, addr, data), predicted.error, predicted.data, seen.error, seen.data));
        return;
      end
      if (!predicted.error) begin
        model.apply(change);
      end
      close_window(!predicted.error, 1'b0);
    endfunction

    task ring_access(bit write, logic [RING_ADDR_W-1:0] addr, logic [RING_DATA_W-1:0] data, output ring_result_t seen);
      ring_result_t predicted;
      change_t change;
      bit answered;
      ring_send(write, addr, data, predicted, change);
      ring_wait(ring_limit(), seen, answered);
      if (!answered) begin
        fail($sformatf("%s got no response", ring_text(write, addr, data)));
      end
    endtask

    // one transfer that the block must ignore
    function void ring_poke_at(bit write, logic [RING_ADDR_W-1:0] addr, logic [RING_DATA_W-1:0] data, int rise);
      transfer_t transfer;
      transfer.write = write;
      transfer.addr = addr;
      transfer.data = data;
      transfer.counted = 1'b0;
      transfer.rise = rise;
      ring_queue.push_back(transfer);
    endfunction

    function void ring_poke(bit write, logic [RING_ADDR_W-1:0] addr, logic [RING_DATA_W-1:0] data);
      ring_poke_at(write, addr, data, 0);
    endfunction

    function logic [RING_ADDR_W-1:0] entry_address(int domain, int index);
      return RING_ENTRY_BASE + RING_ADDR_W'(256 * domain + index);
    endfunction

    function logic [RING_ADDR_W-1:0] source_address(int source);
      return RING_SOURCE_BASE + RING_ADDR_W'(source);
    endfunction

    task write_entry(int domain, int index, logic [RING_DATA_W-1:0] data);
      ring_result_t seen;
      ring_access(1'b1, entry_address(domain, index), data, seen);
      programmed_domain.push_back(domain);
      programmed_index.push_back(index);
    endtask

    task read_entry(int domain, int index);
      ring_result_t seen;
      ring_access(1'b0, entry_address(domain, index), '0, seen);
    endtask

    task write_source(int source, int domain, bit valid);
      ring_result_t seen;
      logic [RING_DATA_W-1:0] data;
      data = '0;
      data[8] = valid;
      data[DOMAIN_W-1:0] = DOMAIN_W'(domain);
      ring_access(1'b1, source_address(source), data, seen);
    endtask

    task read_source(int source);
      ring_result_t seen;
      ring_access(1'b0, source_address(source), '0, seen);
    endtask

    task read_status(output logic [RING_DATA_W-1:0] data);
      ring_result_t seen;
      ring_access(1'b0, RING_STATUS, '0, seen);
      data = seen.data;
    endtask

    task write_status(logic [RING_DATA_W-1:0] data);
      ring_result_t seen;
      ring_access(1'b1, RING_STATUS, data, seen);
    endtask

    task wait_walk();
      int guard;
      guard = 0;
      while (!(bus.rst_n && main_judge && !main_quiet && !main_counting)) begin
        @(posedge bus.clk);
        guard++;
        if (guard > 4000) begin
          fail("the walk never ended");
          return;
        end
      end
    endtask

    task wait_status_ready();
      logic [RING_DATA_W-1:0] status;
      wait_walk();
      for (int poll = 0; poll < 16; poll++) begin
        read_status(status);
        if (status[0] && !status_unsettled(ring_arrival_ps)) begin
          return;
        end
      end
      fail("STATUS.ready never read 1 after the walk");
    endtask

    task drain();
      int guard;
      guard = 0;
      while (!all_drained() || ring_busy()) begin
        @(posedge bus.clk);
        guard++;
        if (guard > 20000) begin
          fail("the ports never drained");
          return;
        end
      end
      repeat (3) @(posedge bus.clk);
    endtask

    task run_cycles(int count);
      repeat (count) @(posedge bus.clk);
    endtask

    // the period of clk changes only with the ports drained and no ring access outstanding
    task set_clock(real period);
      bit traffic;
      traffic = traffic_on;
      traffic_on = 1'b0;
      drain();
      apply_period(period);
      run_cycles(4);
      traffic_on = traffic;
    endtask

    // upsets are applied with nothing in flight
    task flip_entry(int domain, int index, int bit_index);
      int slice;
      int stage;
      int lane;
      slice = index / ENTRIES_PER_SLICE;
      stage = (index % ENTRIES_PER_SLICE) / LANES;
      lane = index % LANES;
      drain();
      if (iopmp_upset_pkg::find_sram(slice, stage) < 0) begin
        fail($sformatf("no SRAM model registered for slice %0d stage %0d, so upsets cannot run", slice, stage));
        return;
      end
      iopmp_upset_pkg::flip(slice, stage, domain, ENTRY_W * lane + bit_index);
      model.flip(domain, index, bit_index);
      run_cycles(2);
    endtask

    function void add_traffic_source(int source);
      traffic_sources.push_back(SOURCE_W'(source));
    endfunction

    function void add_interesting(int domain);
      bit has;
      logic [GRANULE_W-1:0] low;
      logic [GRANULE_W-1:0] high;
      for (int index = 0; index < ENTRIES; index++) begin
        model.granules(domain, index, has, low, high);
        if (has && model.entry[domain][index][E_MODE_LSB+:2] != MODE_OFF) begin
          traffic_addrs.push_back({low, 2'b00});
          traffic_addrs.push_back({high, 2'b00});
          traffic_addrs.push_back({high, 2'b00} + 4);
          traffic_addrs.push_back({low, 2'b00} + ADDR_W'(random_below(64) * 4));
        end
      end
    endfunction

    // directed checks, also held against the model
    task expect_check(logic [SOURCE_W-1:0] source, logic [ADDR_W-1:0] addr, int len, int size, logic [1:0] burst, bit write, logic [FAULT_W-1:0] fault);
      expect_on(random_below(PORTS), source, addr, len, size, burst, write, fault);
    endtask

    task expect_on(int port, logic [SOURCE_W-1:0] source, logic [ADDR_W-1:0] addr, int len, int size, logic [1:0] burst, bit write,
                   logic [FAULT_W-1:0] fault);
      request_t request;
      result_t predicted;
      stated_t hand;
      request.addr = addr;
      request.len = 8'(len);
      request.size = 3'(size);
      request.burst = burst;
      request.write = write;
      request.source = source;
      request.tag = next_tag[port];
      next_tag[port] = next_tag[port] + 1;
      predicted = model.check(request);
      if (predicted.fault != fault || predicted.allow != (fault == FAULT_NONE)) begin
        fail($sformatf("the model gives %s for %s, worked out by hand as fault %0d", result_text(predicted), describe(request), fault));
        return;
      end
      hand.serial = taken[port] + stimulus[port].size();
      hand.result.allow = fault == FAULT_NONE;
      hand.result.fault = fault;
      stated[port].push_back(hand);
      stimulus[port].push_back(request);
    endtask

    task expect_read(logic [SOURCE_W-1:0] source, logic [ADDR_W-1:0] addr, int len, int size, logic [FAULT_W-1:0] fault);
      expect_check(source, addr, len, size, BURST_INCR, 1'b0, fault);
    endtask

    task expect_write(logic [SOURCE_W-1:0] source, logic [ADDR_W-1:0] addr, int len, int size, logic [FAULT_W-1:0] fault);
      expect_check(source, addr, len, size, BURST_INCR, 1'b1, fault);
    endtask

    task expect_stored(int domain, int index, logic [ENTRY_W-1:0] value);
      if (model.entry[domain][index] !== value) begin
        fail($sformatf("the model holds %h for entry %0d of domain %0d, worked out by hand as %h", model.entry[domain][index], index, domain, value));
      end
      read_entry(domain, index);
    endtask

    // entry encodings
    function logic [RING_DATA_W-1:0] tor(logic [ADDR_W-1:0] top, bit read, bit write, bit lock);
      return make_entry(MODE_TOR, top[ADDR_W-1:2], read, write, lock);
    endfunction

    function logic [RING_DATA_W-1:0] na4(logic [ADDR_W-1:0] addr, bit read, bit write, bit lock);
      return make_entry(MODE_NA4, addr[ADDR_W-1:2], read, write, lock);
    endfunction

    function logic [RING_DATA_W-1:0] off(logic [ADDR_W-1:0] addr);
      return make_entry(MODE_OFF, addr[ADDR_W-1:2], 1'b0, 1'b0, 1'b0);
    endfunction

    // bytes is a power of two of at least 8
    function logic [RING_DATA_W-1:0] napot(logic [ADDR_W-1:0] base, longint bytes, bit read, bit write, bit lock);
      logic [GRANULE_W-1:0] granule;
      granule = base[ADDR_W-1:2] | GRANULE_W'((bytes / 8) - 1);
      return make_entry(MODE_NAPOT, granule, read, write, lock);
    endfunction

    function logic [RING_DATA_W-1:0] random_entry(int domain, int index, int lock_pct);
      logic [RING_DATA_W-1:0] data;
      logic [GRANULE_W-1:0] area;
      logic [GRANULE_W-1:0] granule;
      int order;
      area = GRANULE_W'((64'h0010_0000 * (domain + 1)) >> 2);
      granule = area + GRANULE_W'(random_below(16384));
      data = random64();
      data[E_MODE_LSB+:2] = 2'(random_below(4));
      case (data[E_MODE_LSB+:2])
        MODE_NAPOT: begin
          order = random_below(11);
          granule = (granule & ~GRANULE_W'((64'd1 << (order + 1)) - 1)) | GRANULE_W'((64'd1 << order) - 1);
        end
        MODE_TOR: begin
          if (index > 0 && chance(75)) begin
            granule = model.entry[domain][index-1][GRANULE_W-1:0] + GRANULE_W'(1 + random_below(600));
          end
        end
        default: begin
        end
      endcase
      data[GRANULE_W-1:0] = granule;
      data[E_READ] = chance(70);
      data[E_WRITE] = chance(55);
      data[E_LOCK] = chance(lock_pct);
      return data;
    endfunction

    task program_random_domain(int domain, int count, int lock_pct);
      int index;
      index = random_below(8);
      for (int n = 0; n < count && index < ENTRIES; n++) begin
        write_entry(domain, index, random_entry(domain, index, lock_pct));
        index += chance(60) ? 1 : 1 + random_below(12);
      end
      add_interesting(domain);
    endtask

    task random_state_setup(int domains, int sources_per_domain, int entries_per_domain, int lock_pct);
      int domain;
      int source;
      traffic_sources.delete();
      traffic_addrs.delete();
      for (int n = 0; n < domains; n++) begin
        domain = 1 + random_below(DOMAINS - 1);
        for (int k = 0; k < sources_per_domain; k++) begin
          source = random_below(SOURCES);
          write_source(source, domain, 1'b1);
          add_traffic_source(source);
        end
        program_random_domain(domain, entries_per_domain, lock_pct);
      end
      source = random_below(SOURCES);
      write_source(source, random_below(DOMAINS), 1'b0);
      add_traffic_source(source);
    endtask

    // traffic aimed at the entries that a write changes
    function void focus_entry(int domain, int index, logic [RING_DATA_W-1:0] data);
      bit has;
      logic [GRANULE_W-1:0] low;
      logic [GRANULE_W-1:0] high;
      traffic_focus.delete();
      for (int step = 0; step < 2 && index + step < ENTRIES; step++) begin
        model.granules(domain, index + step, has, low, high);
        if (has) begin
          traffic_focus.push_back({low, 2'b00});
          traffic_focus.push_back({high, 2'b00});
        end
      end
      traffic_focus.push_back({data[GRANULE_W-1:0], 2'b00});
      traffic_focus.push_back({data[GRANULE_W-1:0], 2'b00} - 64);
    endfunction

    // a ring write picked at random among the programmed domains
    task random_ring_write();
      int pick;
      int domain;
      int index;
      logic [RING_DATA_W-1:0] data;
      if (chance(15) || programmed_domain.size() == 0) begin
        pick = random_below(traffic_sources.size());
        write_source(traffic_sources[pick], chance(80) ? int'(model.source_row[traffic_sources[random_below(traffic_sources.size())]][DOMAIN_W-1:0]) : random_below(DOMAINS), chance(90));
        return;
      end
      pick = random_below(programmed_domain.size());
      domain = programmed_domain[pick];
      index = programmed_index[pick];
      if (chance(40) && index + 1 < ENTRIES) begin
        index++;
      end
      data = random_entry(domain, index, 3);
      focus_entry(domain, index, data);
      write_entry(domain, index, data);
    endtask

    // align starts the pulse at a random point of a clk cycle
    function void start_pulse(bit main, bit ring, real delay, bit align);
      pulse_main = main;
      pulse_ring = ring;
      pulse_align = align;
      pulse_phase = 0.05 + (period_ns - 0.1) * real'(random_below(1000)) / 1000.0;
      pulse_done = 1'b0;
      pulse_at_ps = now_ps() + longint'(delay * 1000.0);
      pulse_requests++;
    endfunction

    // the pulse starts offset ns after the next ring access arrives
    function void arm_pulse(bit main, bit ring, real offset, bit align);
      pulse_main = main;
      pulse_ring = ring;
      pulse_align = align;
      pulse_phase = 0.05 + (period_ns - 0.1) * real'(random_below(1000)) / 1000.0;
      pulse_done = 1'b0;
      pulse_offset_ps = longint'(offset * 1000.0);
      pulse_armed = 1'b1;
    endfunction

    // woken by the reset rising as well, because a transfer queued for the second ring_clk edge after it would miss
    // that edge while waiting for a slow clk
    task wait_pulse_done();
      while (!pulse_done) begin
        @(posedge bus.clk or posedge bus.rst_n or posedge bus.ring_rst_n);
      end
    endtask

    task wait_main_reset_low();
      while (bus.rst_n) begin
        @(posedge bus.clk);
      end
    endtask

    task wait_ring_reset_low();
      while (bus.ring_rst_n) begin
        @(posedge bus.clk);
      end
    endtask

    task wait_ring_reset_high();
      while (!bus.ring_rst_n) begin
        @(posedge bus.clk);
      end
    endtask

    // power-up: both resets from time 0, released apart
    task power_up();
      wait_status_ready();
    endtask

    task tor_pair(int domain, int index, logic [ADDR_W-1:0] base, logic [ADDR_W-1:0] top, bit read, bit write, bit reverse);
      if (reverse) begin
        write_entry(domain, index - 1, off(SPACE_TOP));
        write_entry(domain, index, tor(top, read, write, 1'b0));
        write_entry(domain, index - 1, off(base));
      end else begin
        write_entry(domain, index - 1, off(base));
        write_entry(domain, index, tor(top, read, write, 1'b0));
      end
    endtask

    task expect_region(logic [SOURCE_W-1:0] source, logic [ADDR_W-1:0] base, logic [ADDR_W-1:0] top, bit read, bit write);
      logic [FAULT_W-1:0] read_fault;
      logic [FAULT_W-1:0] write_fault;
      read_fault = read ? FAULT_NONE : FAULT_PERMISSION;
      write_fault = write ? FAULT_NONE : FAULT_PERMISSION;
      expect_read(source, base, 0, 2, read_fault);
      expect_write(source, base, 0, 2, write_fault);
      expect_read(source, top - 4, 0, 2, read_fault);
      expect_write(source, top - 4, 0, 2, write_fault);
      expect_read(source, base - 4, 0, 2, FAULT_NO_MATCH);
      expect_read(source, top, 0, 2, FAULT_NO_MATCH);
      expect_read(source, base - 16, 1, 4, FAULT_PARTIAL);
      expect_write(source, top - 16, 1, 4, FAULT_PARTIAL);
      expect_read(source, base, int'((top - base) / 16) - 1, 4, read_fault);
    endtask

    task test_directed();
      logic [ADDR_W-1:0] base;
      int pairs [10] = '{2, 4, 6, 8, 12, 16, 32, 64, 112, 126};
      int wraps [10] = '{0, 2, 4, 5, 6, 8, 14, 16, 31, 255};
      for (int domain = 1; domain <= 12; domain++) begin
        write_source(domain, domain, 1'b1);
      end
      write_source(8'h19, 9, 1'b1);
      write_source(8'h2a, 1, 1'b0);

      // modes
      write_entry(1, 0, off(48'h1000));
      write_entry(1, 1, tor(48'h2000, 1'b1, 1'b1, 1'b0));
      write_entry(1, 2, na4(48'h3000, 1'b1, 1'b0, 1'b0));
      write_entry(1, 3, napot(48'h4000, 4096, 1'b0, 1'b1, 1'b0));
      write_entry(1, 4, make_entry(MODE_OFF, GRANULE_W'(48'h5000 >> 2) | 46'h1ff, 1'b1, 1'b1, 1'b0));
      write_entry(1, 5, tor(48'h5c00, 1'b1, 1'b0, 1'b0));
      expect_read(1, 48'h1000, 0, 2, FAULT_NONE);
      expect_write(1, 48'h1ffc, 0, 2, FAULT_NONE);
      expect_read(1, 48'h1ffc, 0, 3, FAULT_NONE);
      expect_read(1, 48'h1ffc, 1, 2, FAULT_BURST);
      expect_read(1, 48'h0ffc, 0, 2, FAULT_NO_MATCH);
      expect_read(1, 48'h0ff8, 1, 3, FAULT_BURST);
      expect_read(1, 48'h1f00, 31, 4, FAULT_BURST);
      expect_read(1, 48'h57fc, 0, 2, FAULT_NONE);
      expect_write(1, 48'h57fc, 0, 2, FAULT_PERMISSION);
      expect_read(1, 48'h57f8, 1, 2, FAULT_PARTIAL);
      expect_read(1, 48'h5bf8, 1, 3, FAULT_PARTIAL);
      expect_read(1, 48'h5800, 255, 2, FAULT_NONE);
      expect_read(1, 48'h5804, 255, 2, FAULT_PARTIAL);
      expect_write(1, 48'h3000, 0, 2, FAULT_PERMISSION);
      expect_read(1, 48'h3000, 0, 2, FAULT_NONE);
      expect_read(1, 48'h3002, 0, 1, FAULT_NONE);
      expect_read(1, 48'h3000, 0, 3, FAULT_PARTIAL);
      expect_read(1, 48'h2ffc, 0, 3, FAULT_NO_MATCH);
      expect_read(1, 48'h3004, 0, 2, FAULT_NO_MATCH);
      expect_write(1, 48'h4000, 255, 4, FAULT_NONE);
      expect_write(1, 48'h4010, 255, 4, FAULT_BURST);
      expect_read(1, 48'h4800, 0, 2, FAULT_PERMISSION);
      expect_write(1, 48'h3ff0, 1, 4, FAULT_BURST);
      expect_write(1, 48'h3800, 63, 7, FAULT_BURST);
      expect_read(1, 48'h5000, 0, 2, FAULT_NO_MATCH);
      expect_write(1, 48'h5ffc, 0, 2, FAULT_NO_MATCH);
      drain();

      // whole space and the end of the address space
      write_entry(2, 5, make_entry(MODE_NAPOT, '1, 1'b1, 1'b0, 1'b0));
      expect_read(2, 48'h0, 0, 2, FAULT_NONE);
      expect_read(2, 48'hffff_ffff_fffc, 0, 3, FAULT_NONE);
      expect_read(2, 48'hffff_ffff_fffc, 1, 3, FAULT_BURST);
      expect_write(2, 48'h1234_5678_9abc, 0, 2, FAULT_PERMISSION);
      expect_read(2, 48'hffff_ffff_fffc, 1, 2, FAULT_BURST);
      expect_read(2, 48'hffff_ffff_fff8, 1, 2, FAULT_NONE);
      expect_read(2, 48'hffff_ffff_ff00, 1, 7, FAULT_NONE);
      expect_read(2, 48'hffff_ffff_ff80, 1, 7, FAULT_BURST);
      expect_check(2, 48'hffff_ffff_ffff, 255, 7, BURST_FIXED, 1'b0, FAULT_NONE);
      expect_check(2, 48'hffff_ffff_fff0, 1, 4, BURST_WRAP, 1'b0, FAULT_NONE);
      expect_read(2, 48'h0, 255, 7, FAULT_BURST);
      expect_read(2, 48'h0, 255, 4, FAULT_NONE);
      expect_read(2, 48'hffff_ffff_ffff, 0, 0, FAULT_NONE);
      expect_read(2, 48'hffff_ffff_ffff, 1, 0, FAULT_BURST);
      write_entry(3, 126, make_entry(MODE_NAPOT, 46'h0fff_ffff_ffff, 1'b1, 1'b0, 1'b0));
      write_entry(3, 127, make_entry(MODE_NAPOT, 46'h1fff_ffff_ffff, 1'b0, 1'b1, 1'b0));
      expect_read(3, 48'h10, 0, 2, FAULT_NONE);
      expect_write(3, 48'h10, 0, 2, FAULT_PERMISSION);
      expect_write(3, 48'h8000_0000_0000, 0, 2, FAULT_NONE);
      expect_read(3, 48'h8000_0000_0000, 0, 2, FAULT_PERMISSION);
      expect_read(3, 48'h7fff_ffff_fff0, 0, 5, FAULT_NONE);
      expect_read(3, 48'h7fff_ffff_fff0, 1, 4, FAULT_BURST);
      expect_write(3, 48'hffff_ffff_fffc, 0, 2, FAULT_NONE);
      drain();

      // top-of-range bases across lanes, stages and slices
      write_entry(4, 0, tor(48'h100, 1'b1, 1'b1, 1'b0));
      expect_read(4, 48'h0, 0, 2, FAULT_NONE);
      expect_write(4, 48'hfc, 0, 2, FAULT_NONE);
      expect_read(4, 48'h100, 0, 2, FAULT_NO_MATCH);
      expect_read(4, 48'hf0, 1, 4, FAULT_PARTIAL);
      for (int n = 0; n < $size(pairs); n++) begin
        base = 48'h10_0000 * (n + 1) + 48'h400;
        tor_pair(4, pairs[n], base, base + 48'h800, n % 3 != 1, n % 3 != 2, n % 2 == 1);
        expect_region(4, base, base + 48'h800, n % 3 != 1, n % 3 != 2);
      end
      drain();

      // bases from entries of other modes, lowest index wins
      write_entry(5, 40, na4(48'h5_0000, 1'b1, 1'b0, 1'b0));
      write_entry(5, 41, tor(48'h5_1000, 1'b1, 1'b1, 1'b0));
      write_entry(5, 44, napot(48'h6_0000, 256, 1'b0, 1'b1, 1'b0));
      write_entry(5, 45, tor(48'h6_1000, 1'b1, 1'b0, 1'b0));
      expect_read(5, 48'h5_0000, 0, 2, FAULT_NONE);
      expect_write(5, 48'h5_0000, 0, 2, FAULT_PERMISSION);
      expect_write(5, 48'h5_0004, 0, 2, FAULT_NONE);
      expect_write(5, 48'h5_0000, 0, 3, FAULT_PARTIAL);
      expect_read(5, 48'h4_fffc, 0, 2, FAULT_NO_MATCH);
      expect_read(5, 48'h6_0080, 0, 2, FAULT_PERMISSION);
      expect_write(5, 48'h6_0080, 0, 2, FAULT_NONE);
      expect_read(5, 48'h6_0100, 0, 2, FAULT_NONE);
      expect_write(5, 48'h6_0100, 0, 2, FAULT_PERMISSION);
      expect_read(5, 48'h6_00f0, 3, 3, FAULT_PARTIAL);
      expect_read(5, 48'h6_0078, 0, 2, FAULT_PERMISSION);
      drain();

      // empty and inverted top-of-range entries
      write_entry(6, 15, off(48'h2800));
      write_entry(6, 16, tor(48'h2800, 1'b1, 1'b1, 1'b0));
      write_entry(6, 17, napot(48'h0, 48'h4000, 1'b1, 1'b0, 1'b0));
      expect_read(6, 48'h27f0, 1, 4, FAULT_NONE);
      expect_write(6, 48'h27f0, 1, 4, FAULT_PERMISSION);
      expect_read(6, 48'h2800, 0, 2, FAULT_NONE);
      expect_read(6, 48'h1ff0, 1, 4, FAULT_BURST);
      write_entry(6, 20, off(48'h10_8900));
      write_entry(6, 21, tor(48'h10_8800, 1'b1, 1'b1, 1'b0));
      write_entry(6, 22, napot(48'h10_0000, 48'h1_0000, 1'b1, 1'b0, 1'b0));
      expect_read(6, 48'h10_87c0, 5, 6, FAULT_NONE);
      expect_write(6, 48'h10_87c0, 5, 6, FAULT_PERMISSION);
      expect_read(6, 48'h10_8840, 0, 2, FAULT_NONE);
      expect_read(6, 48'h10_7fc0, 65, 6, FAULT_BURST);
      write_entry(6, 27, off(48'h20_8900));
      write_entry(6, 28, tor(48'h20_8800, 1'b1, 1'b0, 1'b0));
      write_entry(6, 29, napot(48'h20_0000, 48'h1_0000, 1'b1, 1'b1, 1'b0));
      expect_write(6, 48'h20_87c0, 5, 6, FAULT_NONE);
      write_entry(6, 31, off(48'h30_4800));
      write_entry(6, 32, tor(48'h30_4800, 1'b1, 1'b1, 1'b0));
      write_entry(6, 33, napot(48'h30_0000, 48'h8000, 1'b1, 1'b0, 1'b0));
      expect_read(6, 48'h30_47f0, 1, 4, FAULT_NONE);
      expect_write(6, 48'h30_47f0, 1, 4, FAULT_PERMISSION);
      write_entry(7, 0, tor(48'h0, 1'b1, 1'b1, 1'b0));
      write_entry(7, 1, napot(48'h0, 4096, 1'b1, 1'b0, 1'b0));
      expect_read(7, 48'h0, 0, 2, FAULT_NONE);
      expect_write(7, 48'h0, 0, 2, FAULT_PERMISSION);
      drain();

      // burst types
      write_entry(8, 0, napot(48'h8000_1000, 32, 1'b1, 1'b0, 1'b0));
      write_entry(8, 1, napot(48'h8000_1020, 32, 1'b1, 1'b1, 1'b0));
      write_entry(8, 2, napot(48'h1000_0000, 64, 1'b0, 1'b1, 1'b0));
      write_entry(8, 4, off(48'h2000_0000));
      write_entry(8, 5, tor(48'h2000_0040, 1'b1, 1'b1, 1'b0));
      write_entry(8, 6, napot(48'h8000_2000, 4096, 1'b1, 1'b1, 1'b0));
      expect_write(8, 48'h1000_0004, 1, 5, FAULT_NONE);
      expect_read(8, 48'h1000_0004, 1, 5, FAULT_PERMISSION);
      expect_write(8, 48'h1000_0021, 0, 5, FAULT_NONE);
      expect_write(8, 48'h1000_0021, 1, 5, FAULT_PARTIAL);
      expect_write(8, 48'h2000_0021, 0, 5, FAULT_NONE);
      expect_write(8, 48'h2000_0003, 0, 6, FAULT_NONE);
      expect_write(8, 48'h2000_0001, 15, 2, FAULT_NONE);
      expect_write(8, 48'h2000_0001, 16, 2, FAULT_PARTIAL);
      expect_check(8, 48'h8000_1030, 3, 4, BURST_WRAP, 1'b0, FAULT_PARTIAL);
      expect_check(8, 48'h8000_1030, 0, 4, BURST_INCR, 1'b0, FAULT_NONE);
      expect_check(8, 48'h8000_1030, 3, 3, BURST_WRAP, 1'b0, FAULT_NONE);
      expect_check(8, 48'h8000_1030, 3, 3, BURST_WRAP, 1'b1, FAULT_NONE);
      expect_check(8, 48'h8000_1018, 7, 2, BURST_WRAP, 1'b1, FAULT_PERMISSION);
      expect_check(8, 48'h8000_101c, 15, 2, BURST_FIXED, 1'b1, FAULT_PERMISSION);
      expect_check(8, 48'h8000_101c, 15, 2, BURST_FIXED, 1'b0, FAULT_NONE);
      expect_check(8, 48'h8000_101c, 15, 2, BURST_INCR, 1'b0, FAULT_PARTIAL);
      expect_check(8, 48'h8000_103f, 0, 3, BURST_FIXED, 1'b0, FAULT_NONE);
      expect_check(8, 48'h8000_1000, 0, 2, 2'd3, 1'b0, FAULT_BURST);
      expect_check(8, 48'h8000_2000, 0, 2, 2'd3, 1'b1, FAULT_BURST);
      for (int n = 0; n < $size(wraps); n++) begin
        expect_check(8, 48'h8000_2000, wraps[n], 2, BURST_WRAP, n % 2 == 1, FAULT_BURST);
      end
      expect_check(8, 48'h8000_2000, 1, 2, BURST_WRAP, 1'b0, FAULT_NONE);
      expect_check(8, 48'h8000_2000, 3, 2, BURST_WRAP, 1'b1, FAULT_NONE);
      expect_check(8, 48'h8000_2000, 7, 2, BURST_WRAP, 1'b0, FAULT_NONE);
      expect_check(8, 48'h8000_2000, 15, 2, BURST_WRAP, 1'b1, FAULT_NONE);
      expect_check(8, 48'h8000_2002, 3, 2, BURST_WRAP, 1'b0, FAULT_BURST);
      expect_check(8, 48'h8000_2008, 1, 4, BURST_WRAP, 1'b0, FAULT_BURST);
      expect_check(8, 48'h8000_2010, 3, 4, BURST_WRAP, 1'b0, FAULT_NONE);
      expect_check(8, 48'h8000_2780, 15, 7, BURST_WRAP, 1'b1, FAULT_NONE);
      expect_check(8, 48'h8000_2fff, 0, 7, BURST_FIXED, 1'b0, FAULT_NONE);
      expect_read(8, 48'h8000_2000, 31, 7, FAULT_NONE);
      expect_read(8, 48'h8000_2000, 32, 7, FAULT_BURST);
      expect_read(8, 48'h8000_2fff, 0, 0, FAULT_NONE);
      expect_read(8, 48'h8000_2fff, 1, 0, FAULT_BURST);
      expect_read(8, 48'h8000_1ff8, 1, 2, FAULT_NO_MATCH);
      expect_read(8, 48'h8000_1ff8, 2, 2, FAULT_BURST);
      expect_check(8'hee, 48'h0, 0, 2, 2'd3, 1'b0, FAULT_UNMAPPED);
      expect_read(8'hee, 48'h8000_2000, 0, 2, FAULT_UNMAPPED);
      expect_read(8'h2a, 48'h1000, 0, 2, FAULT_UNMAPPED);
      drain();

      // permissions in both directions, two sources on one domain
      for (int n = 0; n < 4; n++) begin
        write_entry(9, n, napot(48'h9000_0000 + 48'h1000 * n, 4096, n[0], n[1], 1'b0));
      end
      write_entry(9, 4, napot(48'h9000_4000, 4096, 1'b1, 1'b0, 1'b1));
      for (int n = 0; n < 5; n++) begin
        for (int source = 0; source < 2; source++) begin
          expect_read(source == 0 ? 8'h09 : 8'h19, 48'h9000_0000 + 48'h1000 * n + 48'h40, 3, 3,
                      (n == 1 || n >= 3) ? FAULT_NONE : FAULT_PERMISSION);
          expect_write(source == 0 ? 8'h09 : 8'h19, 48'h9000_0000 + 48'h1000 * n + 48'h80, 3, 3,
                       (n == 2 || n == 3) ? FAULT_NONE : FAULT_PERMISSION);
        end
      end
      drain();

      // parity errors by upset, in several slices, stages and lanes
      write_entry(10, 0, napot(48'ha000_0000, 4096, 1'b1, 1'b1, 1'b0));
      expect_read(10, 48'ha000_0000, 0, 2, FAULT_NONE);
      expect_read(10, 48'hb000_0000, 0, 2, FAULT_NO_MATCH);
      flip_entry(10, 100, 7);
      expect_read(10, 48'ha000_0000, 0, 2, FAULT_PARITY);
      expect_write(10, 48'hb000_0000, 0, 2, FAULT_PARITY);
      expect_check(10, 48'ha000_0000, 0, 2, 2'd3, 1'b0, FAULT_BURST);
      expect_check(10, 48'hffff_ffff_fffc, 1, 2, BURST_INCR, 1'b0, FAULT_BURST);
      expect_read(10, 48'ha000_0ff0, 1, 4, FAULT_BURST);
      expect_read(8'hee, 48'ha000_0000, 0, 2, FAULT_UNMAPPED);
      expect_read(9, 48'h9000_3000, 0, 2, FAULT_NONE);
      drain();
      expect_stored(10, 100, 64'h80);
      write_entry(10, 100, '0);
      expect_read(10, 48'ha000_0000, 0, 2, FAULT_NONE);
      flip_entry(10, 0, E_PARITY);
      expect_read(10, 48'ha000_0000, 0, 2, FAULT_PARITY);
      drain();
      write_entry(10, 0, napot(48'ha000_0000, 4096, 1'b1, 1'b1, 1'b0));
      expect_read(10, 48'ha000_0000, 0, 2, FAULT_NONE);
      flip_entry(10, 77, 57);
      expect_write(10, 48'ha000_0000, 0, 2, FAULT_PARITY);
      drain();
      read_entry(10, 77);
      write_entry(10, 77, '0);
      flip_entry(10, 127, 12);
      expect_write(10, 48'ha000_0000, 0, 2, FAULT_PARITY);
      drain();
      write_entry(10, 127, '0);
      flip_entry(10, 38, E_NONEMPTY);
      expect_write(10, 48'ha000_0000, 0, 2, FAULT_PARITY);
      drain();
      write_entry(10, 38, '0);
      expect_write(10, 48'ha000_0000, 0, 2, FAULT_NONE);
      drain();
    endtask

    // domain 40 holds a 1 MB read-write region, domain 41 the whole space read-write, and domain 42 nothing
    task test_page();
      logic [ADDR_W-1:0] region;
      logic [ADDR_W-1:0] page;
      logic [ADDR_W-1:0] pages [3];
      logic [FAULT_W-1:0] fault;
      longint beat;
      longint length;
      longint lone_before;
      longint informative_before;
      request_t request;
      region = 48'h1234_5670_0000;
      pages = '{region + 48'h8_0000, region + 48'h8_7000, region + 48'h2_3000};
      write_source(8'h60, 40, 1'b1);
      write_source(8'h61, 41, 1'b1);
      write_source(8'h62, 42, 1'b1);
      write_source(8'h63, 40, 1'b0);
      write_entry(40, 0, napot(region, 48'h10_0000, 1'b1, 1'b1, 1'b0));
      write_entry(41, 37, make_entry(MODE_NAPOT, '1, 1'b1, 1'b1, 1'b0));

      // last byte on a page's last byte, then one byte further
      page = region + 48'h4_5000;
      for (int size = 0; size < 8; size++) begin
        beat = longint'(1) << size;
        expect_read(8'h60, page + 48'h1000 - 48'(beat), 0, size, FAULT_NONE);
        expect_write(8'h60, page + 48'h1000 - 48'(2 * beat), 1, size, FAULT_NONE);
        expect_read(8'h60, page + 48'h1000 - 48'(beat), 1, size, FAULT_BURST);
      end
      expect_read(8'h60, page + 48'hf00, 255, 0, FAULT_NONE);
      expect_write(8'h60, page + 48'hf01, 255, 0, FAULT_BURST);
      expect_write(8'h60, page + 48'hfff, 0, 0, FAULT_NONE);
      expect_write(8'h60, page + 48'hfff, 1, 0, FAULT_BURST);
      expect_read(8'h60, page + 48'h800, 127, 4, FAULT_NONE);
      expect_read(8'h60, page + 48'h810, 127, 4, FAULT_BURST);

      // unaligned starts whose aligned first beat stays in the page, and ones whose bytes cross
      expect_read(8'h60, page + 48'hff9, 0, 3, FAULT_NONE);
      expect_read(8'h60, page + 48'hff9, 1, 3, FAULT_BURST);
      expect_write(8'h60, page + 48'hf81, 0, 7, FAULT_NONE);
      expect_write(8'h60, page + 48'hf81, 1, 7, FAULT_BURST);
      expect_read(8'h60, page + 48'hfc3, 15, 2, FAULT_NONE);
      expect_read(8'h60, page + 48'hfc3, 16, 2, FAULT_BURST);
      expect_write(8'h60, page + 48'hfbf, 1, 6, FAULT_NONE);
      expect_write(8'h60, page + 48'hfc1, 1, 6, FAULT_BURST);
      expect_read(8'h60, page + 48'hffd, 0, 2, FAULT_NONE);
      expect_read(8'h60, page + 48'hffd, 1, 2, FAULT_BURST);

      // inner crossings with and without a carry out of the 32 KB span
      expect_read(8'h60, region + 48'h1_0000 - 48'h10, 1, 4, FAULT_BURST);
      expect_read(8'h60, region + 48'h1_3000 - 48'h10, 1, 4, FAULT_BURST);
      expect_write(8'h60, region + 48'h1_7f80, 255, 7, FAULT_BURST);
      expect_write(8'h60, region + 48'h1_0000, 255, 7, FAULT_BURST);

      // 256 beats of each size at page starts and ends
      foreach (pages[k]) begin
        for (int size = 0; size < 8; size++) begin
          beat = longint'(1) << size;
          length = 256 * beat;
          fault = length > PAGE_BYTES ? FAULT_BURST : FAULT_NONE;
          expect_read(8'h60, pages[k], 255, size, fault);
          expect_write(8'h60, pages[k] + 48'h1000 - 48'(length), 255, size, fault);
          expect_read(8'h60, pages[k] + 48'h1000 - 48'(beat), 255, size, FAULT_BURST);
        end
      end
      drain();

      // the top and the bottom of the space
      expect_read(8'h61, 48'hffff_ffff_eff0, 1, 4, FAULT_BURST);
      expect_read(8'h61, 48'hffff_ffff_eff0, 0, 4, FAULT_NONE);
      expect_write(8'h61, 48'hffff_ffff_efe0, 1, 4, FAULT_NONE);
      expect_read(8'h61, 48'hffff_ffff_fff0, 1, 4, FAULT_BURST);
      expect_write(8'h61, 48'hffff_ffff_fff0, 0, 4, FAULT_NONE);
      expect_read(8'h61, 48'hffff_ffff_f000, 255, 4, FAULT_NONE);
      expect_read(8'h61, 48'hffff_ffff_f010, 255, 4, FAULT_BURST);
      expect_write(8'h61, 48'hffff_ffff_ffff, 0, 0, FAULT_NONE);
      expect_write(8'h61, 48'hffff_ffff_ffff, 1, 0, FAULT_BURST);
      for (int size = 0; size < 8; size++) begin
        length = 256 * (longint'(1) << size);
        fault = length > PAGE_BYTES ? FAULT_BURST : FAULT_NONE;
        expect_read(8'h61, 48'h0, 255, size, fault);
        expect_write(8'h61, SPACE_TOP - 48'(length - 1), 255, size, fault);
      end

      // fixed and wrapping bursts at a page's end
      for (int size = 0; size < 8; size++) begin
        beat = longint'(1) << size;
        expect_check(8'h60, page + 48'h1000 - 48'(beat), 255, size, BURST_FIXED, size % 2 == 1, FAULT_NONE);
        expect_check(8'h60, page + 48'hfff, 15, size, BURST_FIXED, size % 2 == 0, FAULT_NONE);
        expect_check(8'h60, page + 48'h1000 - 48'(beat), 15, size, BURST_WRAP, size % 2 == 0, FAULT_NONE);
        expect_check(8'h60, page + 48'h1000 - 48'(beat), 1, size, BURST_WRAP, size % 2 == 1, FAULT_NONE);
      end
      expect_check(8'h61, 48'hffff_ffff_fff0, 15, 4, BURST_WRAP, 1'b0, FAULT_NONE);
      expect_check(8'h61, 48'hffff_ffff_ff80, 255, 7, BURST_FIXED, 1'b1, FAULT_NONE);
      expect_check(8'h61, 48'hffff_ffff_eff0, 255, 4, BURST_FIXED, 1'b0, FAULT_NONE);

      // an unmapped source comes before the page rule, which comes before the entries
      expect_read(8'h63, page + 48'hff0, 1, 4, FAULT_UNMAPPED);
      expect_write(8'h63, page + 48'hff0, 0, 4, FAULT_UNMAPPED);
      expect_read(8'h63, 48'hffff_ffff_eff0, 1, 4, FAULT_UNMAPPED);
      expect_write(8'h64, page + 48'hf81, 1, 7, FAULT_UNMAPPED);
      expect_read(8'h62, page + 48'hff0, 1, 4, FAULT_BURST);
      expect_read(8'h62, page + 48'hff0, 0, 4, FAULT_NO_MATCH);
      expect_read(8'h60, region + 48'hf_fff0, 1, 4, FAULT_BURST);
      expect_read(8'h60, region + 48'hf_fff0, 0, 4, FAULT_NONE);
      expect_write(8'h60, region - 48'h10, 1, 4, FAULT_BURST);
      drain();

      // alone on each port, so that the latency is held as well
      lone_before = lone_count;
      for (int port = 0; port < PORTS; port++) begin
        expect_on(port, 8'h61, 48'hffff_ffff_eff0, 1, 4, BURST_INCR, port % 2 == 1, FAULT_BURST);
        drain();
        expect_on(port, 8'h60, pages[port % 3] + 48'hff0, 0, 4, BURST_INCR, port % 2 == 0, FAULT_NONE);
        drain();
      end
      if (lone_count - lone_before != 2 * PORTS) begin
        fail($sformatf("only %0d of %0d page checks went alone", lone_count - lone_before, 2 * PORTS));
      end

      // crossing and legal bursts back to back on all four ports, one accepted in every cycle
      for (int n = 0; n < 64; n++) begin
        for (int port = 0; port < PORTS; port++) begin
          page = pages[(n + port) % 3];
          case ((n + port) % 4)
            0: expect_on(port, 8'h60, page + 48'hff0, 1, 4, BURST_INCR, n % 2 == 1, FAULT_BURST);
            1: expect_on(port, 8'h60, page + 48'hff0, 0, 4, BURST_INCR, n % 2 == 1, FAULT_NONE);
            2: expect_on(port, 8'h61, 48'hffff_ffff_eff0, 1, 4, BURST_INCR, n % 2 == 0, FAULT_BURST);
            default: expect_on(port, 8'h60, page + 48'hf00, 15, 4, BURST_INCR, n % 2 == 0, FAULT_NONE);
          endcase
        end
      end
      while (drive_valid != '1) begin
        @(posedge bus.clk);
      end
      run_cycles(8);
      measure_cycles = 0;
      measure_accepts = 0;
      measure_crossings = 0;
      measure_broken = 1'b0;
      measuring = 1'b1;
      while (measure_cycles < 160) begin
        @(posedge bus.clk);
      end
      measuring = 1'b0;
      if (measure_broken || measure_accepts != measure_cycles || measure_crossings == 0) begin
        fail($sformatf("back to back page checks: %0d accepted in %0d cycles, %0d crossing", measure_accepts, measure_cycles, measure_crossings));
      end
      drain();

      // the same around the slots of two entry writes that take the write permission away and give it back
      informative_before = informative;
      for (int n = 0; n < 100; n++) begin
        for (int port = 0; port < PORTS; port++) begin
          page = pages[(n + port) % 3];
          case ((n + port) % 3)
            0: expect_on(port, 8'h60, page + 48'hff8, 1, 3, BURST_INCR, n % 2 == 1, FAULT_BURST);
            1: expect_on(port, 8'h60, page + 48'hff8, 0, 3, BURST_INCR, 1'b0, FAULT_NONE);
            default: begin
              request = '0;
              request.addr = page + 48'h400;
              request.len = 8'd7;
              request.size = 3'd4;
              request.burst = BURST_INCR;
              request.write = 1'b1;
              request.source = 8'h60;
              request.tag = next_tag[port];
              next_tag[port] = next_tag[port] + 1;
              stimulus[port].push_back(request);
            end
          endcase
        end
      end
      write_entry(40, 0, napot(region, 48'h10_0000, 1'b1, 1'b0, 1'b0));
      run_cycles(20);
      write_entry(40, 0, napot(region, 48'h10_0000, 1'b1, 1'b1, 1'b0));
      if (all_accepted()) begin
        fail("the page checks ran out before the second entry write took effect");
      end
      drain();
      if (informative == informative_before) begin
        fail("no page check told the old region from the new one");
      end
    endtask

    task test_registers();
      logic [RING_DATA_W-1:0] status;
      ring_result_t seen;
      ring_result_t predicted;
      change_t change;
      bit answered;
      logic [RING_ADDR_W-1:0] invalid [12] = '{16'h0080, 16'h00ff, 16'h3fff, 16'h3f80, 16'h4100, 16'h41ff, 16'h7fff, 16'h8001, 16'h8080, 16'h9000, 16'hc000, 16'hffff};
      logic [RING_DATA_W-1:0] patterns [12] = '{64'h5555_5555_5555_5555, 64'haaaa_aaaa_aaaa_aaaa, 64'h3333_3333_3333_3333, 64'hcccc_cccc_cccc_cccc,
                                                64'h0f0f_0f0f_0f0f_0f0f, 64'hf0f0_f0f0_f0f0_f0f0, 64'h00ff_00ff_00ff_00ff, 64'hff00_ff00_ff00_ff00,
                                                64'h0000_ffff_0000_ffff, 64'hffff_0000_ffff_0000, 64'h0000_0000_ffff_ffff, 64'hffff_ffff_0000_0000};

      // stored form
      read_status(status);
      write_entry(11, 5, 64'hfff8_0000_0000_0000 | make_entry(MODE_TOR, 46'h1234, 1'b1, 1'b1, 1'b0));
      expect_stored(11, 5, 64'h8013_4000_0000_1234);
      write_entry(11, 6, na4(48'h7000, 1'b1, 1'b0, 1'b1));
      expect_stored(11, 6, 64'h001d_8000_0000_1c00);
      write_entry(11, 0, off(48'h0));
      expect_stored(11, 0, 64'h0);
      write_entry(11, 0, off(48'h10));
      expect_stored(11, 0, 64'h0010_0000_0000_0004);

      // lock rule
      write_entry(11, 6, '0);
      expect_stored(11, 6, 64'h001d_8000_0000_1c00);
      write_entry(11, 5, off(48'h9000));
      expect_stored(11, 5, 64'h8010_0000_0000_2400);
      expect_stored(11, 6, 64'h800d_8000_0000_1c00);
      write_entry(11, 9, tor(48'h9000, 1'b1, 1'b1, 1'b1));
      write_entry(11, 8, off(48'h8000));
      expect_stored(11, 8, 64'h0);
      read_entry(11, 9);
      write_entry(11, 21, na4(48'hb000, 1'b1, 1'b0, 1'b1));
      write_entry(11, 20, off(48'hc000));
      expect_stored(11, 21, 64'h800d_8000_0000_2c00);
      read_entry(11, 20);
      write_entry(11, 31, tor(48'h5000, 1'b1, 1'b1, 1'b0));
      write_entry(11, 30, off(48'h6000));
      read_entry(11, 31);
      write_entry(11, 30, off(48'h4000));
      read_entry(11, 31);
      write_entry(12, 127, tor(48'h100, 1'b1, 1'b1, 1'b1));
      write_entry(12, 126, off(48'h200));
      expect_stored(12, 126, 64'h0);
      read_entry(12, 127);
      write_entry(12, 127, '0);
      read_entry(12, 127);

      // source rows
      ring_access(1'b1, source_address(8'h33), 64'hffff_ffff_ffff_ffc5, seen);
      if (model.source_row[8'h33] !== 7'h45) begin
        fail("the model keeps the wrong source row");
      end
      read_source(8'h33);
      ring_access(1'b1, source_address(8'h33), 64'h0000_0000_0000_00ff, seen);
      read_source(8'h33);
      write_source(8'hff, 63, 1'b1);
      read_source(8'hff);

      // other addresses
      for (int n = 0; n < $size(invalid); n++) begin
        ring_access(1'b0, invalid[n], '0, seen);
        ring_access(1'b1, invalid[n], random64() | 64'h2, seen);
      end
      read_entry(0, 0);
      read_entry(63, 127);
      read_entry(0, 127);
      read_source(0);
      read_source(8'hff);
      read_status(status);

      // overrun
      write_status(64'h1);
      ring_send(1'b0, entry_address(11, 6), '0, predicted, change);
      ring_poke(1'b1, source_address(8'h44), 64'h107);
      model.note_overrun();
      ring_wait(ring_limit(), seen, answered);
      if (!answered) begin
        fail("ring read with an overrun behind it got no response");
      end
      read_source(8'h44);
      read_status(status);
      write_status(64'h0);
      read_status(status);
      ring_send(1'b1, entry_address(11, 40), na4(48'h4_0000, 1'b1, 1'b1, 1'b0), predicted, change);
      ring_poke(1'b1, RING_STATUS, 64'h2);
      ring_wait(ring_limit(), seen, answered);
      if (!answered) begin
        fail("ring write with an overrun behind it got no response");
      end
      read_status(status);
      read_entry(11, 40);

      // the overrun bit survives a main reset, accesses in the reset and the walk are refused
      start_pulse(1'b1, 1'b0, 0.0, 1'b1);
      wait_main_reset_low();
      #(36.0);
      read_status(status);
      read_entry(11, 5);
      wait_status_ready();
      read_status(status);
      read_entry(11, 5);
      read_source(8'h33);
      write_status(64'h2);
      read_status(status);

      // every stored bit at 0 and at 1 with clk slow against ring_clk
      set_clock(SLOW_REGISTERS_NS);
      for (int n = 0; n < $size(patterns); n++) begin
        write_entry(14, 2 * n, patterns[n]);
      end
      for (int n = 0; n < $size(patterns); n++) begin
        read_entry(14, 2 * n);
      end
      write_entry(14, 2, ~patterns[1]);
      read_entry(14, 2);
      ring_access(1'b1, source_address(8'h55), patterns[0], seen);
      ring_access(1'b1, source_address(8'haa), patterns[1], seen);
      read_source(8'h55);
      read_source(8'haa);
      read_status(status);
      set_clock(base_period_ns);
      read_entry(14, 0);
    endtask

    // a few of the programmed locations and some others read back over the ring
    task verify_contents(int sample);
      int pick;
      for (int n = 0; n < sample && programmed_domain.size() > 0; n++) begin
        pick = random_below(programmed_domain.size());
        read_entry(programmed_domain[pick], programmed_index[pick]);
      end
      for (int n = 0; n < sample / 2; n++) begin
        read_entry(random_below(DOMAINS), random_below(ENTRIES));
      end
      for (int n = 0; n < traffic_sources.size(); n++) begin
        read_source(traffic_sources[n]);
      end
    endtask

    // after a main reset, rows and entries read back as 0 and every domain that held entries denies with no match
    task verify_cleared(bit full);
      int domains [$];
      int found;
      for (int n = 0; n < programmed_domain.size() && n < (full ? 48 : 6); n++) begin
        read_entry(programmed_domain[n], programmed_index[n]);
      end
      verify_contents(full ? 16 : 2);
      if (full) begin
        for (int n = 0; n < 12; n++) begin
          read_source(random_below(SOURCES));
        end
        for (int n = 0; n < programmed_domain.size(); n++) begin
          found = 0;
          for (int k = 0; k < domains.size(); k++) begin
            if (domains[k] == programmed_domain[n]) begin
              found = 1;
            end
          end
          if (!found) begin
            domains.push_back(programmed_domain[n]);
          end
        end
        for (int k = 0; k < domains.size(); k++) begin
          write_source(traffic_sources[k % traffic_sources.size()], domains[k], 1'b1);
        end
        run_cycles(300);
        for (int n = 0; n < traffic_sources.size(); n++) begin
          write_source(traffic_sources[n], 0, 1'b0);
        end
      end
      programmed_domain.delete();
      programmed_index.delete();
    endtask

    // source d on domain d, and checks from every source: a lane the walk left alone shows as a parity or match fault
    task sweep_domains();
      request_t request;
      int port;
      bit traffic;
      traffic = traffic_on;
      traffic_on = 1'b0;
      for (int domain = 0; domain < DOMAINS; domain++) begin
        write_source(domain, domain, 1'b1);
      end
      for (int source = 0; source < SOURCES; source++) begin
        for (int n = 0; n < 2; n++) begin
          port = random_below(PORTS);
          request = random_request(port);
          request.source = SOURCE_W'(source);
          stimulus[port].push_back(request);
        end
      end
      drain();
      traffic_on = traffic;
    endtask

    task expect_crossings(int percent);
      if (crossing_total * 100 < accepted_total * percent) begin
        fail($sformatf("only %0d of %0d checks crossed a page", crossing_total, accepted_total));
      end
    endtask

    task test_random();
      int pick;
      random_state_setup(4, 3, 18, 4);
      traffic_idle_pct = 15;
      traffic_cross_pct = 12;
      traffic_on = 1'b1;
      for (int n = 0; n < 28; n++) begin
        run_cycles(20 + random_below(100));
        if (chance(20)) begin
          pick = random_below(programmed_domain.size());
          read_entry(programmed_domain[pick], programmed_index[pick]);
        end else begin
          random_ring_write();
        end
      end
      run_cycles(400);
      traffic_on = 1'b0;
      pick = random_below(programmed_domain.size());
      flip_entry(programmed_domain[pick], programmed_index[pick], random_below(ENTRY_W));
      traffic_on = 1'b1;
      run_cycles(300);
      write_entry(programmed_domain[pick], programmed_index[pick], random_entry(programmed_domain[pick], programmed_index[pick], 0));
      run_cycles(300);
      traffic_on = 1'b0;
      drain();
      verify_contents(8);
      expect_crossings(8);
    endtask

    task test_ordering();
      logic [ADDR_W-1:0] base;
      int edges [4] = '{16, 8, 2, 64};
      write_source(8'h40, 20, 1'b1);
      write_source(8'h41, 20, 1'b1);
      write_source(8'h42, 21, 1'b1);
      add_traffic_source(8'h40);
      add_traffic_source(8'h41);
      add_traffic_source(8'h42);
      for (int n = 0; n < $size(edges); n++) begin
        base = 48'h4000_0000 + 48'h1_0000 * n;
        tor_pair(20, edges[n], base, base + 48'h800, 1'b1, 1'b1, 1'b0);
      end
      write_entry(20, 39, off(48'h4008_0000));
      write_entry(20, 40, tor(48'h4008_0400, 1'b1, 1'b1, 1'b0));
      write_entry(20, 41, tor(48'h4008_0800, 1'b0, 1'b1, 1'b0));
      write_entry(20, 100, napot(48'h4000_0000, 48'h10_0000, 1'b1, 1'b0, 1'b0));
      add_interesting(20);
      program_random_domain(21, 14, 0);
      traffic_idle_pct = 5;
      traffic_on = 1'b1;
      run_cycles(100);

      // ranges made empty and nonempty again, including the entry after
      for (int n = 0; n < $size(edges); n++) begin
        base = 48'h4000_0000 + 48'h1_0000 * n;
        write_entry(20, edges[n] - 1, off(base + 48'h1000));
        run_cycles(40);
        write_entry(20, edges[n] - 1, off(base));
        run_cycles(40);
        write_entry(20, edges[n], tor(base + 48'h400, 1'b1, 1'b0, 1'b0));
        run_cycles(20);
        write_entry(20, edges[n], tor(base + 48'h800, 1'b1, 1'b1, 1'b0));
      end
      write_entry(20, 40, tor(48'h4008_0900, 1'b1, 1'b1, 1'b0));
      run_cycles(40);
      write_entry(20, 40, tor(48'h4008_0400, 1'b1, 1'b1, 1'b0));
      run_cycles(40);

      // source rows under traffic
      write_source(8'h41, 21, 1'b1);
      run_cycles(30);
      write_source(8'h41, 20, 1'b1);
      write_source(8'h42, 21, 1'b0);
      run_cycles(30);
      write_source(8'h42, 21, 1'b1);

      // locked entries and refused writes
      write_entry(20, 70, napot(48'h4004_0000, 4096, 1'b1, 1'b0, 1'b1));
      write_entry(20, 70, napot(48'h4004_0000, 4096, 1'b1, 1'b1, 1'b0));
      write_entry(20, 69, off(48'h4004_0000));
      write_entry(20, 81, tor(48'h4005_0000, 1'b1, 1'b1, 1'b1));
      write_entry(20, 80, off(48'h4004_f000));
      write_entry(20, 81, '0);
      read_entry(20, 70);
      read_entry(20, 81);
      add_interesting(20);
      run_cycles(40);
      for (int n = 0; n < 6; n++) begin
        random_ring_write();
        run_cycles(random_below(30));
      end

      // a lock upset: the entry stays locked and checks see parity
      write_source(8'h44, 23, 1'b1);
      write_entry(23, 10, napot(48'h4010_0000, 4096, 1'b1, 1'b1, 1'b1));
      write_entry(23, 12, tor(48'h4011_0000, 1'b1, 1'b1, 1'b0));
      add_traffic_source(8'h44);
      add_interesting(23);
      run_cycles(60);
      traffic_on = 1'b0;
      flip_entry(23, 10, E_LOCK);
      traffic_on = 1'b1;
      run_cycles(40);
      write_entry(23, 10, napot(48'h4010_0000, 4096, 1'b1, 1'b1, 1'b0));
      write_entry(23, 9, off(48'h4010_0000));
      read_entry(23, 10);
      run_cycles(40);

      // a locked base corrupted by an upset stays locked
      write_source(8'h45, 24, 1'b1);
      write_source(8'h46, 25, 1'b1);
      write_entry(24, 10, off(48'h4020_0000));
      write_entry(24, 11, tor(48'h4020_1000, 1'b1, 1'b1, 1'b1));
      write_entry(25, 10, off(48'h4030_0000));
      write_entry(25, 11, tor(48'h4030_1000, 1'b1, 1'b1, 1'b1));
      add_traffic_source(8'h45);
      add_traffic_source(8'h46);
      add_interesting(24);
      add_interesting(25);
      run_cycles(60);
      traffic_on = 1'b0;
      flip_entry(24, 11, E_MODE_LSB);
      flip_entry(25, 11, E_LOCK);
      traffic_on = 1'b1;
      run_cycles(30);
      write_entry(24, 10, off(48'h4020_2000));
      write_entry(25, 10, off(48'h4030_2000));
      write_entry(25, 11, '0);
      read_entry(24, 11);
      read_entry(25, 11);
      run_cycles(30);

      // an unlocked corrupted entry keeps its parity error when its bit flips
      write_source(8'h47, 26, 1'b1);
      write_entry(26, 4, off(48'h4040_0000));
      write_entry(26, 5, tor(48'h4040_1000, 1'b1, 1'b1, 1'b0));
      add_traffic_source(8'h47);
      add_interesting(26);
      run_cycles(40);
      traffic_on = 1'b0;
      flip_entry(26, 5, 3);
      traffic_on = 1'b1;
      run_cycles(30);
      write_entry(26, 4, off(48'h4040_2000));
      read_entry(26, 5);
      run_cycles(30);
      write_entry(26, 4, off(48'h4040_0000));
      read_entry(26, 5);
      write_entry(26, 5, tor(48'h4040_1000, 1'b1, 1'b1, 1'b0));
      run_cycles(60);
      traffic_on = 1'b0;
      drain();
      if (informative < 20) begin
        fail($sformatf("only %0d checks during ring writes told the old contents from the new", informative));
      end
    endtask

    task test_reset_main();
      ring_result_t seen;
      ring_result_t predicted;
      change_t change;
      bit answered;
      logic [RING_DATA_W-1:0] status;
      int domain;
      int index;
      int transfer;

      sweep_domains();

      // from a random state in mid-traffic
      random_state_setup(3, 3, 14, 3);
      traffic_on = 1'b1;
      run_cycles(400);
      start_pulse(1'b1, 1'b0, 0.0, 1'b1);
      wait_main_reset_low();
      #(36.0);
      read_status(status);
      read_entry(programmed_domain[0], programmed_index[0]);
      wait_status_ready();
      verify_cleared(1'b1);
      for (int source = 0; source < SOURCES; source++) begin
        read_source(source);
      end
      sweep_domains();

      // in each ring cycle of an entry write
      domain = 1 + random_below(DOMAINS - 1);
      write_source(traffic_sources[0], domain, 1'b1);
      write_entry(domain, 3, napot(48'h5000_0000, 4096, 1'b1, 1'b1, 1'b0));
      transfer = ring_transfer_edges;
      for (int k = 0; k <= transfer; k++) begin
        domain = 1 + random_below(DOMAINS - 1);
        index = random_below(ENTRIES);
        write_source(traffic_sources[0], domain, 1'b1);
        write_entry(domain, index, napot(48'h5000_0000, 4096, 1'b1, 1'b1, 1'b0));
        traffic_addrs.push_back(48'h5000_0000);
        traffic_focus.push_back(48'h5000_0000);
        arm_pulse(1'b1, 1'b0, real'(k) * ring_period_ns + 5.0, 1'b1);
        ring_send(1'b1, entry_address(domain, (index + 1) % ENTRIES), napot(48'h5000_0000, 8, 1'b1, 1'b0, 1'b0), predicted, change);
        ring_wait(ring_limit(), seen, answered);
        if (!answered) begin
          fail($sformatf("ring write with rst_n falling in its ring cycle %0d got no response", k));
          return;
        end
        wait_pulse_done();
        wait_status_ready();
        read_entry(domain, index);
        read_entry(domain, (index + 1) % ENTRIES);
        verify_cleared(1'b0);
      end

      // writes that checks tell apart, and requests at every edge around the reset
      domain = 1 + random_below(DOMAINS - 2);
      index = random_below(ENTRIES);
      commit_sweep(1'b0, 8'h91, domain, index, domain + 1);
      commit_sweep(1'b1, 8'h91, domain, index, domain + 1);
      edge_sweep(16);
      traffic_on = 1'b0;
      drain();
    endtask

    // set in a function, because Verilator 5.046 drops a member store in a task that clears the member again after a wait
    function void saturate(bit pinned);
      traffic_pinned = pinned;
      traffic_saturate = 1'b1;
      traffic_on = 1'b1;
    endfunction

    // rst_n falls in every quarter ring cycle of one write, while every port presents writes that the old contents
    // deny and the new ones allow. The first pass has no reset and measures the transfer.
    task commit_sweep(bit source_write, int source, int domain, int index, int open_domain);
      ring_result_t seen;
      ring_result_t predicted;
      change_t change;
      bit answered;
      logic [ADDR_W-1:0] region;
      logic [RING_ADDR_W-1:0] addr;
      logic [RING_DATA_W-1:0] data;
      int positions;
      int decided;
      region = 48'h6600_0000;
      pinned_request = '0;
      pinned_request.addr = region + 48'h40;
      pinned_request.size = 3'd2;
      pinned_request.burst = BURST_INCR;
      pinned_request.write = 1'b1;
      pinned_request.source = SOURCE_W'(source);
      saturate(1'b1);
      if (source_write) begin
        addr = source_address(source);
        data = 64'h100 | 64'(open_domain);
      end else begin
        addr = entry_address(domain, index);
        data = napot(region, 4096, 1'b1, 1'b1, 1'b0);
      end
      positions = 0;
      decided = cut_decided;
      for (int position = -1; position < positions && !failed; position++) begin
        if (source_write) begin
          write_source(source, 0, 1'b0);
          write_entry(open_domain, 0, napot('0, 64'h1_0000_0000_0000, 1'b1, 1'b1, 1'b0));
        end else begin
          write_source(source, domain, 1'b1);
          write_entry(domain, index, napot(region, 4096, 1'b1, 1'b0, 1'b0));
        end
        run_cycles(8);
        // 0.1 ns keeps the fall off the ring edges
        if (position >= 0) begin
          arm_pulse(1'b1, 1'b0, real'(position) * ring_period_ns / 4.0 + 0.1, 1'b0);
        end
        ring_send(1'b1, addr, data, predicted, change);
        ring_wait(ring_limit(), seen, answered);
        if (!answered) begin
          fail($sformatf("%s with rst_n falling at sweep position %0d got no response", ring_text(1'b1, addr, data), position));
          return;
        end
        if (position < 0) begin
          positions = 4 * ring_transfer_edges;
        end else begin
          wait_pulse_done();
          wait_status_ready();
        end
      end
      traffic_pinned = 1'b0;
      traffic_saturate = 1'b0;
      if (cut_decided == decided && misses == 0) begin
        fail($sformatf("no main reset of the sweep over %s fell after a check had seen the write", ring_text(1'b1, addr, data)));
      end
    endtask

    // rst_n falls just after, just before and inside a clk cycle, and watch_reset_edges judges each fall
    task edge_sweep(int count);
      int watches;
      int tight;
      real phase;
      watches = edge_watches;
      tight = edge_tight;
      saturate(1'b0);
      for (int n = 0; n < count && !failed; n++) begin
        run_cycles(40 + n);
        case (n % 4)
          0: phase = 0.001;
          1: phase = real'(clk_period_ps - 1) / 1000.0;
          default: phase = real'(clk_period_ps * (1 + random_below(99)) / 100) / 1000.0;
        endcase
        start_pulse(1'b1, 1'b0, 0.0, 1'b1);
        pulse_phase = phase;
        wait_pulse_done();
        wait_walk();
      end
      traffic_saturate = 1'b0;
      if (edge_watches - watches != count) begin
        fail($sformatf("only %0d of %0d main resets fell on a saturated response stream", edge_watches - watches, count));
      end else if (edge_tight == tight && misses == 0) begin
        fail("no main reset of the sweep had a request taken at the last edge before the logic entered reset");
      end
    endtask

    // a transfer at the second edge after ring_rst_n rises, the last one always ignored, then an access at the fourth
    task after_ring_reset(bit write, logic [RING_ADDR_W-1:0] addr, bit strict, bit follow);
      ring_result_t seen;
      ring_result_t predicted;
      ring_result_t expect_new;
      change_t change;
      change_t undo;
      bit answered;
      logic [RING_DATA_W-1:0] status;
      wait_pulse_done();
      ring_custom = current_window >= 0;
      ring_poke_at(1'b1, source_address(8'h5a), 64'h13f, 2);
      ring_send_at(write, addr, '0, 4, predicted, change);
      expect_new = predicted;
      if (current_window >= 0) begin
        undo = model.undo_of(windows[current_window].change);
        model.apply(windows[current_window].change);
        expect_new = model.access(write, addr, '0, change);
        model.apply(undo);
      end
      ring_wait(ring_limit(), seen, answered);
      ring_custom = 1'b0;
      if (!answered) begin
        fail("ring access at the fourth ring_clk edge after ring_rst_n rose got no response");
        return;
      end
      if (current_window >= 0) begin
        if (seen == expect_new) begin
          model.apply(windows[current_window].change);
          close_window(1'b1, 1'b0);
        end else if (seen == predicted && !strict) begin
          close_window(1'b0, 1'b0);
        end else begin
          fail($sformatf("%s after a ring reset cut off the write before it: expected data %h, seen error %0d data %h",
                         ring_text(write, addr, '0), expect_new.data, seen.error, seen.data));
        end
      end
      if (follow) begin
        read_source(8'h5a);
        read_status(status);
      end
    endtask

    task set_overrun();
      ring_result_t seen;
      ring_result_t predicted;
      change_t change;
      bit answered;
      ring_send(1'b0, entry_address(0, 0), '0, predicted, change);
      ring_poke(1'b0, RING_STATUS, '0);
      model.note_overrun();
      ring_wait(ring_limit(), seen, answered);
    endtask

    task test_reset_ring();
      ring_result_t seen;
      ring_result_t predicted;
      change_t change;
      bit answered;
      int domain;
      int index;
      int transfer;
      logic [RING_DATA_W-1:0] data;
      random_state_setup(3, 3, 14, 3);
      traffic_idle_pct = 10;
      traffic_on = 1'b1;
      run_cycles(300);

      // alone in mid-traffic, with transfers during the reset
      set_overrun();
      ring_edge();
      start_pulse(1'b0, 1'b1, 1.0 + 8.0 * real'(random_below(1000)) / 1000.0, 1'b0);
      wait_ring_reset_low();
      while (ring_fall_edges < 4) begin
        ring_edge();
      end
      ring_poke(1'b1, source_address(8'h5a), 64'h121);
      ring_poke(1'b0, RING_STATUS, '0);
      after_ring_reset(1'b0, RING_STATUS, 1'b1, 1'b1);
      verify_contents(8);

      // in each ring cycle of a write
      domain = int'(model.source_row[traffic_sources[0]][DOMAIN_W-1:0]);
      write_entry(domain, 1, napot(48'h6000_0000, 4096, 1'b1, 1'b0, 1'b0));
      traffic_addrs.push_back(48'h6000_0000);
      traffic_focus.push_back(48'h6000_0000);
      transfer = ring_transfer_edges;
      for (int k = 0; k <= transfer; k++) begin
        set_overrun();
        index = 1;
        data = napot(48'h6000_0000, 4096, 1'b1, k % 2 == 0, 1'b0);
        arm_pulse(1'b0, 1'b1, real'(k) * ring_period_ns + 5.0, 1'b0);
        ring_send(1'b1, entry_address(domain, index), data, predicted, change);
        ring_wait(ring_limit(), seen, answered);
        after_ring_reset(1'b0, entry_address(domain, index), k > 0, 1'b1);
        read_entry(domain, index + 1);
      end

      // a source write cut off the same way
      arm_pulse(1'b0, 1'b1, 2.0 * ring_period_ns + 5.0, 1'b0);
      ring_send(1'b1, source_address(traffic_sources[1]), 64'h100 | 64'(domain), predicted, change);
      ring_wait(ring_limit(), seen, answered);
      after_ring_reset(1'b0, source_address(traffic_sources[1]), 1'b1, 1'b1);

      // clk slow against ring_clk, so the main side can still be working on the write when it sees the ring reset
      // end; the pulse starts four or more clk cycles after the write arrives, when the main side has taken it
      set_clock(SLOW_RESET_NS);
      write_entry(domain, 1, napot(48'h6000_0000, 4096, 1'b1, 1'b0, 1'b0));
      transfer = ring_transfer_edges;
      for (int k = 0; (4 + 3 * k) * clk_period_ps < longint'(transfer) * ring_period_ps; k++) begin
        set_overrun();
        data = napot(48'h6000_0000, k % 2 == 0 ? 8192 : 4096, 1'b1, 1'b0, 1'b0);
        arm_pulse(1'b0, 1'b1, real'(4 + 3 * k) * period_ns + 2.5, 1'b0);
        ring_send(1'b1, entry_address(domain, 1), data, predicted, change);
        ring_wait(ring_limit(), seen, answered);
        after_ring_reset(1'b0, entry_address(domain, 1), 1'b1, k == 0);
      end
      set_clock(base_period_ns);
      run_cycles(100);
      traffic_on = 1'b0;
      drain();
      verify_contents(8);
    endtask

    task test_reset_both();
      ring_result_t seen;
      ring_result_t predicted;
      change_t change;
      bit answered;
      int domain;
      int index;
      int transfer;
      logic [RING_DATA_W-1:0] data;
      random_state_setup(3, 3, 14, 3);
      traffic_on = 1'b1;
      run_cycles(300);
      set_overrun();

      // both in mid-traffic, with the first ring access during the walk
      start_pulse(1'b1, 1'b1, 0.0, 1'b1);
      wait_pulse_done();
      after_ring_reset(1'b0, entry_address(programmed_domain[0], programmed_index[0]), 1'b1, 1'b0);
      wait_status_ready();
      read_source(8'h5a);
      verify_cleared(1'b1);

      // in each ring cycle of a write
      domain = 1 + random_below(DOMAINS - 1);
      write_source(traffic_sources[0], domain, 1'b1);
      write_entry(domain, 7, napot(48'h7000_0000, 4096, 1'b1, 1'b1, 1'b0));
      transfer = ring_transfer_edges;
      for (int k = 0; k <= transfer; k++) begin
        domain = 1 + random_below(DOMAINS - 1);
        index = random_below(ENTRIES - 1);
        write_source(traffic_sources[0], domain, 1'b1);
        write_entry(domain, index, napot(48'h7000_0000, 4096, 1'b1, 1'b1, 1'b0));
        traffic_addrs.push_back(48'h7000_0000);
        traffic_focus.push_back(48'h7000_0000);
        set_overrun();
        data = napot(48'h7000_0000, 64, 1'b0, 1'b1, 1'b0);
        arm_pulse(1'b1, 1'b1, real'(k) * ring_period_ns + 5.0, 1'b1);
        ring_send(1'b1, entry_address(domain, index + 1), data, predicted, change);
        ring_wait(ring_limit(), seen, answered);
        wait_pulse_done();
        after_ring_reset(1'b0, entry_address(domain, index), 1'b1, 1'b0);
        wait_status_ready();
        read_entry(domain, index);
        read_entry(domain, index + 1);
        verify_cleared(1'b0);
      end
      traffic_on = 1'b0;
      drain();
    endtask

    task send_lone(int port, request_t request);
      request.tag = next_tag[port];
      next_tag[port] = next_tag[port] + 1;
      stimulus[port].push_back(request);
      drain();
    endtask

    task test_latency();
      request_t request;
      write_source(1, 1, 1'b1);
      write_entry(1, 0, napot(48'h1000, 4096, 1'b1, 1'b0, 1'b0));
      write_entry(1, 9, tor(48'h9000, 1'b1, 1'b1, 1'b0));
      for (int port = 0; port < PORTS; port++) begin
        for (int kind = 0; kind < 6; kind++) begin
          request = '0;
          request.source = (kind == 3) ? 8'h77 : 8'h01;
          request.addr = (kind == 1) ? 48'h8000_0000 : 48'h1000 + 48'(64 * port);
          request.size = 3'd2;
          request.burst = (kind == 4) ? 2'd3 : BURST_INCR;
          request.write = kind == 2;
          if (kind == 5) begin
            request.addr = 48'h7ff0;
          end
          send_lone(port, request);
        end
      end

      // one port alone is taken in every cycle
      for (int port = 0; port < PORTS; port++) begin
        accept_cycles[port].delete();
        recording = 1'b1;
        for (int n = 0; n < 48; n++) begin
          request = '0;
          request.source = 8'h01;
          request.addr = 48'h1000 + 48'(4 * n);
          request.size = 3'd2;
          request.burst = BURST_INCR;
          request.tag = next_tag[port];
          next_tag[port] = next_tag[port] + 1;
          stimulus[port].push_back(request);
        end
        drain();
        recording = 1'b0;
        if (accept_cycles[port].size() != 48 || accept_cycles[port][47] - accept_cycles[port][0] != 47) begin
          fail($sformatf("port %0d alone took 48 requests in %0d cycles", port, accept_cycles[port][47] - accept_cycles[port][0] + 1));
          return;
        end
      end
    endtask

    task test_workload();
      longint window_cycles;
      longint window_accepts;
      random_state_setup(4, 2, 16, 0);
      traffic_cross_pct = 12;
      for (int port = 0; port < PORTS; port++) begin
        send_lone(port, random_request(port));
      end
      traffic_saturate = 1'b1;
      traffic_on = 1'b1;
      while (drive_valid != '1) begin
        @(posedge bus.clk);
      end
      run_cycles(64);
      measure_cycles = 0;
      measure_accepts = 0;
      measure_crossings = 0;
      measure_broken = 1'b0;
      measuring = 1'b1;
      while (measure_cycles < 10240) begin
        @(posedge bus.clk);
      end
      measuring = 1'b0;
      window_cycles = measure_cycles;
      window_accepts = measure_accepts;
      if (measure_broken) begin
        fail("the throughput window lost a valid or saw ring activity");
      end
      $display("FIGURE throughput_pct %.4f", real'(window_accepts) * 100.0 / real'(window_cycles));
      $display("workload window: %0d checks accepted in %0d cycles, %0d of them across a page", window_accepts, window_cycles, measure_crossings);
      traffic_saturate = 1'b0;
      traffic_on = 1'b0;
      drain();
      expect_crossings(8);
    endtask

    // one burst over count granules from first, on the ports in turn
    function void aim_burst(logic [GRANULE_W-1:0] first, longint count);
      request_t request;
      int port;
      if (count < 1 || count > 256 || first > GRANULE_ONES - GRANULE_W'(count - 1)) begin
        return;
      end
      port = aim_port;
      aim_port = (aim_port + 1) % PORTS;
      request = '0;
      request.source = aim_sources[random_below(aim_sources.size())];
      request.addr = {first, 2'b00};
      request.size = 3'd2;
      request.len = 8'(count - 1);
      request.burst = BURST_INCR;
      if (count == 1) begin
        case (random_below(4))
          0: begin
            request.burst = BURST_FIXED;
            request.len = 8'(random64());
          end
          1: begin
            request.size = 3'd0;
            request.addr[1:0] = 2'(random64());
          end
          2: begin
            request.size = 3'd1;
            request.addr[1] = random64() & 1;
          end
          default: begin
          end
        endcase
      end
      request.write = random64() & 1;
      request.tag = next_tag[port];
      next_tag[port] = next_tag[port] + 1;
      stimulus[port].push_back(request);
    endfunction

    function void aim_flips(logic [GRANULE_W-1:0] address);
      for (int k = 0; k < GRANULE_W; k++) begin
        aim_burst(address ^ (GRANULE_W'(1) << k), 1);
      end
    endfunction

    // each set bit cleared and the next clear bit above it set, so two bits differ in opposite directions
    function void aim_carries(logic [GRANULE_W-1:0] address);
      int above;
      for (int k = 0; k < GRANULE_W - 1; k++) begin
        if (address[k]) begin
          above = k + 1;
          while (above < GRANULE_W && address[above]) begin
            above++;
          end
          if (above < GRANULE_W) begin
            aim_burst(address ^ (GRANULE_W'(1) << above) ^ (GRANULE_W'(1) << k), 1);
          end
        end
      end
    endfunction

    // each clear bit set and the next set bit below it cleared
    function void aim_borrows(logic [GRANULE_W-1:0] address);
      int below;
      for (int k = 1; k < GRANULE_W; k++) begin
        if (!address[k]) begin
          below = k - 1;
          while (below >= 0 && !address[below]) begin
            below--;
          end
          if (below >= 0) begin
            aim_burst(address ^ (GRANULE_W'(1) << k) ^ (GRANULE_W'(1) << below), 1);
          end
        end
      end
    endfunction

    // both ends of an entry from inside and outside, bursts across each end, and its address with each bit flipped
    function void aim_entry(int domain, int index);
      bit has;
      logic [GRANULE_W-1:0] low;
      logic [GRANULE_W-1:0] high;
      logic [GRANULE_W-1:0] address;
      logic [GRANULE_W-1:0] base;
      longint span;
      longint reach;
      model.granules(domain, index, has, low, high);
      address = model.entry[domain][index][GRANULE_W-1:0];
      if (has) begin
        span = longint'(high - low) + 1;
        aim_burst(low, 1);
        aim_burst(high, 1);
        aim_burst(low, span <= 256 ? span : 1 + random_below(256));
        reach = span <= 256 ? span : 1 + random_below(256);
        aim_burst(high - GRANULE_W'(reach - 1), reach);
        if (low != '0) begin
          reach = 1 + random_below(128);
          aim_burst(low - 1, 1);
          aim_burst(low - 1, 2);
          aim_burst(low - GRANULE_W'(reach), reach + 1 + random_below(128));
        end
        if (high != GRANULE_ONES) begin
          reach = random_below(128);
          aim_burst(high + 1, 1);
          aim_burst(high, 2);
          aim_burst(high - GRANULE_W'(reach), reach + 2 + random_below(128));
        end
      end
      aim_flips(address);

      // a top of range is also aimed at through its base, the address of the entry before
      if (model.entry[domain][index][E_MODE_LSB+:2] == MODE_TOR) begin
        base = index == 0 ? '0 : model.entry[domain][index-1][GRANULE_W-1:0];
        aim_carries(address);
        aim_borrows(address);
        aim_flips(base);
        aim_carries(base);
      end
    endfunction

    function bit all_accepted();
      for (int port = 0; port < PORTS; port++) begin
        if (stimulus[port].size() != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // each position gets a block of its own in the top address bits, so regions of different entries never meet
    function logic [GRANULE_W-1:0] block_of(int index, int key);
      return GRANULE_W'((index ^ key) % (1 << BLOCK_BITS)) << BLOCK_SHIFT;
    endfunction

    function logic [GRANULE_W-1:0] napot_address(logic [GRANULE_W-1:0] block, logic [GRANULE_W-1:0] pattern, int ones);
      logic [GRANULE_W-1:0] address;
      address = block | (pattern & ((GRANULE_W'(1) << BLOCK_SHIFT) - 1));
      address = address & ~((GRANULE_W'(1) << (ones + 1)) - 1);
      return address | ((GRANULE_W'(1) << ones) - 1);
    endfunction

    // every position holds a napot region of random size with random address bits above it
    task napot_sweep(int domain);
      int key;
      logic [GRANULE_W-1:0] address;
      logic [RING_DATA_W-1:0] data;
      key = random_below(1 << BLOCK_BITS);
      for (int index = 0; index < ENTRIES; index++) begin
        address = napot_address(block_of(index, key), GRANULE_W'(random64()), random_below(BLOCK_SHIFT));
        data = make_entry(MODE_NAPOT, address, chance(50), chance(50), 1'b0);
        write_entry(domain, index, data);
        aim_entry(domain, index);
      end
    endtask

    task na4_sweep(int domain);
      int key;
      logic [GRANULE_W-1:0] offset;
      key = random_below(1 << BLOCK_BITS);
      for (int index = 0; index < ENTRIES; index++) begin
        offset = GRANULE_W'(random64()) & ((GRANULE_W'(1) << BLOCK_SHIFT) - 1);
        write_entry(domain, index, make_entry(MODE_NA4, block_of(index, key) | offset, chance(50), chance(50), 1'b0));
        aim_entry(domain, index);
      end
    endtask

    // pairs of an off entry that holds the base and a top-of-range entry after it
    task tor_sweep(int domain, int parity);
      int key;
      int order;
      logic [GRANULE_W-1:0] base;
      logic [GRANULE_W-1:0] size;
      logic [RING_DATA_W-1:0] data;
      key = random_below(1 << BLOCK_BITS);
      for (int index = 0; index < ENTRIES; index++) begin
        if (index % 2 == parity) begin
          order = 1 + random_below(BLOCK_SHIFT - 2);
          size = (GRANULE_W'(1) << order) | (GRANULE_W'(random64()) & ((GRANULE_W'(1) << order) - 1));
          base = '0;
          if (index == 0) begin
            size = GRANULE_W'(1 + random_below(1 << 20));
          end else begin
            base = model.entry[domain][index-1][GRANULE_W-1:0];
          end
          data = make_entry(MODE_TOR, base + size, chance(50), chance(50), 1'b0);
          write_entry(domain, index, data);
          aim_entry(domain, index);
        end else begin
          base = block_of(index + 1, key) | (GRANULE_W'(random64()) & ((GRANULE_W'(1) << (BLOCK_SHIFT - 1)) - 1));
          write_entry(domain, index, make_entry(MODE_OFF, base, chance(50), chance(50), 1'b0));
        end
      end
    endtask

    function void find_srams();
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int stage = 0; stage < STAGES; stage++) begin
          sram_id[slice][stage] = iopmp_upset_pkg::find_sram(slice, stage);
          if (sram_id[slice][stage] < 0) begin
            fail($sformatf("no SRAM model registered for slice %0d stage %0d, so upsets cannot run", slice, stage));
          end
        end
      end
    endfunction

    // upsets without a drain of their own, so the caller keeps nothing in flight; the SRAM of each stage is looked up
    // once, because the search by name dominates the run time otherwise
    task upset_entry(int domain, int index, int bit_index);
      iopmp_upset_pkg::upset_id = sram_id[index / ENTRIES_PER_SLICE][(index % ENTRIES_PER_SLICE) / LANES];
      iopmp_upset_pkg::upset_row = domain;
      iopmp_upset_pkg::upset_bit = ENTRY_W * (index % LANES) + bit_index;
      iopmp_upset_pkg::upset_serial++;
      model.flip(domain, index, bit_index);
      #(0.001);
    endtask

    task upset_all(int domain, int bit_index);
      for (int index = 0; index < ENTRIES; index++) begin
        upset_entry(domain, index, bit_index);
      end
    endtask

    // the whole space in every position from the top down, so that the entry after always covers too, with the other
    // permission; upsets turn each entry into that form, which takes a few cycles against a hundred for a ring write
    task whole_sweep(int domain);
      logic [ENTRY_W-1:0] value;
      logic [ENTRY_W-1:0] change;
      for (int index = ENTRIES - 1; index >= 0; index--) begin
        value = model.entry[domain][index];
        value[GRANULE_W-1:0] = index % 2 == 0 ? GRANULE_ONES : GRANULE_ONES >> 1;
        value[E_MODE_LSB+:2] = MODE_NAPOT;
        value[E_READ] = index % 2 == 0;
        value[E_WRITE] = index % 2 == 1;
        value[E_NONEMPTY+1] = value[E_NONEMPTY+1] ^ (^value);
        change = value ^ model.entry[domain][index];

        // the entry below hides this one from here on, so its checks are answered first
        drain();
        for (int k = 0; k < ENTRY_W; k++) begin
          if (change[k]) begin
            upset_entry(domain, index, k);
          end
        end
        aim_entry(domain, index);
      end
    endtask

    // the address with each bit above the napot block flipped in turn, where no entry matches
    function void aim_outside(logic [GRANULE_W-1:0] address, int ones);
      for (int k = ones + 1; k < GRANULE_W; k++) begin
        aim_burst(address ^ (GRANULE_W'(1) << k), 1);
      end
    endfunction

    // all entries hold one napot region, so an entry that matches outside it is the lowest entry that matches; pairs
    // of upsets move every entry to the next size together and keep the parity good
    task walk_sizes(int domain);
      logic [GRANULE_W-1:0] address;
      drain();
      for (int index = 0; index < ENTRIES; index += 2) begin
        upset_entry(domain, index, GRANULE_W - 1);
        upset_entry(domain, index, E_PARITY);
      end

      // ones above the block, from the largest size down
      address = GRANULE_ONES >> 1;
      for (int ones = GRANULE_W - 1; ones > 0; ones--) begin
        aim_outside(address, ones);
        drain();
        upset_all(domain, ones);
        upset_all(domain, ones - 1);
        address = address ^ (GRANULE_W'(3) << (ones - 1));
      end
      aim_outside(address, 0);
      drain();

      // zeros above the block, from the smallest size up, with a reserved bit for the parity
      for (int k = 1; k < GRANULE_W; k++) begin
        upset_all(domain, k);
      end
      upset_all(domain, E_NONEMPTY + 1);
      address = '0;
      for (int ones = 0; ones < GRANULE_W - 1; ones++) begin
        aim_outside(address, ones);
        drain();
        upset_all(domain, ones);
        upset_all(domain, E_NONEMPTY + 1);
        address[ones] = 1'b1;
      end
    endtask

    // every pair of an off entry and a top-of-range entry after it alike, so an entry that matches outside the range is
    // the lowest entry that matches; upsets set the pairs, then swap the roles and invert the addresses
    task walk_tops(int domain);
      logic [GRANULE_W-1:0] low;
      logic [GRANULE_W-1:0] high;
      logic [GRANULE_W-1:0] swap;
      logic [ENTRY_W-1:0] value;
      logic [ENTRY_W-1:0] change;
      bit top;
      low = GRANULE_W'(random64());
      high = GRANULE_W'(random64());
      if (low > high) begin
        swap = low;
        low = high;
        high = swap;
      end
      for (int round = 0; round < 4; round++) begin
        if (round == 2) begin
          swap = low;
          low = ~high;
          high = ~swap;
        end
        drain();
        for (int index = 0; index < ENTRIES; index++) begin
          top = index % 2 == round % 2 && index > 0;
          value = make_entry(top ? MODE_TOR : MODE_OFF, top ? high : low, chance(50), chance(50), 1'b0);
          value[E_NONEMPTY] = index == 0 ? low != '0 : top && low < high;
          value[E_PARITY] = ^value[E_PARITY-1:0];
          change = value ^ model.entry[domain][index];
          for (int k = 0; k < ENTRY_W; k++) begin
            if (change[k]) begin
              upset_entry(domain, index, k);
            end
          end
        end
        aim_burst(high, 1);
        aim_burst(low - 1, 1);
        aim_flips(high);
        aim_carries(high);
        aim_borrows(high);
        aim_flips(low);
        aim_carries(low);
        aim_borrows(low);
      end
    endtask

    task test_lanes();
      int domain;
      int source;
      domain = 1 + random_below(DOMAINS - 1);
      aim_sources.delete();
      for (int n = 0; n < 3; n++) begin
        source = random_below(SOURCES);
        write_source(source, domain, 1'b1);
        aim_sources.push_back(SOURCE_W'(source));
      end

      // top-of-range entries in odd, then in even positions
      tor_sweep(domain, 1);
      tor_sweep(domain, 0);

      // napot and na4 in each position, then the whole space from the top down
      napot_sweep(domain);
      na4_sweep(domain);
      find_srams();
      whole_sweep(domain);
      walk_sizes(domain);
      walk_tops(domain);
      drain();
    endtask

    function logic [ADDR_W-1:0] marker_address(int domain);
      return 48'h5000_0000_0000 + ADDR_W'(domain) * 48'h1_0000;
    endfunction

    task test_tables();
      int domains [$];
      int domain;
      int other;
      logic [RING_DATA_W-1:0] data;
      ring_result_t seen;

      // a marker region in each of sixteen domains, at an address of its own
      while (domains.size() < 16) begin
        domain = random_below(DOMAINS);
        if (!(domain inside {domains})) begin
          domains.push_back(domain);
          write_entry(domain, random_below(ENTRIES), napot(marker_address(domain), 4096, 1'b1, chance(50), 1'b0));
        end
      end

      // every source row, some of them not valid, with the ignored bits set at random
      for (int source = 0; source < SOURCES; source++) begin
        data = random64();
        data[8] = chance(85);
        data[DOMAIN_W-1:0] = DOMAIN_W'(domains[random_below(domains.size())]);
        ring_access(1'b1, source_address(source), data, seen);
      end

      // from every source, a check on its own domain's marker and one on another's
      for (int source = 0; source < SOURCES; source++) begin
        aim_sources.delete();
        aim_sources.push_back(SOURCE_W'(source));
        domain = int'(model.source_row[source][DOMAIN_W-1:0]);
        other = domains[random_below(domains.size())];
        aim_burst(marker_address(domain)[ADDR_W-1:2] + GRANULE_W'(random_below(1000)), 1 + random_below(24));
        aim_burst(marker_address(other)[ADDR_W-1:2] + GRANULE_W'(random_below(1000)), 1);
      end
      drain();

      // every position with random data, then upsets in the reserved and other bits of every entry
      domain = random_below(DOMAINS);
      while (domain inside {domains}) begin
        domain = random_below(DOMAINS);
      end
      for (int index = 0; index < ENTRIES; index++) begin
        write_entry(domain, index, random64());
      end
      for (int index = 0; index < ENTRIES; index++) begin
        for (int n = 0; n < 3; n++) begin
          flip_entry(domain, index, E_NONEMPTY + 1 + (3 * (index % LANES) + n) % (E_PARITY - E_NONEMPTY - 1));
        end
        flip_entry(domain, index, random_below(ENTRY_W));
      end
      for (int index = 0; index < ENTRIES; index++) begin
        read_entry(domain, index);
      end
    endtask

    task finish_run();
      traffic_on = 1'b0;
      drain();
      if (ring_outstanding != 0 || ring_responses != ring_accesses - ring_dropped) begin
        fail($sformatf("ring accesses %0d, responses %0d, dropped by ring resets %0d", ring_accesses, ring_responses, ring_dropped));
      end
      $display("checks %0d answered %0d, lone %0d, ring accesses %0d answered %0d dropped %0d, ring writes under traffic %0d telling %0d checks apart",
               accepted_total, responses_total, lone_count, ring_accesses, ring_responses, ring_dropped, windows.size(), informative);
      $display("main resets %0d, walks %0d (longest %0d cycles), ring resets %0d", main_resets, walks, walk_longest, ring_resets);
      $display("main resets judged at the ports %0d (%0d with a request taken at the last edge before the reset), cut writes that had decided a check %0d",
               edge_watches, edge_tight, cut_decided);
      $display("page crossings %0d of %0d checks", crossing_total, accepted_total);
      if (misses > 0) begin
        $display("%0d responses differed from the expected ones", misses);
      end
      $display("FIGURE stages %0d", STAGES);
      if (lone_count > 0) begin
        $display("FIGURE idle_latency_cycles %0d", lone_latency_max);
      end
      if (!failed && misses == 0) begin
        $display("BENCH PASS");
      end
      $finish;
    endtask


    function void configure();
      if ($value$plusargs("test=%s", test_name)) begin
      end
      verbose = $test$plusargs("verbose");
      keep_going = $test$plusargs("keep_going");
      if ($value$plusargs("seed=%d", seed)) begin
      end
      if ($value$plusargs("period_ns=%f", period_ns)) begin
      end
      if ($value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      end
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
      for (int warm = 0; warm < 8; warm++) begin
        void'(random64());
      end
      ring_period_ps = longint'(ring_period_ns * 1000.0 + 0.5);
      base_period_ns = period_ns;
      apply_period(period_ns);
    endfunction

    task run();
      power_up();
      case (test_name)
        "directed": begin
          test_directed();
          test_page();
        end
        "page": test_page();
        "registers": test_registers();
        "random": test_random();
        "ordering": test_ordering();
        "reset_main": test_reset_main();
        "reset_ring": test_reset_ring();
        "reset_both": test_reset_both();
        "latency": test_latency();
        "workload": test_workload();
        "lanes": test_lanes();
        "tables": test_tables();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage

module iopmp_tb;

  import iopmp_pkg::*;
  import iopmp_tb_pkg::*;

  iopmp_tb_bus bus ();

  iopmp dut (
    .clk(bus.clk),
    .ring_clk(bus.ring_clk),
    .rst_n(bus.rst_n),
    .ring_rst_n(bus.ring_rst_n),
    .req0_valid(bus.req_valid[0]),
    .req0_ready(bus.req_ready[0]),
    .req0_addr(bus.req_addr[0]),
    .req0_len(bus.req_len[0]),
    .req0_size(bus.req_size[0]),
    .req0_burst(bus.req_burst[0]),
    .req0_write(bus.req_write[0]),
    .req0_source(bus.req_source[0]),
    .req0_tag(bus.req_tag[0]),
    .req1_valid(bus.req_valid[1]),
    .req1_ready(bus.req_ready[1]),
    .req1_addr(bus.req_addr[1]),
    .req1_len(bus.req_len[1]),
    .req1_size(bus.req_size[1]),
    .req1_burst(bus.req_burst[1]),
    .req1_write(bus.req_write[1]),
    .req1_source(bus.req_source[1]),
    .req1_tag(bus.req_tag[1]),
    .req2_valid(bus.req_valid[2]),
    .req2_ready(bus.req_ready[2]),
    .req2_addr(bus.req_addr[2]),
    .req2_len(bus.req_len[2]),
    .req2_size(bus.req_size[2]),
    .req2_burst(bus.req_burst[2]),
    .req2_write(bus.req_write[2]),
    .req2_source(bus.req_source[2]),
    .req2_tag(bus.req_tag[2]),
    .req3_valid(bus.req_valid[3]),
    .req3_ready(bus.req_ready[3]),
    .req3_addr(bus.req_addr[3]),
    .req3_len(bus.req_len[3]),
    .req3_size(bus.req_size[3]),
    .req3_burst(bus.req_burst[3]),
    .req3_write(bus.req_write[3]),
    .req3_source(bus.req_source[3]),
    .req3_tag(bus.req_tag[3]),
    .rsp0_valid(bus.rsp_valid[0]),
    .rsp0_tag(bus.rsp_tag[0]),
    .rsp0_allow(bus.rsp_allow[0]),
    .rsp0_fault(bus.rsp_fault[0]),
    .rsp1_valid(bus.rsp_valid[1]),
    .rsp1_tag(bus.rsp_tag[1]),
    .rsp1_allow(bus.rsp_allow[1]),
    .rsp1_fault(bus.rsp_fault[1]),
    .rsp2_valid(bus.rsp_valid[2]),
    .rsp2_tag(bus.rsp_tag[2]),
    .rsp2_allow(bus.rsp_allow[2]),
    .rsp2_fault(bus.rsp_fault[2]),
    .rsp3_valid(bus.rsp_valid[3]),
    .rsp3_tag(bus.rsp_tag[3]),
    .rsp3_allow(bus.rsp_allow[3]),
    .rsp3_fault(bus.rsp_fault[3]),
    .ring_in_valid(bus.ring_in_valid),
    .ring_in_write(bus.ring_in_write),
    .ring_in_addr(bus.ring_in_addr),
    .ring_in_data(bus.ring_in_data),
    .ring_out_valid(bus.ring_out_valid),
    .ring_out_error(bus.ring_out_error),
    .ring_out_data(bus.ring_out_data),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  iopmp_tb_runner runner;

  always @(posedge bus.clk) begin
    if (runner != null && !runner.failed) begin
      runner.main_edge();
      bus.req_valid <= runner.drive_valid;
      bus.req_addr <= runner.drive_addr;
      bus.req_len <= runner.drive_len;
      bus.req_size <= runner.drive_size;
      bus.req_burst <= runner.drive_burst;
      bus.req_write <= runner.drive_write;
      bus.req_source <= runner.drive_source;
      bus.req_tag <= runner.drive_tag;
    end
  end

  always @(posedge bus.ring_clk) begin
    if (runner != null && !runner.failed) begin
      runner.ring_monitor_edge();
      bus.ring_in_valid <= runner.ring_drive_valid;
      bus.ring_in_write <= runner.ring_drive_write;
      bus.ring_in_addr <= runner.ring_drive_addr;
      bus.ring_in_data <= runner.ring_drive_data;
    end
  end

  always @(negedge bus.rst_n) begin
    runner.note_main_fall();
  end

  always @(negedge bus.ring_rst_n) begin
    runner.note_ring_fall();
  end

  initial begin
    runner = new(bus);
    runner.configure();
    #(0.1);
    runner.run();
  end

  // both resets from time 0, released apart
  initial begin
    #(RESET_LENGTH + 3.1);
    bus.rst_n = 1'b1;
    #(4.3);
    bus.ring_rst_n = 1'b1;
  end

  // reset pulses asked for by the runner
  initial begin
    int served;
    realtime moment;
    longint now;
    served = 0;
    #(RESET_LENGTH + 8.0);
    forever begin
      @(posedge bus.clk);
      if (runner.pulse_requests != served) begin
        served = runner.pulse_requests;
        moment = $realtime;
        now = longint'(moment * 1000.0);
        if (runner.pulse_at_ps > now) begin
          #(real'(runner.pulse_at_ps - now) / 1000.0);
        end
        if (runner.pulse_align) begin
          @(posedge bus.clk);
          #(runner.pulse_phase);
        end
        if (runner.pulse_main) begin
          bus.rst_n = 1'b0;
        end
        if (runner.pulse_ring) begin
          bus.ring_rst_n = 1'b0;
        end
        #(runner.reset_length_ns);
        if (runner.pulse_main) begin
          bus.rst_n = 1'b1;
        end
        if (runner.pulse_ring) begin
          bus.ring_rst_n = 1'b1;
        end
        runner.pulse_done = 1'b1;
      end
    end
  end

  initial begin
    #(0.3);
    forever begin
      bus.clk = 1'b1;
      #(runner.clk_high);
      bus.clk = 1'b0;
      #(runner.clk_low);
    end
  end

  initial begin
    #(2.35);
    forever begin
      bus.ring_clk = 1'b1;
      #(runner.ring_period_ns / 2.0);
      bus.ring_clk = 1'b0;
      #(runner.ring_period_ns / 2.0);
    end
  end

  initial begin
    #(120000.0);
    runner.fail("watchdog: the run did not finish in 120 us of simulated time");
  end

endmodule
