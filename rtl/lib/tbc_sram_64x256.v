// 64x256 SRAM with the BIST port multiplexers and read checker
module tbc_sram_64x256 (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [5:0]   addr,
  input  wire [255:0] wd,
  output wire [255:0] rd,
  input  wire         bist_sel,
  input  wire         bist_ce,
  input  wire         bist_we,
  input  wire [5:0]   bist_addr,
  input  wire         bist_data,
  output reg          bist_error
);

  wire         ram_ce;
  wire         ram_we;
  wire [5:0]   ram_addr;
  wire [255:0] ram_wd;
  reg          check;
  reg          expect_bit;

  assign ram_ce = bist_sel ? bist_ce : ce;
  assign ram_we = bist_sel ? bist_we : we;
  assign ram_addr = bist_sel ? bist_addr : addr;
  assign ram_wd = bist_sel ? {256{bist_data}} : wd;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wd),
    .rd_out  (rd)
  );

  // read check, one cycle behind the read
  always @(posedge clk) begin
    check <= bist_sel & bist_ce & ~bist_we;
    expect_bit <= bist_data;
    bist_error <= check & (rd != {256{expect_bit}});
  end

endmodule
