// Round-robin arbiter, the last winner has the lowest priority
module tbc_rr_arbiter #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] request,
  input  wire             advance,
  output wire [WIDTH-1:0] grant
);

  localparam [WIDTH-1:0] ONE = {{(WIDTH-1){1'b0}}, 1'b1};

  reg  [WIDTH-1:0] mask;
  wire [WIDTH-1:0] masked = request & mask;
  wire [WIDTH-1:0] pool = (masked != {WIDTH{1'b0}}) ? masked : request;

  // lowest set bit of the pool
  assign grant = pool & (~pool + ONE);

  // every bit above the winner stays eligible first
  always @(posedge clk) begin
    if (!rst_n)
      mask <= {WIDTH{1'b0}};
    else if (advance)
      mask <= ~(grant | (grant - ONE));
  end

endmodule
