// Response output stage of one traversal port: the output register and
// four places behind it. The spine register ahead of it is taken only when
// the registers alone show a free place, so that tpN_rsp_ready stays in
// the south strip and spine_room crosses the spine once.
module tbc_rsp_out (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         spine_valid,
  input  wire [162:0] spine_data,
  output wire         spine_room,
  input  wire         tp_rsp_ready,
  output reg          tp_rsp_valid,
  output wire [175:0] tp_rsp_data,
  output reg          response_taken
);

  reg [162:0] head;
  wire [651:0] place;
  reg [1:0]   write_ptr;
  reg [1:0]   read_ptr;
  reg [2:0]   count;

  // bits [12:0] of a response are zero
  assign tp_rsp_data = {head, 13'd0};

  assign spine_room = !tp_rsp_valid | (count != 3'd4);

  wire spine_taken = spine_valid & spine_room;

  wire pop = tp_rsp_valid & tp_rsp_ready;
  wire head_free = !tp_rsp_valid | pop;
  wire waiting = count != 3'd0;
  wire from_place = head_free & waiting;
  wire from_spine = head_free & !waiting & spine_taken;
  wire to_place = spine_taken & !from_spine;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      tp_rsp_valid <= 1'b0;
      response_taken <= 1'b0;
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      tp_rsp_valid <= !head_free | waiting | spine_taken;
      response_taken <= pop;
      write_ptr <= write_ptr + {1'b0, to_place};
      read_ptr <= read_ptr + {1'b0, from_place};
      count <= count + {2'b00, to_place} - {2'b00, from_place};
    end
  end

  always @(posedge core_clk) begin
    if (from_place)
      head <= place[163*read_ptr +: 163];
    else if (from_spine)
      head <= spine_data;
  end

  // one clock gate a place
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_place
      wire place_clk;

      tbc_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (to_place & (write_ptr == i)),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      reg [162:0] data;

      always @(posedge place_clk) begin
        data <= spine_data;
      end

      assign place[163*i+162:163*i] = data;
    end
  endgenerate

endmodule
