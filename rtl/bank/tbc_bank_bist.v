// March C- engine for the bank's eight macros, run on all of them at once.
// The elements are (w0) up (r0,w1) up (r1,w0) down (r0,w1) down (r1,w0)
// (r0), swept over 64 addresses; the 32-word tag macros take part only in
// the lower half. Each wrapper checks its own reads and reports a mismatch
// two cycles after the read, so the run ends with a short drain.
module tbc_bank_bist (
  input  wire       clk,
  input  wire       reset,
  input  wire       start,
  input  wire [7:0] error,

  output reg        running,
  output wire       ram_ce,
  output wire       tag_ce,
  output wire       we,
  output wire [5:0] addr,
  output wire       data,
  output reg        done,
  output reg  [7:0] fail
);

  reg [2:0] element;
  reg [5:0] address;
  reg       second;
  reg [1:0] drain;

  wire two_ops = (element != 3'd0) & (element != 3'd5);
  wire down = (element == 3'd3) | (element == 3'd4);
  wire is_write = (element == 3'd0) | second;
  wire sweep_end = down ? (address == 6'd0) : (address == 6'd63);
  wire step = ~two_ops | second;

  // element 0 writes 0, 1 and 3 write 1, 2 and 4 read 1
  wire write_value = (element == 3'd1) | (element == 3'd3);
  wire read_value = (element == 3'd2) | (element == 3'd4);

  assign ram_ce = running;
  assign tag_ce = running & ~address[5];
  assign we = is_write;
  assign addr = address;
  assign data = is_write ? write_value : read_value;

  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 6'd0;
      second <= 1'b0;
      drain <= 2'd0;
      done <= 1'b0;
      fail <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 6'd0;
      second <= 1'b0;
      drain <= 2'd0;
      done <= 1'b0;
      fail <= 8'd0;
    end else begin
      fail <= fail | error;
      if (running) begin
        second <= two_ops & ~second;
        if (step & sweep_end) begin
          element <= element + 3'd1;
          address <= (element == 3'd2) | (element == 3'd3) ? 6'd63 : 6'd0;
          running <= element != 3'd5;
          drain <= 2'd3;
        end else if (step) begin
          address <= down ? address - 6'd1 : address + 6'd1;
        end
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
        done <= drain == 2'd1;
      end
    end
  end

endmodule
