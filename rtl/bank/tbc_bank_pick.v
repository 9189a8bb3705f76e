// Round-robin pick: the lowest request at or above the pointer, else the
// lowest; the pointer moves past the position taken
module tbc_bank_pick #(
  parameter WIDTH = 16,
  parameter INDEX_BITS = 4
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire [WIDTH-1:0]      request,
  input  wire                  advance,
  input  wire [WIDTH-1:0]      taken,
  output wire                  any,
  output wire [WIDTH-1:0]      grant,
  output reg  [INDEX_BITS-1:0] index
);

  reg  [WIDTH-1:0] mask;
  wire [WIDTH-1:0] masked;
  wire [WIDTH-1:0] source;
  integer i;

  assign masked = request & mask;
  assign source = (|masked) ? masked : request;
  assign grant = source & (~source + 1'b1);
  assign any = |request;

  always @* begin
    index = {INDEX_BITS{1'b0}};
    for (i = 0; i < WIDTH; i = i + 1) begin
      index = index | (grant[i] ? i[INDEX_BITS-1:0] : {INDEX_BITS{1'b0}});
    end
  end

  // pointer moves past the position taken
  always @(posedge clk) begin
    if (reset) begin
      mask <= {WIDTH{1'b1}};
    end else if (advance) begin
      mask <= ~((taken << 1) - 1'b1);
    end
  end

endmodule
