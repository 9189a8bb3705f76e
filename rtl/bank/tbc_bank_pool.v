// Response pool and the bank's response port.
// A grant for port p in cycle t lets one port-p response leave in cycle t+2.
// The fresh response of cycle 8 leaves at once when its port is granted;
// otherwise it waits in the pool. For each port the pool keeps the place it
// will send next in a register, chosen round-robin a cycle ahead, so that a
// grant only has to choose among four ports before the output multiplexer.
module tbc_bank_pool #(
  parameter PLACES = 16
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire [3:0]   grant,

  input  wire         fresh_valid,
  input  wire [1:0]   fresh_port,
  input  wire [12:0]  fresh_tag,
  input  wire [2:0]   fresh_tri,
  input  wire [1:0]   fresh_status,
  input  wire [143:0] fresh_vert,

  output reg          rsp_valid,
  output reg  [1:0]   rsp_port,
  output reg  [175:0] rsp_data,
  output reg  [3:0]   rsp_pending,

  output wire         leave,
  output wire [1:0]   leave_port,
  output reg  [4:0]   count,
  output wire [19:0]  count_port,
  output wire         busy
);

  reg  [3:0]        grant_q;
  reg  [PLACES-1:0] valid;
  reg  [1:0]        port [0:PLACES-1];
  wire [161:0]      record [0:PLACES-1];
  reg  [4:0]        per_port [0:3];
  reg  [3:0]        next_valid;
  reg  [3:0]        next_place [0:3];
  reg  [PLACES-1:0] next_hot [0:3];
  reg  [3:0]        turn;
  integer i;

  // vertex fields are zero unless the status is HIT
  wire [161:0] fresh_record = {fresh_vert & {144{fresh_status == 2'd0}}, fresh_tag, fresh_tri, fresh_status};
  wire         fresh_send = fresh_valid & grant_q[fresh_port];

  // granted ports with a pooled response, in turn
  wire [3:0] ready_ports = grant_q & next_valid;
  wire [3:0] in_turn = ready_ports & turn;
  wire [3:0] port_source = (|in_turn) ? in_turn : ready_ports;
  wire [3:0] port_pick = port_source & (~port_source + 1'b1);
  wire [1:0] send_port = {port_pick[3] | port_pick[2], port_pick[3] | port_pick[1]};
  wire       pool_send = (|ready_ports) & ~fresh_send;
  wire [3:0] send_place = next_place[send_port];
  wire [161:0] pool_record = record[send_place];

  assign leave = fresh_send | pool_send;
  assign leave_port = fresh_send ? fresh_port : send_port;

  // store
  wire              store = fresh_valid & ~fresh_send;
  wire [PLACES-1:0] store_pick = ~valid & (valid + 1'b1);
  wire [PLACES-1:0] store_vec = store ? store_pick : {PLACES{1'b0}};
  wire [PLACES-1:0] sent_vec = pool_send ? next_hot[send_port] : {PLACES{1'b0}};
  wire [PLACES-1:0] valid_next = (valid & ~sent_vec) | store_vec;

  // next place of each port, round-robin over the places
  reg [1:0] port_next [0:PLACES-1];
  always @* begin
    for (i = 0; i < PLACES; i = i + 1) begin
      port_next[i] = store_vec[i] ? fresh_port : port[i];
    end
  end

  wire [3:0] pick_any;
  wire [3:0] pick_index [0:3];
  wire [PLACES-1:0] pick_hot [0:3];
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_port
      wire [PLACES-1:0] mine;
      genvar h;
      for (h = 0; h < PLACES; h = h + 1) begin : g_place
        assign mine[h] = valid_next[h] & (port_next[h] == g);
      end
      tbc_bank_pick #(
        .WIDTH      (PLACES),
        .INDEX_BITS (4)
      ) u_pick (
        .clk     (clk),
        .reset   (reset),
        .request (mine),
        .advance (pool_send & (send_port == g)),
        .taken   (sent_vec),
        .any     (pick_any[g]),
        .grant   (pick_hot[g]),
        .index   (pick_index[g])
      );
    end
  endgenerate

  reg [3:0] pending_next;
  always @* begin
    pending_next = 4'd0;
    for (i = 0; i < PLACES; i = i + 1) begin
      pending_next[port_next[i]] = pending_next[port_next[i]] | valid_next[i];
    end
  end

  wire [161:0] out_record = fresh_send ? fresh_record : pool_record;

  always @(posedge clk) begin
    grant_q <= grant;
    for (i = 0; i < PLACES; i = i + 1) begin
      port[i] <= port_next[i];
    end
    for (i = 0; i < 4; i = i + 1) begin
      next_place[i] <= pick_index[i];
      next_hot[i] <= pick_hot[i];
    end
    rsp_port <= leave_port;
    rsp_data <= {out_record[161:18], out_record[17:5], out_record[4:2], 1'b0, out_record[1:0], 13'd0};
    if (reset) begin
      valid <= {PLACES{1'b0}};
      next_valid <= 4'd0;
      turn <= 4'hf;
      rsp_valid <= 1'b0;
      rsp_pending <= 4'd0;
      count <= 5'd0;
    end else begin
      valid <= valid_next;
      next_valid <= pick_any;
      if (pool_send) begin
        turn <= ~((port_pick << 1) - 4'd1);
      end
      rsp_valid <= leave;
      rsp_pending <= pending_next;
      count <= count + {4'd0, store} - {4'd0, pool_send};
    end
    for (i = 0; i < 4; i = i + 1) begin
      if (reset) begin
        per_port[i] <= 5'd0;
      end else begin
        per_port[i] <= per_port[i] + {4'd0, store & (fresh_port == i[1:0])} - {4'd0, pool_send & (send_port == i[1:0])};
      end
    end
  end

  // each place loads only when a response is stored in it
  generate
    for (g = 0; g < PLACES; g = g + 1) begin : g_record
      wire record_clk;
      reg  [161:0] fields;
      tbc_clock_gate u_gate (
        .clk         (clk),
        .enable      (store_vec[g]),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
      );
      always @(posedge record_clk) begin
        fields <= fresh_record;
      end
      assign record[g] = fields;
    end
  endgenerate

  assign count_port = {per_port[3], per_port[2], per_port[1], per_port[0]};
  assign busy = |valid;

endmodule
