// IEEE 1149.1 test access port with IDCODE, MBIST_RUN, MBIST_STATUS and
// BYPASS. Every flop is cleared by trst_n directly, so the controller
// follows TMS from the first tck edge after trst_n rises. The BIST status
// comes from the core through synchronizers; the fail bits are taken only
// while the synchronized done flag is set, because they change only while
// done is low.
module tbc_tap (
  input  wire        tck,
  input  wire        trst_n,
  input  wire        tms,
  input  wire        tdi,
  output reg         tdo,
  output reg         run_request,
  input  wire        bist_done,
  input  wire        bist_running,
  input  wire [63:0] bist_fail
);

  localparam [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam [3:0] SELECT_DR        = 4'h2;
  localparam [3:0] CAPTURE_DR       = 4'h3;
  localparam [3:0] SHIFT_DR         = 4'h4;
  localparam [3:0] EXIT1_DR         = 4'h5;
  localparam [3:0] PAUSE_DR         = 4'h6;
  localparam [3:0] EXIT2_DR         = 4'h7;
  localparam [3:0] UPDATE_DR        = 4'h8;
  localparam [3:0] SELECT_IR        = 4'h9;
  localparam [3:0] CAPTURE_IR       = 4'hA;
  localparam [3:0] SHIFT_IR         = 4'hB;
  localparam [3:0] EXIT1_IR         = 4'hC;
  localparam [3:0] PAUSE_IR         = 4'hD;
  localparam [3:0] EXIT2_IR         = 4'hE;
  localparam [3:0] UPDATE_IR        = 4'hF;

  localparam [3:0] IDCODE       = 4'b0001;
  localparam [3:0] MBIST_RUN    = 4'b1000;
  localparam [3:0] MBIST_STATUS = 4'b1001;

  localparam [31:0] IDCODE_VALUE = 32'h107BC001;

  // controller
  reg [3:0] state;
  reg [3:0] state_next;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register
  reg [3:0] ir_shift;
  reg [3:0] ir;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'd0;
      ir <= IDCODE;
    end else begin
      if (state == CAPTURE_IR)
        ir_shift <= 4'b0001;
      else if (state == SHIFT_IR)
        ir_shift <= {tdi, ir_shift[3:1]};
      if (state == TEST_LOGIC_RESET)
        ir <= IDCODE;
      else if (state == UPDATE_IR)
        ir <= ir_shift;
    end
  end

  wire select_idcode = ir == IDCODE;
  wire select_run = ir == MBIST_RUN;
  wire select_status = ir == MBIST_STATUS;

  // BIST status from the core domain
  wire done_seen;
  wire running_seen;

  tbc_sync u_done_sync (
    .clk      (tck),
    .data_in  (bist_done),
    .data_out (done_seen)
  );

  tbc_sync u_running_sync (
    .clk      (tck),
    .data_in  (bist_running),
    .data_out (running_seen)
  );

  // data registers, sharing one shift register that tdo reads at bit 0
  reg [65:0] dr;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= 66'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_status)
        dr <= {bist_fail & {64{done_seen}}, running_seen, done_seen};
      else if (select_idcode)
        dr[31:0] <= IDCODE_VALUE;
      else
        dr[0] <= 1'b0;
    end else if (state == SHIFT_DR) begin
      if (select_status)
        dr <= {tdi, dr[65:1]};
      else if (select_idcode)
        dr[31:0] <= {tdi, dr[31:1]};
      else
        dr[0] <= tdi;
    end
  end

  // Run request: set by Update-DR of MBIST_RUN with a 1 and cleared in
  // every Capture-DR, so that each run scan gives the core one rising edge
  // that lasts at least two tck cycles.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      run_request <= 1'b0;
    else if (state == CAPTURE_DR)
      run_request <= 1'b0;
    else if ((state == UPDATE_DR) & select_run & dr[0])
      run_request <= 1'b1;
  end

  // tdo, launched on the falling edge
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr[0];
  end

endmodule
