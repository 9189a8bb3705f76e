// Scan lockup latch, open while the launching clock is low
module tbc_lockup (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (data_in),
    .Q   (data_out)
  );

endmodule
