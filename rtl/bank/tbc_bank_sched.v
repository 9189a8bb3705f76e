// Issue scheduler. Each cycle it decides what the issue register loads
// three cycles later: a fill op, a replay or retry of a waiter, or a request
// from the ports, in that order. A fill op also keeps the slot of the
// decision two cycles later empty for its tag write. Ports open only with a
// response place under the port's cap and a waiter place for every
// operation in flight, and an open slot is counted as if it brought a
// request. The room is worked out a cycle ahead from a bound: the places
// claimed now, plus one for the decision being made, less those certainly
// freed in this cycle.
module tbc_bank_sched #(
  parameter WAITERS = 32,
  parameter WAITER_CAP = 24,
  parameter WAIT_BITS = 5,
  parameter POOL = 16,
  parameter POOL_CAP = 12
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 closed,

  input  wire [8:0]           hold_pool,
  input  wire [7:0]           hold_wait,
  input  wire [17:0]          hold_port,
  input  wire [4:0]           pool_count,
  input  wire [19:0]          pool_count_port,
  input  wire                 pool_leave,
  input  wire [1:0]           pool_leave_port,
  input  wire                 act_valid,
  input  wire                 act_miss,
  input  wire [1:0]           act_port,
  input  wire [WAIT_BITS:0]   wait_count,
  input  wire [4*(WAIT_BITS+1)-1:0] wait_count_port,

  input  wire                 fill_cand,
  input  wire                 wait_cand,
  input  wire [1:0]           wait_cand_port,

  output reg  [3:0]           pool_room,
  output wire                 take_fill,
  output wire                 take_wait,

  output reg  [3:0]           req_ready,
  output reg                  issue_fill,
  output reg                  issue_replay,
  output reg                  issue_retry,
  output reg  [WAIT_BITS-1:0] issue_widx,
  output reg  [1:0]           issue_buf,
  output reg  [3:0]           issue_ready,
  output wire                 busy,

  input  wire                 wait_cand_retry,
  input  wire [WAIT_BITS-1:0] wait_pick,
  input  wire [1:0]           fill_cand_buf,
  output reg  [WAIT_BITS-1:0] next_widx
);


  // the decision of the previous cycle, and the one before it
  reg        next_fill;
  reg        next_replay;
  reg        next_retry;
  reg [1:0]  next_port;
  reg  [1:0] next_buf;
  reg [3:0]  next_ready;
  reg [1:0]  issue_port;
  reg [3:0]  wait_room;

  // operations in flight
  reg  [3:0] flight_pool;
  reg  [3:0] flight_pool_port [0:3];
  reg  [3:0] flight_wait;
  reg  [3:0] flight_wait_port [0:3];
  integer k;
  integer p;

  always @* begin
    flight_pool = 4'd0;
    flight_wait = 4'd0;
    for (p = 0; p < 4; p = p + 1) begin
      flight_pool_port[p] = 4'd0;
      flight_wait_port[p] = 4'd0;
    end
    for (k = 0; k < 9; k = k + 1) begin
      flight_pool = flight_pool + {3'd0, hold_pool[k]};
      for (p = 0; p < 4; p = p + 1) begin
        flight_pool_port[p] = flight_pool_port[p] + {3'd0, hold_pool[k] & (hold_port[2*k +: 2] == p[1:0])};
      end
    end
    for (k = 0; k < 8; k = k + 1) begin
      flight_wait = flight_wait + {3'd0, hold_wait[k]};
      for (p = 0; p < 4; p = p + 1) begin
        flight_wait_port[p] = flight_wait_port[p] + {3'd0, hold_wait[k] & (hold_port[2*k +: 2] == p[1:0])};
      end
    end
  end

  // A response place is freed by a response leaving or by a miss becoming a
  // waiter, and a waiter place by an operation in cycle 7 that does not miss.
  wire pool_free = pool_leave;
  wire miss_free = act_miss;
  wire wait_free = act_valid & ~act_miss;

  wire [6:0] pool_bound = {2'd0, pool_count} + {3'd0, flight_pool} + {6'd0, next_replay | (|next_ready)} + {6'd0, issue_replay | (|issue_ready)} + 7'd2 - {6'd0, pool_free} - {6'd0, miss_free};
  wire [7:0] wait_bound = {{(7-WAIT_BITS){1'b0}}, wait_count} + {4'd0, flight_wait} + {7'd0, |next_ready} + {7'd0, |issue_ready} + 8'd2 - {7'd0, wait_free};
  wire [3:0] pool_room_next;
  wire [3:0] wait_room_next;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_port
      wire claim_next = (next_replay & (next_port == g)) | next_ready[g];
      wire claim_issue = (issue_replay & (issue_port == g)) | issue_ready[g];
      wire [6:0] pool_port_bound = {2'd0, pool_count_port[5*g +: 5]} + {3'd0, flight_pool_port[g]} + {6'd0, claim_next} + {6'd0, claim_issue} + 7'd2 - {6'd0, pool_free & (pool_leave_port == g)} - {6'd0, miss_free & (act_port == g)};
      wire [7:0] wait_port_bound = {{(7-WAIT_BITS){1'b0}}, wait_count_port[(WAIT_BITS+1)*g +: (WAIT_BITS+1)]} + {4'd0, flight_wait_port[g]} + {7'd0, next_ready[g]} + {7'd0, issue_ready[g]} + 8'd2 - {7'd0, wait_free & (act_port == g)};
      assign pool_room_next[g] = ({25'd0, pool_bound} <= POOL) & ({25'd0, pool_port_bound} <= POOL_CAP);
      assign wait_room_next[g] = ({24'd0, wait_bound} <= WAITERS) & ({24'd0, wait_port_bound} <= WAITER_CAP);
    end
  endgenerate

  // decision
  wire   tag_write_slot = issue_fill;
  wire   wait_ok = wait_cand & pool_room[wait_cand_port];
  assign take_fill = ~tag_write_slot & fill_cand;
  assign take_wait = ~tag_write_slot & ~fill_cand & wait_ok;
  wire   open = ~closed & ~tag_write_slot & ~fill_cand & ~wait_ok;

  always @(posedge clk) begin
    next_widx <= wait_pick;
    next_port <= wait_cand_port;
    next_buf <= fill_cand_buf;
    issue_widx <= next_widx;
    issue_port <= next_port;
    issue_buf <= next_buf;
    if (reset) begin
      pool_room <= 4'd0;
      wait_room <= 4'd0;
      next_fill <= 1'b0;
      next_replay <= 1'b0;
      next_retry <= 1'b0;
      next_ready <= 4'd0;
      req_ready <= 4'd0;
      issue_fill <= 1'b0;
      issue_replay <= 1'b0;
      issue_retry <= 1'b0;
      issue_ready <= 4'd0;
    end else begin
      pool_room <= pool_room_next;
      wait_room <= wait_room_next;
      next_fill <= take_fill;
      next_replay <= take_wait;
      next_retry <= take_wait & wait_cand_retry;
      next_ready <= open ? (pool_room & wait_room) : 4'd0;
      req_ready <= open ? (pool_room & wait_room) : 4'd0;
      issue_fill <= next_fill;
      issue_replay <= next_replay;
      issue_retry <= next_retry;
      issue_ready <= next_ready;
    end
  end

  assign busy = next_fill | next_replay | issue_fill | issue_replay;

endmodule
