// Spine request queue of one traversal port, written from the port
// register in the south strip. Its four places match the credits that
// tbc_req_port hands out.
module tbc_req_queue (
  input  wire        core_clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        port_valid,
  input  wire [47:0] port_data,
  input  wire        pop,
  output wire        head_valid,
  output reg  [47:0] head_data,
  output reg         credit_return
);

  // reset stage
  reg rst_n;

  always @(posedge core_clk) begin
    rst_n <= reset_n;
  end

  wire [191:0] place;
  reg  [3:0]   write_at;
  reg  [3:0]   read_at;
  reg  [2:0]   count;
  integer      i;

  assign head_valid = count != 3'd0;

  always @(*) begin
    head_data = 48'd0;
    for (i = 0; i < 4; i = i + 1)
      head_data = head_data | ({48{read_at[i]}} & place[48*i +: 48]);
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      write_at <= 4'b0001;
      read_at <= 4'b0001;
      count <= 3'd0;
      credit_return <= 1'b0;
    end else begin
      write_at <= port_valid ? {write_at[2:0], write_at[3]} : write_at;
      read_at <= pop ? {read_at[2:0], read_at[3]} : read_at;
      count <= count + {2'b00, port_valid} - {2'b00, pop};
      credit_return <= pop;
    end
  end

  // one clock gate a place
  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_place
      wire place_clk;

      tbc_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (port_valid & write_at[j]),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      reg [47:0] data;

      always @(posedge place_clk) begin
        data <= port_data;
      end

      assign place[48*j+47:48*j] = data;
    end
  endgenerate

endmodule
