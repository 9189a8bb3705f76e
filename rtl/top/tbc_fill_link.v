// L2 fill link. Misses wait in one place a bank, go round-robin into the
// request FIFO and leave on l2_req_ under L2's request credits. Beats from
// l2_fill_ enter the fill FIFO, whose freed places return as l2_fill_credit
// pulses, and leave one a cycle on a registered broadcast to the bank that
// l2_fill_info names. Beat 0 of a sector leaves only in a cycle in which its
// bank's fill_ready is high, and the later beats of the sector follow it as
// they arrive. The FIFOs, the credits and the outstanding-sector bits
// belong to the fabric reset; after a core reset the link drops every beat
// and forwards no miss until no sector is outstanding. While the link is
// down every miss place is emptied and its bank's credit returned.
module tbc_fill_link #(
  parameter MERGE_ENTRIES = 12  // as in tbc_bank
) (
  input  wire          core_clk,
  input  wire          core_reset_n,
  input  wire          link_reset_n,
  input  wire          fabric_clk,
  input  wire          fabric_reset_n,
  input  wire          scan_en,
  // banks
  input  wire [7:0]    miss_valid,
  input  wire [295:0]  miss_data,
  output reg  [7:0]    miss_credit,
  output reg  [7:0]    fill_valid,
  output reg  [1:0]    fill_beat,
  output reg           fill_kind,
  output reg  [4:0]    fill_entry,
  output reg           fill_gen,
  output reg  [29:0]   fill_addr,
  output reg  [127:0]  fill_data,
  output reg           fill_link_up,
  input  wire [7:0]    fill_ready,
  output wire          idle,
  // L2
  output reg           l2_req_valid,
  output reg  [39:0]   l2_req_data,
  input  wire          l2_req_credit,
  input  wire          l2_fill_valid,
  input  wire [41:0]   l2_fill_info,
  input  wire [127:0]  l2_fill_data,
  output reg           l2_fill_credit
);

  // reset stages
  reg core_rst_n;
  reg link_rst_n;
  reg fabric_rst_n;

  always @(posedge core_clk) begin
    core_rst_n <= core_reset_n;
    link_rst_n <= link_reset_n;
  end

  always @(posedge fabric_clk) begin
    fabric_rst_n <= fabric_reset_n;
  end

  // L2's request buffer
  localparam [2:0] REQUEST_CREDITS = 3'd4;

  // link state, core side
  localparam SECTORS = 8 * MERGE_ENTRIES;

  reg  [SECTORS-1:0] outstanding;
  reg                draining;
  reg  [1:0] settle;
  wire       link_ready = link_rst_n & !draining;

  // miss places
  reg  [7:0]  place_valid;
  wire [295:0] place_data;
  wire [2:0]  request_level;
  wire        request_full = request_level == 3'd4;
  wire [7:0]  forward;

  tbc_rr_arbiter #(.WIDTH(8)) u_miss_arbiter (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .request (place_valid & {8{fill_link_up & link_rst_n & !request_full}}),
    .advance (|forward),
    .grant   (forward)
  );

  wire        forwarding = forward != 8'd0;
  reg  [36:0] forward_data;
  reg  [2:0]  forward_bank;
  integer     b;

  always @(*) begin
    forward_data = 37'd0;
    forward_bank = 3'd0;
    for (b = 0; b < 8; b = b + 1) begin
      forward_data = forward_data | ({37{forward[b]}} & place_data[37*b +: 37]);
      forward_bank = forward_bank | ({3{forward[b]}} & b[2:0]);
    end
  end

  // a bank sends an index address with [2:0] zero, which is its own number
  wire [2:0]  low_address = forward_data[36] ? forward_data[2:0] : forward_bank;
  wire [39:0] request_data = {forward_data[36], forward_bank, forward_data[35:3], low_address};

  // A miss that is queued or arrives while the link is down is dropped and
  // its credit returned, because the bank sends the entry again.
  wire [7:0] drop = {8{!fill_link_up}} & (place_valid | miss_valid);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      place_valid <= 8'd0;
      miss_credit <= 8'd0;
    end else begin
      place_valid <= {8{fill_link_up}} & ((place_valid & ~forward) | miss_valid);
      miss_credit <= forward | drop;
    end
  end

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_place
      wire place_clk;

      tbc_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (miss_valid[g]),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      reg [36:0] data;

      always @(posedge place_clk) begin
        data <= miss_data[37*g+36:37*g];
      end

      assign place_data[37*g+36:37*g] = data;
    end
  endgenerate

  // request FIFO, core to fabric
  reg  [2:0]  request_credits;
  wire        request_empty;
  wire [39:0] request_word;
  wire        sending = !request_empty & (request_credits != 3'd0);

  tbc_async_fifo #(.WIDTH(40), .ADDR_BITS(2)) u_request_fifo (
    .scan_en     (scan_en),
    .wr_clk      (core_clk),
    .wr_rst_n    (link_rst_n),
    .wr_en       (forwarding),
    .wr_data     (request_data),
    .wr_level    (request_level),
    .rd_clk      (fabric_clk),
    .rd_rst_n    (fabric_rst_n),
    .rd_en       (sending),
    .rd_empty    (request_empty),
    .rd_data     (request_word)
  );

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request_credits <= REQUEST_CREDITS;
      l2_req_valid <= 1'b0;
    end else begin
      request_credits <= request_credits - {2'b00, sending} + {2'b00, l2_req_credit};
      l2_req_valid <= sending;
    end
  end

  always @(posedge fabric_clk) begin
    if (sending)
      l2_req_data <= request_word;
  end

  // fill FIFO, fabric to core
  wire         beat_ready;
  wire         fill_empty;
  wire [169:0] beat;
  wire [3:0]   fill_level;
  reg  [3:0]   uncredited;
  wire         owing = uncredited != fill_level;

  // Beat 0 leaves only for a bank that is ready for it, except in the drain,
  // which drops every beat. Holding it stalls the beats behind it, which is
  // bounded because a bank's fill ops have first priority at its issue.
  wire [1:0] beat_number = beat[169:168];
  wire       beat_kind = beat[167];
  wire [2:0] beat_bank = beat[166:164];
  wire       beat_allowed = draining | (beat_number != 2'd0) | fill_ready[beat_bank];

  // no beat leaves while the link is in reset
  assign beat_ready = !fill_empty & link_rst_n & beat_allowed;

  tbc_async_fifo #(.WIDTH(170), .ADDR_BITS(3)) u_fill_fifo (
    .scan_en     (scan_en),
    .wr_clk      (fabric_clk),
    .wr_rst_n    (fabric_rst_n),
    .wr_en       (l2_fill_valid),
    .wr_data     ({l2_fill_info, l2_fill_data}),
    .wr_level    (fill_level),
    .rd_clk      (core_clk),
    .rd_rst_n    (link_rst_n),
    .rd_en       (beat_ready),
    .rd_empty    (fill_empty),
    .rd_data     (beat)
  );

  // Beats written and not yet credited. Every place that the read side has
  // freed is owed to L2 as one pulse, at most one a cycle.
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      uncredited <= 4'd0;
      l2_fill_credit <= 1'b0;
    end else begin
      uncredited <= uncredited + {3'b000, l2_fill_valid} - {3'b000, owing};
      l2_fill_credit <= owing;
    end
  end

  // fill broadcast
  always @(posedge core_clk) begin
    if (!core_rst_n)
      fill_valid <= 8'd0;
    else
      fill_valid <= (beat_ready & !draining) ? (8'd1 << beat_bank) : 8'd0;
  end

  wire beat_clk;

  tbc_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (beat_ready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  reg [2:0] fill_bank;

  always @(posedge beat_clk) begin
    fill_bank <= beat_bank;
    fill_beat <= beat_number;
    fill_kind <= beat_kind;
    fill_entry <= beat[163:159];
    fill_gen <= beat[158];
    fill_addr <= beat[157:128];
    fill_data <= beat[127:0];
  end

  // Sectors requested and not yet complete, one bit a bank and merge entry.
  // A bit is set once its request has entered the request FIFO and cleared
  // by the last beat of a sector for that bank and entry. The bits keep going
  // through a core reset, so that the drain after it knows when the last
  // old sector has gone. A sector is counted complete from the broadcast
  // register, one cycle after its last beat left the FIFO, so that no path
  // runs from the fabric-clocked FIFO words into the bits.
  reg  beat_read;
  wire last_beat = beat_read & (fill_beat == {fill_kind, 1'b1});

  always @(posedge core_clk) begin
    if (!link_rst_n)
      beat_read <= 1'b0;
    else
      beat_read <= beat_ready;
  end

  // The bit of a request is set one cycle after it is forwarded, to keep
  // the bits off the arbiter's path into the request FIFO. The place still
  // holds the request then, because its bank waits for the credit.
  reg [7:0] forwarded;

  always @(posedge core_clk) begin
    if (!link_rst_n)
      forwarded <= 8'd0;
    else
      forwarded <= forward;
  end

  wire [SECTORS-1:0] requested;
  wire [SECTORS-1:0] addressed;

  generate
    for (g = 0; g < SECTORS; g = g + 1) begin : g_sector
      localparam integer BANK = g / MERGE_ENTRIES;
      localparam integer ENTRY = g % MERGE_ENTRIES;

      assign requested[g] = forwarded[BANK] & (place_data[37*BANK+35:37*BANK+31] == ENTRY);
      assign addressed[g] = (fill_bank == BANK) & (fill_entry == ENTRY);
    end
  endgenerate

  // Only a sector whose bit was set at its beat 0 clears it. A copy that L2
  // sends directly behind the first finds the bit already clear, and clears
  // nothing even if its entry is requested again between the copy's beat 0
  // and its last beat, which would otherwise count that new request complete.
  reg awaited;

  always @(posedge core_clk) begin
    if (!link_rst_n)
      awaited <= 1'b0;
    else if (beat_read & (fill_beat == 2'd0))
      awaited <= (outstanding & addressed) != {SECTORS{1'b0}};
  end

  wire [SECTORS-1:0] completed = {SECTORS{last_beat & awaited}} & addressed;

  always @(posedge core_clk) begin
    if (!link_rst_n)
      outstanding <= {SECTORS{1'b0}};
    else
      outstanding <= (outstanding & ~completed) | requested;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      draining <= 1'b1;
    else if (outstanding == {SECTORS{1'b0}})
      draining <= 1'b0;
  end

  // Link up waits three cycles after the link is ready, so that it stays
  // low for at least four. A miss sent just before the bank saw link down
  // then still finds it low here, and its credit is back in the bank
  // before the bank sees link up.
  always @(posedge core_clk) begin
    if (!core_rst_n | !link_ready) begin
      settle <= 2'd3;
      fill_link_up <= 1'b0;
    end else begin
      settle <= settle - {1'b0, settle != 2'd0};
      fill_link_up <= settle == 2'd0;
    end
  end

  assign idle = (place_valid == 8'd0) & (forwarded == 8'd0) & (outstanding == {SECTORS{1'b0}})
              & (fill_valid == 8'd0);

endmodule
