`timescale 1ns/1ps
// Bank partition testbench: the bench plays the top and the L2
module tbc_bank_tb;
  import tbc_ref_pkg::*;

  localparam bit [2:0] BANK = 3'd5;
  localparam int RING = 16;
  localparam int RESIDENT_MARGIN = 12;
  localparam longint CYCLE_LIMIT = 100000;
  localparam int STALL_LIMIT = 8000;
  localparam int BIST_CYCLES = 640;

  // Plusargs and clock
  real       period_ns;
  string     test_name;
  bit [63:0] seed;
  tbc_random rng;

  bit core_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Design under test
  logic         core_rst_n;
  logic         req_valid;
  logic [1:0]   req_port;
  logic [26:0]  req_addr;
  logic [2:0]   req_tri;
  logic [12:0]  req_tag;
  logic [3:0]   req_ready;
  logic [3:0]   rsp_grant;
  logic [3:0]   rsp_pending;
  logic         rsp_valid;
  logic [1:0]   rsp_port;
  logic [175:0] rsp_data;
  logic         miss_valid;
  logic [36:0]  miss_data;
  logic         miss_credit;
  logic         fill_ready;
  logic         fill_valid;
  logic [1:0]   fill_beat;
  logic         fill_kind;
  logic [4:0]   fill_entry;
  logic         fill_gen;
  logic [29:0]  fill_addr;
  logic [127:0] fill_data;
  logic         fill_link_up;
  logic [6:0]   cfg_vwindow;
  logic         cfg_inval;
  logic         cfg_inval_busy;
  logic         cfg_hit;
  logic         cfg_miss;
  logic         bist_mode;
  logic         bist_start;
  logic         bist_idle;
  logic         bist_done;
  logic [7:0]   bist_fail;
  logic         test_mode;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  tbc_bank dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .req_valid      (req_valid),
    .req_port       (req_port),
    .req_addr       (req_addr),
    .req_tri        (req_tri),
    .req_tag        (req_tag),
    .req_ready      (req_ready),
    .rsp_grant      (rsp_grant),
    .rsp_pending    (rsp_pending),
    .rsp_valid      (rsp_valid),
    .rsp_port       (rsp_port),
    .rsp_data       (rsp_data),
    .miss_valid     (miss_valid),
    .miss_data      (miss_data),
    .miss_credit    (miss_credit),
    .fill_ready     (fill_ready),
    .fill_valid     (fill_valid),
    .fill_beat      (fill_beat),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_gen       (fill_gen),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_link_up   (fill_link_up),
    .cfg_vwindow    (cfg_vwindow),
    .cfg_inval      (cfg_inval),
    .cfg_inval_busy (cfg_inval_busy),
    .cfg_hit        (cfg_hit),
    .cfg_miss       (cfg_miss),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_idle      (bist_idle),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench state
  typedef struct {
    bit [1:0]  port;
    bit [12:0] tag;
    bit [29:0] ia;
    bit [2:0]  triangle;
    longint    accepted;
    bit        known_hit;
    bit        resident;
    bit [4:0]  index_set;
    bit        uses_vertex;
    bit [4:0]  vertex_set;
  } fetch_t;

  typedef struct {
    bit [1:0]  port;
    bit [29:0] ia;
    bit [2:0]  triangle;
  } directed_t;

  typedef struct {
    bit          kind;
    bit [4:0]    entry;
    bit          gen;
    bit [29:0]   addr;
    bit [511:0]  data;
    int unsigned version;
    longint      received;
    longint      ready_at;
    bit          held;
  } sector_t;

  typedef struct {
    int          count;
    bit [21:0]   tag;
    int unsigned version;
    longint      filled;
  } residency_t;

  typedef struct {
    bit [1:0]   beat;
    sector_t    sector;
  } beat_t;

  longint cycle;
  int     errors;
  bit     checks_on;

  // scoreboard
  fetch_t    outstanding[int];
  directed_t directed[$];
  bit [12:0] next_tag[4];
  int        responses;
  int        port_responses[4];
  longint    port_last_response[4];
  int        known_hits;
  int        max_hit_latency;
  longint    last_progress;

  // memory versions and vertex window
  tbc_history index_versions[bit [29:0]];
  tbc_history vertex_versions[bit [26:0]];
  tbc_history window_history;
  longint     window_changed;
  longint     install_index[bit [29:0]];
  longint     install_vertex[bit [26:0]];
  bit         undo_valid;
  residency_t undo_residency;
  bit         undo_installed;
  longint     undo_install_cycle;

  // residency of tag-0 style single-way sets
  residency_t index_residency[32];
  residency_t vertex_residency[32];
  longint     last_clear;
  bit         gen_known;
  bit         current_gen;
  bit         inval_since_reset;

  // L2 model
  sector_t l2_pending[$];
  sector_t active;
  bit      active_on;
  int      active_beat;
  beat_t   stale_beats[$];
  beat_t   scripted_beats[$];
  sector_t dropped[$];
  longint  credit_returns[$];
  int      bank_credits;
  int      open_sectors;
  int      max_open_sectors;
  int      misses_received;
  int      vertex_misses;
  bit      warm_sectors[bit [30:0]];
  bit      counting_warm;
  int      repeated_misses;
  bit [36:0] last_sent[int];
  int      allocations;
  int      beats_sent;
  int      fill_requests[bit [30:0]];
  bit      recording_starts;
  longint  sector_starts[$];
  longint  sector_end_cycle;
  sector_t sector_end;

  // grants
  int       most_places[4];
  bit [3:0] grant_ring[RING];
  bit [3:0] grant_history[RING];
  longint   hold_since[4];

  // pulse counts and status history
  int     hit_pulses;
  int     miss_pulses;
  longint last_inval;
  longint idle_starts[$];
  longint idle_ends[$];
  bit     idle_open;
  longint quiet_since;
  longint bist_started;
  longint bist_finished;
  bit     bist_running;
  longint mode_since;
  longint reset_started;
  longint reset_ended;
  bit     allocation_count_exact;
  longint quiet_old_since;
  bit     core_rst_n_before;
  bit     fill_link_before;
  longint link_low_since;
  longint link_high_since;
  bit     bist_seen_low;

  // samples of the current and previous cycle
  bit [3:0] ready_now;
  bit [3:0] ready_before;
  bit [3:0] pending_now;
  bit       busy_now;
  bit       fill_ready_now;
  bit       fill_ready_before;

  // Knobs set by the test program
  bit       reset_knob;
  bit       traffic_on;
  int       traffic_rate;
  int       warm_share[4];
  int       pool_share[4];
  int       pool_tags;
  bit [3:0] port_enable;
  bit [3:0] hold_mask;
  bit [3:0] grant_once;
  int       pending_grant_rate;
  int       extra_grant_rate;
  int       fill_latency_min;
  int       fill_latency_max;
  int       gap_rate;
  int       credit_delay_max;
  bit       hold_new_fills;
  bit       fill_pause;
  int       pause_after_beats;
  int       eager_port;
  int       eager_rate;
  bit       link_knob;
  bit [6:0] window_knob;
  bit       inval_request;
  bit       bist_mode_knob;
  bit       bist_start_request;
  int       cold_tag;

  // Reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic int fetch_key(bit [1:0] port, bit [12:0] tag);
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

  // Residency: a set counts as known only while one tag was filled into it
  function automatic void clear_residency();
    for (int s = 0; s < 32; s++) begin
      index_residency[s].count = 0;
      vertex_residency[s].count = 0;
    end
    last_clear = cycle;
    foreach (outstanding[key]) begin
      outstanding[key].known_hit = 0;
      outstanding[key].resident = 0;
    end
  endfunction

  function automatic void record_install(sector_t sector);
    bit [4:0]  set;
    bit [21:0] tag;
    if (sector.kind) begin
      set = sector.addr[4:0];
      tag = sector.addr[26:5];
      install_vertex[sector.addr[26:0]] = cycle;
    end else begin
      set = sector.addr[7:3];
      tag = sector.addr[29:8];
      install_index[{sector.addr[29:3], BANK}] = cycle;
    end
    if (sector.kind) begin
      if (vertex_residency[set].count == 0 || vertex_residency[set].tag == tag) begin
        vertex_residency[set].count = 1;
        vertex_residency[set].tag = tag;
        vertex_residency[set].version = sector.version;
        vertex_residency[set].filled = cycle;
      end else begin
        vertex_residency[set].count++;
        foreach (outstanding[key])
          if (outstanding[key].uses_vertex && outstanding[key].vertex_set == set) begin
            outstanding[key].known_hit = 0;
            outstanding[key].resident = 0;
          end
      end
    end else begin
      if (index_residency[set].count == 0 || index_residency[set].tag == tag) begin
        index_residency[set].count = 1;
        index_residency[set].tag = tag;
        index_residency[set].version = sector.version;
        index_residency[set].filled = cycle;
      end else begin
        index_residency[set].count++;
        foreach (outstanding[key])
          if (outstanding[key].index_set == set) begin
            outstanding[key].known_hit = 0;
            outstanding[key].resident = 0;
          end
      end
    end
  endfunction

  // A fetch is a known hit when both its sectors sit alone in their sets
  function automatic void classify(ref fetch_t fetch);
    residency_t index_res;
    residency_t vertex_res;
    bit [31:0]  entry;
    bit [26:0]  va;

    fetch.known_hit = 0;
    fetch.resident = 0;
    fetch.index_set = fetch.ia[7:3];
    fetch.uses_vertex = 0;
    index_res = index_residency[fetch.index_set];
    if (index_res.count != 1 || index_res.tag != fetch.ia[29:8]) return;
    if (index_res.filled > cycle - RESIDENT_MARGIN) return;

    entry = index_entry(index_sector(seed, fetch.ia, index_res.version), fetch.triangle);
    if (entry_status(entry) == STATUS_HIT) begin
      va = vertex_address(entry, window_knob);
      fetch.uses_vertex = 1;
      fetch.vertex_set = va[4:0];
      if (window_changed > cycle - RESIDENT_MARGIN) return;
      vertex_res = vertex_residency[va[4:0]];
      if (vertex_res.count != 1 || vertex_res.tag != va[26:5]) return;
      if (vertex_res.filled > cycle - RESIDENT_MARGIN) return;
    end
    fetch.resident = 1;
    fetch.known_hit = !hold_mask[fetch.port];
  endfunction

  // Expected data: any combination of the versions and windows that the
  // request may see
  function automatic bit fetch_matches(fetch_t fetch, bit [175:0] data, longint answered,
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
    if (index_versions.exists(fetch.ia)) index_versions[fetch.ia].allowed(fetch.accepted, answered, index_allowed);
    else index_allowed.push_back(0);
    window_history.allowed(fetch.accepted, answered, windows);

    foreach (index_allowed[i]) begin
      index_data = index_sector(seed, fetch.ia, index_allowed[i]);
      entry = index_entry(index_data, fetch.triangle);
      if (entry_status(entry) != STATUS_HIT) begin
        expected = fetch_response(index_data, '0, fetch.triangle, fetch.tag);
        if (first) sample = expected;
        first = 0;
        if (expected == data) return 1;
        continue;
      end
      foreach (windows[w]) begin
        va = vertex_address(entry, 7'(windows[w]));
        vertex_allowed.delete();
        if (vertex_versions.exists(va)) vertex_versions[va].allowed(fetch.accepted, answered, vertex_allowed);
        else vertex_allowed.push_back(0);
        foreach (vertex_allowed[v]) begin
          expected = fetch_response(index_data, vertex_sector(seed, va, vertex_allowed[v]), fetch.triangle, fetch.tag);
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
  function automatic void check_response();
    int         key;
    fetch_t     fetch;
    bit [175:0] sample;
    bit [26:0]  va;
    int         latency;
    bit [29:0]  index_key;

    if (!grant_history[(cycle - 2) % RING][rsp_port])
      fail($sformatf("port %0d response without a grant two cycles before", rsp_port));
    key = fetch_key(rsp_port, rsp_data[31:19]);
    if (!outstanding.exists(key)) begin
      fail($sformatf("response for port %0d tag %0d that is not outstanding", rsp_port, rsp_data[31:19]));
      return;
    end
    fetch = outstanding[key];
    outstanding.delete(key);
    responses++;
    port_responses[fetch.port]++;
    port_last_response[fetch.port] = cycle;
    last_progress = cycle;

    if (!fetch_matches(fetch, rsp_data, cycle, sample, va))
      fail($sformatf("port %0d tag %0d ia %h tri %0d: data %h, expected %h", fetch.port, fetch.tag,
                     fetch.ia, fetch.triangle, rsp_data, sample));

    // sectors used after a clear were installed after it
    if (gen_known && fetch.accepted >= last_clear + 2) begin
      index_key = fetch.ia;
      if (!install_index.exists(index_key) || install_index[index_key] < last_clear)
        fail($sformatf("ia %h answered from an index sector installed before the last clear", fetch.ia));
      if (rsp_data[15:13] == STATUS_HIT && (!install_vertex.exists(va) || install_vertex[va] < last_clear))
        fail($sformatf("ia %h answered from vertex sector %h installed before the last clear", fetch.ia, va));
    end

    latency = int'(cycle - fetch.accepted - 1);
    if (latency < HIT_LATENCY)
      fail($sformatf("port %0d tag %0d answered %0d cycles after issue", fetch.port, fetch.tag, latency));
    if (fetch.known_hit) begin
      known_hits++;
      if (latency > max_hit_latency) max_hit_latency = latency;
      if (latency != HIT_LATENCY)
        fail($sformatf("hit on ia %h left after %0d cycles", fetch.ia, latency));
    end

    for (int i = 0; i < idle_starts.size(); i++)
      if (idle_starts[i] <= cycle - 2 && idle_ends[i] >= fetch.accepted + 2) begin
        fail($sformatf("bist_idle high at cycle %0d while port %0d tag %0d was inside", idle_starts[i],
                       fetch.port, fetch.tag));
        break;
      end
  endfunction

  // A fill request names a sector that some fetch inside the bank needs
  function automatic bit miss_wanted(bit kind, bit [29:0] address);
    int unsigned index_allowed[$];
    int unsigned windows[$];
    bit [31:0]   entry;
    foreach (outstanding[key]) begin
      fetch_t fetch;
      fetch = outstanding[key];
      if (!kind) begin
        if (fetch.ia[29:3] == address[29:3]) return 1;
        continue;
      end
      if (index_versions.exists(fetch.ia)) index_versions[fetch.ia].allowed(fetch.accepted, cycle, index_allowed);
      else begin
        index_allowed.delete();
        index_allowed.push_back(0);
      end
      window_history.allowed(fetch.accepted, cycle, windows);
      foreach (index_allowed[i]) begin
        entry = index_entry(index_sector(seed, fetch.ia, index_allowed[i]), fetch.triangle);
        if (entry_status(entry) != STATUS_HIT) continue;
        foreach (windows[w])
          if (vertex_address(entry, 7'(windows[w])) == address[26:0]) return 1;
      end
    end
    return 0;
  endfunction

  // Miss port and the L2 model behind it
  function automatic void receive_miss();
    sector_t sector;
    bit      resent;

    sector.kind = miss_data[36];
    sector.entry = miss_data[35:31];
    sector.gen = miss_data[30];
    sector.addr = miss_data[29:0];
    misses_received++;
    if (sector.kind) vertex_misses++;
    if (counting_warm) warm_sectors[{sector.kind, sector.addr}] = 1;
    if (fill_requests.exists({sector.kind, sector.addr})) fill_requests[{sector.kind, sector.addr}]++;
    else fill_requests[{sector.kind, sector.addr}] = 1;
    last_progress = cycle;

    if (bank_credits == 0) fail("miss sent without a credit");
    else bank_credits--;
    credit_returns.push_back(cycle + rng.between(1, credit_delay_max));
    if (sector.kind == 1'b0 && sector.addr[2:0] != 3'd0) fail("index miss address with nonzero [2:0]");
    if (sector.kind == 1'b1 && sector.addr[29:27] != 3'd0) fail("vertex miss address with nonzero [29:27]");
    if (int'(sector.entry) >= MERGE_ENTRIES) fail($sformatf("merge entry %0d out of range", sector.entry));
    if (!miss_wanted(sector.kind, sector.addr))
      fail($sformatf("fill request for %0d:%h, which no fetch inside the bank needs", sector.kind, sector.addr));

    foreach (l2_pending[i])
      if (l2_pending[i].entry == sector.entry) fail($sformatf("entry %0d sent again while open", sector.entry));
    if (active_on && active.entry == sector.entry)
      fail($sformatf("entry %0d sent again for %0d:%h while filling %0d:%h beat %0d (received %0d)", sector.entry,
                     sector.kind, sector.addr, active.kind, active.addr, active_beat, active.received));
    foreach (l2_pending[i])
      if (l2_pending[i].kind == sector.kind && l2_pending[i].addr == sector.addr && l2_pending[i].gen == sector.gen)
        fail($sformatf("second entry for sector %h of one generation", sector.addr));

    if (last_sent.exists(sector.entry) && last_sent[sector.entry] == miss_data) repeated_misses++;
    last_sent[sector.entry] = miss_data;

    resent = 0;
    foreach (dropped[i])
      if (dropped[i].entry == sector.entry && dropped[i].gen == sector.gen && dropped[i].kind == sector.kind
          && dropped[i].addr == sector.addr) begin
        resent = 1;
        dropped.delete(i);
        break;
      end
    if (!resent) allocations++;

    if (!gen_known && !inval_since_reset) begin
      gen_known = 1;
      current_gen = sector.gen;
    end

    // the top loses a miss sent while the link is down
    if (!fill_link_up) begin
      if (cycle >= link_low_since + 3) fail("miss sent while the link is down");
      dropped.push_back(sector);
      return;
    end

    if (sector.kind) begin
      sector.version = vertex_version(sector.addr[26:0]);
      sector.data = vertex_sector(seed, sector.addr[26:0], sector.version);
    end else begin
      sector.version = index_version({sector.addr[29:3], BANK});
      sector.data = {256'd0, index_sector(seed, {sector.addr[29:3], BANK}, sector.version)};
    end
    sector.received = cycle;
    sector.ready_at = cycle + rng.between(fill_latency_min, fill_latency_max);
    sector.held = hold_new_fills;
    l2_pending.push_back(sector);
    open_sectors = l2_pending.size() + (active_on ? 1 : 0);
    if (open_sectors > max_open_sectors) max_open_sectors = open_sectors;
    if (open_sectors > MERGE_ENTRIES) fail("more sectors open than merge entries");
  endfunction

  function automatic void complete_sector(sector_t sector);
    undo_valid = 0;
    if (gen_known && sector.gen == current_gen) begin
      undo_valid = 1;
      if (sector.kind) begin
        undo_residency = vertex_residency[sector.addr[4:0]];
        undo_installed = install_vertex.exists(sector.addr[26:0]);
        if (undo_installed) undo_install_cycle = install_vertex[sector.addr[26:0]];
      end else begin
        undo_residency = index_residency[sector.addr[7:3]];
        undo_installed = install_index.exists({sector.addr[29:3], BANK});
        if (undo_installed) undo_install_cycle = install_index[{sector.addr[29:3], BANK}];
      end
      record_install(sector);
    end
  endfunction

  // The last sector never reached the bank: take back its install
  function automatic void undo_install(sector_t sector);
    if (!undo_valid) return;
    undo_valid = 0;
    if (sector.kind) begin
      vertex_residency[sector.addr[4:0]] = undo_residency;
      if (undo_installed) install_vertex[sector.addr[26:0]] = undo_install_cycle;
      else install_vertex.delete(sector.addr[26:0]);
    end else begin
      index_residency[sector.addr[7:3]] = undo_residency;
      if (undo_installed) install_index[{sector.addr[29:3], BANK}] = undo_install_cycle;
      else install_index.delete({sector.addr[29:3], BANK});
    end
  endfunction

  function automatic void drive_fill();
    int candidates[$];
    int pick;
    int beats;

    fill_valid = 1'b0;
    if (stale_beats.size() > 0) begin
      drive_beat(stale_beats[0].sector, stale_beats[0].beat);
      void'(stale_beats.pop_front());
      return;
    end
    if (!link_knob || bist_mode_knob || fill_pause) return;

    // scripted beats as given, beat 0 under ready
    if (scripted_beats.size() > 0 && !active_on) begin
      if (scripted_beats[0].beat == 2'd0 && !fill_ready_before) return;
      drive_beat(scripted_beats[0].sector, scripted_beats[0].beat);
      void'(scripted_beats.pop_front());
      return;
    end

    // beat 0 only on a ready bank, the rest of the sector whenever it comes
    if (!active_on) begin
      if (!fill_ready_before) return;
      foreach (l2_pending[i])
        if (!l2_pending[i].held && l2_pending[i].ready_at <= cycle) candidates.push_back(i);
      if (candidates.size() == 0) return;
      pick = candidates[rng.below(candidates.size())];
      active = l2_pending[pick];
      l2_pending.delete(pick);
      active_on = 1;
      active_beat = 0;
      if (recording_starts) sector_starts.push_back(cycle);
    end

    if (active_beat > 0 && rng.percent(gap_rate)) return;
    drive_beat(active, 2'(active_beat));
    active_beat++;
    beats = active.kind ? VERTEX_BEATS : INDEX_BEATS;
    if (pause_after_beats > 0 && active_beat == pause_after_beats && active_beat < beats) begin
      fill_pause = 1;
      pause_after_beats = 0;
    end
    if (active_beat == beats) begin
      active_on = 0;
      sector_end_cycle = cycle;
      sector_end = active;
      complete_sector(active);
      last_progress = cycle;
    end
  endfunction

  function automatic void drive_beat(sector_t sector, bit [1:0] beat);
    fill_valid = 1'b1;
    fill_beat = beat;
    fill_kind = sector.kind;
    fill_entry = sector.entry;
    fill_gen = sector.gen;
    fill_addr = sector.addr;
    fill_data = sector.data[128*beat +: 128];
    beats_sent++;
  endfunction

  function automatic void release_held();
    foreach (l2_pending[i]) l2_pending[i].held = 0;
  endfunction

  function automatic void release_sector(bit kind, bit [29:0] address);
    foreach (l2_pending[i])
      if (l2_pending[i].kind == kind && l2_pending[i].addr == address) l2_pending[i].held = 0;
  endfunction

  // Link down: L2 forgets every request, the bank sends its open entries again
  function automatic void drop_link();
    last_sent.delete();
    foreach (l2_pending[i]) dropped.push_back(l2_pending[i]);
    if (active_on) dropped.push_back(active);

    // A beat is taken only if fill_link_up is high in its cycle and the
    // next, so a sector whose last beat came just before the link went down
    // is lost and its entry is sent again.
    if (sector_end_cycle == cycle - 1) begin
      dropped.push_back(sector_end);
      undo_install(sector_end);
    end
    l2_pending.delete();
    active_on = 0;
  endfunction

  // Core reset: the bank forgets everything; the rest of an interrupted
  // sector still reaches the bank afterwards
  function automatic void bank_reset();
    beat_t stale;
    outstanding.delete();
    if (active_on) begin
      for (int b = active_beat; b < (active.kind ? VERTEX_BEATS : INDEX_BEATS); b++) begin
        stale.beat = 2'(b);
        stale.sector = active;
        stale_beats.push_back(stale);
      end
    end
    active_on = 0;
    l2_pending.delete();
    dropped.delete();
    last_sent.delete();
    credit_returns.delete();
    bank_credits = 1;
    for (int i = 0; i < RING; i++) begin
      grant_ring[i] = '0;
      grant_history[i] = '0;
    end
    gen_known = 0;
    inval_since_reset = 0;
    last_inval = -1;
    clear_residency();
    window_history = new(window_knob);
    window_changed = cycle;
    if (responses > 0 || misses_received > 0) allocation_count_exact = 0;
    idle_starts.delete();
    idle_ends.delete();
    idle_open = 0;
    bist_running = 0;
    bist_finished = -1;
  endfunction

  // Request driver
  function automatic bit [12:0] allocate_tag(bit [1:0] port);
    bit [12:0] tag;
    for (int i = 0; i < 8192; i++) begin
      tag = next_tag[port];
      next_tag[port] = next_tag[port] + 1;
      if (!outstanding.exists(fetch_key(port, tag))) return tag;
    end
    fail("no free tag");
    return 0;
  endfunction

  // Draws are taken one per statement, because the order in which a
  // simulator evaluates the arguments of one call is not defined.
  function automatic bit [29:0] pool_address();
    bit [21:0] tag;
    bit [3:0]  set;
    tag = 22'(rng.between(1, pool_tags));
    set = 4'(rng.below(16));
    return index_address(tag, {1'b1, set}, BANK);
  endfunction

  function automatic bit [29:0] pick_address(bit [1:0] port);
    int draw;
    draw = rng.below(100);
    if (draw < warm_share[port])
      return index_address(22'd0, {1'b0, 4'(rng.below(16))}, BANK);
    if (draw < warm_share[port] + pool_share[port])
      return pool_address();
    cold_tag++;
    return index_address(22'(cold_tag), {1'b1, 4'(rng.below(16))}, BANK);
  endfunction

  function automatic void present(bit [1:0] port, bit [29:0] ia, bit [2:0] triangle);
    fetch_t fetch;
    fetch.port = port;
    fetch.tag = allocate_tag(port);
    fetch.ia = ia;
    fetch.triangle = triangle;
    fetch.accepted = cycle;
    classify(fetch);
    if (outstanding.size() == 0) last_progress = cycle;
    outstanding[fetch_key(port, fetch.tag)] = fetch;

    req_valid = 1'b1;
    req_port = port;
    req_addr = ia[29:3];
    req_tri = triangle;
    req_tag = fetch.tag;
    grant_ring[(cycle + 8) % RING][port] = 1'b1;
  endfunction

  function automatic void drive_request();
    bit [3:0]  usable;
    int        choices[$];
    bit [1:0]  port;
    bit [29:0] ia;
    bit [2:0]  triangle;

    req_valid = 1'b0;
    if (bist_mode_knob) return;
    if (directed.size() > 0) begin
      if (ready_before[directed[0].port]) begin
        present(directed[0].port, directed[0].ia, directed[0].triangle);
        void'(directed.pop_front());
      end
      return;
    end
    if (!traffic_on) return;
    // A full eager rate takes no draw, so the other tests keep their sequences.
    if (eager_port >= 0 && ready_before[eager_port] && (eager_rate >= 100 || rng.percent(eager_rate))) begin
      port = 2'(eager_port);
      ia = pick_address(port);
      triangle = 3'(rng.below(8));
      present(port, ia, triangle);
      return;
    end
    if (!rng.percent(traffic_rate)) return;
    usable = ready_before & port_enable;
    for (int p = 0; p < 4; p++)
      if (usable[p]) choices.push_back(p);
    if (choices.size() == 0) return;
    port = 2'(choices[rng.below(choices.size())]);
    ia = pick_address(port);
    triangle = 3'(rng.below(8));
    present(port, ia, triangle);
  endfunction

  function automatic void drive_grant();
    bit [3:0] grant;
    grant = grant_ring[cycle % RING];
    grant_ring[cycle % RING] = '0;
    for (int p = 0; p < 4; p++) begin
      if (pending_now[p] && rng.percent(pending_grant_rate)) grant[p] = 1'b1;
      if (rng.percent(extra_grant_rate)) grant[p] = 1'b1;
    end
    grant = (grant & ~hold_mask) | grant_once;
    grant_once = '0;
    rsp_grant = grant;
    grant_history[cycle % RING] = grant;
  endfunction

  function automatic void drive_credit();
    miss_credit = 1'b0;
    if (credit_returns.size() > 0 && credit_returns[0] <= cycle) begin
      miss_credit = 1'b1;
      bank_credits++;
      void'(credit_returns.pop_front());
    end
  endfunction

  // Per-cycle checks
  function automatic void check_cycle();
    int  held_hits[4];
    bit  old_inside;
    bit  old_open;

    if (!core_rst_n) begin
      if (cycle - reset_started >= 2) begin
        if (req_ready !== 4'd0) fail("req_ready high in reset");
        if (rsp_valid !== 1'b0) fail("rsp_valid high in reset");
        if (miss_valid !== 1'b0) fail("miss_valid high in reset");
        if (bist_done !== 1'b0) fail("bist_done high in reset");
        if (bist_fail !== 8'd0) fail("bist_fail set in reset");
        if (cfg_inval_busy !== 1'b0) fail("cfg_inval_busy high in reset");
        if (rsp_pending !== 4'd0) fail("rsp_pending set in reset");
        if (fill_ready !== 1'b0) fail("fill_ready high in reset");
        if (cfg_hit !== 1'b0 || cfg_miss !== 1'b0) fail("cfg_hit or cfg_miss pulse in reset");
      end
      return;
    end

    if ($isunknown({req_ready, rsp_valid, rsp_pending, miss_valid, cfg_inval_busy, cfg_hit, cfg_miss,
                    bist_idle, bist_done, bist_fail, fill_ready}))
      fail("control output unknown after reset");

    // nothing can have issued in the first cycles after a reset
    if (cycle <= reset_ended + 3 && {rsp_valid, rsp_pending, miss_valid, cfg_inval_busy, cfg_hit, cfg_miss,
                                     bist_done, bist_fail} !== '0)
      fail($sformatf("control outputs %b %b %b %b %b %b %b %b in cycle %0d after reset", rsp_valid, rsp_pending,
                     miss_valid, cfg_inval_busy, cfg_hit, cfg_miss, bist_done, bist_fail, cycle - reset_ended));
    if (rsp_valid && $isunknown(rsp_data)) fail("rsp_data unknown");
    if (miss_valid && $isunknown(miss_data)) fail("miss_data unknown");

    if (rsp_valid) check_response();
    if (miss_valid) receive_miss();
    if (cfg_hit) hit_pulses++;
    if (cfg_miss) miss_pulses++;

    // known hits leave in cycle 9
    foreach (outstanding[key])
      if (outstanding[key].known_hit && cycle > outstanding[key].accepted + 1 + HIT_LATENCY) begin
        fail($sformatf("hit on ia %h tri %0d (port %0d tag %0d, presented in cycle %0d) not answered in cycle %0d",
                       outstanding[key].ia, outstanding[key].triangle, outstanding[key].port, outstanding[key].tag,
                       outstanding[key].accepted, HIT_LATENCY));
        outstanding[key].known_hit = 0;
      end

    // held ports keep their pooled hits pending, under the cap
    for (int p = 0; p < 4; p++) held_hits[p] = 0;
    foreach (outstanding[key]) begin
      fetch_t fetch;
      fetch = outstanding[key];
      if (hold_mask[fetch.port] && fetch.resident && hold_since[fetch.port] <= fetch.accepted + 8) begin
        held_hits[fetch.port]++;
        if (cycle >= fetch.accepted + 13 && !rsp_pending[fetch.port])
          fail($sformatf("port %0d holds a response but rsp_pending is low", fetch.port));
      end
    end
    // Every issued fetch holds a pool place or a waiter place. Known hits hold
    // pool places, so their count is a lower bound on the pool's use.
    begin
      int places[4];
      int issued[4];
      int pool_total;
      int issued_total;
      pool_total = 0;
      issued_total = 0;
      for (int p = 0; p < 4; p++) begin
        places[p] = 0;
        issued[p] = 0;
      end
      foreach (outstanding[key])
        if (outstanding[key].accepted < cycle) begin
          issued[outstanding[key].port]++;
          if (outstanding[key].resident) places[outstanding[key].port]++;
        end
      for (int p = 0; p < 4; p++) begin
        if (places[p] > PORT_POOL_CAP) fail($sformatf("port %0d holds %0d pool places, over its cap", p, places[p]));
        if (issued[p] > PORT_POOL_CAP + PORT_WAITER_CAP)
          fail($sformatf("port %0d has %0d fetches inside, more than its pool and waiter shares", p, issued[p]));
        if (places[p] > most_places[p]) most_places[p] = places[p];
        pool_total += places[p];
        issued_total += issued[p];
      end
      if (pool_total > RESPONSE_POOL) fail($sformatf("%0d pool places in use", pool_total));
      if (issued_total > RESPONSE_POOL + WAITER_PLACES)
        fail($sformatf("%0d fetches inside, more than the pool and the waiter store", issued_total));
    end

    for (int p = 0; p < 4; p++) begin
      if (held_hits[p] > PORT_POOL_CAP) fail($sformatf("port %0d holds %0d responses, over its cap", p, held_hits[p]));
      if (rsp_pending[p] && cycle - port_last_response[p] > 3) begin
        bit any;
        any = 0;
        foreach (outstanding[key]) if (outstanding[key].port == p) any = 1;
        if (!any) fail($sformatf("rsp_pending[%0d] high with nothing outstanding", p));
      end
    end

    // generation status
    old_inside = 0;
    old_open = 0;
    if (last_inval >= 0) begin
      foreach (outstanding[key]) if (outstanding[key].accepted <= last_inval + 1) old_inside = 1;
      foreach (l2_pending[i]) if (l2_pending[i].received < last_inval) old_open = 1;
      if (active_on && active.received < last_inval) old_open = 1;
    end
    if (old_inside) quiet_old_since = cycle;
    if (cycle >= last_inval + 3 && old_open && !cfg_inval_busy)
      fail("cfg_inval_busy low while an entry of the previous generation is open");
    if (cycle >= quiet_old_since + 3 && cfg_inval_busy)
      fail("cfg_inval_busy high with no entry of the previous generation");

    // idle status
    if (bist_idle && !idle_open) begin
      idle_starts.push_back(cycle);
      idle_ends.push_back(NEVER);
      idle_open = 1;
    end else if (!bist_idle && idle_open) begin
      idle_ends[idle_ends.size() - 1] = cycle - 1;
      idle_open = 0;
    end
    while (idle_starts.size() > 8) begin
      void'(idle_starts.pop_front());
      void'(idle_ends.pop_front());
    end
    if (outstanding.size() > 0 || l2_pending.size() > 0 || active_on || miss_valid || credit_returns.size() > 0
        || directed.size() > 0 || bist_mode_knob || bist_running || stale_beats.size() > 0
        || scripted_beats.size() > 0)
      quiet_since = cycle;
    if (cycle >= quiet_since + 12 && !bist_idle) fail("bist_idle low in a quiet bank");
    if (cycle >= quiet_since + 12 && cycle >= reset_ended + 4 && req_ready !== 4'hF)
      fail($sformatf("req_ready %b in a quiet bank", req_ready));

    // fill handshake
    if (!fill_link_up && cycle >= link_low_since + 3 && fill_ready) fail("fill_ready high while the link is down");
    if (bist_mode_knob && cycle >= mode_since + 3 && fill_ready) fail("fill_ready high in BIST mode");
    if (cycle >= quiet_since + 12 && cycle >= reset_ended + 4 && fill_link_up && cycle >= link_high_since + 4
        && !fill_ready)
      fail("fill_ready low in a quiet bank with the link up");

    // BIST status
    if (bist_mode_knob && cycle >= mode_since + 2 && req_ready !== 4'd0) fail("req_ready high in BIST mode");
    if (cycle == reset_ended + 4 && !bist_mode_knob && req_ready !== 4'hF) fail("req_ready not all high 4 cycles after reset");
    if (bist_mode_knob && (rsp_valid || miss_valid)) fail("response or miss in BIST mode");
    if (bist_fail !== 8'd0) fail($sformatf("bist_fail %b on good memories", bist_fail));
    if (bist_running && !bist_done) bist_seen_low = 1;
    if (bist_running && !bist_seen_low && cycle >= bist_started + 5) begin
      fail("bist_done still high after a start");
      bist_seen_low = 1;
    end
    if (bist_running && bist_seen_low && bist_done) begin
      if (cycle - bist_started < BIST_CYCLES || cycle - bist_started > BIST_CYCLES + 16)
        fail($sformatf("March C- took %0d cycles, expected %0d", cycle - bist_started, BIST_CYCLES));
      bist_running = 0;
      bist_finished = cycle;
    end
    if (!bist_running && bist_finished < 0 && bist_done) fail("bist_done high without a run");
    if (!bist_running && bist_finished >= 0 && !bist_done) fail("bist_done fell after the run ended");
  endfunction

  // Per-cycle drive
  function automatic void drive_cycle();
    core_rst_n = !reset_knob;
    rsp_grant = '0;
    cfg_inval = 1'b0;
    bist_start = 1'b0;
    miss_credit = 1'b0;
    req_valid = 1'b0;
    fill_valid = 1'b0;
    fill_link_up = link_knob;
    bist_mode = bist_mode_knob;
    if (!bist_mode_knob) mode_since = cycle + 1;

    if (cfg_vwindow !== window_knob) begin
      window_history.add(window_knob, cycle);
      window_history.retire(cycle, cycle + 2);
      window_changed = cycle;
      foreach (outstanding[key]) begin
        outstanding[key].known_hit = 0;
        outstanding[key].resident = 0;
      end
    end
    cfg_vwindow = window_knob;

    if (reset_knob) begin
      if (core_rst_n_before) begin
        reset_started = cycle;
        bank_reset();
      end
      core_rst_n_before = 0;
      return;
    end
    if (!core_rst_n_before) reset_ended = cycle;
    core_rst_n_before = 1;

    if (fill_link_before && !link_knob) begin
      link_low_since = cycle;
      drop_link();
    end
    if (!fill_link_before && link_knob) link_high_since = cycle;
    fill_link_before = link_knob;

    drive_request();
    drive_grant();
    drive_fill();
    drive_credit();

    if (inval_request && !busy_now && cycle >= last_inval + 6) begin
      cfg_inval = 1'b1;
      inval_request = 0;
      last_inval = cycle;
      quiet_old_since = cycle;
      inval_since_reset = 1;
      if (gen_known) current_gen = !current_gen;
      retire_versions(cycle - 1, cycle + 2);
      clear_residency();
    end

    if (bist_start_request) begin
      bist_start = 1'b1;
      bist_start_request = 0;
      bist_started = cycle;
      bist_running = 1;
      bist_seen_low = 0;
      bist_finished = -1;
      clear_residency();
    end
  endfunction

  always @(negedge core_clk) begin
    cycle++;
    ready_before = ready_now;
    ready_now = req_ready;
    pending_now = rsp_pending;
    busy_now = cfg_inval_busy;
    fill_ready_before = fill_ready_now;
    fill_ready_now = fill_ready === 1'b1;
    if (checks_on) check_cycle();
    drive_cycle();
    if (checks_on && outstanding.size() > 0 && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles with %0d fetches outstanding", STALL_LIMIT, outstanding.size()));
      finish();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      finish();
    end
  end

  // Test program helpers
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reset_bank(int length);
    reset_knob = 1;
    cycles(length);
    reset_knob = 0;
    cycles(1);
  endtask

  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    while (outstanding.size() > 0 || directed.size() > 0 || l2_pending.size() > 0 || active_on
           || stale_beats.size() > 0 || scripted_beats.size() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d outstanding, %0d sectors", limit, outstanding.size(),
                       l2_pending.size()));
        finish();
      end
      cycles(1);
    end
    cycles(16);
  endtask

  task automatic wait_directed();
    while (directed.size() > 0) cycles(1);
  endtask

  function automatic void queue_fetch(bit [1:0] port, bit [29:0] ia, bit [2:0] triangle);
    directed_t item;
    item.port = port;
    item.ia = ia;
    item.triangle = triangle;
    directed.push_back(item);
  endfunction

  // Tag-0 sectors sit alone in their sets, so each is fetched from L2 once
  task automatic warm_up();
    int misses_before;
    misses_before = misses_received;
    warm_sectors.delete();
    for (int set = 0; set < 16; set++)
      for (int t = 0; t < 8; t++)
        queue_fetch(2'((set + t) % 4), index_address(22'd0, 5'(set), BANK), 3'(t));
    counting_warm = 1;
    wait_quiet(4000);
    counting_warm = 0;
    if (misses_received - misses_before != warm_sectors.size())
      fail($sformatf("warm-up sent %0d misses for %0d sectors", misses_received - misses_before, warm_sectors.size()));
  endtask

  task automatic invalidate();
    longint start;
    start = cycle;
    inval_request = 1;
    while (inval_request) begin
      if (cycle - start > 5000) begin
        fail("cfg_inval_busy did not fall for an invalidate");
        finish();
      end
      cycles(1);
    end
    cycles(2);
  endtask

  task automatic run_bist();
    traffic_on = 0;
    wait_quiet(20000);
    bist_mode_knob = 1;
    cycles(3);
    bist_start_request = 1;
    cycles(4);
    while (bist_running) begin
      if (cycle - bist_started > 40000) begin
        fail("BIST did not finish");
        finish();
      end
      cycles(1);
    end
    bist_mode_knob = 0;
    cycles(2);
  endtask

  function automatic void default_knobs();
    traffic_on = 0;
    traffic_rate = 100;
    for (int p = 0; p < 4; p++) begin
      warm_share[p] = 80;
      pool_share[p] = 15;
    end
    pool_tags = 6;
    port_enable = 4'hF;
    hold_mask = '0;
    grant_once = '0;
    pending_grant_rate = 100;
    extra_grant_rate = 0;
    fill_latency_min = 10;
    fill_latency_max = 60;
    gap_rate = 10;
    credit_delay_max = 4;
    hold_new_fills = 0;
    fill_pause = 0;
    pause_after_beats = 0;
    eager_port = -1;
    eager_rate = 100;
    link_knob = 1;
    inval_request = 0;
    bist_mode_knob = 0;
    bist_start_request = 0;
  endfunction

  function automatic void set_hold(bit [3:0] mask);
    for (int p = 0; p < 4; p++)
      if (mask[p] && !hold_mask[p]) begin
        hold_since[p] = cycle + 1;
        foreach (outstanding[key]) if (outstanding[key].port == p) outstanding[key].known_hit = 0;
      end
    hold_mask = mask;
  endfunction

  function automatic void finish();
    $display("responses %0d, known hits %0d, misses %0d (%0d vertex), allocations %0d, beats %0d, most open sectors %0d",
             responses, known_hits, misses_received, vertex_misses, allocations, beats_sent, max_open_sectors);
    $display("cfg_hit pulses %0d, cfg_miss pulses %0d", hit_pulses, miss_pulses);
    if (known_hits > 0) $display("FIGURE hit_latency_max_cycles %0d", max_hit_latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // Test programs

  // full-rate hits with misses, merges, fills and replays mixed in
  task automatic test_workload();
    int responses_before;
    int hits_before;

    warm_up();

    traffic_on = 1;
    for (int p = 0; p < 4; p++) begin
      warm_share[p] = 100;
      pool_share[p] = 0;
    end
    responses_before = responses;
    hits_before = hit_pulses;
    cycles(400);
    traffic_on = 0;
    wait_quiet(2000);
    if (hit_pulses - hits_before != responses - responses_before)
      fail($sformatf("cfg_hit counted %0d of %0d warm hits", hit_pulses - hits_before, responses - responses_before));

    for (int p = 0; p < 4; p++) begin
      warm_share[p] = 85;
      pool_share[p] = 12;
    end
    pool_tags = 4;
    traffic_on = 1;
    cycles(3000);
    gap_rate = 40;
    fill_latency_min = 2;
    fill_latency_max = 12;
    cycles(2000);

    // sectors back to back, to fill the sector buffers
    gap_rate = 0;
    fill_latency_min = 1;
    fill_latency_max = 3;
    for (int p = 0; p < 4; p++) begin
      warm_share[p] = 40;
      pool_share[p] = 30;
    end
    pool_tags = 8;
    cycles(1500);
    traffic_on = 0;
    wait_quiet(4000);
  endtask

  // more distinct misses than merge entries, with a long fill latency
  task automatic test_parked();
    warm_up();
    fill_latency_min = 300;
    fill_latency_max = 700;
    credit_delay_max = 2;
    // one fetch a sector first, so that waiters alone cannot fill the store
    // before every entry is open
    for (int t = 0; t < 2; t++)
      for (int i = 0; i < 48; i++)
        queue_fetch(2'(i % 4), index_address(22'(100 + i), {1'b1, 4'(i % 16)}, BANK), 3'(t * 3));
    cycles(200);
    for (int p = 0; p < 4; p++) begin
      warm_share[p] = 100;
      pool_share[p] = 0;
    end
    traffic_on = 1;
    traffic_rate = 50;
    cycles(1500);
    traffic_on = 0;
    wait_quiet(20000);
    if (max_open_sectors != MERGE_ENTRIES)
      fail($sformatf("at most %0d sectors open, expected the table to fill at %0d", max_open_sectors, MERGE_ENTRIES));
  endtask

  // invalidate in mid traffic, and a fill requested before it that arrives after it
  task automatic test_invalidate();
    bit [29:0] warm;
    bit [29:0] cold;
    bit [31:0] entry;

    warm_up();

    // resident sector rewritten and invalidated
    warm = index_address(22'd0, 5'd3, BANK);
    entry = index_entry(index_sector(seed, warm, 0), 3'd0);
    rewrite_index(warm);
    rewrite_vertex(vertex_address(entry, 7'd0));
    invalidate();
    for (int t = 0; t < 8; t++) queue_fetch(2'(t % 4), warm, 3'(t));
    wait_quiet(3000);

    // old fill held past the invalidate and a new miss on the same sector
    for (int round = 0; round < 2; round++) begin
      int misses_before;
      cold = index_address(22'(200 + round), 5'd17, BANK);
      hold_new_fills = 1;
      misses_before = misses_received;
      queue_fetch(2'd0, cold, 3'd0);
      while (misses_received == misses_before) cycles(1);
      hold_new_fills = 0;
      fill_latency_min = 80;
      fill_latency_max = 80;
      rewrite_index(cold);
      invalidate();
      cycles(6);
      if (!busy_now) fail("cfg_inval_busy low with a held fill of the previous generation");
      misses_before = misses_received;
      queue_fetch(2'd1, cold, 3'd1);
      while (misses_received == misses_before) cycles(1);
      if (round == 0) release_held();
      else begin
        while (l2_pending.size() > 1 || active_on) cycles(1);
        cycles(20);
        release_held();
      end
      wait_quiet(3000);
      fill_latency_min = 10;
      fill_latency_max = 60;
    end

    // invalidates in traffic
    traffic_on = 1;
    for (int i = 0; i < 6; i++) begin
      cycles(300);
      rewrite_index(index_address(22'd0, 5'(rng.below(16)), BANK));
      rewrite_index(pool_address());
      invalidate();
    end
    cycles(300);
    traffic_on = 0;
    wait_quiet(4000);
  endtask

  // one port's grants withheld: its cap holds and the others flow
  task automatic watch_others(int length, int longest_gap, ref int most, input int held_port = 0);
    for (int i = 0; i < length; i++) begin
      int held;
      held = 0;
      foreach (outstanding[key]) if (outstanding[key].port == held_port) held++;
      if (held > most) most = held;
      for (int p = 0; p < 4; p++)
        if (p != held_port && cycle - port_last_response[p] > longest_gap) begin
          fail($sformatf("port %0d got no response for %0d cycles while port %0d was held", p, longest_gap,
                         held_port));
          port_last_response[p] = cycle;
        end
      cycles(1);
    end
  endtask

  task automatic test_grant_hold();
    int most;

    warm_up();

    // pooled hits on each held port in turn, offered on every cycle that it is ready
    for (int held_port = 0; held_port < 4; held_port++) begin
      set_hold(4'(1 << held_port));
      for (int p = 0; p < 4; p++) begin
        warm_share[p] = (p == held_port) ? 100 : 70;
        pool_share[p] = (p == held_port) ? 0 : 25;
        port_last_response[p] = cycle;
        most_places[p] = 0;
      end
      eager_port = held_port;
      traffic_on = 1;
      most = 0;
      watch_others(held_port == 0 ? 1500 : 600, 400, most, held_port);
      $display("held port %0d: at most %0d fetches inside, %0d known pool places", held_port, most,
               most_places[held_port]);
      if (most > PORT_POOL_CAP)
        fail($sformatf("held port %0d reached %0d responses, over its cap of %0d", held_port, most, PORT_POOL_CAP));
      if (most_places[held_port] == 0) fail($sformatf("held port %0d never held a pool place", held_port));
      eager_port = -1;
      set_hold(4'b0000);
      traffic_on = 0;
      wait_quiet(3000);
    end
    warm_share[0] = 100;
    pool_share[0] = 0;

    // held port with misses: its waiters must not stop the others
    set_hold(4'b0001);
    fill_latency_min = 100;
    fill_latency_max = 300;
    warm_share[0] = 0;
    pool_share[0] = 30;
    for (int p = 1; p < 4; p++) port_last_response[p] = cycle;
    traffic_on = 1;
    // fills take up to 300 cycles here, and a full waiter store rightly closes every port
    watch_others(2000, 1000, most);
    traffic_on = 0;
    cycles(400);
    set_hold(4'b0000);
    wait_quiet(6000);
  endtask

  // March C-, then tag-0 fetches on the warm cache must fetch again
  task automatic test_bist();
    warm_up();
    traffic_on = 1;
    cycles(300);
    run_bist();
    warm_up();
    traffic_on = 1;
    cycles(500);
    run_bist();
    traffic_on = 1;
    cycles(500);
    traffic_on = 0;
    wait_quiet(4000);
  endtask

  // core reset in mid-fill and mid-traffic, then the same sector at once
  task automatic test_core_reset();
    warm_up();
    for (int p = 0; p < 4; p++) begin
      warm_share[p] = 60;
      pool_share[p] = 30;
    end
    gap_rate = 30;
    for (int round = 0; round < 3; round++) begin
      sector_t cut;
      bit [29:0] ia;
      traffic_on = 1;
      cycles(300);
      while (!(active_on && active_beat == 1)) cycles(1);
      fill_pause = 1;
      cut = active;
      reset_knob = 1;
      cycles(4 + round);
      traffic_on = 0;
      reset_knob = 0;
      fill_pause = 0;
      ia = cut.kind ? index_address(22'd0, 5'd0, BANK) : {cut.addr[29:3], BANK};
      if (cut.kind) begin
        bit [29:0] source;
        source = 0;
        for (int s = 16; s < 32 && source == 0; s++)
          for (int tag = 1; tag <= pool_tags && source == 0; tag++)
            for (int t = 0; t < 8; t++) begin
              bit [29:0] candidate;
              bit [31:0] entry;
              candidate = index_address(22'(tag), 5'(s), BANK);
              entry = index_entry(index_sector(seed, candidate, index_version(candidate)), 3'(t));
              if (entry_status(entry) == STATUS_HIT && vertex_address(entry, window_knob) == cut.addr[26:0]) begin
                source = candidate;
                queue_fetch(2'(round), candidate, 3'(t));
                break;
              end
            end
      end
      queue_fetch(2'(round), ia, 3'd0);
      cycles(1);
      traffic_on = 1;
      cycles(300);
      traffic_on = 0;
      wait_quiet(4000);
    end
  endtask

  // Split sector: the link pauses after some beats of sector B while a new
  // miss allocates an entry, then the rest of B arrives and must install.
  // Index sectors use triangles without a vertex lookup, vertex sectors come
  // from warm index sectors under a window that no fetch used before.
  task automatic wait_misses(int count, int limit);
    longint start;
    start = cycle;
    while (misses_received < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d of %0d fill requests after %0d cycles", misses_received, count, limit));
        finish();
      end
      cycles(1);
    end
  endtask

  task automatic wait_pause(int limit);
    longint start;
    start = cycle;
    while (!fill_pause) begin
      if (cycle - start > limit) begin
        fail("the split sector did not start");
        finish();
      end
      cycles(1);
    end
  endtask

  task automatic split_sector(bit vertex);
    bit [29:0] ia[4];
    bit [2:0]  triangle[4];
    bit [26:0] va[4];
    bit [29:0] target;
    int        found;
    int        first_miss;
    int        sectors;

    found = 0;
    if (!vertex) begin
      for (int tag = 700; found < 3; tag++)
        for (int t = 0; t < 8; t++) begin
          bit [29:0] candidate;
          candidate = index_address(22'(tag), 5'(20 + found), BANK);
          if (entry_status(index_entry(index_sector(seed, candidate, index_version(candidate)), 3'(t))) != STATUS_HIT) begin
            ia[found] = candidate;
            triangle[found] = 3'(t);
            found++;
            break;
          end
        end
    end else begin
      window_knob = 7'd9;
      cycles(20);
      for (int set = 0; set < 16 && found < 4; set++)
        for (int t = 0; t < 8 && found < 4; t++) begin
          bit [29:0] candidate;
          bit [31:0] entry;
          bit        fresh;
          candidate = index_address(22'd0, 5'(set), BANK);
          entry = index_entry(index_sector(seed, candidate, index_version(candidate)), 3'(t));
          if (entry_status(entry) != STATUS_HIT) continue;
          fresh = 1;
          for (int i = 0; i < found; i++) if (va[i] == vertex_address(entry, 7'd9)) fresh = 0;
          if (!fresh) continue;
          ia[found] = candidate;
          triangle[found] = 3'(t);
          va[found] = vertex_address(entry, 7'd9);
          found++;
        end
      if (found < 4) fail("too few vertex sectors for the split sector test");
    end
    sectors = vertex ? 4 : 3;
    target = vertex ? {3'd0, va[1]} : {ia[1][29:3], 3'd0};

    // A and B wait at L2, and B alone is returned
    first_miss = misses_received;
    hold_new_fills = 1;
    queue_fetch(2'd0, ia[0], triangle[0]);
    wait_misses(first_miss + 1, 500);
    queue_fetch(2'd1, ia[1], triangle[1]);
    wait_misses(first_miss + 2, 500);
    pause_after_beats = vertex ? 2 : 1;
    release_sector(vertex, target);
    wait_pause(500);

    // a new entry opens between the beats of B
    for (int round = 2; round < sectors; round++) begin
      queue_fetch(2'(round), ia[round], triangle[round]);
      wait_misses(first_miss + round + 1, 500);
      cycles(10);
      if (round + 1 < sectors) pause_after_beats = round + 1;
      fill_pause = 0;
      if (round + 1 < sectors) wait_pause(200);
    end
    cycles(100);
    hold_new_fills = 0;
    release_held();
    wait_quiet(3000);
    if (misses_received - first_miss != sectors)
      fail($sformatf("%0d fill requests for %0d sectors around a split sector", misses_received - first_miss, sectors));

    // B is cached
    first_miss = misses_received;
    queue_fetch(2'd3, ia[1], triangle[1]);
    wait_quiet(1000);
    if (misses_received != first_miss) fail($sformatf("split sector %h was not installed", target));
    if (vertex) begin
      window_knob = 7'd0;
      cycles(20);
    end
  endtask

  // fill link down in mid-fill: open entries are sent again
  task automatic test_link_down();
    warm_up();
    split_sector(0);
    split_sector(1);
    for (int p = 0; p < 4; p++) begin
      warm_share[p] = 60;
      pool_share[p] = 30;
    end
    gap_rate = 30;
    for (int round = 0; round < 3; round++) begin
      longint up;
      traffic_on = 1;
      cycles(300);
      while (!(active_on && active_beat == 1)) cycles(1);
      link_knob = 0;
      cycles(40 + 20 * round);
      link_knob = 1;
      up = cycle;
      queue_fetch(2'(round), active.kind ? index_address(22'd0, 5'd1, BANK) : {active.addr[29:3], BANK}, 3'd2);
      while (dropped.size() > 0) begin
        if (cycle - up > 400) begin
          fail($sformatf("%0d open entries not sent again after the link came up", dropped.size()));
          dropped.delete();
        end
        cycles(1);
      end
      cycles(200);
      traffic_on = 0;
      wait_quiet(4000);
    end
  endtask

  // vertex window changes in traffic
  task automatic test_window();
    warm_up();
    traffic_on = 1;
    for (int i = 0; i < 6; i++) begin
      cycles(400);
      window_knob = 7'(rng.below(4));
    end
    cycles(400);
    window_knob = 7'd0;
    traffic_on = 0;
    wait_quiet(4000);
  endtask

  // everything at random
  task automatic test_random();
    warm_up();
    traffic_on = 1;
    for (int phase = 0; phase < 16; phase++) begin
      int draw;
      traffic_rate = rng.between(30, 100);
      for (int p = 0; p < 4; p++) begin
        warm_share[p] = rng.between(20, 90);
        pool_share[p] = rng.between(0, 100 - warm_share[p]);
      end
      pool_tags = rng.between(2, 10);
      pending_grant_rate = rng.between(30, 100);
      extra_grant_rate = rng.between(0, 20);
      fill_latency_min = rng.between(2, 40);
      fill_latency_max = fill_latency_min + rng.between(0, 200);
      gap_rate = rng.between(0, 50);
      credit_delay_max = rng.between(1, 20);
      set_hold(rng.percent(20) ? 4'(1 << rng.below(4)) : 4'b0000);
      draw = rng.below(10);
      if (draw == 0) begin
        rewrite_index(index_address(22'd0, 5'(rng.below(16)), BANK));
        invalidate();
      end else if (draw == 1) begin
        window_knob = 7'(rng.below(3));
      end else if (draw == 2) begin
        link_knob = 0;
        cycles(rng.between(5, 60));
        link_knob = 1;
      end
      cycles(400);
    end
    set_hold(4'b0000);
    traffic_on = 0;
    wait_quiet(8000);
    window_knob = 7'd0;
    run_bist();
    warm_up();
  endtask

  // Directed helpers
  function automatic int requests_for(bit kind, bit [29:0] address);
    if (fill_requests.exists({kind, address})) return fill_requests[{kind, address}];
    return 0;
  endfunction

  function automatic bit [29:0] index_request(bit [29:0] ia);
    return {ia[29:3], 3'd0};
  endfunction

  function automatic int outstanding_on(int port);
    int count;
    count = 0;
    foreach (outstanding[key]) if (outstanding[key].port == port) count++;
    return count;
  endfunction

  // An index sector of the miss region with a triangle that needs no vertex
  // sector, so that the fetch ends with the index fill
  function automatic void index_only(int tag, bit [4:0] set, output bit [29:0] ia, output bit [2:0] triangle,
                                     output bit found);
    found = 0;
    ia = index_address(22'(tag), set, BANK);
    for (int t = 0; t < 8 && !found; t++)
      if (entry_status(index_entry(index_sector(seed, ia, index_version(ia)), 3'(t))) != STATUS_HIT) begin
        triangle = 3'(t);
        found = 1;
      end
  endfunction

  function automatic bit take_pending(bit kind, bit [29:0] address, output sector_t sector);
    foreach (l2_pending[i])
      if (l2_pending[i].kind == kind && l2_pending[i].addr == address) begin
        sector = l2_pending[i];
        l2_pending.delete(i);
        return 1;
      end
    return 0;
  endfunction

  function automatic void script_beat(sector_t sector, bit [1:0] beat);
    beat_t item;
    item.beat = beat;
    item.sector = sector;
    scripted_beats.push_back(item);
  endfunction

  task automatic wait_script(int limit);
    longint start;
    start = cycle;
    while (scripted_beats.size() > 0) begin
      if (cycle - start > limit) begin
        fail("scripted beats not sent");
        finish();
      end
      cycles(1);
    end
  endtask

  // Vertex replacement as the specification defines it. Bit 0 names the
  // pair to replace from, bit 1 the way within ways 0 and 1, bit 2 the way
  // within ways 2 and 3.
  bit [26:0] lru_va[32][4];
  bit [3:0]  lru_valid[32];
  bit [2:0]  lru_bits[32];

  function automatic void lru_touch(bit [4:0] set, bit [1:0] way);
    lru_bits[set][0] = !way[1];
    if (way[1]) lru_bits[set][2] = !way[0];
    else lru_bits[set][1] = !way[0];
  endfunction

  // true on a hit
  function automatic bit lru_access(bit [26:0] va);
    bit [4:0] set;
    bit [1:0] way;
    set = va[4:0];
    for (int w = 0; w < 4; w++)
      if (lru_valid[set][w] && lru_va[set][w] == va) begin
        lru_touch(set, 2'(w));
        return 1;
      end
    if (!lru_valid[set][0]) way = 2'd0;
    else if (!lru_valid[set][1]) way = 2'd1;
    else if (!lru_valid[set][2]) way = 2'd2;
    else if (!lru_valid[set][3]) way = 2'd3;
    else way = lru_bits[set][0] ? {1'b1, lru_bits[set][2]} : {1'b0, lru_bits[set][1]};
    lru_valid[set][way] = 1'b1;
    lru_va[set][way] = va;
    lru_touch(set, way);
    return 0;
  endfunction

  // Replacement order: five vertex sectors in each vertex set, fetched one
  // at a time from a cleared bank. A fetch misses exactly when the tree LRU
  // has evicted its sector, which shows as a fill request. Sets 0 to 15 get
  // their five tags from one warm entry under five vertex windows.
  bit [29:0] source_ia[32][5];
  bit [2:0]  source_tri[32][5];
  bit [26:0] source_va[32][5];

  task automatic replacement_fetch(int set, int sector, int port);
    bit    hit;
    int    requests_before;
    string expected;
    if (window_knob != source_va[set][sector][26:20]) begin
      window_knob = source_va[set][sector][26:20];
      cycles(20);
    end
    hit = lru_access(source_va[set][sector]);
    requests_before = requests_for(1'b1, {3'd0, source_va[set][sector]});
    queue_fetch(2'(port), source_ia[set][sector], source_tri[set][sector]);
    wait_quiet(3000);
    expected = hit ? "hit" : "miss";
    if (requests_for(1'b1, {3'd0, source_va[set][sector]}) - requests_before != (hit ? 0 : 1))
      fail($sformatf("vertex sector %h in set %0d: %s expected, %0d fill requests", source_va[set][sector], set,
                     expected, requests_for(1'b1, {3'd0, source_va[set][sector]}) - requests_before));
  endtask

  task automatic test_replacement();
    int found[32];
    int port;

    for (int s = 0; s < 32; s++) begin
      found[s] = 0;
      lru_valid[s] = '0;
      lru_bits[s] = '0;
    end
    for (int tag = 2000; tag < 2400; tag++)
      for (int iset = 16; iset < 32; iset++) begin
        bit [29:0] ia;
        ia = index_address(22'(tag), 5'(iset), BANK);
        for (int t = 0; t < 8; t++) begin
          bit [31:0] entry;
          bit [26:0] va;
          bit        fresh;
          entry = index_entry(index_sector(seed, ia, index_version(ia)), 3'(t));
          if (entry_status(entry) != STATUS_HIT) continue;
          va = vertex_address(entry, window_knob);
          if (found[va[4:0]] >= 5) continue;
          fresh = 1;
          for (int i = 0; i < found[va[4:0]]; i++) if (source_va[va[4:0]][i] == va) fresh = 0;
          if (!fresh) continue;
          source_ia[va[4:0]][found[va[4:0]]] = ia;
          source_tri[va[4:0]][found[va[4:0]]] = 3'(t);
          source_va[va[4:0]][found[va[4:0]]] = va;
          found[va[4:0]]++;
        end
      end
    // Tags 0 to 3 of the warm index sets, since 128 entries of tag 0 miss
    // one of the 16 vertex sets for about one seed in fifty.
    for (int t = 0; t < 512; t++) begin
      bit [29:0] ia;
      bit [31:0] entry;
      bit [26:0] va;
      ia = index_address(22'(t / 128), 5'((t / 8) % 16), BANK);
      entry = index_entry(index_sector(seed, ia, index_version(ia)), 3'(t % 8));
      va = vertex_address(entry, 7'd0);
      if (entry_status(entry) != STATUS_HIT || found[va[4:0]] > 0) continue;
      for (int window = 0; window < 5; window++) begin
        source_ia[va[4:0]][window] = ia;
        source_tri[va[4:0]][window] = 3'(t % 8);
        source_va[va[4:0]][window] = vertex_address(entry, 7'(window));
      end
      found[va[4:0]] = 5;
    end
    for (int s = 0; s < 32; s++)
      if (found[s] < 5) fail($sformatf("only %0d vertex sectors found for set %0d", found[s], s));

    fill_latency_min = 2;
    fill_latency_max = 12;
    port = 0;

    // sectors 0 to 3 fill ways 0 to 3
    for (int sector = 0; sector < 4; sector++)
      for (int s = 0; s < 32; s++) begin
        replacement_fetch(s, sector, port);
        port = (port + 1) % 4;
      end

    // hits on ways 0 and 1 turn the tree to ways 2 and 3
    for (int s = 0; s < 32; s++) begin
      replacement_fetch(s, 0, port);
      replacement_fetch(s, 1, port);
      port = (port + 1) % 4;
    end

    // sector 4 replaces way 2, and then the evicted sector comes back
    for (int s = 0; s < 32; s++) begin
      replacement_fetch(s, 4, port);
      port = (port + 1) % 4;
    end
    for (int s = 0; s < 32; s++)
      for (int sector = 0; sector < 4; sector++) begin
        replacement_fetch(s, (sector + 2) % 4, port);
        port = (port + 1) % 4;
      end
    window_knob = 7'd0;
    cycles(20);
  endtask

  // Fill assembly order, the link rate and short resets behind fill ops
  task automatic test_fill_order();
    bit [29:0] ia;
    bit [2:0]  triangle;
    bit [26:0] va;
    bit        found;
    sector_t   sector;
    sector_t   spoiled;
    int        first;
    int        fetches;
    bit        used[bit [26:0]];
    real       interval;

    // A core reset at each distance behind the last beat of an index
    // sector: the fetch after it must miss, whether the sector's fill op
    // was before, in or past its compare stage. Two cycles is the shortest
    // reset that the top's synchronizer and reset register give a bank.
    fill_latency_min = 2;
    fill_latency_max = 6;
    for (int offset = 0; offset < 14; offset++) begin
      int requests_before;
      found = 0;
      for (int tag = 2600 + 20 * offset; !found; tag++) index_only(tag, 5'(16 + offset), ia, triangle, found);
      sector_end_cycle = -1;
      queue_fetch(2'(offset % 4), ia, triangle);
      for (int i = 0; i < 1000 && !(sector_end_cycle >= 0 && sector_end.kind == 1'b0
                                    && sector_end.addr == index_request(ia)); i++)
        cycles(1);
      if (sector_end_cycle < 0) fail($sformatf("index sector %h not sent", ia));
      cycles(offset);
      reset_bank(2);
      requests_before = requests_for(1'b0, index_request(ia));
      queue_fetch(2'(offset % 4), ia, triangle);
      wait_quiet(2000);
      if (requests_for(1'b0, index_request(ia)) == requests_before)
        fail($sformatf("index sector %h hit after a core reset %0d cycles behind its last beat", ia, offset));
    end

    warm_up();

    // A vertex sector whose beats 2 and 3 come before beat 1, then an
    // interrupted copy, then the whole sector. Only the last may complete
    // the entry. Beats 2 and 3 carry spoiled data, so a buffer that took
    // them would answer wrongly even if the entry waited.
    window_knob = 7'd12;
    cycles(20);
    found = 0;
    for (int set = 0; set < 16 && !found; set++)
      for (int t = 0; t < 8 && !found; t++) begin
        bit [31:0] entry;
        ia = index_address(22'd0, 5'(set), BANK);
        entry = index_entry(index_sector(seed, ia, index_version(ia)), 3'(t));
        if (entry_status(entry) != STATUS_HIT) continue;
        triangle = 3'(t);
        va = vertex_address(entry, window_knob);
        found = 1;
      end
    hold_new_fills = 1;
    first = misses_received;
    queue_fetch(2'd2, ia, triangle);
    wait_misses(first + 1, 500);
    if (!take_pending(1'b1, {3'd0, va}, sector)) fail($sformatf("no fill request for vertex sector %h", va));
    spoiled = sector;
    spoiled.data = ~sector.data;
    script_beat(sector, 2'd0);
    script_beat(spoiled, 2'd2);
    script_beat(spoiled, 2'd3);
    wait_script(200);
    cycles(40);
    if (outstanding.size() == 0) fail($sformatf("vertex sector %h completed without its beat 1", va));
    script_beat(sector, 2'd0);
    script_beat(sector, 2'd1);
    wait_script(200);
    cycles(40);
    if (outstanding.size() == 0) fail($sformatf("vertex sector %h completed from beats 0 and 1", va));
    sector.held = 0;
    sector.ready_at = cycle;
    l2_pending.push_back(sector);
    hold_new_fills = 0;
    wait_quiet(2000);

    // Back-to-back vertex sectors: twelve misses under a new window wait at
    // L2 and then come at once. Three buffers must keep up with the link,
    // which brings a vertex sector every 5 core cycles.
    window_knob = 7'd13;
    cycles(20);
    fill_latency_min = 1;
    fill_latency_max = 1;
    gap_rate = 0;
    hold_new_fills = 1;
    fetches = 0;
    for (int set = 0; set < 16 && fetches < MERGE_ENTRIES; set++)
      for (int t = 0; t < 8 && fetches < MERGE_ENTRIES; t++) begin
        bit [31:0] entry;
        ia = index_address(22'd0, 5'(set), BANK);
        entry = index_entry(index_sector(seed, ia, index_version(ia)), 3'(t));
        if (entry_status(entry) != STATUS_HIT) continue;
        va = vertex_address(entry, window_knob);
        if (used.exists(va)) continue;
        used[va] = 1;
        queue_fetch(2'(fetches % 4), ia, 3'(t));
        fetches++;
      end
    found = 0;
    for (int i = 0; i < 2000 && !found; i++) begin
      found = l2_pending.size() == fetches;
      cycles(1);
    end
    if (!found) fail($sformatf("%0d of %0d vertex fill requests", l2_pending.size(), fetches));
    sector_starts.delete();
    recording_starts = 1;
    release_held();
    hold_new_fills = 0;
    wait_quiet(3000);
    recording_starts = 0;
    if (sector_starts.size() != fetches) fail($sformatf("%0d of %0d sectors sent", sector_starts.size(), fetches));
    else begin
      interval = real'(sector_starts[fetches - 1] - sector_starts[0]) / real'(fetches - 1);
      $display("back-to-back vertex sectors: %0.2f cycles a sector", interval);
      if (interval > 5.0) fail($sformatf("vertex sectors taken every %0.2f cycles, slower than the link", interval));
    end

    // Back-to-back index sectors come faster than the bank takes them. With
    // its buffers in use the bank settles at three sectors every 12 cycles.
    hold_new_fills = 1;
    fetches = 0;
    for (int tag = 4000; fetches < MERGE_ENTRIES; tag++) begin
      index_only(tag, 5'(fetches), ia, triangle, found);
      if (found) begin
        queue_fetch(2'(fetches % 4), ia, triangle);
        fetches++;
      end
    end
    found = 0;
    for (int i = 0; i < 2000 && !found; i++) begin
      found = l2_pending.size() == fetches;
      cycles(1);
    end
    if (!found) fail($sformatf("%0d of %0d index fill requests", l2_pending.size(), fetches));
    sector_starts.delete();
    recording_starts = 1;
    release_held();
    hold_new_fills = 0;
    wait_quiet(3000);
    recording_starts = 0;
    if (sector_starts.size() != fetches) fail($sformatf("%0d of %0d index sectors sent", sector_starts.size(), fetches));
    else begin
      interval = real'(sector_starts[fetches - 1] - sector_starts[0]) / real'(fetches - 1);
      $display("back-to-back index sectors: %0.2f cycles a sector", interval);
      if (interval > 4.0) fail($sformatf("index sectors taken every %0.2f cycles, slower than 4.0", interval));
    end
    window_knob = 7'd0;
    cycles(20);
  endtask

  // Merge table and response pool limits
  task automatic test_caps();
    bit [29:0] parked_ia[MERGE_ENTRIES + 1];
    bit [2:0]  parked_tri[MERGE_ENTRIES + 1];
    int        count;
    int        first;
    int        highest;
    int        rates[6] = '{100, 80, 60, 45, 30, 15};
    bit [29:0] ia;
    bit [2:0]  triangle;
    bit        found_source;

    warm_up();

    // One port held at a time, with its ready slots used at several rates.
    // It must stop at its cap of 12, and at most two places below it.
    for (int episode = 0; episode < 24; episode++) begin
      int     held_port;
      int     most;
      int     held;
      longint changed;
      held_port = episode % 4;
      set_hold(4'(1 << held_port));
      warm_share[held_port] = 100;
      pool_share[held_port] = 0;
      port_enable = 4'b0000;
      eager_port = held_port;
      eager_rate = rates[episode / 4];
      traffic_on = 1;
      most = 0;
      changed = cycle;
      // Near the cap, ready is low for the slots already promised, so at
      // 15% a fetch can take a hundred cycles to come. The wait for a new
      // fetch grows as the rate falls.
      while (cycle - changed < (eager_rate >= 100 ? 80 : 8000 / eager_rate) &&
             outstanding_on(held_port) <= PORT_POOL_CAP) begin
        held = outstanding_on(held_port);
        if (held > most) begin
          most = held;
          changed = cycle;
        end
        cycles(1);
      end
      most = outstanding_on(held_port) > most ? outstanding_on(held_port) : most;
      $display("held port %0d at rate %0d: at most %0d fetches inside", held_port, eager_rate, most);
      if (most > PORT_POOL_CAP)
        fail($sformatf("held port %0d took %0d fetches at rate %0d, over its cap", held_port, most, eager_rate));
      else if (most < PORT_POOL_CAP - 2)
        fail($sformatf("held port %0d stopped at %0d fetches at rate %0d", held_port, most, eager_rate));
      traffic_on = 0;
      eager_port = -1;
      eager_rate = 100;
      port_enable = 4'hF;
      set_hold(4'b0000);
      wait_quiet(3000);
    end

    // A full merge table parks the next miss, which must take the first
    // entry that frees. Entry 0 stays open, so the retry cannot wait for it.
    fill_latency_min = 2;
    fill_latency_max = 6;
    count = 0;
    for (int tag = 3000; count < MERGE_ENTRIES + 1; tag++) begin
      bit found;
      index_only(tag, 5'(16 + count % 16), parked_ia[count], parked_tri[count], found);
      if (found) count++;
    end
    hold_new_fills = 1;
    first = misses_received;
    for (int i = 0; i < MERGE_ENTRIES; i++) queue_fetch(2'(i % 4), parked_ia[i], parked_tri[i]);
    wait_misses(first + MERGE_ENTRIES, 1000);
    queue_fetch(2'd1, parked_ia[MERGE_ENTRIES], parked_tri[MERGE_ENTRIES]);
    cycles(60);
    if (misses_received != first + MERGE_ENTRIES)
      fail($sformatf("%0d fill requests with %0d entries", misses_received - first, MERGE_ENTRIES));
    highest = 0;
    foreach (l2_pending[i]) if (l2_pending[i].entry > l2_pending[highest].entry) highest = i;
    l2_pending[highest].held = 0;
    $display("entry %0d filled, parked miss on %h", l2_pending[highest].entry, parked_ia[MERGE_ENTRIES]);
    for (int i = 0; i < 300 && requests_for(1'b0, index_request(parked_ia[MERGE_ENTRIES])) == 0; i++) cycles(1);
    if (requests_for(1'b0, index_request(parked_ia[MERGE_ENTRIES])) == 0)
      fail("parked miss not retried into the freed entry");
    hold_new_fills = 0;
    release_held();
    wait_quiet(4000);

    // One sector fetched twice, the second time through the search of an
    // open entry. Tags with all bits set but one, and then with one bit set,
    // go to entries 0 to 10, and to entries 1 to 11 behind a first sector
    // that is filled at once. One entry is left free, so that a search that
    // fails shows as a second fill request instead of a parked miss. Each
    // sector has an index set of its own, so no replay misses again.
    for (int round = 0; round < 4; round++) begin
      bit [29:0] twice[MERGE_ENTRIES - 1];
      bit        ones;
      bit        behind;
      ones = round < 2;
      behind = round % 2;
      hold_new_fills = 1;
      if (behind) begin
        found_source = 0;
        for (int tag = 3100 + 100 * round; !found_source; tag++) index_only(tag, 5'd31, ia, triangle, found_source);
        first = misses_received;
        queue_fetch(2'd0, ia, triangle);
        wait_misses(first + 1, 500);
      end
      first = misses_received;
      for (int k = 0; k < MERGE_ENTRIES - 1; k++) begin
        twice[k] = index_address(ones ? ~(22'd1 << (k + 11 * behind)) : (22'd1 << (k + 11 * behind)), 5'(16 + k),
                                 BANK);
        queue_fetch(2'(k % 4), twice[k], 3'd0);
      end
      wait_misses(first + MERGE_ENTRIES - 1, 1000);
      if (behind) begin
        release_sector(1'b0, index_request(ia));
        for (int i = 0; i < 500 && outstanding.size() > MERGE_ENTRIES - 1; i++) cycles(1);
      end
      for (int k = 0; k < MERGE_ENTRIES - 1; k++) queue_fetch(2'((k + 1) % 4), twice[k], 3'd1);
      wait_directed();
      cycles(20);
      hold_new_fills = 0;
      release_held();
      wait_quiet(4000);
      for (int k = 0; k < MERGE_ENTRIES - 1; k++)
        if (requests_for(1'b0, index_request(twice[k])) != 1)
          fail($sformatf("%0d fill requests for index sector %h fetched twice",
                         requests_for(1'b0, index_request(twice[k])), twice[k]));
    end

    // A held port at its cap whose consumer takes one response now and
    // then. Each response that leaves lets one more fetch in, so the count
    // passes every value near the cap many times, and the per-cycle check
    // sees any place taken over it.
    for (int port = 0; port < 4; port++) begin
      int most;
      int taken;
      set_hold(4'(1 << port));
      warm_share[port] = 100;
      pool_share[port] = 0;
      port_enable = 4'b0000;
      eager_port = port;
      eager_rate = 100;
      traffic_on = 1;
      most = 0;
      taken = 0;
      cycles(100);
      for (int round = 0; round < 60; round++) begin
        eager_rate = rates[round % 6];
        for (int i = 0; i < 200 && !pending_now[port]; i++) cycles(1);
        if (pending_now[port]) begin
          grant_once[port] = 1'b1;
          taken++;
        end
        cycles(4 + rng.below(40));
        if (outstanding_on(port) > most) most = outstanding_on(port);
      end
      $display("held port %0d taking one response at a time: %0d taken, at most %0d fetches inside", port, taken,
               most);
      if (taken < 60) fail($sformatf("held port %0d had no response to take, %0d of 60 taken", port, taken));
      traffic_on = 0;
      eager_port = -1;
      eager_rate = 100;
      port_enable = 4'hF;
      set_hold(4'b0000);
      wait_quiet(3000);
    end
  endtask

  // Main
  initial begin
    int seed_value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    seed = 64'(seed_value);
    rng = new(seed);
    $display("tbc_bank_tb test=%s seed=%0d period_ns=%0.3f", test_name, seed_value, period_ns);

    cycle = 0;
    errors = 0;
    checks_on = 0;
    responses = 0;
    known_hits = 0;
    max_hit_latency = 0;
    last_progress = 0;
    window_history = new(0);
    window_changed = 0;
    last_clear = 0;
    gen_known = 0;
    current_gen = 0;
    inval_since_reset = 0;
    active_on = 0;
    active_beat = 0;
    bank_credits = 1;
    open_sectors = 0;
    max_open_sectors = 0;
    misses_received = 0;
    vertex_misses = 0;
    counting_warm = 0;
    repeated_misses = 0;
    allocations = 0;
    beats_sent = 0;
    hit_pulses = 0;
    miss_pulses = 0;
    last_inval = -1;
    quiet_old_since = 0;
    link_low_since = 0;
    link_high_since = 0;
    bist_seen_low = 0;
    idle_open = 0;
    quiet_since = 0;
    bist_started = 0;
    bist_finished = -1;
    bist_running = 0;
    mode_since = 0;
    reset_started = 0;
    reset_ended = 0;
    allocation_count_exact = 1;
    recording_starts = 0;
    sector_end_cycle = -1;
    cold_tag = 1000;
    core_rst_n_before = 1;
    fill_link_before = 1;
    ready_now = '0;
    ready_before = '0;
    pending_now = '0;
    busy_now = 0;
    fill_ready_now = 0;
    fill_ready_before = 0;
    window_knob = '0;
    reset_knob = 1;
    for (int p = 0; p < 4; p++) begin
      next_tag[p] = 13'(rng.below(8192));
      port_responses[p] = 0;
      port_last_response[p] = 0;
      hold_since[p] = 0;
      most_places[p] = 0;
    end
    for (int i = 0; i < RING; i++) begin
      grant_ring[i] = '0;
      grant_history[i] = '0;
    end
    default_knobs();

    core_rst_n = 1'b0;
    req_valid = 1'b0;
    req_port = '0;
    req_addr = '0;
    req_tri = '0;
    req_tag = '0;
    rsp_grant = '0;
    miss_credit = 1'b0;
    fill_valid = 1'b0;
    fill_beat = '0;
    fill_kind = 1'b0;
    fill_entry = '0;
    fill_gen = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    fill_link_up = 1'b1;
    cfg_vwindow = '0;
    cfg_inval = 1'b0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    cycles(2);
    checks_on = 1;
    reset_bank(8);

    case (test_name)
      "workload":   test_workload();
      "parked":     test_parked();
      "invalidate": test_invalidate();
      "grant_hold": test_grant_hold();
      "bist":       test_bist();
      "core_reset": test_core_reset();
      "link_down":  test_link_down();
      "window":     test_window();
      "random":     test_random();
      "replacement": test_replacement();
      "fill_order": test_fill_order();
      "caps":       test_caps();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (allocation_count_exact && miss_pulses != allocations)
      fail($sformatf("cfg_miss counted %0d allocations for %0d misses (%0d repeat their entry's last sector)",
                     miss_pulses, allocations, repeated_misses));
    if (allocation_count_exact && (hit_pulses < known_hits || hit_pulses > responses))
      fail($sformatf("cfg_hit counted %0d with %0d known hits and %0d responses", hit_pulses, known_hits, responses));
    if (bank_credits != 1) fail($sformatf("bank holds %0d miss credits at the end", bank_credits));
    finish();
  end

endmodule
