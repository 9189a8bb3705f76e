// Request crossbar. Each bank has a round-robin arbiter over the ports
// whose queue head is a fetch for that bank and whose req_ready bit the
// bank showed this cycle. The winner is registered into the bank's req_
// inputs for the next cycle and popped from its queue. A port on hold
// (response starvation guard) is passed over for one cycle.
module tbc_req_xbar (
  input  wire         core_clk,
  input  wire         reset_n,
  input  wire [3:0]   head_valid,
  input  wire [191:0] head_data,
  input  wire [3:0]   hold,
  input  wire [31:0]  bank_req_ready,
  output wire [3:0]   taken,
  output wire [7:0]   req_valid,
  output wire [15:0]  req_port,
  output wire [215:0] req_addr,
  output wire [23:0]  req_tri,
  output wire [103:0] req_tag
);

  // fetches at the queue heads
  wire [3:0]  head_fetch;
  wire [11:0] head_bank;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_head
      assign head_fetch[p] = head_valid[p] & (head_data[48*p+47:48*p+46] == 2'b00) & !hold[p];
      assign head_bank[3*p+2:3*p] = head_data[48*p+18:48*p+16];
    end
  endgenerate

  // one arbiter and one request register a bank
  wire [31:0] bank_grant;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      wire [3:0] request;
      wire [3:0] grant;
      reg        rst_n;

      // reset stage of this bank's slice
      always @(posedge core_clk) begin
        rst_n <= reset_n;
      end

      for (p = 0; p < 4; p = p + 1) begin : g_request
        assign request[p] = head_fetch[p] & (head_bank[3*p+2:3*p] == b) & bank_req_ready[4*b+p];
      end

      tbc_rr_arbiter #(.WIDTH(4)) u_arbiter (
        .clk     (core_clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (|grant),
        .grant   (grant)
      );

      // address, triangle and tag of the winner
      wire [42:0] chosen = ({43{grant[0]}} & {head_data[45:19], head_data[15:0]})
                         | ({43{grant[1]}} & {head_data[93:67], head_data[63:48]})
                         | ({43{grant[2]}} & {head_data[141:115], head_data[111:96]})
                         | ({43{grant[3]}} & {head_data[189:163], head_data[159:144]});

      reg        valid_q;
      reg [1:0]  port_q;
      reg [26:0] addr_q;
      reg [2:0]  tri_q;
      reg [12:0] tag_q;

      always @(posedge core_clk) begin
        if (!rst_n)
          valid_q <= 1'b0;
        else
          valid_q <= |grant;
      end

      always @(posedge core_clk) begin
        port_q <= {grant[3] | grant[2], grant[3] | grant[1]};
        addr_q <= chosen[42:16];
        tri_q <= chosen[15:13];
        tag_q <= chosen[12:0];
      end

      assign bank_grant[4*b+3:4*b] = grant;
      assign req_valid[b] = valid_q;
      assign req_port[2*b+1:2*b] = port_q;
      assign req_addr[27*b+26:27*b] = addr_q;
      assign req_tri[3*b+2:3*b] = tri_q;
      assign req_tag[13*b+12:13*b] = tag_q;
    end
  endgenerate

  // a port is taken by at most one bank, the one its head names
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_taken
      assign taken[p] = bank_grant[p] | bank_grant[4+p] | bank_grant[8+p] | bank_grant[12+p]
                      | bank_grant[16+p] | bank_grant[20+p] | bank_grant[24+p] | bank_grant[28+p];
    end
  endgenerate

endmodule
