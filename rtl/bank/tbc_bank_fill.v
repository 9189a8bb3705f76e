// Fill assembly: registers each beat, matches it against the merge table in
// the next cycle and collects a sector in one of three sector buffers. Beat 0
// starts (or restarts) a sector, a later beat is taken only in order, and the
// last beat makes the buffer a fill op candidate. A buffer is free again when
// its fill op passes cycle 6. The top sends beat 0 only under ready, which
// promises a buffer to every beat 0 that it may already have sent.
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
  output wire [4:0]            done_entry,
  output reg                   ready,

  output wire                  cand,
  output wire [1:0]            cand_buf,
  input  wire                  take,
  input  wire [1:0]            take_buf,
  input  wire                  release_valid,
  input  wire [1:0]            release_buf,

  input  wire [1:0]            issue_buf,
  output wire [4:0]            issue_entry,
  output wire                  issue_kind,
  output wire [26:0]           issue_addr,
  output wire                  issue_gen,

  input  wire [1:0]            idata_buf,
  output wire [255:0]          idata_wd,
  input  wire [1:0]            vdata_buf,
  output wire [255:0]          vdata_wd_low,
  output wire [255:0]          vdata_wd_high,

  output wire                  idle
);

  localparam INDEX_BITS = (ENTRIES > 16) ? 5 : ((ENTRIES > 8) ? 4 : 3);
  localparam BUFFERS = 3;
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

  // The beat ahead may have completed the entry since the match, so the
  // entry must still be waiting for its sector.
  wire accept = matched & link_up & entry_issued[entry_m[INDEX_BITS-1:0]];
  wire first = accept & (beat_m == 2'd0);
  wire later = accept & (beat_m != 2'd0);
  wire last = beat_m == {kind_m, 1'b1};

  // sector buffers
  reg  [1:0]   buf_state [0:BUFFERS-1];
  reg  [4:0]   buf_entry [0:BUFFERS-1];
  reg          buf_kind [0:BUFFERS-1];
  reg  [26:0]  buf_addr [0:BUFFERS-1];
  reg          buf_gen [0:BUFFERS-1];
  reg  [1:0]   buf_next [0:BUFFERS-1];
  reg  [2:0]   buf_wait [0:BUFFERS-1];
  wire [511:0] buf_data [0:BUFFERS-1];

  wire [BUFFERS-1:0] assembling;
  wire [BUFFERS-1:0] free;
  wire [BUFFERS-1:0] full;
  wire [BUFFERS-1:0] leaving;
  wire [BUFFERS-1:0] follow;

  generate
    for (g = 0; g < BUFFERS; g = g + 1) begin : g_state
      assign assembling[g] = buf_state[g] == ASSEMBLE;
      assign free[g] = buf_state[g] == FREE;
      assign full[g] = buf_state[g] == FULL;
      assign follow[g] = later & assembling[g] & (buf_entry[g] == entry_m) & (buf_next[g] == beat_m);
    end
  endgenerate

  // A new sector restarts a buffer left assembling, else takes the lowest
  // free one.
  wire [BUFFERS-1:0] restart = assembling & (~assembling + 1'b1);
  wire [BUFFERS-1:0] fresh = free & (~free + 1'b1);
  wire [BUFFERS-1:0] start = first ? ((|assembling) ? restart : fresh) : {BUFFERS{1'b0}};
  wire [BUFFERS-1:0] write = start | follow;

  assign done = |(follow & {BUFFERS{last}});
  assign done_entry = entry_m;

  // A scheduled buffer is released 9 cycles after its take, when the fill
  // op passes cycle 6. Counting it as free from 6 cycles after the take
  // still has it free by the time a beat 0 sent under the next ready needs
  // it, and shortens the gap between sectors by four cycles.
  integer b;
  always @(posedge clk) begin
    for (b = 0; b < BUFFERS; b = b + 1) begin
      if (reset) begin
        buf_state[b] <= FREE;
      end else if (start[b]) begin
        buf_state[b] <= ASSEMBLE;
      end else if (follow[b] & last) begin
        buf_state[b] <= FULL;
      end else if (take & (take_buf == b[1:0])) begin
        buf_state[b] <= SCHEDULED;
      end else if (release_valid & (release_buf == b[1:0])) begin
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
      if (take & (take_buf == b[1:0])) begin
        buf_wait[b] <= 3'd5;
      end else if (buf_wait[b] != 3'd0) begin
        buf_wait[b] <= buf_wait[b] - 3'd1;
      end
    end
  end

  generate
    for (g = 0; g < BUFFERS; g = g + 1) begin : g_leaving
      assign leaving[g] = (buf_state[g] == SCHEDULED) & (buf_wait[g] == 3'd0);
    end
  endgenerate

  // beat 0 handshake
  // Ready in cycle t admits a beat 0 in t+1, which takes its buffer at the
  // end of t+3. Against the buffers free by then we count every beat 0 that
  // may be on its way: in the match register, in the beat register, on the
  // inputs now (ready in t-1) and in t+1 (ready in t).
  reg                ready_before;
  wire [BUFFERS-1:0] usable = free | leaving;
  wire [2:0]         supply = {2'b00, usable[0]} + {2'b00, usable[1]} + {2'b00, usable[2]};
  wire [2:0]         demand = {2'b00, first} + {2'b00, beat_valid & (beat == 2'd0)} + {2'b00, ready_before} + {2'b00, ready};

  always @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      ready <= link_up & ~bist_mode & (supply > demand);
      ready_before <= ready;
    end
  end

  // each 128-bit lane of a buffer loads only on its own beat
  generate
    for (g = 0; g < 4 * BUFFERS; g = g + 1) begin : g_lane
      localparam integer LANE = g % 4;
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

  // fill op candidates, lowest buffer first
  assign cand = |full;
  assign cand_buf = full[0] ? 2'd0 : (full[1] ? 2'd1 : 2'd2);

  // buffer reads, with buffer 2 for both upper codes
  assign issue_entry = issue_buf[1] ? buf_entry[2] : (issue_buf[0] ? buf_entry[1] : buf_entry[0]);
  assign issue_kind = issue_buf[1] ? buf_kind[2] : (issue_buf[0] ? buf_kind[1] : buf_kind[0]);
  assign issue_addr = issue_buf[1] ? buf_addr[2] : (issue_buf[0] ? buf_addr[1] : buf_addr[0]);
  assign issue_gen = issue_buf[1] ? buf_gen[2] : (issue_buf[0] ? buf_gen[1] : buf_gen[0]);

  wire [511:0] vdata_word = vdata_buf[1] ? buf_data[2] : (vdata_buf[0] ? buf_data[1] : buf_data[0]);

  assign idata_wd = idata_buf[1] ? buf_data[2][255:0] : (idata_buf[0] ? buf_data[1][255:0] : buf_data[0][255:0]);
  assign vdata_wd_low = vdata_word[255:0];
  assign vdata_wd_high = vdata_word[511:256];

  assign idle = (&free) & ~beat_valid & ~matched;

endmodule
