// Spine response register of one traversal port. It is the last of the
// port's six output places: a response stays here while the output stage
// in the south strip is full.
module tbc_rsp_select #(
  parameter [1:0] PORT = 2'd0
) (
  input  wire          core_clk,
  input  wire          reset_n,
  input  wire          scan_en,
  input  wire [8:0]    select,
  input  wire [8:0]    source_valid,
  input  wire [17:0]   source_port,
  input  wire [1583:0] source_data,
  input  wire          spine_room,
  output reg           arrived,
  output reg           spine_valid,
  output reg  [162:0]  spine_data
);

  // reset stage
  reg rst_n;

  always @(posedge core_clk) begin
    rst_n <= reset_n;
  end

  // the data follows the registered select alone, to keep the bank's
  // rsp_valid and rsp_port out of the wide multiplexer
  reg [8:0]   found;
  reg [162:0] chosen;
  integer     s;

  always @(*) begin
    chosen = 163'd0;
    for (s = 0; s < 9; s = s + 1) begin
      found[s] = select[s] & source_valid[s] & (source_port[2*s+1 -: 2] == PORT);
      chosen = chosen | ({163{select[s]}} & source_data[176*s+175 -: 163]);
    end
  end

  // A response arrives only under a reserved place, so it never finds the
  // register still holding an older one.
  wire arriving = found != 9'd0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      spine_valid <= 1'b0;
    end else begin
      arrived <= arriving;
      spine_valid <= arriving | (spine_valid & !spine_room);
    end
  end

  wire data_clk;

  tbc_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (arriving),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    spine_data <= chosen;
  end

endmodule
