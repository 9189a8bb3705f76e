// 64x256 SRAM model with a read data bit stuck at 0 in the instance STUCK_RAM
`ifndef STUCK_RAM
`define STUCK_RAM "bist_tb.dut.u_bank5.u_vdata2.u_ram"
`endif
`ifndef STUCK_BIT
`define STUCK_BIT 17
`endif

module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:63];
  reg [255:0] stuck_mask;

  // Simulators differ in how they print an escaped instance name, so the
  // path is compared without escapes and blanks.
  function automatic string plain(input string path);
    string result;
    result = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ")
        result = {result, path.substr(index, index)};
    return result;
  endfunction

  initial begin
    stuck_mask = 256'd0;
    if (plain($sformatf("%m")) == `STUCK_RAM) begin
      stuck_mask[`STUCK_BIT] = 1'b1;
      $display("%m: read data bit %0d stuck at 0", `STUCK_BIT);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] & ~stuck_mask;
    end
  end

endmodule
