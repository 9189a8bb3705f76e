// March C- BIST of all 64 macros through the TAP on the final tbc_top netlist
`timescale 1ns / 1ps

module bist_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam real TCK_PERIOD_NS = 20.0;

  localparam [3:0] IDCODE = 4'b0001;
  localparam [3:0] MBIST_RUN = 4'b1000;
  localparam [3:0] MBIST_STATUS = 4'b1001;
  localparam [31:0] IDCODE_VALUE = 32'h107BC001;
  localparam int STATUS_BITS = 66;
  localparam int MAX_POLLS = 200;

  // clocks, with the fabric clock at an odd phase to the core clock
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic tck = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  always #(TCK_PERIOD_NS / 2.0) tck = ~tck;

  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;
  wire  [3:0] req_ready;

  tbc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .tp0_req_valid  (1'b0),
    .tp0_req_ready  (req_ready[0]),
    .tp0_req_data   (48'd0),
    .tp0_rsp_valid  (),
    .tp0_rsp_ready  (1'b1),
    .tp0_rsp_data   (),
    .tp1_req_valid  (1'b0),
    .tp1_req_ready  (req_ready[1]),
    .tp1_req_data   (48'd0),
    .tp1_rsp_valid  (),
    .tp1_rsp_ready  (1'b1),
    .tp1_rsp_data   (),
    .tp2_req_valid  (1'b0),
    .tp2_req_ready  (req_ready[2]),
    .tp2_req_data   (48'd0),
    .tp2_rsp_valid  (),
    .tp2_rsp_ready  (1'b1),
    .tp2_rsp_data   (),
    .tp3_req_valid  (1'b0),
    .tp3_req_ready  (req_ready[3]),
    .tp3_req_data   (48'd0),
    .tp3_rsp_valid  (),
    .tp3_rsp_ready  (1'b1),
    .tp3_rsp_data   (),
    .l2_req_valid   (),
    .l2_req_data    (),
    .l2_req_credit  (1'b0),
    .l2_fill_valid  (1'b0),
    .l2_fill_info   (42'd0),
    .l2_fill_data   (128'd0),
    .l2_fill_credit (),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("FAIL %s", message);
  endtask

  // core cycles, and the span in which the request ports are closed
  longint core_cycles = 0;
  longint closed_from = -1;
  longint closed_until = -1;
  bit     run_requested = 1'b0;

  always @(posedge core_clk) begin
    core_cycles++;
    if (run_requested && closed_from < 0 && req_ready === 4'b0000)
      closed_from = core_cycles;
    if (closed_from >= 0 && closed_until < 0 && req_ready === 4'b1111)
      closed_until = core_cycles;
  end

  // TAP steps: TMS and TDI change on the falling edge, TDO is taken on the
  // rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_ir(input bit [3:0] code, output logic [3:0] captured);
    logic unused;

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_step(bit_index == 3, code[bit_index], captured[bit_index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input bit [127:0] shift_in, output logic [127:0] shift_out);
    logic unused;

    shift_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++)
      tap_step(bit_index == length - 1, shift_in[bit_index], shift_out[bit_index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  function automatic string macro_name(int macro);
    case (macro)
      0: return "itag";
      1: return "vtag0";
      2: return "vtag1";
      3: return "idata";
      default: return $sformatf("vdata%0d", macro - 4);
    endcase
  endfunction

  initial begin
    logic [3:0]   captured_ir;
    logic [127:0] shifted;
    logic [65:0]  status;
    logic [63:0]  fail_bits;
    longint       requested_at;
    int           polls;
    string        failing;
    realtime      started;

    started = $realtime;

    // resets, released at unrelated times
    #50.3 core_rst_n = 1'b1;
    #11.4 fabric_rst_n = 1'b1;
    #38.9 trst_n = 1'b1;
    repeat (200) @(posedge core_clk);

    if (req_ready !== 4'b1111)
      fail($sformatf("request ports not open after reset: tpN_req_ready %b", req_ready));

    // IDCODE, selected by the reset of the TAP
    repeat (5) tap_step(1'b1, 1'b0, captured_ir[0]);
    tap_step(1'b0, 1'b0, captured_ir[0]);
    tap_dr(32, '0, shifted);
    if (shifted[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", shifted[31:0], IDCODE_VALUE));
    else
      $display("IDCODE %h", shifted[31:0]);

    // start
    tap_ir(MBIST_RUN, captured_ir);
    if (captured_ir[1:0] !== 2'b01)
      fail($sformatf("Capture-IR gave %b, expected xx01", captured_ir));
    tap_dr(1, 128'd1, shifted);
    requested_at = core_cycles;
    run_requested = 1'b1;
    $display("MBIST_RUN loaded with 1 at core cycle %0d", requested_at);

    // poll
    tap_ir(MBIST_STATUS, captured_ir);
    status = '0;
    for (polls = 1; polls <= MAX_POLLS; polls++) begin
      tap_dr(STATUS_BITS, '0, shifted);
      status = shifted[65:0];
      if (status[0] === 1'b1)
        break;
    end
    $display("MBIST_STATUS after %0d polls, at core cycle %0d: done %b running %b", polls, core_cycles,
             status[0], status[1]);

    // verdict
    if (status[0] !== 1'b1)
      fail($sformatf("BIST not done after %0d polls", MAX_POLLS));
    if (status[1] !== 1'b0)
      fail($sformatf("running %b after done", status[1]));
    fail_bits = status[65:2];
    failing = "";
    for (int bank = 0; bank < 8; bank++)
      for (int macro = 0; macro < 8; macro++)
        if (fail_bits[8 * bank + macro] !== 1'b0)
          failing = {failing, failing == "" ? "" : " ",
                     $sformatf("bank%0d.%s=%b", bank, macro_name(macro), fail_bits[8 * bank + macro])};
    $display("failing macros: %s", failing == "" ? "none" : failing);
    if (failing != "")
      fail("fail bits set");

    if (closed_from < 0 || closed_until < 0)
      fail("the request ports did not close and reopen around the run");
    else
      $display("BIST duration: request ports closed for %0d core cycles (cycles %0d to %0d)",
               closed_until - closed_from, closed_from, closed_until);
    $display("run request to done seen through the TAP: %0d core cycles", core_cycles - requested_at);
    $display("simulated %0.1f us", ($realtime - started) / 1000.0);
    $display("%s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $display("FAIL no verdict after 1 ms of simulated time");
    $display("FAIL");
    $finish;
  end

endmodule
