// Fill assembly: registers each beat, matches it against the merge table in
// the next cycle and collects a sector in one of two sector buffers. Beat 0 starts (or
// restarts) a sector, a later beat is taken only in order, and the last beat
// makes the buffer a fill op candidate. A buffer is free again when its fill
// op passes cycle 6. Beat 0 with both buffers busy is dropped and its entry
// sends the fill request again.
module tbc_bank_fill #(
  parameter ENTRIES = 16
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  scan_en,
  input  wire                  link_up,
  input  wire                  bist_mode,

  input  wire                  fill_valid,
  input  wire [1:0]            fill_beat,
  input  wire                  fill_kind,
  input  wire [4:0]            fill_entry,
  input  wire                  fill_gen,
  input  wire [29:0]           fill_addr,
  input  wire [127:0]          fill_data,

  input  wire [ENTRIES-1:0]    entry_issued,
  input  wire [ENTRIES-1:0]    entry_kind,
  input  wire [ENTRIES-1:0]    entry_gen,
  input  wire [27*ENTRIES-1:0] entry_addr,
  output wire                  done,
  output wire                  drop,
  output wire [4:0]            done_entry,

  output wire                  cand,
  output wire                  cand_buf,
  input  wire                  take,
  input  wire                  take_buf,
  input  wire                  release_valid,
  input  wire                  release_buf,

  input  wire                  issue_buf,
  output wire [4:0]            issue_entry,
  output wire                  issue_kind,
  output wire [26:0]           issue_addr,
  output wire                  issue_gen,

  input  wire                  idata_buf,
  output wire [255:0]          idata_wd,
  input  wire                  vdata_buf,
  output wire [255:0]          vdata_wd_low,
  output wire [255:0]          vdata_wd_high,

  output wire                  idle
);

  localparam INDEX_BITS = (ENTRIES > 16) ? 5 : ((ENTRIES > 8) ? 4 : 3);
  localparam FREE = 2'd0;
  localparam ASSEMBLE = 2'd1;
  localparam FULL = 2'd2;
  localparam SCHEDULED = 2'd3;

  // beat register
  reg         beat_valid;
  reg [1:0]   beat;
  reg         kind;
  reg [4:0]   entry;
  reg         gen;
  reg [26:0]  addr;
  reg [127:0] data;

  always @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
    beat <= fill_beat;
    kind <= fill_kind;
    entry <= fill_entry;
    gen <= fill_gen;
    addr <= fill_kind ? fill_addr[26:0] : fill_addr[29:3];
    data <= fill_data;
  end

  // match against every entry, registered with the beat
  wire [ENTRIES-1:0] hit;
  genvar g;
  generate
    for (g = 0; g < ENTRIES; g = g + 1) begin : g_match
      assign hit[g] = (entry == g) & entry_issued[g] & (entry_kind[g] == kind) & (entry_gen[g] == gen) & (entry_addr[27*g +: 27] == addr);
    end
  endgenerate

  reg         matched;
  reg [1:0]   beat_m;
  reg         kind_m;
  reg [4:0]   entry_m;
  reg         gen_m;
  reg [26:0]  addr_m;
  reg [127:0] data_m;

  always @(posedge clk) begin
    if (reset) begin
      matched <= 1'b0;
    end else begin
      matched <= beat_valid & link_up & ~bist_mode & (|hit);
    end
    beat_m <= beat;
    kind_m <= kind;
    entry_m <= entry;
    gen_m <= gen;
    addr_m <= addr;
    data_m <= data;
  end

  // The beat ahead may have completed or dropped the entry since the match,
  // so the entry must still be waiting for its sector.
  wire accept = matched & link_up & entry_issued[entry_m[INDEX_BITS-1:0]];
  wire first = accept & (beat_m == 2'd0);
  wire later = accept & (beat_m != 2'd0);
  wire last = beat_m == {kind_m, 1'b1};

  // sector buffers
  reg [1:0]  buf_state [0:1];
  reg [4:0]  buf_entry [0:1];
  reg        buf_kind [0:1];
  reg [26:0] buf_addr [0:1];
  reg        buf_gen [0:1];
  reg [1:0]  buf_next [0:1];
  wire [511:0] buf_data [0:1];

  wire [1:0] assembling = {buf_state[1] == ASSEMBLE, buf_state[0] == ASSEMBLE};
  wire [1:0] free = {buf_state[1] == FREE, buf_state[0] == FREE};
  wire [1:0] restart = assembling & ~(assembling << 1);
  wire [1:0] fresh = free & ~(free << 1);
  wire [1:0] start = first ? ((|assembling) ? restart : fresh) : 2'b00;
  wire [1:0] follow;
  assign follow[0] = later & assembling[0] & (buf_entry[0] == entry_m) & (buf_next[0] == beat_m);
  assign follow[1] = later & assembling[1] & (buf_entry[1] == entry_m) & (buf_next[1] == beat_m);
  wire [1:0] write = start | follow;

  assign drop = first & ~(|assembling) & ~(|free);
  assign done = |(follow & {2{last}});
  assign done_entry = entry_m;

  integer b;
  always @(posedge clk) begin
    for (b = 0; b < 2; b = b + 1) begin
      if (reset) begin
        buf_state[b] <= FREE;
      end else if (start[b]) begin
        buf_state[b] <= ASSEMBLE;
      end else if (follow[b] & last) begin
        buf_state[b] <= FULL;
      end else if (take & (take_buf == b[0])) begin
        buf_state[b] <= SCHEDULED;
      end else if (release_valid & (release_buf == b[0])) begin
        buf_state[b] <= FREE;
      end else if (~link_up & assembling[b]) begin
        buf_state[b] <= FREE;
      end
      if (start[b]) begin
        buf_entry[b] <= entry_m;
        buf_kind[b] <= kind_m;
        buf_addr[b] <= addr_m;
        buf_gen[b] <= gen_m;
        buf_next[b] <= 2'd1;
      end else if (follow[b]) begin
        buf_next[b] <= buf_next[b] + 2'd1;
      end
    end
  end

  // each 128-bit lane of a buffer loads only on its own beat
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_lane
      localparam [2:0] LANE = g % 4;
      wire lane_clk;
      tbc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write[g/4] & (beat_m == LANE[1:0])),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );
      reg [127:0] lane;
      always @(posedge lane_clk) begin
        lane <= data_m;
      end
      assign buf_data[g/4][128*(g%4) +: 128] = lane;
    end
  endgenerate

  // fill op candidates
  wire [1:0] full = {buf_state[1] == FULL, buf_state[0] == FULL};
  assign cand = |full;
  assign cand_buf = ~full[0];

  assign issue_entry = buf_entry[issue_buf];
  assign issue_kind = buf_kind[issue_buf];
  assign issue_addr = buf_addr[issue_buf];
  assign issue_gen = buf_gen[issue_buf];

  assign idata_wd = buf_data[idata_buf][255:0];
  assign vdata_wd_low = buf_data[vdata_buf][255:0];
  assign vdata_wd_high = buf_data[vdata_buf][511:256];

  assign idle = (&free) & ~beat_valid & ~matched;

endmodule
