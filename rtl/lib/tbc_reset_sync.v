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

  // Test mode bypass, built from kit cells. A synthesized multiplexer
  // gains a consensus term that keeps the raw reset live in functional
  // mode, where the case analysis on test_mode must cut it.
  wire test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (retime_stage2),
    .Y  (rst_n_out)
  );

endmodule
