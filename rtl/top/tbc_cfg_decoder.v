// Configuration decoder. It executes one configuration packet at a time,
// taken round-robin from the queue heads, and writes the answer into a
// response place of the packet's port: at once for a read, and for a write
// once the new value has reached every bank. An invalidate first waits until
// no bank has an entry of the previous generation open. Each place waits as
// a pending response until its port's grant logic grants source 8, so a
// port whose consumer has stopped holds only its own place, and the decoder
// takes no packet from a port whose place is still in use.
module tbc_cfg_decoder (
  input  wire         core_clk,
  input  wire         reset_n,
  input  wire [3:0]   head_valid,
  input  wire [179:0] head_packet,
  output wire [3:0]   take,
  input  wire [3:0]   grant,
  output wire [3:0]   pending,
  output reg  [3:0]   rsp_valid,
  output wire [703:0] rsp_data,
  output reg  [6:0]   cfg_vwindow,
  output reg          cfg_inval,
  input  wire [7:0]   cfg_inval_busy,
  input  wire [7:0]   cfg_hit,
  input  wire [7:0]   cfg_miss,
  input  wire         link_up,
  input  wire         bist_running,
  input  wire         bist_done_ever,
  output wire         idle
);

  // reset stage
  reg rst_n;

  always @(posedge core_clk) begin
    rst_n <= reset_n;
  end

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] EXECUTE = 2'd1;
  localparam [1:0] INVAL   = 2'd2;
  localparam [1:0] SETTLE  = 2'd3;

  localparam [2:0] STATUS_CONFIG = 3'd3;
  localparam [2:0] STATUS_ERROR  = 3'd4;

  localparam [23:0] IDENT = 24'h7BC001;

  reg [1:0] state;

  // response places: full while the answer waits for a grant, sending from
  // the grant until the answer is on rsp_
  reg [3:0] full;
  reg [3:0] sending;

  // packet intake
  wire [3:0] is_config;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_config
      assign is_config[p] = head_valid[p] & (head_packet[45*p+44:45*p+43] != 2'b00);
    end
  endgenerate

  tbc_rr_arbiter #(.WIDTH(4)) u_port_arbiter (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .request (is_config & ~full & ~sending & {4{state == IDLE}}),
    .advance (|take),
    .grant   (take)
  );

  // op, address and data of the packet taken
  wire [31:0] packet = ({32{take[0]}} & head_packet[44:13])
                     | ({32{take[1]}} & head_packet[89:58])
                     | ({32{take[2]}} & head_packet[134:103])
                     | ({32{take[3]}} & head_packet[179:148]);

  reg [1:0]  op;
  reg [5:0]  address;
  reg [23:0] write_data;
  reg [1:0]  port;

  always @(posedge core_clk) begin
    if (take != 4'd0) begin
      op <= packet[31:30];
      address <= packet[29:24];
      write_data <= packet[23:0];
      port <= {take[3] | take[2], take[3] | take[1]};
    end
  end

  // registers
  reg        control;
  reg [23:0] hit_count;
  reg [23:0] miss_count;
  reg [7:0]  hit_q;
  reg [7:0]  miss_q;

  wire is_read = op == 2'b10;
  wire is_write = op == 2'b01;
  wire known = address <= 6'h06;
  wire writable = (address != 6'h00) & (address != 6'h06);
  wire error = !(is_read | is_write) | !known | (is_write & !writable);
  wire writing = (state == EXECUTE) & is_write & !error;

  reg [23:0] read_value;

  always @(*) begin
    case (address[2:0])
      3'd0:    read_value = IDENT;
      3'd1:    read_value = {17'd0, cfg_vwindow};
      3'd2:    read_value = {23'd0, control};
      3'd4:    read_value = hit_count;
      3'd5:    read_value = miss_count;
      3'd6:    read_value = {21'd0, bist_done_ever, bist_running, link_up};
      default: read_value = 24'd0;
    endcase
  end

  // event counts of all banks, one cycle late
  function [3:0] ones;
    input [7:0] bits;
    integer i;
    begin
      ones = 4'd0;
      for (i = 0; i < 8; i = i + 1)
        ones = ones + {3'd0, bits[i]};
    end
  endfunction

  always @(posedge core_clk) begin
    if (!rst_n) begin
      hit_q <= 8'd0;
      miss_q <= 8'd0;
    end else begin
      hit_q <= cfg_hit;
      miss_q <= cfg_miss;
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_vwindow <= 7'd0;
      control <= 1'b0;
      hit_count <= 24'd0;
      miss_count <= 24'd0;
    end else begin
      if (writing & (address == 6'h01))
        cfg_vwindow <= write_data[6:0];
      if (writing & (address == 6'h02))
        control <= write_data[0];
      if (writing & (address == 6'h04))
        hit_count <= write_data;
      else if (control)
        hit_count <= hit_count + {20'd0, ones(hit_q)};
      if (writing & (address == 6'h05))
        miss_count <= write_data;
      else if (control)
        miss_count <= miss_count + {20'd0, ones(miss_q)};
    end
  end

  // Answer. A write waits SETTLE cycles, enough for the value or the
  // invalidate pulse to pass the bank's input register and for
  // cfg_inval_busy to follow before the next invalidate looks at it.
  reg [1:0] settle_count;
  wire      answered = ((state == EXECUTE) & !writing) | ((state == SETTLE) & (settle_count == 2'd3));

  always @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_inval <= 1'b0;
      settle_count <= 2'd0;
    end else begin
      cfg_inval <= 1'b0;
      settle_count <= settle_count + 2'd1;
      case (state)
        IDLE: begin
          if (take != 4'd0)
            state <= EXECUTE;
        end
        EXECUTE: begin
          settle_count <= 2'd0;
          if (!writing)
            state <= IDLE;
          else if (address == 6'h03)
            state <= INVAL;
          else
            state <= SETTLE;
        end
        INVAL: begin
          settle_count <= 2'd0;
          if (cfg_inval_busy == 8'd0) begin
            cfg_inval <= 1'b1;
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (settle_count == 2'd3)
            state <= IDLE;
        end
      endcase
    end
  end

  // One place a port. The tag is written when the packet is taken, status
  // and value when it executes, and the place is full once the answer may
  // be sent. A grant of source 8 puts the answer on rsp_ two cycles later,
  // as a bank does.
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_place
      reg [12:0] tag;
      reg        error_seen;
      reg [23:0] value;

      always @(posedge core_clk) begin
        if (take[p])
          tag <= head_packet[45*p+12:45*p];
        if ((state == EXECUTE) & (port == p)) begin
          error_seen <= error;
          value <= (is_read & !error) ? read_value : 24'd0;
        end
      end

      assign rsp_data[176*p+175:176*p] = {120'd0, value, tag, 3'd0,
                                          error_seen ? STATUS_ERROR : STATUS_CONFIG, 13'd0};
    end
  endgenerate

  wire [3:0] answer_port = answered ? (4'd1 << port) : 4'd0;
  wire [3:0] granted = grant & full;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      full <= 4'd0;
      sending <= 4'd0;
      rsp_valid <= 4'd0;
    end else begin
      full <= (full & ~granted) | answer_port;
      sending <= granted;
      rsp_valid <= sending;
    end
  end

  assign pending = full;
  assign idle = (state == IDLE) & (full == 4'd0) & (sending == 4'd0);

endmodule
