// Behavioural model of the kit's 32x46 SRAM macro, with plain writes
module fakeram_32x46 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [4:0]  addr_in,
  input  wire [45:0] wd_in,
  output reg  [45:0] rd_out
);

  reg [45:0] mem [0:31];

  // rd_out holds the old word on a write and keeps its value while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
