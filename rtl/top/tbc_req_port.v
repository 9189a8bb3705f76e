// Request ready of one traversal port, from the credits of its spine queue
module tbc_req_port (
  input  wire core_clk,
  input  wire rst_n,
  input  wire close,
  input  wire tp_req_valid,
  output reg  tp_req_ready,
  input  wire credit_return,
  output wire accept
);

  // one credit a place of the spine queue
  localparam [1:0] QUEUE_PLACES = 2'd3;

  reg  [1:0] credits;
  wire [1:0] credits_next = credits - {1'b0, accept} + {1'b0, credit_return};

  assign accept = tp_req_valid & tp_req_ready;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      credits <= QUEUE_PLACES;
      tp_req_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      tp_req_ready <= (credits_next != 2'd0) & !close;
    end
  end

endmodule
