// Response output stage of one traversal port, in the south strip: the
// output register and four places behind it. Every response from the
// spine register is written into a place, and the output register copies
// the next response from a place, or straight from the spine register when
// no place holds one. tpN_rsp_ready only enables the clock of the output
// register. The places and pointers follow one cycle later through
// "taken", so that no counter or gate enable waits for the consumer.
module tbc_rsp_out (
  input  wire         core_clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         spine_valid,
  input  wire [162:0] spine_data,
  output wire         spine_room,
  input  wire         tp_rsp_ready,
  output reg          tp_rsp_valid,
  output wire [175:0] tp_rsp_data,
  output reg          response_taken
);

  // reset stage
  reg rst_n;

  always @(posedge core_clk) begin
    rst_n <= reset_n;
  end

  reg  [162:0] head;
  wire [651:0] place;
  reg  [1:0]   write_ptr;
  reg  [1:0]   read_ptr;
  reg  [2:0]   count;
  reg          taken;

  // bits [12:0] of a response are zero
  assign tp_rsp_data = {head, 13'd0};

  // The place of the response that the output register took last cycle is
  // still counted, and a full stage may overwrite it now.
  assign spine_room = !tp_rsp_valid | (count != 3'd4) | taken;

  wire       spine_taken = spine_valid & spine_room;
  wire       waiting = count != {2'b00, taken};
  wire [1:0] next_ptr = read_ptr + {1'b0, taken};
  wire       next_valid = waiting | spine_taken;
  wire [162:0] next_data = waiting ? place[163*next_ptr +: 163] : spine_data;

  // consumer side
  wire load = next_valid & (!tp_rsp_valid | tp_rsp_ready);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      tp_rsp_valid <= 1'b0;
      response_taken <= 1'b0;
      taken <= 1'b0;
    end else begin
      tp_rsp_valid <= next_valid | (tp_rsp_valid & !tp_rsp_ready);
      response_taken <= tp_rsp_valid & tp_rsp_ready;
      taken <= load;
    end
  end

  wire head_clk;

  tbc_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head <= next_data;
  end

  // places, from registered state only
  always @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      write_ptr <= write_ptr + {1'b0, spine_taken};
      read_ptr <= next_ptr;
      count <= count + {2'b00, spine_taken} - {2'b00, taken};
    end
  end

  // one clock gate a place
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_place
      wire place_clk;

      tbc_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (spine_taken & (write_ptr == i)),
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
