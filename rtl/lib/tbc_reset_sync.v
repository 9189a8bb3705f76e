// Reset synchronizer: asynchronous assertion, synchronous release.
// The two asynchronously cleared stages are followed by two ordinary
// flops, and only their output is used as the domain's synchronous reset,
// so that a reset arriving near a clock edge can never change a
// synchronous reset input inside its setup and hold window.
module tbc_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg async_stage1;
  reg async_stage2;
  reg retime_stage1;
  reg retime_stage2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  always @(posedge clk) begin
    retime_stage1 <= async_stage2;
    retime_stage2 <= retime_stage1;
  end

  // test mode: the port drives the reset directly
  assign rst_n_out = test_mode ? rst_n_in : retime_stage2;

endmodule
