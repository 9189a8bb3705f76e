// BIST controller. A run request from the TAP closes the request ports;
// once the top and every bank have been idle for eight cycles in a row the
// banks get bist_mode and then one bist_start. After a guard time, in which
// the banks' done flags of the previous run clear, we wait for every bank
// to finish, keep the 64 fail bits and reopen the ports.
module tbc_bist_ctrl (
  input  wire        core_clk,
  input  wire        reset_n,
  input  wire        run_request,
  input  wire        top_idle,
  input  wire [7:0]  bank_idle,
  input  wire [7:0]  bank_done,
  input  wire [63:0] bank_fail,
  output reg         running,
  output reg         bist_mode,
  output reg         bist_start,
  output reg         done,
  output reg         done_ever,
  output reg  [63:0] fail
);

  // reset stage
  reg rst_n;

  always @(posedge core_clk) begin
    rst_n <= reset_n;
  end

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] DRAIN = 3'd1;
  localparam [2:0] ARM   = 3'd2;
  localparam [2:0] GUARD = 3'd3;
  localparam [2:0] RUN   = 3'd4;

  // run request edge from the TAP
  wire request_seen;
  reg  request_before;

  tbc_sync u_run_sync (
    .clk      (core_clk),
    .data_in  (run_request),
    .data_out (request_seen)
  );

  // no reset, so that a request level left over a core reset starts nothing
  always @(posedge core_clk) begin
    request_before <= request_seen;
  end

  wire start_run = request_seen & !request_before;

  // sequence
  reg  [2:0] state;
  reg  [2:0] count;
  wire       all_idle = top_idle & (bank_idle == 8'hFF);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 3'd0;
      running <= 1'b0;
      bist_mode <= 1'b0;
      bist_start <= 1'b0;
      done <= 1'b0;
      done_ever <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      count <= count + 3'd1;
      case (state)
        IDLE: begin
          if (start_run) begin
            state <= DRAIN;
            running <= 1'b1;
            done <= 1'b0;
            count <= 3'd0;
          end
        end
        DRAIN: begin
          if (!all_idle)
            count <= 3'd0;
          else if (count == 3'd7) begin
            state <= ARM;
            bist_mode <= 1'b1;
            count <= 3'd0;
          end
        end
        ARM: begin
          if (count == 3'd1) begin
            state <= GUARD;
            bist_start <= 1'b1;
            count <= 3'd0;
          end
        end
        GUARD: begin
          if (count == 3'd7)
            state <= RUN;
        end
        default: begin
          if (bank_done == 8'hFF) begin
            state <= IDLE;
            running <= 1'b0;
            bist_mode <= 1'b0;
            done <= 1'b1;
            done_ever <= 1'b1;
          end
        end
      endcase
    end
  end

  // taken once at the end of a run, while done is still low
  always @(posedge core_clk) begin
    if ((state == RUN) & (bank_done == 8'hFF))
      fail <= bank_fail;
  end

endmodule
