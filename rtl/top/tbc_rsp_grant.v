// Response grants of one traversal port. A fetch presented to bank b in
// cycle k is granted at b in cycle k+8, so that a hit leaves without
// waiting, and the free cycles go round-robin to the sources with a pending
// response (the eight banks and, as source 8, the configuration decoder).
// Each grant holds one of the port's six output places until its response
// leaves on tpN_rsp_, or until the spine shows that it found nothing.
module tbc_rsp_grant (
  input  wire       core_clk,
  input  wire       reset_n,
  input  wire       fetch_taken,
  input  wire [2:0] fetch_bank,
  input  wire [7:0] bank_pending,
  input  wire       config_pending,
  input  wire       response_taken,
  input  wire       arrived,
  output reg  [8:0] grant,
  output reg  [8:0] select,
  output reg        hold,
  output wire       busy
);

  // reset stage
  reg rst_n;

  always @(posedge core_clk) begin
    rst_n <= reset_n;
  end

  // The spine register and the five places of tbc_rsp_out. A place taken
  // by the decision of cycle d is free again for the decision of cycle d+6,
  // so six places carry one response a cycle.
  localparam [2:0] PLACES = 3'd6;

  // scheduled grants, eight cycles after the fetch went to its bank
  reg [7:0]  due_valid;
  reg [23:0] due_bank;

  always @(posedge core_clk) begin
    if (!rst_n)
      due_valid <= 8'd0;
    else
      due_valid <= {due_valid[6:0], fetch_taken};
  end

  always @(posedge core_clk) begin
    due_bank <= {due_bank[20:0], fetch_bank};
  end

  wire       due = due_valid[7];
  wire [8:0] due_grant = {1'b0, 8'd1 << due_bank[23:21]};

  // pending sources, the decoder left out while it is being granted
  reg [7:0] bank_pending_q;

  always @(posedge core_clk) begin
    if (!rst_n)
      bank_pending_q <= 8'd0;
    else
      bank_pending_q <= bank_pending;
  end

  wire [8:0] offered = {config_pending & !grant[8], bank_pending_q};
  wire       any_offered = offered != 9'd0;

  // places, and the select of the cycle the source presents in
  reg  [2:0] reserved;
  reg  [8:0] select_early;
  reg        checking;
  wire       missing = checking & !arrived;
  wire       room = (reserved != PLACES) | response_taken | missing;

  wire       take_due = room & due;
  wire       take_pending = room & !due & any_offered;
  wire [8:0] pending_grant;

  tbc_rr_arbiter #(.WIDTH(9)) u_pending_arbiter (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .request (offered),
    .advance (take_pending),
    .grant   (pending_grant)
  );

  wire [8:0] grant_next = take_due ? due_grant : (take_pending ? pending_grant : 9'd0);
  wire       granting = take_due | take_pending;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
      grant <= 9'd0;
      select_early <= 9'd0;
      select <= 9'd0;
      checking <= 1'b0;
    end else begin
      reserved <= reserved + {2'b00, granting} - {2'b00, response_taken} - {2'b00, missing};
      grant <= grant_next;
      select_early <= grant;
      select <= select_early;
      checking <= select != 9'd0;
    end
  end

  // Starvation guard: a pending response can be passed over by scheduled
  // grants for as long as the port streams, so after 16 such cycles we hold
  // the port's queue for one cycle, which leaves a grant cycle free later.
  reg  [3:0] passed_over;
  wire       passing = take_due & any_offered;
  wire       hold_next = passing & (passed_over == 4'd15);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      passed_over <= 4'd0;
      hold <= 1'b0;
    end else begin
      passed_over <= (take_pending | hold_next) ? 4'd0 : passed_over + {3'b000, passing};
      hold <= hold_next;
    end
  end

  assign busy = (reserved != 3'd0) | (due_valid != 8'd0);

endmodule
