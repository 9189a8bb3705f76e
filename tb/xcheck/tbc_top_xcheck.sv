`timescale 1ns/1ps
// Four-state check of the top's control outputs after reset
module tbc_top_xcheck;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam real TCK_PERIOD_NS = 20.0;

  // Within four cycles of its clock after a reset falls, the interface
  // has the domain's ports closed, so four cycles is the reset we hold.
  int reset_cycles;
  int check_cycles;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 200;
  end

  // Clocks, with offsets so that no edges of two clocks meet
  bit core_clk;
  bit fabric_clk;
  bit tck;

  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  initial begin
    #3.1;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // Design under test
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [47:0]  req_data [4];
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_ready;
  logic [175:0] rsp_data [4];

  logic         l2_req_valid;
  logic [39:0]  l2_req_data;
  logic         l2_req_credit;
  logic         l2_fill_valid;
  logic [41:0]  l2_fill_info;
  logic [127:0] l2_fill_data;
  logic         l2_fill_credit;

  tbc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tp0_req_valid  (req_valid[0]),
    .tp0_req_ready  (req_ready[0]),
    .tp0_req_data   (req_data[0]),
    .tp0_rsp_valid  (rsp_valid[0]),
    .tp0_rsp_ready  (rsp_ready[0]),
    .tp0_rsp_data   (rsp_data[0]),
    .tp1_req_valid  (req_valid[1]),
    .tp1_req_ready  (req_ready[1]),
    .tp1_req_data   (req_data[1]),
    .tp1_rsp_valid  (rsp_valid[1]),
    .tp1_rsp_ready  (rsp_ready[1]),
    .tp1_rsp_data   (rsp_data[1]),
    .tp2_req_valid  (req_valid[2]),
    .tp2_req_ready  (req_ready[2]),
    .tp2_req_data   (req_data[2]),
    .tp2_rsp_valid  (rsp_valid[2]),
    .tp2_rsp_ready  (rsp_ready[2]),
    .tp2_rsp_data   (rsp_data[2]),
    .tp3_req_valid  (req_valid[3]),
    .tp3_req_ready  (req_ready[3]),
    .tp3_req_data   (req_data[3]),
    .tp3_rsp_valid  (rsp_valid[3]),
    .tp3_rsp_ready  (rsp_ready[3]),
    .tp3_rsp_data   (rsp_data[3]),
    .l2_req_valid   (l2_req_valid),
    .l2_req_data    (l2_req_data),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_info   (l2_fill_info),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit)
  );

  // Idle inputs
  // Request and fill fields behind a low valid, and scan_in with scan_en
  // low, are driven unknown because the design must not use them. tdi
  // idles high, as its pull-up in IEEE 1149.1 leaves it, and the
  // consumers are ready.
  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    req_valid = 4'd0;
    rsp_ready = 4'hf;
    for (int port = 0; port < 4; port++)
      req_data[port] = 'x;
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_info = 'x;
    l2_fill_data = 'x;
  end

  // Reset and release, each in its own domain
  bit core_checking;
  bit fabric_checking;
  bit tap_checking;
  bit tap_done;

  initial begin
    repeat (reset_cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(negedge core_clk);
    core_checking = 1;
  end

  initial begin
    repeat (reset_cycles) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    @(negedge fabric_clk);
    fabric_checking = 1;
  end

  // TAP host: TMS and TDI change on the falling edge. From
  // Test-Logic-Reset, TMS 0, 1, 0, 0 reaches Shift-DR with IDCODE, whose
  // 32 bits are read at the rising edges, and 1, 1, 0 returns to
  // Run-Test/Idle through Update-DR.
  bit tap_walk [4] = '{1'b0, 1'b1, 1'b0, 1'b0};
  logic [31:0] idcode_read;

  initial begin
    repeat (reset_cycles) @(negedge tck);
    trst_n = 1'b1;
    tap_checking = 1;
    repeat (2) @(negedge tck);
    foreach (tap_walk[step]) begin
      tms = tap_walk[step];
      @(negedge tck);
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tms = (bit_index == 31);
      @(posedge tck);
      idcode_read[bit_index] = tdo;
      @(negedge tck);
    end
    tms = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    repeat (4) @(negedge tck);
    tap_done = 1;
  end


  // Checks
  // Control outputs must be known in every cycle of their domain. A data
  // field is checked only while the valid that qualifies it is high.
  int core_samples;
  int fabric_samples;
  int tck_samples;
  int data_samples;
  int failures;
  string first_failure [string];

  task automatic expect_known(string name, logic [255:0] value, string when);
    if ($isunknown(value)) begin
      failures++;
      if (!first_failure.exists(name)) begin
        first_failure[name] = when;
        $display("unknown %s = %0b at %0.3f ns (%s)", name, value, $realtime, when);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      string when;
      when = $sformatf("core_clk cycle %0d after release", core_samples);
      core_samples++;
      expect_known("tpN_req_ready", req_ready, when);
      expect_known("tpN_rsp_valid", rsp_valid, when);
      // scan_out is test data, defined only in shift mode. In functional
      // mode it shows the last flop of each chain, an unreset data register.
      for (int port = 0; port < 4; port++) begin
        if (rsp_valid[port] === 1'b1) begin
          data_samples++;
          expect_known($sformatf("tp%0d_rsp_data", port), rsp_data[port], when);
        end
      end
      if (core_samples >= check_cycles && tap_done)
        finish_check();
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checking) begin
      string when;
      when = $sformatf("fabric_clk cycle %0d after release", fabric_samples);
      fabric_samples++;
      expect_known("l2_req_valid", l2_req_valid, when);
      expect_known("l2_fill_credit", l2_fill_credit, when);
      if (l2_req_valid === 1'b1) begin
        data_samples++;
        expect_known("l2_req_data", l2_req_data, when);
      end
    end
  end

  // tdo changes on the falling edge and is read on the rising one.
  always @(posedge tck) begin
    if (tap_checking) begin
      expect_known("tdo", tdo, $sformatf("tck cycle %0d after release", tck_samples));
      tck_samples++;
    end
  end

  task automatic finish_check();
    $display("tbc_top after reset (%0d cycles of each clock): tpN_req_ready %b tpN_rsp_valid %b l2_req_valid %b l2_fill_credit %b",
             reset_cycles, req_ready, rsp_valid, l2_req_valid, l2_fill_credit);
    $display("  scan_out %b tdo %b, IDCODE read in Shift-DR %h", scan_out, tdo, idcode_read);
    $display("  samples: %0d core_clk, %0d fabric_clk, %0d tck; data checked in %0d samples with a valid high",
             core_samples, fabric_samples, tck_samples, data_samples);
    if (failures == 0) begin
      $display("PASS xcheck tbc_top: 11 control bits known in every sample after reset (tpN_req_ready, tpN_rsp_valid, l2_req_valid, l2_fill_credit, tdo)");
    end else begin
      $display("FAIL xcheck tbc_top: %0d unknown samples after reset", failures);
      foreach (first_failure[name])
        $display("FAIL xcheck tbc_top: %s unknown from %s", name, first_failure[name]);
      $error("control outputs unknown after reset");
    end
    $finish;
  endtask

  // A run that never reaches its last check fails.
  initial begin
    #(CORE_PERIOD_NS * 100000);
    $error("FAIL xcheck tbc_top: time limit reached after %0d core_clk samples", core_samples);
    $finish;
  end

endmodule
