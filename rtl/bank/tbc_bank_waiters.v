// Waiter store: misses waiting for a merge entry or for a free entry.
// A miss in cycle 7 takes a free place, or rewrites its own place if it is
// a replay. A waiter linked to an entry becomes ready when the entry's fill
// op passes cycle 6; a parked waiter may retry whenever an entry is free,
// one retry at a time. The scheduler replays ready waiters round-robin,
// skipping those whose port has no free response place.
module tbc_bank_waiters #(
  parameter PLACES = 32,
  parameter INDEX_BITS = 6
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  scan_en,

  input  wire                  act_valid,
  input  wire                  act_miss,
  input  wire                  act_replay,
  input  wire                  act_retry,
  input  wire [INDEX_BITS-1:0] act_widx,
  input  wire [1:0]            act_port,
  input  wire [12:0]           act_tag,
  input  wire [2:0]            act_tri,
  input  wire [26:0]           act_addr,
  input  wire [11:0]           act_slots,
  input  wire                  act_vertex,
  input  wire                  act_park,
  input  wire [4:0]            act_entry,
  input  wire                  act_release_now,

  input  wire                  release_valid,
  input  wire [4:0]            release_entry,

  input  wire [3:0]            pool_room,
  input  wire                  entry_free,
  input  wire                  take,
  output reg                   cand,
  output reg                   cand_retry,
  output reg  [INDEX_BITS-1:0] pick,
  output reg  [1:0]            pick_port,

  input  wire [INDEX_BITS-1:0] read_index,
  output reg  [1:0]            read_port,
  output wire [12:0]           read_tag,
  output wire [2:0]            read_tri,
  output wire [26:0]           read_addr,
  output wire [11:0]           read_slots,
  output reg                   read_vertex,

  output reg  [INDEX_BITS:0]   count,
  output wire [4*(INDEX_BITS+1)-1:0] count_port
);

  reg  [PLACES-1:0] valid;
  reg  [PLACES-1:0] ready;
  reg  [PLACES-1:0] parked;
  reg  [PLACES-1:0] inflight;
  reg  [PLACES-1:0] vertex;
  reg  [1:0]        port [0:PLACES-1];
  reg  [4:0]        link [0:PLACES-1];
  wire [54:0]       record [0:PLACES-1];
  reg               retry_busy;
  reg  [54:0]       read_record;
  reg  [INDEX_BITS:0] per_port [0:3];
  integer i;

  // The next replay and the next retry are chosen a cycle ahead and
  // registered. The current choices are left out whether they are taken or
  // not, which keeps the decision off this path, and the scheduler checks
  // the room of the port again before it takes one.
  reg  [PLACES-1:0] replay_hot;
  reg  [PLACES-1:0] retry_hot;
  reg               replay_cand;
  reg               retry_cand;
  reg  [INDEX_BITS-1:0] replay_index;
  reg  [INDEX_BITS-1:0] retry_index;
  reg  [1:0]        replay_port;
  reg  [1:0]        retry_port;
  wire [PLACES-1:0] current = replay_hot | retry_hot;
  wire              take_replay = take & replay_cand & pool_room[replay_port];
  wire              take_retry = take & ~take_replay;
  wire [PLACES-1:0] taken = take_replay ? replay_hot : (take_retry ? retry_hot : {PLACES{1'b0}});
  wire [PLACES-1:0] room;
  wire [PLACES-1:0] open_vec = valid & ~inflight & ~current & room;
  wire [PLACES-1:0] replay_vec = open_vec & ready & ~parked;
  wire [PLACES-1:0] retry_vec = open_vec & parked & {PLACES{entry_free & ~retry_busy & ~retry_cand}};
  wire              replay_any;
  wire              retry_any;
  wire [PLACES-1:0] replay_grant;
  wire [PLACES-1:0] retry_grant;
  wire [INDEX_BITS-1:0] replay_next;
  wire [INDEX_BITS-1:0] retry_next;
  reg  [1:0]        replay_next_port;
  reg  [1:0]        retry_next_port;

  genvar g;
  generate
    for (g = 0; g < PLACES; g = g + 1) begin : g_room
      assign room[g] = pool_room[port[g]];
    end
  endgenerate

  tbc_bank_pick #(
    .WIDTH      (PLACES),
    .INDEX_BITS (INDEX_BITS)
  ) u_replay_pick (
    .clk     (clk),
    .reset   (reset),
    .request (replay_vec),
    .advance (take_replay),
    .taken   (taken),
    .any     (replay_any),
    .grant   (replay_grant),
    .index   (replay_next)
  );

  tbc_bank_pick #(
    .WIDTH      (PLACES),
    .INDEX_BITS (INDEX_BITS)
  ) u_retry_pick (
    .clk     (clk),
    .reset   (reset),
    .request (retry_vec),
    .advance (take_retry),
    .taken   (taken),
    .any     (retry_any),
    .grant   (retry_grant),
    .index   (retry_next)
  );

  always @* begin
    replay_next_port = 2'd0;
    retry_next_port = 2'd0;
    for (i = 0; i < PLACES; i = i + 1) begin
      replay_next_port = replay_next_port | (port[i] & {2{replay_grant[i]}});
      retry_next_port = retry_next_port | (port[i] & {2{retry_grant[i]}});
    end
  end

  always @(posedge clk) begin
    replay_index <= replay_next;
    retry_index <= retry_next;
    replay_port <= replay_next_port;
    retry_port <= retry_next_port;
    if (reset) begin
      replay_cand <= 1'b0;
      retry_cand <= 1'b0;
      replay_hot <= {PLACES{1'b0}};
      retry_hot <= {PLACES{1'b0}};
    end else begin
      replay_cand <= replay_any;
      retry_cand <= retry_any;
      replay_hot <= replay_grant;
      retry_hot <= retry_grant;
    end
  end

  // a replay goes first when its port has room
  wire replay_first = replay_cand & pool_room[replay_port];

  always @* begin
    cand = replay_first | retry_cand;
    cand_retry = ~replay_first;
    pick = replay_first ? replay_index : retry_index;
    pick_port = replay_first ? replay_port : retry_port;
  end

  // write in cycle 7
  // The free place for the next insert is kept in a register. The room rule
  // leaves two free places whenever two inserts follow each other, so the
  // place after the one used is always there.
  reg  [PLACES-1:0] free_pick;
  wire [PLACES-1:0] free_now = ~valid & (valid + 1'b1);
  wire [PLACES-1:0] others = valid | free_pick;
  wire [PLACES-1:0] free_after = ~others & (others + 1'b1);
  wire [PLACES-1:0] own = {{(PLACES-1){1'b0}}, 1'b1} << act_widx;
  wire [PLACES-1:0] write_vec = act_miss ? (act_replay ? own : free_pick) : {PLACES{1'b0}};
  wire [PLACES-1:0] free_vec = (act_valid & act_replay & ~act_miss) ? own : {PLACES{1'b0}};
  wire              insert = act_miss & ~act_replay;
  wire              leave = act_valid & act_replay & ~act_miss;

  always @(posedge clk) begin
    if (reset) begin
      free_pick <= {PLACES{1'b0}};
    end else if (insert) begin
      free_pick <= free_after;
    end else if (~|(free_pick & ~valid)) begin
      free_pick <= free_now;
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < PLACES; i = i + 1) begin
      if (reset) begin
        valid[i] <= 1'b0;
        inflight[i] <= 1'b0;
      end else if (write_vec[i]) begin
        valid[i] <= 1'b1;
        inflight[i] <= 1'b0;
      end else if (free_vec[i]) begin
        valid[i] <= 1'b0;
        inflight[i] <= 1'b0;
      end else if (taken[i]) begin
        inflight[i] <= 1'b1;
      end
      if (write_vec[i]) begin
        ready[i] <= act_release_now;
        parked[i] <= act_park;
        vertex[i] <= act_vertex;
        port[i] <= act_port;
        link[i] <= act_entry;
      end else if (release_valid & (link[i] == release_entry) & ~parked[i]) begin
        ready[i] <= 1'b1;
      end
    end
  end

  // records load rarely, so each place has its own clock gate
  generate
    for (g = 0; g < PLACES; g = g + 1) begin : g_record
      wire record_clk;
      tbc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_vec[g]),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
      );
      reg [54:0] fields;
      always @(posedge record_clk) begin
        fields <= {act_tag, act_tri, act_addr, act_slots};
      end
      assign record[g] = fields;
    end
  endgenerate

  // The record of the waiter chosen in the previous cycle is read a cycle
  // before it issues. It cannot change meanwhile, because only the replay
  // of a waiter rewrites it.
  always @(posedge clk) begin
    read_record <= record[read_index];
    read_port <= port[read_index];
    read_vertex <= vertex[read_index];
  end

  assign read_tag = read_record[54:42];
  assign read_tri = read_record[41:39];
  assign read_addr = read_record[38:12];
  assign read_slots = read_record[11:0];

  // retry token and occupancy
  always @(posedge clk) begin
    if (reset) begin
      retry_busy <= 1'b0;
      count <= {(INDEX_BITS+1){1'b0}};
    end else begin
      retry_busy <= (retry_busy & ~(act_valid & act_retry)) | take_retry;
      count <= count + {{INDEX_BITS{1'b0}}, insert} - {{INDEX_BITS{1'b0}}, leave};
    end
    for (i = 0; i < 4; i = i + 1) begin
      if (reset) begin
        per_port[i] <= {(INDEX_BITS+1){1'b0}};
      end else begin
        per_port[i] <= per_port[i] + {{INDEX_BITS{1'b0}}, insert & (act_port == i[1:0])} - {{INDEX_BITS{1'b0}}, leave & (act_port == i[1:0])};
      end
    end
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_count
      assign count_port[(INDEX_BITS+1)*g +: (INDEX_BITS+1)] = per_port[g];
    end
  endgenerate

endmodule
