// Request port stage of one traversal port, in the south strip. The port
// register takes an accepted request off the pins, and the spine queue
// loads it one cycle later. Ready comes from the credits of the queue.
module tbc_req_port (
  input  wire        core_clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        close,
  input  wire        tp_req_valid,
  output reg         tp_req_ready,
  input  wire [47:0] tp_req_data,
  input  wire        credit_return,
  output reg         port_valid,
  output reg  [47:0] port_data
);

  // reset stage
  reg rst_n;

  always @(posedge core_clk) begin
    rst_n <= reset_n;
  end

  // One credit a place of the spine queue. A place freed in cycle c is
  // offered again in c+2, and its next request reaches the queue head in
  // c+4, so four places carry one request a cycle.
  localparam [2:0] QUEUE_PLACES = 3'd4;

  wire       accept = tp_req_valid & tp_req_ready;
  reg  [2:0] credits;
  wire [2:0] credits_next = credits - {2'b00, accept} + {2'b00, credit_return};

  // ready for the next cycle with valid only at the last multiplexer
  wire       credit_left = (credits > 3'd1) | credit_return;
  wire       credit_any = (credits != 3'd0) | credit_return;
  wire       ready_next = accept ? credit_left : credit_any;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      credits <= QUEUE_PLACES;
      tp_req_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      credits <= credits_next;
      tp_req_ready <= ready_next & !close;
      port_valid <= accept;
    end
  end

  // port register
  wire data_clk;

  tbc_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    port_data <= tp_req_data;
  end

endmodule
