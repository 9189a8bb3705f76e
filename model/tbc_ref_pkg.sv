`timescale 1ns/1ps
// Reference model of the triangle cache as seen at its ports
package tbc_ref_pkg;

  // Response status
  localparam bit [2:0] STATUS_HIT      = 3'd0;
  localparam bit [2:0] STATUS_EMPTY    = 3'd1;
  localparam bit [2:0] STATUS_BAD_SLOT = 3'd2;
  localparam bit [2:0] STATUS_CONFIG   = 3'd3;
  localparam bit [2:0] STATUS_ERROR    = 3'd4;

  // Request operations
  localparam bit [1:0] OP_FETCH   = 2'b00;
  localparam bit [1:0] OP_WRITE   = 2'b01;
  localparam bit [1:0] OP_READ    = 2'b10;
  localparam bit [1:0] OP_INVALID = 2'b11;

  // Configuration registers
  localparam bit [5:0] REG_IDENT      = 6'h00;
  localparam bit [5:0] REG_VWINDOW    = 6'h01;
  localparam bit [5:0] REG_CONTROL    = 6'h02;
  localparam bit [5:0] REG_INVALIDATE = 6'h03;
  localparam bit [5:0] REG_HIT_COUNT  = 6'h04;
  localparam bit [5:0] REG_MISS_COUNT = 6'h05;
  localparam bit [5:0] REG_STATUS     = 6'h06;
  localparam bit [23:0] IDENT_VALUE   = 24'h7BC001;

  // TAP
  localparam bit [3:0]  IR_IDCODE       = 4'b0001;
  localparam bit [3:0]  IR_MBIST_RUN    = 4'b1000;
  localparam bit [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0]  IR_BYPASS       = 4'b1111;
  localparam bit [31:0] IDCODE_VALUE    = 32'h107BC001;
  localparam int        MBIST_STATUS_BITS = 66;

  // Bank as built
  localparam int MERGE_ENTRIES   = 12;
  localparam int WAITER_PLACES   = 2 * MERGE_ENTRIES;
  localparam int PORT_WAITER_CAP = 3 * WAITER_PLACES / 4;
  localparam int RESPONSE_POOL   = 16;
  localparam int PORT_POOL_CAP   = 12;
  localparam int HIT_LATENCY    = 9;
  localparam int INDEX_BEATS    = 2;
  localparam int VERTEX_BEATS   = 4;

  // Link
  localparam int L2_REQUEST_CREDITS = 4;
  localparam int L2_FILL_CREDITS    = 8;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // splitmix64 finalizer
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  // Random stream for the benches. $urandom is not used, because gate
  // simulation reseeds it and the two simulators draw differently.
  class tbc_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed ^ 64'h5bd1e995_7a3c_9e21);
    endfunction

    function bit [63:0] next();
      state = state + 64'h9e3779b97f4a7c15;
      return mix64(state);
    endfunction

    // 0 to limit-1
    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit <= 1) return 0;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction
  endclass

  // Backing memory image
  //
  // Every sector is a function of the seed, its address and a version that
  // the bench advances when it rewrites the sector. The index set decides
  // where an index sector points:
  //   sets 0-15 (warm region) name vertex sets 0-15 with vertex tag 0,
  //   so tag-0 index sectors and their vertex sectors take one way a set;
  //   sets 16-31 (miss region) name vertex sets 16-31 with eight pointer
  //   tags, so they evict and refill.
  // About one entry in twenty is empty and one in twenty has a bad slot.

  function automatic bit [63:0] sector_hash(bit [63:0] seed, bit kind, bit [29:0] address,
                                            int unsigned word, int unsigned version);
    bit [63:0] key;
    key = seed ^ ({33'd0, kind, address} * 64'h9e3779b97f4a7c15);
    key = key ^ (64'(word) * 64'hc2b2ae3d27d4eb4f) ^ (64'(version) * 64'h165667b19e3779f9);
    return mix64(key);
  endfunction

  function automatic bit index_is_warm(bit [29:0] ia);
    return ia[7] == 1'b0;
  endfunction

  function automatic bit [31:0] make_entry(bit [63:0] hash, bit warm);
    bit [19:0] pointer;
    bit [3:0]  slot [3];
    int unsigned kind_draw;

    if (warm)
      pointer = {15'd0, 1'b0, hash[11:8]};
    else
      pointer = {12'd0, hash[14:12], 1'b1, hash[11:8]};

    kind_draw = int'(hash[23:16]);
    for (int i = 0; i < 3; i++)
      slot[i] = 4'(hash[24 + 8*i +: 8] % 10);

    if (kind_draw < 13) begin
      slot[0] = 4'd15;
      slot[1] = 4'd15;
      slot[2] = 4'd15;
    end else if (kind_draw < 26) begin
      slot[kind_draw % 3] = 4'd10 + 4'(hash[48 +: 8] % 6);
    end

    return {pointer, slot[2], slot[1], slot[0]};
  endfunction

  function automatic bit [255:0] index_sector(bit [63:0] seed, bit [29:0] ia, int unsigned version);
    bit [255:0] sector;
    for (int j = 0; j < 8; j++)
      sector[32*j +: 32] = make_entry(sector_hash(seed, 1'b0, ia, j, version), index_is_warm(ia));
    return sector;
  endfunction

  function automatic bit [511:0] vertex_sector(bit [63:0] seed, bit [26:0] va, int unsigned version);
    bit [511:0] sector;
    for (int w = 0; w < 8; w++)
      sector[64*w +: 64] = sector_hash(seed, 1'b1, {3'd0, va}, w, version);
    return sector;
  endfunction

  // Addresses
  function automatic bit [29:0] index_address(bit [21:0] tag, bit [4:0] set, bit [2:0] bank);
    return {tag, set, bank};
  endfunction

  function automatic bit [31:0] index_entry(bit [255:0] sector, bit [2:0] triangle);
    return sector[32*triangle +: 32];
  endfunction

  function automatic bit [2:0] entry_status(bit [31:0] entry);
    if (entry[3:0] == 4'd15 && entry[7:4] == 4'd15 && entry[11:8] == 4'd15)
      return STATUS_EMPTY;
    if (entry[3:0] > 4'd9 || entry[7:4] > 4'd9 || entry[11:8] > 4'd9)
      return STATUS_BAD_SLOT;
    return STATUS_HIT;
  endfunction

  function automatic bit [26:0] vertex_address(bit [31:0] entry, bit [6:0] window);
    return {window, entry[31:12]};
  endfunction

  // Requests
  function automatic bit [47:0] fetch_request(bit [29:0] ia, bit [2:0] triangle, bit [12:0] tag);
    return {OP_FETCH, ia, triangle, tag};
  endfunction

  function automatic bit [47:0] config_request(bit [1:0] op, bit [5:0] register, bit [23:0] data,
                                               bit [12:0] tag);
    return {op, register, data, 3'd0, tag};
  endfunction

  // Responses
  function automatic bit [175:0] fetch_response(bit [255:0] index_data, bit [511:0] vertex_data,
                                                bit [2:0] triangle, bit [12:0] tag);
    bit [175:0] response;
    bit [31:0]  entry;
    bit [2:0]   status;

    entry = index_entry(index_data, triangle);
    status = entry_status(entry);
    response = '0;
    if (status == STATUS_HIT) begin
      response[175:128] = vertex_data[48*entry[11:8] +: 48];
      response[127:80]  = vertex_data[48*entry[7:4] +: 48];
      response[79:32]   = vertex_data[48*entry[3:0] +: 48];
    end
    response[31:19] = tag;
    response[18:16] = triangle;
    response[15:13] = status;
    return response;
  endfunction

  function automatic bit [175:0] config_response(bit [2:0] status, bit [23:0] data, bit [12:0] tag);
    bit [175:0] response;
    response = '0;
    response[55:32] = data;
    response[31:19] = tag;
    response[15:13] = status;
    return response;
  endfunction

  // Values that change over time (vertex window, sector versions). A value
  // may be seen by a request accepted before its end and answered at or
  // after its start.
  class tbc_history;
    int unsigned values[$];
    longint      starts[$];
    longint      ends[$];

    function new(int unsigned first_value);
      values.push_back(first_value);
      starts.push_back(0);
      ends.push_back(NEVER);
    endfunction

    function int unsigned current();
      return values[values.size() - 1];
    endfunction

    function void add(int unsigned value, longint start);
      values.push_back(value);
      starts.push_back(start);
      ends.push_back(NEVER);
    endfunction

    // Values replaced at or before cutoff are seen by no request accepted
    // at or after finish.
    function void retire(longint cutoff, longint finish);
      for (int i = 0; i + 1 < values.size(); i++)
        if (starts[i + 1] <= cutoff && ends[i] == NEVER)
          ends[i] = finish;
    endfunction

    function void allowed(longint accepted, longint answered, ref int unsigned result[$]);
      result.delete();
      for (int i = 0; i < values.size(); i++)
        if (starts[i] <= answered && ends[i] > accepted)
          result.push_back(values[i]);
    endfunction
  endclass

  // Configuration registers
  class tbc_config_model;
    bit [6:0]  vwindow;
    bit        counters_on;
    bit [23:0] hit_count;
    bit [23:0] miss_count;
    bit        link_up;
    bit        bist_running;
    bit        bist_done;

    function new();
      reset();
    endfunction

    function void reset();
      vwindow = 0;
      counters_on = 0;
      hit_count = 0;
      miss_count = 0;
      bist_running = 0;
      bist_done = 0;
    endfunction

    function void count(int unsigned hits, int unsigned misses);
      if (counters_on) begin
        hit_count = hit_count + 24'(hits);
        miss_count = miss_count + 24'(misses);
      end
    endfunction

    // Status and read data of one packet; a write updates the registers
    function void access(bit [1:0] op, bit [5:0] register, bit [23:0] data,
                         output bit [2:0] status, output bit [23:0] read_data);
      bit write;
      write = (op == OP_WRITE);
      status = STATUS_CONFIG;
      read_data = '0;
      if (op == OP_INVALID || op == OP_FETCH) begin
        status = STATUS_ERROR;
        return;
      end
      case (register)
        REG_IDENT: begin
          if (write) status = STATUS_ERROR;
          else read_data = IDENT_VALUE;
        end
        REG_VWINDOW: begin
          if (write) vwindow = data[6:0];
          else read_data = {17'd0, vwindow};
        end
        REG_CONTROL: begin
          if (write) counters_on = data[0];
          else read_data = {23'd0, counters_on};
        end
        REG_INVALIDATE: begin
        end
        REG_HIT_COUNT: begin
          if (write) hit_count = data;
          else read_data = hit_count;
        end
        REG_MISS_COUNT: begin
          if (write) miss_count = data;
          else read_data = miss_count;
        end
        REG_STATUS: begin
          if (write) status = STATUS_ERROR;
          else read_data = {21'd0, bist_done, bist_running, link_up};
        end
        default: status = STATUS_ERROR;
      endcase
    endfunction
  endclass

endpackage
