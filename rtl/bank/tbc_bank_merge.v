// Merge table: one entry for each sector being fetched from L2.
// Every operation in cycle 6 is compared against all entries and the result
// is registered; in cycle 7 a miss joins the matching entry, allocates a
// free one or is parked. An entry sends its fill request under the miss
// credit, collects its sector in the fill unit and is freed when its fill op
// passes cycle 6. One generation bit tells entries from before and after
// an invalidate apart.
module tbc_bank_merge #(
  parameter ENTRIES = 16
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 inval,
  input  wire                 link_up,
  input  wire                 miss_credit,
  output wire                 gen_cur,

  input  wire                 search_vertex,
  input  wire [26:0]          search_addr,

  input  wire                 act_miss,
  input  wire                 act_vertex,
  input  wire [26:0]          act_addr,
  output wire                 act_park,
  output wire [4:0]           act_entry,
  output wire                 act_release_now,

  input  wire                 release_valid,
  input  wire [4:0]           release_entry,

  input  wire                 fill_done,
  input  wire [4:0]           fill_entry,
  output wire [ENTRIES-1:0]   entry_issued,
  output wire [ENTRIES-1:0]   entry_kind,
  output wire [ENTRIES-1:0]   entry_gen,
  output wire [27*ENTRIES-1:0] entry_addr,

  output wire                 has_free,
  output wire                 all_free,
  output reg                  miss_valid,
  output reg  [36:0]          miss_data,
  output reg                  inval_busy,
  output reg                  alloc_pulse
);

  localparam INDEX_BITS = (ENTRIES > 16) ? 5 : ((ENTRIES > 8) ? 4 : 3);
  localparam FREE = 2'd0;
  localparam WAIT = 2'd1;
  localparam ISSUED = 2'd2;
  localparam FILLING = 2'd3;

  reg [1:0]         state [0:ENTRIES-1];
  reg [ENTRIES-1:0] kind;
  reg [ENTRIES-1:0] gen;
  reg [26:0]        addr [0:ENTRIES-1];
  reg               generation;
  reg               credit;
  reg [ENTRIES-1:0] match;
  reg               same_as_ahead;
  reg               ahead_alloc;
  reg [4:0]         ahead_entry;

  wire [ENTRIES-1:0] is_free;
  wire [ENTRIES-1:0] is_wait;
  wire [ENTRIES-1:0] is_old;
  wire [ENTRIES-1:0] search_hit;
  integer i;

  genvar g;
  generate
    for (g = 0; g < ENTRIES; g = g + 1) begin : g_entry
      assign is_free[g] = state[g] == FREE;
      assign is_wait[g] = state[g] == WAIT;
      assign is_old[g] = ~is_free[g] & (gen[g] != generation);
      assign entry_issued[g] = state[g] == ISSUED;
      assign entry_addr[27*g +: 27] = addr[g];
      assign search_hit[g] = ~is_free[g] & (gen[g] == generation) & (kind[g] == search_vertex) & (addr[g] == search_addr);
    end
  endgenerate

  assign entry_kind = kind;
  assign entry_gen = gen;
  assign gen_cur = generation;
  assign has_free = |is_free;
  assign all_free = &is_free;

  // cycle 7 action
  wire [ENTRIES-1:0] join_vec = match & ~is_free & ~(gen ^ {ENTRIES{generation}});
  wire               join_ahead = same_as_ahead & ahead_alloc;
  reg  [4:0]         join_index;
  wire [ENTRIES-1:0] free_pick = is_free & (~is_free + 1'b1);
  reg  [4:0]         free_index;

  always @* begin
    join_index = 5'd0;
    free_index = 5'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      join_index = join_index | (join_vec[i] ? i[4:0] : 5'd0);
      free_index = free_index | (free_pick[i] ? i[4:0] : 5'd0);
    end
  end

  wire   act_join = act_miss & ((|join_vec) | join_ahead);
  wire   alloc = act_miss & ~act_join & has_free;
  assign act_park = act_miss & ~act_join & ~has_free;
  assign act_entry = act_join ? (join_ahead ? ahead_entry : join_index) : free_index;
  assign act_release_now = release_valid & (release_entry == act_entry);

  // The next entry to send is chosen a cycle ahead. The current choice
  // stays in WAIT until it is sent, and it is left out of the next choice
  // whether it is sent or not, which keeps the credit off this path.
  reg                send_valid;
  reg  [4:0]         send_index;
  reg  [ENTRIES-1:0] current;
  wire               send = send_valid & credit & link_up;
  wire               pick_any;
  wire [ENTRIES-1:0] pick_grant;
  wire [4:0]         pick_index;

  tbc_bank_pick #(
    .WIDTH      (ENTRIES),
    .INDEX_BITS (5)
  ) u_send_pick (
    .clk     (clk),
    .reset   (reset),
    .request (is_wait & ~current),
    .advance (send),
    .taken   (current),
    .any     (pick_any),
    .grant   (pick_grant),
    .index   (pick_index)
  );

  always @(posedge clk) begin
    if (reset) begin
      send_valid <= 1'b0;
      current <= {ENTRIES{1'b0}};
    end else begin
      send_valid <= pick_any;
      current <= pick_grant;
    end
    send_index <= pick_index;
  end

  wire [26:0] send_addr = addr[send_index[INDEX_BITS-1:0]];
  wire        send_kind = kind[send_index[INDEX_BITS-1:0]];
  wire        send_gen = gen[send_index[INDEX_BITS-1:0]];

  // search result and the allocation just ahead
  always @(posedge clk) begin
    match <= search_hit;
    same_as_ahead <= act_miss & (search_vertex == act_vertex) & (search_addr == act_addr);
    ahead_alloc <= alloc & ~inval;
    ahead_entry <= free_index;
  end

  // entry state
  always @(posedge clk) begin
    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (reset) begin
        state[i] <= FREE;
      end else if (alloc & free_pick[i]) begin
        state[i] <= WAIT;
      end else if (release_valid & (release_entry == i[4:0])) begin
        state[i] <= FREE;
      end else if (fill_done & (fill_entry == i[4:0])) begin
        state[i] <= FILLING;
      end else if (~link_up & entry_issued[i]) begin
        state[i] <= WAIT;
      end else if (send & current[i]) begin
        state[i] <= ISSUED;
      end
      if (alloc & free_pick[i]) begin
        kind[i] <= act_vertex;
        gen[i] <= generation;
        addr[i] <= act_addr;
      end
    end
  end

  // generation, miss port and flags
  always @(posedge clk) begin
    if (reset) begin
      generation <= 1'b0;
      credit <= 1'b1;
      miss_valid <= 1'b0;
      inval_busy <= 1'b0;
      alloc_pulse <= 1'b0;
    end else begin
      generation <= generation ^ inval;
      credit <= (credit & ~send) | miss_credit;
      miss_valid <= send;
      inval_busy <= |is_old;
      alloc_pulse <= alloc;
    end
    miss_data <= {send_kind, send_index, send_gen, send_kind ? {3'b000, send_addr} : {send_addr, 3'b000}};
  end

endmodule
