// Clock-crossing FIFO with Gray pointers, one tbc_sync a pointer bit
module tbc_async_fifo #(
  parameter WIDTH     = 40,
  parameter ADDR_BITS = 2
) (
  input  wire                 scan_en,
  input  wire                 wr_clk,
  input  wire                 wr_rst_n,
  input  wire                 wr_en,
  input  wire [WIDTH-1:0]     wr_data,
  output wire [ADDR_BITS:0]   wr_level,
  input  wire                 rd_clk,
  input  wire                 rd_rst_n,
  input  wire                 rd_en,
  output wire                 rd_empty,
  output wire [WIDTH-1:0]     rd_data
);

  localparam DEPTH = 1 << ADDR_BITS;
  localparam [ADDR_BITS:0] ONE = {{ADDR_BITS{1'b0}}, 1'b1};

  wire [WIDTH*DEPTH-1:0] word;

  // write side
  reg  [ADDR_BITS:0] wr_bin;
  reg  [ADDR_BITS:0] wr_gray;
  wire [ADDR_BITS:0] wr_bin_next = wr_bin + ONE;
  wire [ADDR_BITS:0] rd_gray_seen;

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= {(ADDR_BITS+1){1'b0}};
      wr_gray <= {(ADDR_BITS+1){1'b0}};
    end else if (wr_en) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // one clock gate a word
  genvar w;
  generate
    for (w = 0; w < DEPTH; w = w + 1) begin : g_word
      wire word_clk;

      tbc_clock_gate u_gate (
        .clk         (wr_clk),
        .enable      (wr_en & (wr_bin[ADDR_BITS-1:0] == w)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      reg [WIDTH-1:0] data;

      always @(posedge word_clk) begin
        data <= wr_data;
      end

      assign word[WIDTH*w+WIDTH-1:WIDTH*w] = data;
    end
  endgenerate

  // read side
  reg  [ADDR_BITS:0] rd_bin;
  reg  [ADDR_BITS:0] rd_gray;
  wire [ADDR_BITS:0] rd_bin_next = rd_bin + ONE;
  wire [ADDR_BITS:0] wr_gray_seen;

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= {(ADDR_BITS+1){1'b0}};
      rd_gray <= {(ADDR_BITS+1){1'b0}};
    end else if (rd_en) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign rd_empty = rd_gray == wr_gray_seen;
  assign rd_data = word[WIDTH*rd_bin[ADDR_BITS-1:0] +: WIDTH];

  // pointer synchronizers
  genvar i;
  generate
    for (i = 0; i <= ADDR_BITS; i = i + 1) begin : g_sync
      tbc_sync u_rd_to_wr (
        .clk      (wr_clk),
        .data_in  (rd_gray[i]),
        .data_out (rd_gray_seen[i])
      );

      tbc_sync u_wr_to_rd (
        .clk      (rd_clk),
        .data_in  (wr_gray[i]),
        .data_out (wr_gray_seen[i])
      );
    end
  endgenerate

  // places in use as the write side sees them
  wire [ADDR_BITS:0] rd_bin_seen;

  genvar j;
  generate
    for (j = 0; j <= ADDR_BITS; j = j + 1) begin : g_gray_to_bin
      assign rd_bin_seen[j] = ^rd_gray_seen[ADDR_BITS:j];
    end
  endgenerate

  assign wr_level = wr_bin - rd_bin_seen;

endmodule
