// Spine request queue of one traversal port. It is written straight from
// tpN_req_data, which has the rest of the cycle after its input delay to
// reach the spine. Three places cover the credit loop: a place freed in
// cycle c is offered to the port again in c+2.
module tbc_req_queue (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        accept,
  input  wire [47:0] tp_req_data,
  input  wire        pop,
  output wire        head_valid,
  output reg  [47:0] head_data,
  output reg         credit_return
);

  wire [143:0] place;
  reg [2:0]  write_at;
  reg [2:0]  read_at;
  reg [1:0]  count;
  integer    i;

  assign head_valid = count != 2'd0;

  always @(*) begin
    head_data = 48'd0;
    for (i = 0; i < 3; i = i + 1)
      head_data = head_data | ({48{read_at[i]}} & place[48*i +: 48]);
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      write_at <= 3'b001;
      read_at <= 3'b001;
      count <= 2'd0;
      credit_return <= 1'b0;
    end else begin
      write_at <= accept ? {write_at[1:0], write_at[2]} : write_at;
      read_at <= pop ? {read_at[1:0], read_at[2]} : read_at;
      count <= count + {1'b0, accept} - {1'b0, pop};
      credit_return <= pop;
    end
  end

  // one clock gate a place
  genvar j;
  generate
    for (j = 0; j < 3; j = j + 1) begin : g_place
      wire place_clk;

      tbc_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (accept & write_at[j]),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      reg [47:0] data;

      always @(posedge place_clk) begin
        data <= tp_req_data;
      end

      assign place[48*j+47:48*j] = data;
    end
  endgenerate

endmodule
