`timescale 1ns/1ps
// Top-level testbench: four traversal ports, the L2 on the fill link, and a TAP host
module tbc_top_tb;
  import tbc_ref_pkg::*;

  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam longint CYCLE_LIMIT = 60000;
  localparam int STALL_LIMIT = 6000;
  // A bank sends the pooled responses of a port round-robin over its 16
  // places, so at most 15 of them pass a waiting one. Fresh hits that find
  // their port granted pass it too. With 400 seeds of port_stall no response
  // was passed by more than 33 (record Surviving mutants).
  localparam int PASS_LIMIT = 64;
  localparam int STOPPED_ANSWER_LIMIT = 100;
  localparam int REFILL_LIMIT = 2000;

  // Plusargs and clocks
  real       period_ns;
  string     test_name;
  bit [63:0] seed;
  tbc_random rng;
  tbc_random l2_rng;
  tbc_random idle_rng;
  int        core_slowdown;

  bit core_clk;
  bit fabric_clk;
  bit tck;

  // A run may slow the core clock by a whole factor, so that the fill FIFO
  // between the two asynchronous domains runs full.
  initial begin
    real core_period;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("core_slowdown=%d", core_slowdown))
      core_slowdown = 1;
    core_period = period_ns * real'(core_slowdown);
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.37;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  initial begin
    tck = 1'b0;
    #3.1;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // Design under test
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         req_valid [4];
  logic         req_ready [4];
  logic [47:0]  req_data [4];
  logic         rsp_valid [4];
  logic         rsp_ready [4];
  logic [175:0] rsp_data [4];

  logic         l2_req_valid;
  logic [39:0]  l2_req_data;
  logic         l2_req_credit;
  logic         l2_fill_valid;
  logic [41:0]  l2_fill_info;
  logic [127:0] l2_fill_data;
  logic         l2_fill_credit;

  tbc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tp0_req_valid  (req_valid[0]),
    .tp0_req_ready  (req_ready[0]),
    .tp0_req_data   (req_data[0]),
    .tp0_rsp_valid  (rsp_valid[0]),
    .tp0_rsp_ready  (rsp_ready[0]),
    .tp0_rsp_data   (rsp_data[0]),
    .tp1_req_valid  (req_valid[1]),
    .tp1_req_ready  (req_ready[1]),
    .tp1_req_data   (req_data[1]),
    .tp1_rsp_valid  (rsp_valid[1]),
    .tp1_rsp_ready  (rsp_ready[1]),
    .tp1_rsp_data   (rsp_data[1]),
    .tp2_req_valid  (req_valid[2]),
    .tp2_req_ready  (req_ready[2]),
    .tp2_req_data   (req_data[2]),
    .tp2_rsp_valid  (rsp_valid[2]),
    .tp2_rsp_ready  (rsp_ready[2]),
    .tp2_rsp_data   (rsp_data[2]),
    .tp3_req_valid  (req_valid[3]),
    .tp3_req_ready  (req_ready[3]),
    .tp3_req_data   (req_data[3]),
    .tp3_rsp_valid  (rsp_valid[3]),
    .tp3_rsp_ready  (rsp_ready[3]),
    .tp3_rsp_data   (rsp_data[3]),
    .l2_req_valid   (l2_req_valid),
    .l2_req_data    (l2_req_data),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_info   (l2_fill_info),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit)
  );

  // Bench state
  typedef struct {
    bit [1:0]   port;
    bit [12:0]  tag;
    bit [1:0]   op;
    bit [29:0]  ia;
    bit [2:0]   triangle;
    bit [5:0]   register;
    bit [23:0]  data;
    longint     accepted;
    int         position;
    bit         expect_known;
    bit [175:0] expected;
    bit [175:0] mask;
  } request_t;

  typedef struct {
    bit [1:0]  op;
    bit [29:0] ia;
    bit [2:0]  triangle;
    bit [5:0]  register;
    bit [23:0] data;
    bit        expect_known;
    bit        from_model;
    bit [175:0] expected;
    bit [175:0] mask;
  } order_t;

  typedef struct {
    bit [39:0]   request;
    bit [511:0]  data;
    longint      ready_at;
    longint      received;
    int          held;
  } sector_t;

  longint cycle;
  longint config_wait_most;
  longint fabric_cycle;
  int     errors;
  bit     checks_on;

  // scoreboard
  request_t  outstanding[int];
  order_t    orders[4][$];
  bit [12:0] next_tag[4];
  int        responses;
  int        port_responses[4];
  int        bank_accepted[4][8];
  int        bank_answered[4][8];
  int        pass_limit;
  int        most_passed;
  longint    port_last_response[4];
  longint    last_progress;
  bit [175:0] last_config_response[4];
  bit        config_answered[4];

  // per-port drivers
  bit         presenting[4];
  request_t   presented[4];
  bit         port_open[4];
  bit         rsp_valid_before[4];
  bit         rsp_ready_before[4];
  bit [175:0] rsp_data_before[4];
  bit         traffic_on[4];
  int         traffic_rate[4];
  int         warm_share[4];
  int         pool_share[4];
  int         config_share[4];
  int         bank_mode[4];
  int         own_bank[4];
  int         rotation[4];
  int         rsp_mode[4];
  int         rsp_rate[4];
  int         pool_tags;
  int         cold_tag;

  // memory versions, vertex window and clears
  tbc_history index_versions[bit [29:0]];
  tbc_history vertex_versions[bit [26:0]];
  tbc_history window_history;
  longint     last_clear;
  longint     clear_fills_from;
  longint     index_requested[bit [32:0]];
  longint     vertex_requested[bit [29:0]];
  tbc_config_model config_model;

  // L2 model
  bit [39:0] l2_buffer[$];
  sector_t   l2_pending[$];
  sector_t   l2_active;
  bit        l2_active_on;
  int        l2_beat;
  int        fill_credits;
  int        l2_latency_min;
  int        l2_latency_max;
  int        l2_gap_rate;
  int        l2_service_rate;
  int        l2_hold_new;
  bit        l2_pause;
  int        l2_requests;
  int        l2_beats;
  int        l2_repeat_rate;
  bit        l2_repeating;
  int        l2_repeats;
  int        l2_repeats_skipped;
  int        fewest_fill_credits;
  bit        recording_starts;
  longint    credit_cycles[$];
  int        full_fabric_cycles;
  longint    l2_last_beat;
  bit        fabric_rst_before;
  longint    fabric_reset_fabric_start;
  longint    fabric_reset_started;
  longint    fabric_reset_ended;

  // reset and BIST tracking
  bit        core_in_reset;
  longint    core_reset_started;
  longint    core_reset_ended;
  real       tdo_checks_from;
  int        max_l2_outstanding;
  bit        warm_sectors[bit [33:0]];
  bit        counting_warm;
  int        closed_run;
  longint    ports_closed_at;
  bit        held_run_watch;

  // Reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic int request_key(bit [1:0] port, bit [12:0] tag);
    return {port, tag};
  endfunction

  // Memory versions
  function automatic int unsigned index_version(bit [29:0] ia);
    if (index_versions.exists(ia)) return index_versions[ia].current();
    return 0;
  endfunction

  function automatic int unsigned vertex_version(bit [26:0] va);
    if (vertex_versions.exists(va)) return vertex_versions[va].current();
    return 0;
  endfunction

  function automatic void rewrite_index(bit [29:0] ia);
    if (!index_versions.exists(ia)) index_versions[ia] = new(0);
    index_versions[ia].add(index_versions[ia].current() + 1, cycle);
  endfunction

  function automatic void rewrite_vertex(bit [26:0] va);
    if (!vertex_versions.exists(va)) vertex_versions[va] = new(0);
    vertex_versions[va].add(vertex_versions[va].current() + 1, cycle);
  endfunction

  function automatic void retire_versions(longint cutoff, longint finish);
    foreach (index_versions[ia]) index_versions[ia].retire(cutoff, finish);
    foreach (vertex_versions[va]) vertex_versions[va].retire(cutoff, finish);
  endfunction

  // Expected fetch data over the versions and windows that the request may see
  function automatic bit fetch_matches(request_t request, bit [175:0] data, longint answered,
                                       output bit [175:0] sample, output bit [26:0] used_va);
    int unsigned index_allowed[$];
    int unsigned windows[$];
    int unsigned vertex_allowed[$];
    bit [255:0]  index_data;
    bit [31:0]   entry;
    bit [26:0]   va;
    bit [175:0]  expected;
    bit          first;

    first = 1;
    sample = '0;
    used_va = '0;
    if (index_versions.exists(request.ia)) index_versions[request.ia].allowed(request.accepted, answered, index_allowed);
    else index_allowed.push_back(0);
    window_history.allowed(request.accepted, answered, windows);

    foreach (index_allowed[i]) begin
      index_data = index_sector(seed, request.ia, index_allowed[i]);
      entry = index_entry(index_data, request.triangle);
      if (entry_status(entry) != STATUS_HIT) begin
        expected = fetch_response(index_data, '0, request.triangle, request.tag);
        if (first) sample = expected;
        first = 0;
        if (expected == data) return 1;
        continue;
      end
      foreach (windows[w]) begin
        va = vertex_address(entry, 7'(windows[w]));
        vertex_allowed.delete();
        if (vertex_versions.exists(va)) vertex_versions[va].allowed(request.accepted, answered, vertex_allowed);
        else vertex_allowed.push_back(0);
        foreach (vertex_allowed[v]) begin
          expected = fetch_response(index_data, vertex_sector(seed, va, vertex_allowed[v]), request.triangle,
                                    request.tag);
          if (first) sample = expected;
          first = 0;
          if (expected == data) begin
            used_va = va;
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  // Response monitor
  function automatic void receive(bit [1:0] port, bit [175:0] data);
    int         key;
    request_t   request;
    bit [175:0] sample;
    bit [26:0]  va;
    int         passed;

    key = request_key(port, data[31:19]);
    if (!outstanding.exists(key)) begin
      fail($sformatf("port %0d response for tag %0d that is not outstanding", port, data[31:19]));
      return;
    end
    request = outstanding[key];
    outstanding.delete(key);
    responses++;
    port_responses[port]++;
    port_last_response[port] = cycle;
    last_progress = cycle;

    if (request.op != OP_FETCH) begin
      if (data[12:0] != 0 || data[18:16] != 0 || data[175:56] != 0 || (request.op != OP_READ && data[55:32] != 0))
        fail($sformatf("port %0d configuration response %h has nonzero fields", port, data));
      if (data[15:13] != STATUS_CONFIG && data[15:13] != STATUS_ERROR)
        fail($sformatf("port %0d configuration response with status %0d", port, data[15:13]));
      if (request.expect_known && ((data ^ request.expected) & request.mask) != 0)
        fail($sformatf("port %0d configuration op %0d register %h: response %h, expected %h", port, request.op,
                       request.register, data, request.expected));
      last_config_response[port] = data;
      config_answered[port] = 1;
      if (request.op == OP_WRITE && request.register == REG_VWINDOW)
        window_history.retire(request.accepted, cycle + 1);
      if (request.op == OP_WRITE && request.register == REG_INVALIDATE) begin
        retire_versions(request.accepted - 1, cycle + 1);
        set_clear(cycle + 1, request.accepted);
      end
      return;
    end

    // later fetches of this port and bank answered ahead of this one
    passed = bank_answered[port][request.ia[2:0]] - request.position;
    foreach (outstanding[other])
      if (outstanding[other].op == OP_FETCH && outstanding[other].port == port &&
          outstanding[other].ia[2:0] == request.ia[2:0] && outstanding[other].position < request.position)
        passed++;
    bank_answered[port][request.ia[2:0]]++;
    if (passed > most_passed) most_passed = passed;
    if (pass_limit > 0 && passed > pass_limit)
      fail($sformatf("port %0d tag %0d answered after %0d later fetches of its port to bank %0d", port, request.tag,
                     passed, request.ia[2:0]));

    if (!fetch_matches(request, data, cycle, sample, va))
      fail($sformatf("port %0d tag %0d ia %h tri %0d: data %h, expected %h", port, request.tag, request.ia,
                     request.triangle, data, sample));

    // after a clear, every sector used was fetched from L2 again
    if (request.accepted >= last_clear) begin
      if (!index_requested.exists({request.ia[2:0], request.ia}) ||
          index_requested[{request.ia[2:0], request.ia}] < clear_fills_from)
        fail($sformatf("ia %h accepted in cycle %0d, after a clear, answered without an index fill since cycle %0d",
                       request.ia, request.accepted, clear_fills_from));
      if (data[15:13] == STATUS_HIT && (!vertex_requested.exists({request.ia[2:0], va}) ||
                                        vertex_requested[{request.ia[2:0], va}] < clear_fills_from))
        fail($sformatf("ia %h accepted in cycle %0d, after a clear, answered without a fill of vertex sector %h",
                       request.ia, request.accepted, va));
    end
  endfunction

  // Fetches accepted from 'accepted_from' on use only sectors requested
  // from L2 at or after 'fills_from'
  function automatic void set_clear(longint accepted_from, longint fills_from);
    last_clear = accepted_from;
    clear_fills_from = fills_from;
  endfunction

  // Request driver
  function automatic bit [12:0] allocate_tag(bit [1:0] port);
    bit [12:0] tag;
    for (int i = 0; i < 8192; i++) begin
      tag = next_tag[port];
      next_tag[port] = next_tag[port] + 1;
      if (!outstanding.exists(request_key(port, tag)) && !(presenting[port] && presented[port].tag == tag))
        return tag;
    end
    fail("no free tag");
    return 0;
  endfunction

  function automatic bit [2:0] pick_bank(bit [1:0] port);
    case (bank_mode[port])
      1: return 3'(own_bank[port]);
      2: begin
        rotation[port]++;
        return 3'(own_bank[port] + rotation[port]);
      end
      default: return 3'(rng.below(8));
    endcase
  endfunction

  // Draws are taken one per statement, because the order in which a
  // simulator evaluates the arguments of one call is not defined.
  function automatic bit [29:0] pool_address(bit [2:0] bank);
    bit [21:0] tag;
    bit [3:0]  set;
    tag = 22'(rng.between(1, pool_tags));
    set = 4'(rng.below(16));
    return index_address(tag, {1'b1, set}, bank);
  endfunction

  function automatic bit [29:0] warm_address(bit [2:0] bank);
    bit [3:0] set;
    set = 4'(rng.below(16));
    return index_address(22'd0, {1'b0, set}, bank);
  endfunction

  function automatic order_t generate_order(bit [1:0] port);
    order_t order;
    int     draw;
    bit [2:0] bank;

    order = '{default: '0};
    draw = rng.below(100);
    if (draw < config_share[port]) begin
      draw = rng.below(6);
      order.op = OP_READ;
      order.expect_known = 1;
      order.from_model = 1;
      case (draw)
        0: order.register = REG_IDENT;
        1: order.register = REG_VWINDOW;
        2: order.register = REG_CONTROL;
        3: order.register = 6'(rng.between(7, 63));
        4: begin
          order.op = OP_INVALID;
          order.register = 6'(rng.below(64));
        end
        default: begin
          order.op = OP_WRITE;
          order.register = REG_IDENT;
        end
      endcase
      order.data = 24'(rng.next());
      return order;
    end
    draw = rng.below(100);
    bank = pick_bank(port);
    order.op = OP_FETCH;
    order.triangle = 3'(rng.below(8));
    if (draw < warm_share[port])
      order.ia = index_address(22'd0, {1'b0, 4'(rng.below(16))}, bank);
    else if (draw < warm_share[port] + pool_share[port])
      order.ia = pool_address(bank);
    else begin
      cold_tag++;
      order.ia = index_address(22'(cold_tag), {1'b1, 4'(rng.below(16))}, bank);
    end
    return order;
  endfunction

  function automatic void present(bit [1:0] port, order_t order);
    request_t request;
    bit [2:0]  status;
    bit [23:0] read_data;
    tbc_config_model probe;

    request.port = port;
    request.tag = allocate_tag(port);
    request.op = order.op;
    request.ia = order.ia;
    request.triangle = order.triangle;
    request.register = order.register;
    request.data = order.data;
    request.expect_known = order.expect_known;
    request.expected = order.expected;
    request.mask = order.mask;
    if (order.from_model) begin
      // reads and errors only, so the registers stay as they are
      probe = new();
      probe.vwindow = config_model.vwindow;
      probe.counters_on = config_model.counters_on;
      probe.link_up = config_model.link_up;
      probe.bist_done = config_model.bist_done;
      probe.access(order.op, order.register, order.data, status, read_data);
      request.expected = config_response(status, read_data, request.tag);
      request.mask = '1;
    end
    request.expected[31:19] = request.tag;
    presenting[port] = 1;
    presented[port] = request;
    req_valid[port] = 1'b1;
    if (order.op == OP_FETCH) req_data[port] = fetch_request(order.ia, order.triangle, request.tag);
    else req_data[port] = config_request(order.op, order.register, order.data, request.tag);
  endfunction

  function automatic void accept(bit [1:0] port);
    request_t request;
    request = presented[port];
    request.accepted = cycle;
    if (request.op == OP_FETCH) begin
      request.position = bank_accepted[port][request.ia[2:0]];
      bank_accepted[port][request.ia[2:0]]++;
    end
    if (outstanding.size() == 0) last_progress = cycle;
    outstanding[request_key(port, request.tag)] = request;
    presenting[port] = 0;
    if (request.op == OP_WRITE && request.register == REG_VWINDOW)
      window_history.add(request.data[6:0], cycle);
  endfunction

  function automatic void drive_port(bit [1:0] port);
    order_t order;

    // response side
    case (rsp_mode[port])
      1: rsp_ready[port] = rng.percent(rsp_rate[port]);
      2: rsp_ready[port] = 1'b0;
      default: rsp_ready[port] = 1'b1;
    endcase
    if (core_in_reset) rsp_ready[port] = 1'b0;

    if (rsp_valid_before[port] && !rsp_ready_before[port] && !core_in_reset) begin
      if (!rsp_valid[port]) fail($sformatf("port %0d withdrew a response before it was taken", port));
      else if (rsp_data[port] !== rsp_data_before[port])
        fail($sformatf("port %0d changed a response before it was taken", port));
    end
    if (rsp_valid[port] && $isunknown(rsp_data[port])) fail($sformatf("port %0d rsp_data unknown", port));
    if (rsp_valid[port] && rsp_ready[port]) receive(port, rsp_data[port]);
    rsp_valid_before[port] = rsp_valid[port];
    rsp_ready_before[port] = rsp_ready[port];
    rsp_data_before[port] = rsp_data[port];

    // request side
    if (core_in_reset) begin
      presenting[port] = 0;
      req_valid[port] = 1'b0;
      port_open[port] = 0;
      return;
    end
    if (req_ready[port]) port_open[port] = 1;
    if (!port_open[port]) begin
      req_valid[port] = 1'b0;
      return;
    end
    if (!presenting[port]) begin
      req_valid[port] = 1'b0;
      if (orders[port].size() > 0) present(port, orders[port].pop_front());
      else if (traffic_on[port] && rng.percent(traffic_rate[port])) present(port, generate_order(port));
    end
    if (presenting[port] && req_ready[port]) accept(port);
  endfunction

  // L2 on the fabric clock
  function automatic void l2_receive();
    sector_t   sector;
    bit        kind;
    bit [2:0]  bank;
    bit [4:0]  entry;
    bit [29:0] address;
    bit [29:0] ia;

    kind = l2_req_data[39];
    bank = l2_req_data[38:36];
    entry = l2_req_data[35:31];
    address = l2_req_data[29:0];
    l2_requests++;
    last_progress = cycle;
    if (l2_buffer.size() >= L2_REQUEST_CREDITS) fail("fill request sent without a request credit");
    if (int'(entry) >= MERGE_ENTRIES) fail($sformatf("fill request names merge entry %0d", entry));
    if (kind == 1'b0 && address[2:0] != bank)
      fail($sformatf("index fill request %h names bank %0d", address, bank));
    if (kind == 1'b1 && address[29:27] != 3'd0) fail($sformatf("vertex fill request %h above 27 bits", address));
    foreach (l2_pending[i])
      if (l2_pending[i].request[38:31] == l2_req_data[38:31])
        fail($sformatf("bank %0d entry %0d requested again while open (first at cycle %0d, last fabric reset %0d to %0d)",
                       bank, entry, l2_pending[i].received, fabric_reset_started, fabric_reset_ended));
    if (l2_active_on && l2_active.request[38:31] == l2_req_data[38:31])
      fail($sformatf("bank %0d entry %0d requested again while filling", bank, entry));

    sector.request = l2_req_data;
    if (counting_warm) warm_sectors[{kind, bank, address}] = 1;
    if (kind) begin
      sector.data = vertex_sector(seed, address[26:0], vertex_version(address[26:0]));
      vertex_requested[{bank, address[26:0]}] = cycle;
    end else begin
      ia = {address[29:3], bank};
      sector.data = {256'd0, index_sector(seed, ia, index_version(ia))};
      index_requested[{bank, ia}] = cycle;
    end
    sector.ready_at = fabric_cycle + l2_rng.between(l2_latency_min, l2_latency_max);
    sector.held = l2_hold_new;
    sector.received = cycle;
    l2_buffer.push_back(l2_req_data);
    l2_pending.push_back(sector);
    if (l2_pending.size() > max_l2_outstanding) max_l2_outstanding = l2_pending.size();
  endfunction

  function automatic void l2_reset();
    l2_buffer.delete();
    l2_pending.delete();
    l2_active_on = 0;
    l2_repeating = 0;
    fill_credits = 0;
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
  endfunction

  function automatic void l2_cycle();
    int candidates[$];
    int pick;

    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;

    // beat fields carry noise while l2_fill_valid is low
    l2_fill_info = 42'(idle_rng.next());
    l2_fill_data = {idle_rng.next(), idle_rng.next()};

    if (l2_req_valid) l2_receive();
    if (l2_fill_credit) begin
      if (recording_starts) credit_cycles.push_back(cycle);
      fill_credits++;
      if (fill_credits > L2_FILL_CREDITS) fail("fill credit returned beyond the fill FIFO");
    end

    // request buffer frees a place
    if (l2_buffer.size() > 0 && l2_rng.percent(l2_service_rate)) begin
      void'(l2_buffer.pop_front());
      l2_req_credit = 1'b1;
    end

    // fill beats, one sector after another
    if (fill_credits == 0 && (l2_active_on || l2_pending.size() > 0)) full_fabric_cycles++;
    // A copy's beat 0 comes in the fabric cycle after its sector's last beat
    // (Minden-TBC interface, Fill beat), or the copy is not sent.
    if (l2_active_on && l2_repeating && l2_beat == 0 && (l2_pause || fill_credits == 0)) begin
      l2_active_on = 0;
      l2_repeating = 0;
      l2_repeats_skipped++;
    end
    if (l2_pause || fill_credits == 0) return;
    if (!l2_active_on) begin
      foreach (l2_pending[i])
        if (!l2_pending[i].held && l2_pending[i].ready_at <= fabric_cycle) candidates.push_back(i);
      if (candidates.size() == 0) return;
      pick = candidates[l2_rng.below(candidates.size())];
      l2_active = l2_pending[pick];
      l2_pending.delete(pick);
      l2_active_on = 1;
      l2_repeating = 0;
      l2_beat = 0;
    end
    if (l2_beat > 0 && l2_rng.percent(l2_gap_rate)) return;
    if (l2_repeating && l2_beat == 0) l2_repeats++;
    l2_fill_valid = 1'b1;
    l2_fill_info = {2'(l2_beat), l2_active.request};
    l2_fill_data = l2_active.data[128*l2_beat +: 128];
    fill_credits--;
    if (fill_credits < fewest_fill_credits) fewest_fill_credits = fill_credits;
    l2_beats++;
    l2_last_beat = cycle;
    l2_beat++;
    if (l2_beat == (l2_active.request[39] ? VERTEX_BEATS : INDEX_BEATS)) begin
      l2_active_on = 0;
      // a sector sent again directly behind itself
      if (l2_repeat_rate > 0 && !l2_repeating && l2_rng.percent(l2_repeat_rate)) begin
        l2_active_on = 1;
        l2_repeating = 1;
        l2_beat = 0;
      end
    end
  endfunction

  always @(negedge fabric_clk) begin
    fabric_cycle++;
    if (!fabric_rst_n) begin
      if (fabric_rst_before) fabric_reset_fabric_start = fabric_cycle;
      fabric_rst_before = 0;
      if (checks_on && fabric_cycle - fabric_reset_fabric_start >= 5 && (l2_req_valid !== 1'b0 || l2_fill_credit !== 1'b0))
        fail("fill link output active while fabric_rst_n is low");
      l2_reset();
    end else begin
      if (!fabric_rst_before) fill_credits = L2_FILL_CREDITS;
      fabric_rst_before = 1;
      if (checks_on && $isunknown({l2_req_valid, l2_fill_credit})) fail("fill link control output unknown");
      l2_cycle();
    end
  end

  // Core cycle
  always @(negedge core_clk) begin
    cycle++;
    if (checks_on && core_in_reset && cycle - core_reset_started >= 5)
      for (int p = 0; p < 4; p++) begin
        if (req_ready[p] !== 1'b0) fail($sformatf("tp%0d_req_ready high in core reset", p));
        if (rsp_valid[p] !== 1'b0) fail($sformatf("tp%0d_rsp_valid high in core reset", p));
      end
    if (checks_on && !core_in_reset)
      for (int p = 0; p < 4; p++)
        if ($isunknown({req_ready[p], rsp_valid[p]})) fail($sformatf("port %0d control output unknown", p));
    if (checks_on && !core_in_reset && cycle == core_reset_ended + 17)
      for (int p = 0; p < 4; p++)
        if (!port_open[p]) fail($sformatf("tp%0d_req_ready still low 16 cycles after core reset", p));
    if (!core_in_reset && !req_ready[0] && !req_ready[1] && !req_ready[2] && !req_ready[3]) begin
      closed_run++;
      // The first closing after MBIST_RUN is the BIST's. Traffic that misses
      // on every bank afterwards can close the ports again.
      if (closed_run == 200 && ports_closed_at < 0) ports_closed_at = cycle;
    end else closed_run = 0;
    // a BIST run behind responses that port 0 holds: every port stays closed
    for (int p = 0; p < 4; p++)
      if (held_run_watch && req_ready[p] !== 1'b0) begin
        fail($sformatf("tp%0d_req_ready high while port 0 held responses from before the run", p));
        held_run_watch = 0;
      end
    for (int p = 0; p < 4; p++) drive_port(2'(p));
    if (checks_on && outstanding.size() > 0 && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles with %0d requests outstanding", STALL_LIMIT, outstanding.size()));
      finish();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      finish();
    end
  end

  // tdo changes on the falling tck edge only
  always @(tdo)
    if (checks_on && trst_n && $realtime > tdo_checks_from && tck === 1'b1)
      fail("tdo changed while tck was high");

  // TAP host
  bit [3:0] ir_captured;

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    bit unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle, back to Run-Test/Idle
  task automatic tap_ir(bit [3:0] code);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], ir_captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (ir_captured[1:0] !== 2'b01) fail($sformatf("instruction register captured %b, low bits must be 01", ir_captured));
  endtask

  task automatic tap_dr(int length, bit [127:0] shift_in, output bit [127:0] shift_out);
    bit unused;
    bit value;
    shift_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, shift_in[i], value);
      shift_out[i] = value;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // the same scans, resting in Pause after first_bits bits; with none,
  // Capture goes straight to Exit1
  task automatic tap_pause();
    bit unused;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir_paused(bit [3:0] code, int first_bits);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(first_bits == 0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      if (i == first_bits) tap_pause();
      tap_step(i == first_bits - 1 || i == 3, code[i], ir_captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (ir_captured[1:0] !== 2'b01) fail($sformatf("instruction register captured %b, low bits must be 01", ir_captured));
  endtask

  task automatic tap_dr_paused(int length, int first_bits, bit [127:0] shift_in, output bit [127:0] shift_out);
    bit unused;
    bit value;
    shift_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(first_bits == 0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      if (i == first_bits) tap_pause();
      tap_step(i == first_bits - 1 || i == length - 1, shift_in[i], value);
      shift_out[i] = value;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // trst_n, then IDCODE from the first tck edge after it rises
  task automatic tap_reset_and_idcode();
    bit [127:0] captured;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    tdo_checks_from = $realtime;
    tap_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h from the first edge after trst_n, expected %h", captured[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_status(output bit done, output bit running, output bit [63:0] fails);
    bit [127:0] captured;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(MBIST_STATUS_BITS, '0, captured);
    done = captured[0];
    running = captured[1];
    fails = captured[65:2];
    if ($isunknown(captured[65:0])) fail("MBIST_STATUS has unknown bits");
  endtask

  // Test program helpers
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic order_t fetch_order(bit [29:0] ia, bit [2:0] triangle);
    order_t order;
    order = '{default: '0};
    order.op = OP_FETCH;
    order.ia = ia;
    order.triangle = triangle;
    return order;
  endfunction

  function automatic order_t config_order(bit [1:0] op, bit [5:0] register, bit [23:0] data);
    order_t order;
    order = '{default: '0};
    order.op = op;
    order.register = register;
    order.data = data;
    return order;
  endfunction

  function automatic bit all_quiet();
    if (outstanding.size() > 0) return 0;
    for (int p = 0; p < 4; p++) if (orders[p].size() > 0 || presenting[p]) return 0;
    return l2_pending.size() == 0 && !l2_active_on;
  endfunction

  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    while (!all_quiet()) begin
      if (cycle - start > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d outstanding, %0d sectors at L2", limit, outstanding.size(),
                       l2_pending.size()));
        finish();
      end
      cycles(1);
    end
    cycles(30);
    if (fabric_rst_n && fill_credits != L2_FILL_CREDITS)
      fail($sformatf("L2 holds %0d fill credits with the link idle", fill_credits));
  endtask

  function automatic void release_fills(int group);
    foreach (l2_pending[i]) if (l2_pending[i].held == group) l2_pending[i].held = 0;
  endfunction

  task automatic traffic_off();
    for (int p = 0; p < 4; p++) traffic_on[p] = 0;
  endtask

  // one configuration packet, answered before the next
  task automatic config_access(bit [1:0] port, bit [1:0] op, bit [5:0] register, bit [23:0] data,
                               output bit [2:0] status, output bit [23:0] read_data);
    order_t order;
    bit [2:0]  expected_status;
    bit [23:0] expected_data;
    longint start;

    order = config_order(op, register, data);
    config_model.access(op, register, data, expected_status, expected_data);
    order.expect_known = 1;
    order.expected = config_response(expected_status, expected_data, 13'd0);
    order.mask = '1;
    if (register == REG_HIT_COUNT || register == REG_MISS_COUNT || register == REG_STATUS)
      if (op == OP_READ) order.mask[55:32] = '0;
    config_answered[port] = 0;
    orders[port].push_back(order);
    start = cycle;
    // An invalidate waits for every entry of the old generation. With the
    // link oversubscribed and L2 answering in random order, that took up to
    // 3,255 cycles over 421 seeds of the invalidate run.
    while (!config_answered[port]) begin
      if (cycle - start > 20000) begin
        fail($sformatf("configuration register %h not answered", register));
        finish();
      end
      cycles(1);
    end
    if (cycle - start > config_wait_most) config_wait_most = cycle - start;
    status = last_config_response[port][15:13];
    read_data = last_config_response[port][55:32];
  endtask

  task automatic expect_register(bit [1:0] port, bit [5:0] register, bit [23:0] value);
    bit [2:0]  status;
    bit [23:0] read_data;
    config_access(port, OP_READ, register, 24'd0, status, read_data);
    if (status != STATUS_CONFIG || read_data != value)
      fail($sformatf("register %h read %h status %0d, expected %h", register, read_data, status, value));
  endtask

  task automatic invalidate(bit [1:0] port);
    bit [2:0]  status;
    bit [23:0] read_data;
    config_access(port, OP_WRITE, REG_INVALIDATE, 24'h1, status, read_data);
  endtask

  // Tag-0 sectors sit alone in their sets, so each is fetched from L2 once
  task automatic warm_up(bit [7:0] banks);
    int requests_before;
    requests_before = l2_requests;
    warm_sectors.delete();
    // One loop over {bank, set, triangle}, because nested loops of constant
    // bounds are unrolled by the simulator's compiler, 1,024 copies in each
    // test that calls this task.
    for (int n = 0; n < 1024; n++) begin
      int bank;
      int set;
      int t;
      bank = n / 128;
      set = n / 8 % 16;
      t = n % 8;
      if (banks[bank])
        orders[(bank + set + t) % 4].push_back(fetch_order(index_address(22'd0, 5'(set), 3'(bank)), 3'(t)));
    end
    counting_warm = 1;
    wait_quiet(20000);
    counting_warm = 0;
    if (l2_requests - requests_before != warm_sectors.size())
      fail($sformatf("warm-up sent %0d fill requests for %0d sectors", l2_requests - requests_before, warm_sectors.size()));
  endtask

  function automatic void default_knobs();
    for (int p = 0; p < 4; p++) begin
      traffic_on[p] = 0;
      traffic_rate[p] = 100;
      warm_share[p] = 75;
      pool_share[p] = 20;
      config_share[p] = 0;
      bank_mode[p] = 0;
      own_bank[p] = 2 * p;
      rotation[p] = 0;
      rsp_mode[p] = 0;
      rsp_rate[p] = 100;
    end
    pool_tags = 5;
    l2_latency_min = 8;
    l2_latency_max = 40;
    l2_gap_rate = 10;
    l2_service_rate = 60;
    l2_hold_new = 0;
    l2_pause = 0;
    l2_repeat_rate = 0;
    pass_limit = 0;
  endfunction

  task automatic core_reset(int length, bit [29:0] rewrite, bit rewrite_on);
    #(period_ns * 0.01 * real'(rng.below(100)));
    core_rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_started = cycle;
    outstanding.delete();
    bank_accepted = '{default: '{default: 0}};
    bank_answered = '{default: '{default: 0}};
    for (int p = 0; p < 4; p++) orders[p].delete();
    if (rewrite_on) rewrite_index(rewrite);
    cycles(length);
    #(period_ns * 0.01 * real'(rng.below(100)));
    core_rst_n = 1'b1;
    @(posedge core_clk);
    core_in_reset = 0;
    core_reset_ended = cycle;
    retire_versions(cycle, cycle);
    window_history = new(0);
    config_model.reset();
    set_clear(cycle, cycle);
  endtask

  task automatic fabric_reset(int length);
    #(FABRIC_PERIOD_NS * 0.01 * real'(rng.below(100)));
    fabric_rst_n = 1'b0;
    l2_pause = 0;
    fabric_reset_started = cycle;
    config_model.link_up = 0;
    repeat (length) @(posedge fabric_clk);
    #(FABRIC_PERIOD_NS * 0.01 * real'(rng.below(100)));
    fabric_rst_n = 1'b1;
    fabric_reset_ended = cycle;
  endtask

  function automatic void report_link();
    int held;
    int due;
    held = 0;
    due = 0;
    foreach (l2_pending[i]) begin
      if (l2_pending[i].held != 0) held++;
      if (l2_pending[i].ready_at <= fabric_cycle) due++;
    end
    $display("link: %0d fill credits at L2, %0d requests buffered, %0d sectors pending (%0d due, %0d held), paused %0d, last beat at cycle %0d",
             fill_credits, l2_buffer.size(), l2_pending.size(), due, held, l2_pause, l2_last_beat);
    for (int p = 0; p < 4; p++)
      $display("port %0d: ready %b presenting %0d orders %0d", p, req_ready[p], presenting[p], orders[p].size());
    foreach (outstanding[key])
      $display("outstanding: port %0d tag %0d op %0d ia %h register %h accepted in cycle %0d", outstanding[key].port,
               outstanding[key].tag, outstanding[key].op, outstanding[key].ia, outstanding[key].register,
               outstanding[key].accepted);
  endfunction

  function automatic void finish();
    if (errors > 0) report_link();
    $display("responses %0d, fill requests %0d, fill beats %0d, most sectors at L2 %0d", responses, l2_requests,
             l2_beats, max_l2_outstanding);
    $display("longest configuration answer %0d cycles", config_wait_most);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // Test programs

  // four hits a cycle: each port on its own bank, then rotating over banks
  task automatic test_workload();
    int   counted;
    int   requests_before;
    real  own_rate;
    real  rotation_rate;
    int   window;

    warm_up(8'hFF);
    window = 1000;
    for (int phase = 0; phase < 2; phase++) begin
      for (int p = 0; p < 4; p++) begin
        warm_share[p] = 100;
        pool_share[p] = 0;
        bank_mode[p] = phase == 0 ? 1 : 2;
        rotation[p] = 0;
        traffic_on[p] = 1;
      end
      cycles(300);
      counted = responses;
      requests_before = l2_requests;
      cycles(window);
      counted = responses - counted;
      if (l2_requests != requests_before) fail("fill requests during the hit window");
      if (phase == 0) own_rate = real'(counted) / real'(window);
      else rotation_rate = real'(counted) / real'(window);
      traffic_off();
      wait_quiet(4000);
    end
    $display("responses a cycle: %0.3f with each port on its own bank, %0.3f rotating", own_rate, rotation_rate);
    $display("FIGURE hit_triangles_per_cycle %0.3f", own_rate < rotation_rate ? own_rate : rotation_rate);
    if (own_rate < 4.0 || rotation_rate < 4.0) fail("hit throughput below four triangles a cycle");
  endtask

  // random response stalls and request gaps, with misses and configuration reads
  task automatic test_random();
    warm_up(8'hFF);
    for (int phase = 0; phase < 8; phase++) begin
      for (int p = 0; p < 4; p++) begin
        traffic_on[p] = 1;
        traffic_rate[p] = rng.between(20, 100);
        warm_share[p] = rng.between(30, 90);
        pool_share[p] = rng.between(0, 100 - warm_share[p]);
        config_share[p] = rng.between(0, 5);
        bank_mode[p] = rng.below(3);
        rsp_mode[p] = 1;
        rsp_rate[p] = rng.between(10, 100);
      end
      pool_tags = rng.between(2, 12);
      l2_latency_min = rng.between(2, 30);
      l2_latency_max = l2_latency_min + rng.between(0, 120);
      l2_gap_rate = rng.between(0, 40);
      l2_service_rate = rng.between(10, 100);
      cycles(800);
    end
    traffic_off();
    wait_quiet(20000);
  endtask

  // one response port stopped for a few thousand cycles, then slow consumers
  task automatic test_port_stall();
    int  beats_before;
    int  others_before;
    int  open_beats;
    int  open_responses;
    int  stalled_beats;
    int  stalled_responses;

    warm_up(8'hFF);
    for (int p = 0; p < 4; p++) begin
      traffic_on[p] = 1;
      warm_share[p] = 70;
      pool_share[p] = 25;
    end

    // The same traffic first with port 0 taking responses. This traffic is
    // limited by the fill link, so a stopped port must not slow the others.
    beats_before = l2_beats;
    others_before = port_responses[1] + port_responses[2] + port_responses[3];
    cycles(3000);
    open_beats = l2_beats - beats_before;
    open_responses = port_responses[1] + port_responses[2] + port_responses[3] - others_before;

    for (int p = 1; p < 4; p++) port_last_response[p] = cycle;
    rsp_mode[0] = 2;
    beats_before = l2_beats;
    others_before = port_responses[1] + port_responses[2] + port_responses[3];
    for (int i = 0; i < 3000; i++) begin
      for (int p = 1; p < 4; p++)
        if (cycle - port_last_response[p] > 300) begin
          fail($sformatf("port %0d got no response for 300 cycles while port 0 was stopped", p));
          port_last_response[p] = cycle;
        end
      cycles(1);
    end
    stalled_beats = l2_beats - beats_before;
    stalled_responses = port_responses[1] + port_responses[2] + port_responses[3] - others_before;
    $display("ports 1 to 3: %0d responses and %0d fill beats in 3000 cycles, %0d and %0d with port 0 stopped",
             open_responses, open_beats, stalled_responses, stalled_beats);
    if (stalled_beats * 10 < open_beats * 9)
      fail($sformatf("%0d fill beats while port 0 was stopped, against %0d before", stalled_beats, open_beats));
    if (stalled_responses * 10 < open_responses * 9)
      fail($sformatf("ports 1 to 3 got %0d responses while port 0 was stopped, against %0d before",
                     stalled_responses, open_responses));
    rsp_mode[0] = 0;
    traffic_off();
    wait_quiet(20000);

    // Each port hits on a bank of its own and takes a response in a quarter
    // of the cycles, so that its responses wait in that bank's pool. Eight
    // rounds take every port to every bank.
    most_passed = 0;
    pass_limit = PASS_LIMIT;
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < 4; p++) begin
        traffic_on[p] = 1;
        traffic_rate[p] = 100;
        warm_share[p] = 100;
        pool_share[p] = 0;
        bank_mode[p] = 1;
        own_bank[p] = (round + 2 * p) % 8;
        rsp_mode[p] = 1;
        rsp_rate[p] = 25;
      end
      cycles(500);
    end
    traffic_off();
    for (int p = 0; p < 4; p++) rsp_mode[p] = 0;
    wait_quiet(20000);
    pass_limit = 0;
    $display("slow consumers: a response was passed by %0d later fetches of its port and bank at most", most_passed);
    stopped_port_config();
  endtask

  function automatic order_t model_read(bit [5:0] register);
    order_t order;
    order = config_order(OP_READ, register, 24'd0);
    order.expect_known = 1;
    order.from_model = 1;
    return order;
  endfunction

  // Port 0's consumer stops with 20 hits and an IDENT read behind them. The
  // register reads and hits of the other ports must still be answered at
  // once, and port 0 gets every response when it resumes.
  task automatic stopped_port_config();
    bit [29:0] sectors[5];
    bit [2:0]  triangles[5];
    bit [5:0]  registers[4];
    int        counts_before[4];
    int        config_cycles[4];
    int        fetch_cycles[4];
    int        requests_before;
    int        answered;
    longint    start;

    // one cached sector a port on a bank of its own, and a second for port 0
    registers = '{REG_IDENT, REG_IDENT, REG_VWINDOW, REG_STATUS};
    for (int n = 0; n < 5; n++) begin
      bit [4:0] set;
      set = 5'(rng.below(16));
      triangles[n] = 3'(rng.below(8));
      sectors[n] = index_address(22'd0, set, 3'(n == 4 ? 0 : 2 * n + 1));
      orders[n % 4].push_back(fetch_order(sectors[n], triangles[n]));
    end
    wait_quiet(2000);

    // A bank keeps at most 12 responses of a stopped port, so port 0's hits
    // are split over two banks. With all 20 on one bank, the last ones and
    // the IDENT read would wait in port 0's own queue.
    requests_before = l2_requests;
    for (int p = 0; p < 4; p++) counts_before[p] = port_responses[p];
    rsp_mode[0] = 2;
    for (int i = 0; i < 20; i++) orders[0].push_back(fetch_order(sectors[i % 2 * 4], triangles[i % 2 * 4]));
    orders[0].push_back(model_read(registers[0]));
    cycles(100);

    // a register read, then a hit, on each other port
    for (int p = 1; p < 4; p++) begin
      config_answered[p] = 0;
      config_cycles[p] = -1;
      fetch_cycles[p] = -1;
      orders[p].push_back(model_read(registers[p]));
      orders[p].push_back(fetch_order(sectors[p], triangles[p]));
    end
    start = cycle;
    answered = 0;
    while (answered < 6 && cycle - start < 3 * STOPPED_ANSWER_LIMIT) begin
      cycles(1);
      for (int p = 1; p < 4; p++) begin
        if (config_cycles[p] < 0 && config_answered[p]) begin
          config_cycles[p] = int'(cycle - start);
          answered++;
        end
        if (fetch_cycles[p] < 0 && port_responses[p] - counts_before[p] - int'(config_answered[p]) > 0) begin
          fetch_cycles[p] = int'(cycle - start);
          answered++;
        end
      end
    end
    for (int p = 1; p < 4; p++) begin
      if (config_cycles[p] < 0)
        fail($sformatf("port %0d: read of register %h not answered in %0d cycles while port 0 was stopped (limit %0d)",
                       p, registers[p], 3 * STOPPED_ANSWER_LIMIT, STOPPED_ANSWER_LIMIT));
      else if (config_cycles[p] > STOPPED_ANSWER_LIMIT)
        fail($sformatf("port %0d: read of register %h answered in %0d cycles while port 0 was stopped (limit %0d)",
                       p, registers[p], config_cycles[p], STOPPED_ANSWER_LIMIT));
      if (fetch_cycles[p] < 0)
        fail($sformatf("port %0d: hit on ia %h not answered in %0d cycles while port 0 was stopped (limit %0d)",
                       p, sectors[p], 3 * STOPPED_ANSWER_LIMIT, STOPPED_ANSWER_LIMIT));
      else if (fetch_cycles[p] > STOPPED_ANSWER_LIMIT)
        fail($sformatf("port %0d: hit on ia %h answered in %0d cycles while port 0 was stopped (limit %0d)",
                       p, sectors[p], fetch_cycles[p], STOPPED_ANSWER_LIMIT));
    end
    if (answered == 6)
      $display("port 0 stopped: register reads of ports 1 to 3 answered in %0d, %0d and %0d cycles", config_cycles[1],
               config_cycles[2], config_cycles[3]);

    // port 0 resumes and takes all 21 responses
    rsp_mode[0] = 0;
    start = cycle;
    while (port_responses[0] - counts_before[0] < 21) begin
      if (cycle - start > 1000) begin
        fail($sformatf("port 0 got %0d of its 21 responses in 1000 cycles after its consumer resumed",
                       port_responses[0] - counts_before[0]));
        finish();
      end
      cycles(1);
    end
    wait_quiet(2000);
    if (port_responses[0] - counts_before[0] != 21)
      fail($sformatf("port 0 got %0d responses for its 21 requests", port_responses[0] - counts_before[0]));
    if (l2_requests != requests_before)
      fail($sformatf("%0d fill requests while only cached sectors were fetched", l2_requests - requests_before));
  endtask

  // configuration registers, errors, VWINDOW ordering and the counters
  task automatic test_config();
    bit [2:0]  status;
    bit [23:0] read_data;
    int        fetches;
    int        misses;

    expect_register(0, REG_IDENT, IDENT_VALUE);
    expect_register(1, REG_VWINDOW, 24'd0);
    expect_register(2, REG_CONTROL, 24'd0);
    expect_register(3, REG_INVALIDATE, 24'd0);
    expect_register(0, REG_STATUS, 24'd1);
    for (int r = 0; r < 64; r++) begin
      config_access(2'(r % 4), OP_READ, 6'(r), 24'd0, status, read_data);
      config_access(2'(r % 4), OP_INVALID, 6'(r), 24'h5a5a5a, status, read_data);
    end
    config_access(1, OP_WRITE, REG_IDENT, 24'h123456, status, read_data);
    config_access(2, OP_WRITE, REG_STATUS, 24'h000007, status, read_data);
    config_access(3, OP_WRITE, 6'h3f, 24'hffffff, status, read_data);
    config_access(0, OP_WRITE, REG_VWINDOW, 24'hffff85, status, read_data);
    expect_register(1, REG_VWINDOW, 24'h000005);
    config_access(0, OP_WRITE, REG_VWINDOW, 24'd0, status, read_data);
    config_access(2, OP_WRITE, REG_CONTROL, 24'hfffffe, status, read_data);
    expect_register(3, REG_CONTROL, 24'd0);
    expect_register(0, REG_IDENT, IDENT_VALUE);

    // counters: loaded, counting, wrapping and frozen
    warm_up(8'b0011_0110);
    config_access(0, OP_WRITE, REG_HIT_COUNT, 24'hfffff0, status, read_data);
    config_access(1, OP_WRITE, REG_MISS_COUNT, 24'hfffffa, status, read_data);
    config_access(2, OP_WRITE, REG_CONTROL, 24'd1, status, read_data);
    fetches = 0;
    for (int i = 0; i < 40; i++) begin
      orders[i % 4].push_back(fetch_order(index_address(22'd0, 5'(i % 16), 3'(1 + (i % 2))), 3'(i % 8)));
      fetches++;
    end
    wait_quiet(4000);
    expect_register(3, REG_HIT_COUNT, 24'hfffff0 + 24'(fetches));
    expect_register(0, REG_MISS_COUNT, 24'hfffffa);
    misses = l2_requests;
    for (int i = 0; i < 12; i++)
      orders[i % 4].push_back(fetch_order(index_address(22'(300 + i), 5'(16 + i), 3'(i % 8)), 3'(i % 8)));
    wait_quiet(4000);
    misses = l2_requests - misses;
    expect_register(1, REG_MISS_COUNT, 24'hfffffa + 24'(misses));
    config_access(2, OP_WRITE, REG_CONTROL, 24'd0, status, read_data);
    config_access(3, OP_READ, REG_HIT_COUNT, 24'd0, status, read_data);
    config_model.hit_count = read_data;
    for (int i = 0; i < 16; i++)
      orders[i % 4].push_back(fetch_order(index_address(22'd0, 5'(i), 3'd5), 3'(i % 8)));
    wait_quiet(4000);
    expect_register(0, REG_HIT_COUNT, config_model.hit_count);
    expect_register(1, REG_MISS_COUNT, 24'hfffffa + 24'(misses));

    // VWINDOW: requests accepted after the write's response see the new window
    for (int round = 0; round < 3; round++) begin
      bit [6:0] window;
      window = 7'(round + 1);
      for (int p = 1; p < 4; p++) begin
        traffic_on[p] = 1;
        warm_share[p] = 100;
        pool_share[p] = 0;
      end
      cycles(200);
      config_access(0, OP_WRITE, REG_VWINDOW, {17'd0, window}, status, read_data);
      cycles(300);
      traffic_off();
      wait_quiet(6000);
      expect_register(2, REG_VWINDOW, {17'd0, window});
    end
  endtask

  // invalidate: a rewritten sector is fetched again, and a fill requested
  // before the invalidate that arrives after it completes nothing new
  task automatic test_invalidate();
    bit [29:0] warm;
    bit [29:0] cold;
    bit [31:0] entry;
    bit [2:0]  bank;

    warm_up(8'b1010_1010);
    warm = index_address(22'd0, 5'd4, 3'd3);
    entry = index_entry(index_sector(seed, warm, 0), 3'd2);
    rewrite_index(warm);
    rewrite_vertex(vertex_address(entry, 7'd0));
    invalidate(1);
    for (int t = 0; t < 8; t++) orders[t % 4].push_back(fetch_order(warm, 3'(t)));
    wait_quiet(4000);

    for (int round = 0; round < 2; round++) begin
      int requests_before;
      longint released;
      cold = index_address(22'(500 + round), 5'd20, 3'(1 + 2 * round));
      l2_hold_new = 1;
      requests_before = l2_requests;
      orders[0].push_back(fetch_order(cold, 3'd0));
      while (l2_requests == requests_before) cycles(1);
      l2_hold_new = 0;
      rewrite_index(cold);
      invalidate(1);

      // the new miss is held too in the second round
      l2_hold_new = round == 0 ? 0 : 2;
      requests_before = l2_requests;
      orders[2].push_back(fetch_order(cold, 3'd1));
      while (l2_requests == requests_before) cycles(1);
      l2_hold_new = 0;

      // a second invalidate waits for the old entry alone
      config_answered[3] = 0;
      orders[3].push_back(config_order(OP_WRITE, REG_INVALIDATE, 24'h1));
      cycles(400);
      if (config_answered[3]) fail("second invalidate answered while an entry of the old generation was open");
      release_fills(1);
      released = cycle;
      while (!config_answered[3]) begin
        if (cycle - released > 4000) begin
          fail("second invalidate not answered");
          finish();
        end
        cycles(1);
      end
      cycles(100);
      release_fills(2);
      wait_quiet(6000);
    end

    // invalidates in traffic
    for (int p = 0; p < 3; p++) begin
      traffic_on[p] = 1;
      warm_share[p] = 60;
      pool_share[p] = 35;
    end
    for (int i = 0; i < 5; i++) begin
      cycles(400);
      bank = 3'(rng.below(8));
      rewrite_index(warm_address(bank));
      bank = 3'(rng.below(8));
      rewrite_index(pool_address(bank));
      invalidate(3);
    end
    traffic_off();
    wait_quiet(8000);
  endtask

  // core reset alone in mid-fill and mid-traffic, then the same sector at once
  task automatic test_core_reset();
    bit [2:0]  status;
    bit [23:0] read_data;

    warm_up(8'hFF);
    config_access(0, OP_WRITE, REG_VWINDOW, 24'd0, status, read_data);
    for (int round = 0; round < 3; round++) begin
      bit [39:0] cut;
      bit [29:0] ia;
      for (int p = 0; p < 4; p++) begin
        traffic_on[p] = 1;
        warm_share[p] = 50;
        pool_share[p] = 40;
        rsp_mode[p] = 1;
        rsp_rate[p] = 70;
      end
      cycles(400);
      while (!(l2_active_on && l2_beat == 1 && !l2_active.request[39])) cycles(1);
      l2_pause = 1;
      cut = l2_active.request;
      ia = {cut[29:3], cut[38:36]};
      cycles(3);
      traffic_off();
      fork
        begin
          repeat (20) @(posedge fabric_clk);
          if (round != 2) l2_pause = 0;
        end
      join_none
      core_reset(20 + 5 * round, ia, 1);
      orders[round].push_back(fetch_order(ia, 3'd0));
      orders[3].push_back(fetch_order(ia, 3'd1));
      cycles(60);
      l2_pause = 0;
      for (int p = 0; p < 4; p++) traffic_on[p] = 1;
      cycles(300);
      traffic_off();
      wait_quiet(8000);
      expect_register(1, REG_STATUS, 24'd1);
      expect_register(2, REG_VWINDOW, 24'd0);
    end
    drain_holds_every_entry();
  endtask

  // New fill requests follow a core reset only once every sector requested
  // before it has returned (Minden-TBC interface, Core reset). For each bank
  // and merge entry: the bank opens that entry and at least one other, L2
  // holds every sector, the core resets, and a fetch that misses in another
  // bank waits. L2 returns every sector but the one of that entry and must
  // then receive no request until that one has returned too.
  task automatic drain_holds_every_entry();
    int     latency_min;
    int     latency_max;
    int     tag;
    longint start;

    latency_min = l2_latency_min;
    latency_max = l2_latency_max;
    l2_latency_min = 4;
    l2_latency_max = 8;
    tag = 0;
    for (int entry = 0; entry < MERGE_ENTRIES; entry++) begin
      for (int bank = 0; bank < 8; bank++) begin
        int opened;
        int found;
        int requests_before;
        int responses_before;

        // open entries 0 to entry (two at least), all held at L2
        opened = entry < 1 ? 2 : entry + 1;
        l2_hold_new = 1;
        requests_before = l2_requests;
        for (int k = 0; k < opened; k++) begin
          orders[k % 4].push_back(fetch_order(index_address(22'(22'h3C0000 + tag), 5'(k), 3'(bank)), 3'd0));
          tag++;
        end
        start = cycle;
        while (l2_requests - requests_before < opened) begin
          if (cycle - start > 2000) begin
            fail($sformatf("bank %0d: %0d of %0d fill requests sent", bank, l2_requests - requests_before, opened));
            finish();
          end
          cycles(1);
        end
        l2_hold_new = 0;
        found = 0;
        foreach (l2_pending[i])
          if (l2_pending[i].request[38:36] == 3'(bank) && l2_pending[i].request[35:31] == 5'(entry)) begin
            l2_pending[i].held = 2;
            found++;
          end
        if (found != 1) begin
          fail($sformatf("bank %0d: %0d fill requests for merge entry %0d among %0d", bank, found, entry, opened));
          finish();
        end

        core_reset(rng.between(4, 20), '0, 0);
        requests_before = l2_requests;
        responses_before = responses;
        orders[0].push_back(fetch_order(index_address(22'(22'h3C0000 + tag), 5'd0, 3'((bank + 1) % 8)), 3'd0));
        tag++;

        // every other sector returns; the drain goes on
        release_fills(1);
        start = cycle;
        while (l2_pending.size() > 1 || l2_active_on) begin
          if (cycle - start > 2000) begin
            fail($sformatf("bank %0d entry %0d: sectors not returned", bank, entry));
            finish();
          end
          cycles(1);
        end
        cycles(100);
        if (l2_requests != requests_before)
          fail($sformatf("core reset: a fill request sent while bank %0d entry %0d's sector from before the reset was still at L2",
                         bank, entry));

        // the last one returns, and the fetch is answered
        release_fills(2);
        start = cycle;
        while (responses == responses_before) begin
          if (cycle - start > REFILL_LIMIT) begin
            fail($sformatf("bank %0d entry %0d: fetch not answered %0d cycles after the last sector from before the core reset",
                           bank, entry, REFILL_LIMIT));
            finish();
          end
          cycles(1);
        end
        wait_quiet(4000);
      end
    end
    l2_latency_min = latency_min;
    l2_latency_max = latency_max;
    $display("core reset with each of %0d merge entries held last at L2: no early fill request", 8 * MERGE_ENTRIES);
  endtask

  // fabric reset alone in mid-fill: hits go on, misses wait for the link
  task automatic test_fabric_reset();
    bit [2:0]  status;
    bit [23:0] read_data;

    warm_up(8'hFF);
    for (int round = 0; round < 3; round++) begin
      bit [39:0] cut;
      bit [29:0] ia;
      int        during;
      // misses on banks 0 and 2, hits alone on bank 6, port 1 kept free
      for (int p = 0; p < 4; p++) begin
        traffic_on[p] = p != 1;
        warm_share[p] = p == 3 ? 100 : 50;
        pool_share[p] = p == 3 ? 0 : 45;
        bank_mode[p] = 1;
        own_bank[p] = p == 3 ? 6 : p;
      end
      cycles(400);
      while (!(l2_active_on && l2_beat == 1)) cycles(1);
      l2_pause = 1;
      cut = l2_active.request;
      ia = cut[39] ? index_address(22'd0, 5'd2, cut[38:36]) : {cut[29:3], cut[38:36]};
      during = port_responses[3];
      fork
        fabric_reset(40 + 20 * round);
        begin
          cycles(20);
          config_access(1, OP_READ, REG_STATUS, 24'd0, status, read_data);
          if (read_data[0] !== 1'b0) fail("STATUS shows the fill link up during fabric reset");
        end
      join
      l2_pause = 0;
      if (port_responses[3] - during < 30)
        fail($sformatf("only %0d hits answered during fabric reset", port_responses[3] - during));
      orders[round].push_back(fetch_order(ia, 3'd4));
      cycles(300);
      traffic_off();
      wait_quiet(8000);
      config_model.link_up = 1;
      expect_register(0, REG_STATUS, 24'd1);
    end
    queued_miss_reset();
  endtask

  // A fill request queued in the top across a fabric reset must not reach L2
  // twice. L2 keeps its request places, so misses back up into the top, and
  // sector A has an entry in each generation. Afterwards A is rewritten and
  // invalidated twice, and each fetch after an invalidate must bring the new A.
  task automatic queued_miss_reset();
    bit [29:0] sector_a;
    int        requests_before;

    sector_a = index_address(22'd900, 5'd21, 3'd4);
    l2_service_rate = 0;
    requests_before = l2_requests;
    orders[0].push_back(fetch_order(sector_a, 3'd0));
    for (int i = 0; i < 16; i++)
      orders[1 + i % 3].push_back(fetch_order(index_address(22'(910 + i), 5'(16 + i / 8), 3'(i % 8)), 3'(i % 8)));
    cycles(300);
    if (l2_requests - requests_before != L2_REQUEST_CREDITS)
      fail($sformatf("%0d fill requests sent on %0d request credits", l2_requests - requests_before,
                     L2_REQUEST_CREDITS));
    invalidate(1);
    orders[2].push_back(fetch_order(sector_a, 3'd1));
    cycles(100);
    fabric_reset(30);
    config_model.link_up = 1;
    l2_service_rate = 60;
    wait_quiet(8000);

    for (int round = 0; round < 2; round++) begin
      rewrite_index(sector_a);
      invalidate(3);
      for (int t = 0; t < 8; t++) orders[t % 4].push_back(fetch_order(sector_a, 3'(t)));
      wait_quiet(4000);
    end
  endtask

  // MBIST_RUN through the TAP in mid-traffic
  task automatic test_mbist();
    bit         done;
    bit         running;
    bit [63:0]  fails;
    bit [127:0] captured;
    longint     start;
    bit         seen;
    longint     taken_at;
    int         requests_before;
    int         held;

    // BYPASS, unlisted codes, and IDCODE after Test-Logic-Reset
    tap_idle(2);
    tap_ir(IR_BYPASS);
    tap_dr(24, 128'h00a5c3, captured);
    if (captured[23:0] !== 24'h014b86) fail($sformatf("BYPASS shifted %h, expected 014b86", captured[23:0]));
    tap_ir(4'b0110);
    tap_dr(8, 128'h81, captured);
    if (captured[7:0] !== 8'h02) fail($sformatf("unlisted code 0110 shifted %h, expected BYPASS", captured[7:0]));
    begin
      bit unused;
      repeat (5) tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
    tap_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after Test-Logic-Reset read %h", captured[31:0]));
    tap_ir_paused(IR_IDCODE, 2);
    tap_dr_paused(32, 16, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read through Pause-DR %h", captured[31:0]));
    tap_ir_paused(IR_BYPASS, 2);
    tap_dr_paused(16, 8, 128'h8001, captured);
    if (captured[15:0] !== 16'h0002) fail($sformatf("BYPASS through Pause-DR shifted %h, expected 0002", captured[15:0]));
    tap_ir_paused(IR_IDCODE, 0);
    tap_dr_paused(32, 0, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read through Exit1-DR and Pause-DR with nothing shifted before, %h", captured[31:0]));

    tap_status(done, running, fails);
    if (done || running || fails != 0) fail($sformatf("MBIST_STATUS %b %b %h before any run", done, running, fails));

    // MBIST_RUN with 0 starts nothing
    warm_up(8'hFF);
    tap_ir(IR_MBIST_RUN);
    tap_dr(1, 128'd0, captured);
    tap_status(done, running, fails);
    if (done || running) fail("MBIST_RUN with 0 started a run");
    expect_register(0, REG_STATUS, 24'd1);

    // a run in mid-traffic
    for (int p = 0; p < 4; p++) begin
      traffic_on[p] = 1;
      warm_share[p] = 70;
      pool_share[p] = 25;
      config_share[p] = 2;
      rsp_mode[p] = 1;
      rsp_rate[p] = 80;
    end
    cycles(300);
    start = cycle;
    tap_ir(IR_MBIST_RUN);
    tap_dr(1, 128'd1, captured);
    // Misses can hold every port closed already, and the BIST then closes
    // them without a gap, so the count starts again at the update.
    closed_run = 0;
    ports_closed_at = -1;
    tap_ir(IR_MBIST_STATUS);
    seen = 0;
    done = 0;
    while (!done) begin
      bit [127:0] status_bits;
      tap_dr(MBIST_STATUS_BITS, '0, status_bits);
      done = status_bits[0];
      running = status_bits[1];
      fails = status_bits[65:2];
      if (done && running) fail("MBIST_STATUS shows done and running together");
      if (fails != 0) fail($sformatf("BIST fail bits %h on good memories", fails));
      if ((done || running) && !seen) seen = 1;
      if (cycle - start > 60000) begin
        fail("BIST did not finish");
        finish();
      end
    end
    config_model.bist_done = 1;
    for (int p = 0; p < 4; p++) config_share[p] = 0;
    if (ports_closed_at < start) fail("request ports were not closed during BIST");
    else set_clear(ports_closed_at, ports_closed_at);
    $display("BIST: request ports closed from cycle %0d, status seen done at cycle %0d", ports_closed_at, cycle);

    // tag-0 sectors warm before the run are fetched again
    traffic_off();
    warm_up(8'hFF);
    tap_status(done, running, fails);
    if (!done || running || fails != 0) fail($sformatf("MBIST_STATUS %b %b %h after the run", done, running, fails));
    expect_register(1, REG_STATUS, 24'h5);

    // A run behind a consumer that holds its responses. Port 0 stops taking
    // responses after four hits on banks 0 to 3, which fit in its six output
    // places, so the banks and the fill link go idle while the responses
    // wait at the port. The ports must stay closed, and the run must not
    // end, until those responses have been taken (Minden-TBC interface, BIST
    // against traffic). bist_start comes after that, and bist_done 645
    // cycles after bist_start (Minden-TBC specification, Memory BIST).
    requests_before = l2_requests;
    rsp_mode[0] = 2;
    for (int b = 0; b < 4; b++)
      orders[0].push_back(fetch_order(index_address(22'd0, 5'd3, 3'(b)), 3'(b)));
    start = cycle;
    while (orders[0].size() > 0 || presenting[0]) begin
      if (cycle - start > 1000) begin
        fail("four fetches on port 0 not accepted");
        finish();
      end
      cycles(1);
    end
    cycles(100);
    if (l2_requests != requests_before) fail("a fetch of a warm sector went to L2");
    if (rsp_valid[0] !== 1'b1) fail("port 0 shows no response with four fetches answered");
    held = outstanding.size();
    if (held != 4) fail($sformatf("%0d requests outstanding before the run, expected the four held fetches", held));
    start = cycle;
    tap_ir(IR_MBIST_RUN);
    tap_dr(1, 128'd1, captured);
    // the ports close within five cycles of the tck edge that ends Update-DR
    cycles(5);
    held_run_watch = 1;
    cycles(2000);
    tap_status(done, running, fails);
    if (done || !running)
      fail($sformatf("MBIST_STATUS done %b running %b while port 0 held responses from before the run", done, running));
    held_run_watch = 0;
    rsp_mode[0] = 0;
    while (outstanding.size() > 0) begin
      if (cycle - start > 20000) begin
        fail("held responses not taken");
        finish();
      end
      cycles(1);
    end
    taken_at = cycle;
    while (req_ready[0] !== 1'b1) begin
      if (cycle - taken_at > 5000) begin
        fail("request ports not reopened after the held responses were taken");
        finish();
      end
      cycles(1);
    end
    $display("BIST behind held responses: last one taken at cycle %0d, ports reopened at cycle %0d", taken_at, cycle);
    if (cycle - taken_at < 645)
      fail($sformatf("ports reopened %0d cycles after the held responses were taken, before a whole run",
                     cycle - taken_at));
    set_clear(start, start);
    tap_status(done, running, fails);
    if (!done || running || fails != 0) fail($sformatf("MBIST_STATUS %b %b %h after the held run", done, running, fails));

    // a core reset clears the BIST done flag of STATUS
    core_reset(12, '0, 0);
    cycles(100);
    expect_register(2, REG_STATUS, 24'h1);
  endtask

  // bank conflicts: two ports on one bank, then all four; a pending
  // response behind a stream of hits
  task automatic test_conflict();
    int counts_before[4];
    warm_up(8'hFF);
    for (int phase = 0; phase < 2; phase++) begin
      for (int p = 0; p < 4; p++) begin
        traffic_on[p] = 1;
        warm_share[p] = 90;
        pool_share[p] = 10;
        bank_mode[p] = 1;
        own_bank[p] = phase == 0 ? 3 + 2 * (p / 2) : 6;
        counts_before[p] = port_responses[p];
      end
      cycles(1500);
      for (int p = 0; p < 4; p++)
        if (port_responses[p] - counts_before[p] < (phase == 0 ? 300 : 150))
          fail($sformatf("port %0d got %0d responses sharing a bank", p, port_responses[p] - counts_before[p]));
      traffic_off();
      wait_quiet(6000);
    end

    // Each port streams hits into its own bank, which takes a scheduled
    // grant every cycle, and sends one miss to the next bank. That miss is
    // answered from the pool of the other bank and must not wait for the
    // stream to end.
    for (int p = 0; p < 4; p++) begin
      traffic_on[p] = 1;
      warm_share[p] = 100;
      pool_share[p] = 0;
      bank_mode[p] = 1;
      own_bank[p] = 2 * p;
    end
    cycles(200);
    for (int p = 0; p < 4; p++)
      orders[p].push_back(fetch_order(index_address(22'(700 + p), 5'(20 + p), 3'(2 * p + 1)), 3'(p)));
    for (int i = 0; i < 2000; i++) begin
      int late;
      late = -1;
      foreach (outstanding[key])
        if (cycle - outstanding[key].accepted > 600) late = key;
      if (late >= 0) begin
        fail($sformatf("port %0d tag %0d not answered in 600 cycles while its port streamed hits",
                       outstanding[late].port, outstanding[late].tag));
        break;
      end
      cycles(1);
    end
    traffic_off();
    wait_quiet(6000);
  endtask

  // Index sectors of one bank back to back. The link brings one every two
  // and a half cycles, a little faster than the bank's sector buffers free
  // up, so beat 0 waits for fill_ready with the beats of the other banks
  // behind it, the fill FIFO fills and L2 runs out of fill credits.
  // A triangle of an unwritten index sector that needs no vertex sector
  function automatic bit index_only_triangle(bit [29:0] ia, output bit [2:0] triangle);
    for (int t = 0; t < 8; t++)
      if (entry_status(index_entry(index_sector(seed, ia, 0), 3'(t))) != STATUS_HIT) begin
        triangle = 3'(t);
        return 1;
      end
    return 0;
  endfunction

  task automatic test_fill_burst();
    warm_up(8'hFF);
    for (int round = 0; round < 8; round++) begin
      bit [2:0] bank;
      int       requests_before;
      longint   start;
      real      interval;
      int       count;

      bank = 3'(round);
      requests_before = l2_requests;
      l2_hold_new = 1;

      // triangles that need no vertex sector, so that only index sectors come
      count = 0;
      for (int tag = 2000 + 40 * round; count < MERGE_ENTRIES; tag++) begin
        bit [29:0] ia;
        bit [2:0]  triangle;
        ia = index_address(22'(tag), 5'(16 + count), bank);
        if (!index_only_triangle(ia, triangle)) continue;
        orders[(count + round) % 4].push_back(fetch_order(ia, triangle));
        count++;
      end
      start = cycle;
      while (l2_requests - requests_before < MERGE_ENTRIES) begin
        if (cycle - start > 3000) begin
          fail($sformatf("bank %0d sent %0d of %0d fill requests", bank, l2_requests - requests_before,
                         MERGE_ENTRIES));
          finish();
        end
        cycles(1);
      end
      l2_hold_new = 0;
      l2_gap_rate = 0;
      cycles(100);

      // warm hits on the other banks meanwhile
      for (int p = 0; p < 4; p++) begin
        traffic_on[p] = 1;
        traffic_rate[p] = 50;
        warm_share[p] = 100;
        pool_share[p] = 0;
        bank_mode[p] = 1;
        own_bank[p] = (bank + 1 + 2 * p) % 8;
      end
      fewest_fill_credits = L2_FILL_CREDITS;
      credit_cycles.delete();
      recording_starts = 1;
      release_fills(1);
      cycles(400);
      traffic_off();
      wait_quiet(8000);
      recording_starts = 0;
      if (fewest_fill_credits != 0)
        fail($sformatf("the burst into bank %0d left L2 %0d fill credits at least", bank, fewest_fill_credits));

      // The bank sets the rate: three index sectors every 12 cycles. Each
      // beat that the core side takes from the FIFO returns a credit, so
      // every other credit marks a beat 0 taken by the bank.
      if (credit_cycles.size() != 2 * MERGE_ENTRIES)
        fail($sformatf("%0d fill credits for the %0d beats of the burst into bank %0d", credit_cycles.size(),
                       2 * MERGE_ENTRIES, bank));
      else begin
        interval = real'(credit_cycles[2 * MERGE_ENTRIES - 2] - credit_cycles[0]) / real'(MERGE_ENTRIES - 1);
        $display("burst into bank %0d: %0.2f cycles a sector", bank, interval);
        if (interval > 4.2) fail($sformatf("burst into bank %0d taken at %0.2f cycles a sector", bank, interval));
      end
    end

    // L2 sends every sector twice in a row. All ports miss on one bank at a
    // time, so that its merge table stays full and every entry that frees is
    // taken again at once by a parked miss.
    pool_tags = 12;
    l2_latency_min = 20;
    l2_latency_max = 80;
    l2_repeat_rate = 100;
    l2_repeats = 0;
    l2_repeats_skipped = 0;
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < 4; p++) begin
        traffic_on[p] = 1;
        traffic_rate[p] = 100;
        warm_share[p] = 10;
        pool_share[p] = 20;
        bank_mode[p] = 1;
        own_bank[p] = round;
      end
      cycles(300);
    end
    traffic_off();
    wait_quiet(20000);
    l2_repeat_rate = 0;
    $display("%0d sectors sent twice, %0d copies not sent because they could not follow directly", l2_repeats,
             l2_repeats_skipped);
    drain_after_repeats();
  endtask

  // The sectors sent twice are long gone. A core reset must still end its
  // drain and fetch again, and a BIST run must still start and reopen the
  // ports.
  task automatic drain_after_repeats();
    int         length;
    int         requests_before;
    int         responses_before;
    longint     start;
    longint     closed;
    bit         done;
    bit         running;
    bit [63:0]  fails;
    bit [127:0] captured;

    cycles(300);
    length = rng.between(4, 20);
    core_reset(length, '0, 0);

    // sectors that were cached before the reset, one on each port
    requests_before = l2_requests;
    responses_before = responses;
    for (int p = 0; p < 4; p++) begin
      bit [4:0] set;
      bit [2:0] triangle;
      set = 5'(rng.below(16));
      triangle = 3'(rng.below(8));
      orders[p].push_back(fetch_order(index_address(22'd0, set, 3'(2 * p)), triangle));
    end
    start = cycle;
    while (responses - responses_before < 4) begin
      if (cycle - start > REFILL_LIMIT) begin
        fail($sformatf("core reset of %0d cycles: %0d of 4 fetches answered and %0d fill requests sent in the %0d cycles after it",
                       length, responses - responses_before, l2_requests - requests_before, REFILL_LIMIT));
        finish();
      end
      cycles(1);
    end
    $display("core reset of %0d cycles: 4 misses answered in %0d cycles", length, cycle - start);
    wait_quiet(4000);

    // BIST
    start = cycle;
    tap_ir(IR_MBIST_RUN);
    tap_dr(1, 128'd1, captured);
    set_clear(start, start);
    while (req_ready[0] || req_ready[1] || req_ready[2] || req_ready[3]) begin
      if (cycle - start > 1000) begin
        fail("request ports not closed 1000 cycles after MBIST_RUN");
        finish();
      end
      cycles(1);
    end
    closed = cycle;
    while (!(req_ready[0] && req_ready[1] && req_ready[2] && req_ready[3])) begin
      if (cycle - start > 4000) begin
        fail($sformatf("request ports still closed 4000 cycles after MBIST_RUN, ready %b%b%b%b", req_ready[3],
                       req_ready[2], req_ready[1], req_ready[0]));
        finish();
      end
      cycles(1);
    end
    $display("BIST after the core reset: request ports closed for %0d cycles", cycle - closed);
    config_model.bist_done = 1;
    tap_status(done, running, fails);
    if (!done || running || fails != 0) fail($sformatf("MBIST_STATUS %b %b %h after the run", done, running, fails));

    responses_before = responses;
    orders[1].push_back(fetch_order(index_address(22'd0, 5'd3, 3'd5), 3'd2));
    start = cycle;
    while (responses == responses_before) begin
      if (cycle - start > REFILL_LIMIT) begin
        fail($sformatf("fetch after BIST not answered in %0d cycles", REFILL_LIMIT));
        finish();
      end
      cycles(1);
    end
    wait_quiet(4000);
  endtask

  // Core clock at an eighth of its rate against the fabric clock. A credit
  // takes about five fabric cycles to come back, so only a core period
  // longer than that lets L2 fill the FIFO's last place between two reads.
  // Misses go first to every bank and then to two banks alone. Every beat
  // must still reach its sector intact, whichever FIFO word it used.
  task automatic test_slow_core();
    if (core_slowdown < 8) fail($sformatf("slow_core runs with +core_slowdown=%0d, 8 or more needed", core_slowdown));
    warm_up(8'b0010_0100);
    for (int p = 0; p < 4; p++) begin
      traffic_on[p] = 1;
      traffic_rate[p] = 100;
      warm_share[p] = 20;
      pool_share[p] = 20;
      bank_mode[p] = 0;
      own_bank[p] = p[0] ? 5 : 2;
      rsp_mode[p] = 1;
      rsp_rate[p] = 90;
    end
    pool_tags = 8;
    l2_latency_min = 2;
    l2_latency_max = 20;
    l2_gap_rate = 0;
    l2_service_rate = 100;
    fewest_fill_credits = L2_FILL_CREDITS;
    full_fabric_cycles = 0;
    cycles(600);
    for (int p = 0; p < 4; p++) bank_mode[p] = 1;
    cycles(900);
    traffic_off();
    wait_quiet(20000);
    $display("slow core: %0d fill beats, L2 out of fill credits for %0d fabric cycles", l2_beats, full_fabric_cycles);
    if (fewest_fill_credits != 0 || full_fabric_cycles < 200)
      fail($sformatf("the fill FIFO did not run full: %0d fill credits at least, %0d fabric cycles without one",
                     fewest_fill_credits, full_fabric_cycles));
  endtask

  // Miss-region entries of one bank whose vertex sectors fall in one vertex
  // set, each with a vertex tag of its own (window 0)
  function automatic void entries_in_set(bit [2:0] bank, bit [4:0] vertex_set, int first_tag, int count,
                                         output bit [29:0] ias[$], output bit [2:0] triangles[$]);
    bit [21:0] tags[$];
    ias.delete();
    triangles.delete();
    for (int tag = first_tag; tag < first_tag + 4096 && ias.size() < count; tag++) begin
      bit [29:0] ia;
      ia = index_address(22'(tag), 5'(16 + tag % 16), bank);
      for (int t = 0; t < 8; t++) begin
        bit [31:0] entry;
        bit [26:0] va;
        entry = index_entry(index_sector(seed, ia, index_version(ia)), 3'(t));
        va = vertex_address(entry, 7'd0);
        if (entry_status(entry) == STATUS_HIT && va[4:0] == vertex_set && !(va[26:5] inside {tags})) begin
          tags.push_back(va[26:5]);
          ias.push_back(ia);
          triangles.push_back(3'(t));
          break;
        end
      end
    end
    if (ias.size() < count) fail($sformatf("found %0d entries for vertex set %0d of bank %0d", ias.size(), vertex_set, bank));
  endfunction

  // Vertex valid bits: the four ways of one set are filled in turn, an
  // invalidate clears them, and then a neighbouring set is filled up to its
  // last way. Nothing of the first set may be found again without a fill.
  task automatic test_replacement();
    bit [29:0] first_ias[8][$];
    bit [2:0]  first_triangles[8][$];
    bit [29:0] second_ias[8][$];
    bit [2:0]  second_triangles[8][$];

    for (int bank = 0; bank < 8; bank++) begin
      entries_in_set(3'(bank), 5'd31, 3000, 4, first_ias[bank], first_triangles[bank]);
      entries_in_set(3'(bank), 5'd30, 6000, 4, second_ias[bank], second_triangles[bank]);
    end

    // one install a set at a time, so that the ways fill in order
    for (int way = 0; way < 4; way++) begin
      for (int bank = 0; bank < 8; bank++)
        orders[(bank + way) % 4].push_back(fetch_order(first_ias[bank][way], first_triangles[bank][way]));
      wait_quiet(4000);
    end
    invalidate(0);
    for (int way = 0; way < 4; way++) begin
      for (int bank = 0; bank < 8; bank++)
        orders[(bank + way) % 4].push_back(fetch_order(second_ias[bank][way], second_triangles[bank][way]));
      wait_quiet(4000);
    end
    for (int way = 3; way >= 0; way--)
      for (int bank = 0; bank < 8; bank++)
        orders[(bank + way) % 4].push_back(fetch_order(first_ias[bank][way], first_triangles[bank][way]));
    wait_quiet(6000);
  endtask

  // Main
  initial begin
    int seed_value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    seed = 64'(seed_value);
    rng = new(seed);
    l2_rng = new(seed ^ 64'h1234);
    idle_rng = new(seed ^ 64'h5678);
    $display("tbc_top_tb test=%s seed=%0d period_ns=%0.3f", test_name, seed_value, period_ns);

    cycle = 0;
    fabric_cycle = 0;
    errors = 0;
    checks_on = 0;
    responses = 0;
    last_progress = 0;
    window_history = new(0);
    config_model = new();
    config_model.link_up = 1;
    set_clear(0, 0);
    l2_active_on = 0;
    l2_beat = 0;
    fill_credits = 0;
    l2_requests = 0;
    l2_beats = 0;
    fewest_fill_credits = L2_FILL_CREDITS;
    full_fabric_cycles = 0;
    l2_last_beat = 0;
    fabric_rst_before = 0;
    fabric_reset_fabric_start = 0;
    core_in_reset = 1;
    core_reset_started = 0;
    core_reset_ended = 0;
    fabric_reset_started = 0;
    fabric_reset_ended = 0;
    max_l2_outstanding = 0;
    counting_warm = 0;
    closed_run = 0;
    ports_closed_at = -1;
    tdo_checks_from = 1.0e9;
    cold_tag = 1000;
    for (int p = 0; p < 4; p++) begin
      next_tag[p] = 13'(rng.below(8192));
      port_responses[p] = 0;
      port_last_response[p] = 0;
      presenting[p] = 0;
      port_open[p] = 0;
      rsp_valid_before[p] = 0;
      rsp_ready_before[p] = 0;
      rsp_data_before[p] = '0;
      config_answered[p] = 0;
      req_valid[p] = 1'b0;
      req_data[p] = '0;
      rsp_ready[p] = 1'b0;
    end
    default_knobs();

    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_info = '0;
    l2_fill_data = '0;

    cycles(4);
    checks_on = 1;
    core_reset_started = cycle;
    cycles(16);
    fabric_rst_n = 1'b1;
    cycles(3);
    core_rst_n = 1'b1;
    cycles(1);
    core_in_reset = 0;
    core_reset_ended = cycle;
    set_clear(cycle, cycle);
    tap_reset_and_idcode();

    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "port_stall":   test_port_stall();
      "config":       test_config();
      "invalidate":   test_invalidate();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "mbist":        test_mbist();
      "conflict":     test_conflict();
      "fill_burst":   test_fill_burst();
      "replacement":  test_replacement();
      "slow_core":    test_slow_core();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
