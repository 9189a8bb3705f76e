`timescale 1ns/1ps
// Four-state check of the bank's control outputs after reset
module tbc_bank_xcheck;

  localparam real PERIOD_NS = 1.0;

  // The top's reset synchronizer and bank reset register keep a bank's
  // core_rst_n low for at least four cycles, so that is the shortest reset
  // a bank ever sees.
  int reset_cycles;
  int check_cycles;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 200;
  end

  bit core_clk;

  initial forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // Design under test
  logic         core_rst_n;
  logic         req_valid;
  logic [1:0]   req_port;
  logic [26:0]  req_addr;
  logic [2:0]   req_tri;
  logic [12:0]  req_tag;
  logic [3:0]   req_ready;
  logic [3:0]   rsp_grant;
  logic [3:0]   rsp_pending;
  logic         rsp_valid;
  logic [1:0]   rsp_port;
  logic [175:0] rsp_data;
  logic         miss_valid;
  logic [36:0]  miss_data;
  logic         miss_credit;
  logic         fill_valid;
  logic [1:0]   fill_beat;
  logic         fill_kind;
  logic [4:0]   fill_entry;
  logic         fill_gen;
  logic [29:0]  fill_addr;
  logic [127:0] fill_data;
  logic         fill_link_up;
  logic         fill_ready;
  logic [6:0]   cfg_vwindow;
  logic         cfg_inval;
  logic         cfg_inval_busy;
  logic         cfg_hit;
  logic         cfg_miss;
  logic         bist_mode;
  logic         bist_start;
  logic         bist_idle;
  logic         bist_done;
  logic [7:0]   bist_fail;
  logic         test_mode;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  tbc_bank dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .req_valid      (req_valid),
    .req_port       (req_port),
    .req_addr       (req_addr),
    .req_tri        (req_tri),
    .req_tag        (req_tag),
    .req_ready      (req_ready),
    .rsp_grant      (rsp_grant),
    .rsp_pending    (rsp_pending),
    .rsp_valid      (rsp_valid),
    .rsp_port       (rsp_port),
    .rsp_data       (rsp_data),
    .miss_valid     (miss_valid),
    .miss_data      (miss_data),
    .miss_credit    (miss_credit),
    .fill_valid     (fill_valid),
    .fill_beat      (fill_beat),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_gen       (fill_gen),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_link_up   (fill_link_up),
    .fill_ready     (fill_ready),
    .cfg_vwindow    (cfg_vwindow),
    .cfg_inval      (cfg_inval),
    .cfg_inval_busy (cfg_inval_busy),
    .cfg_hit        (cfg_hit),
    .cfg_miss       (cfg_miss),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_idle      (bist_idle),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Idle inputs
  // The fields behind a low valid are driven unknown, because the bank must
  // not use them. scan_in is unknown too, since scan_en is low.
  initial begin
    core_rst_n = 1'b0;
    req_valid = 1'b0;
    req_port = 'x;
    req_addr = 'x;
    req_tri = 'x;
    req_tag = 'x;
    rsp_grant = 4'd0;
    miss_credit = 1'b0;
    fill_valid = 1'b0;
    fill_beat = 'x;
    fill_kind = 'x;
    fill_entry = 'x;
    fill_gen = 'x;
    fill_addr = 'x;
    fill_data = 'x;
    fill_link_up = 1'b0;
    cfg_vwindow = 7'd0;
    cfg_inval = 1'b0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
  end

  // Reset and release
  // Inputs change just after the edge, as they do from the top's registers.
  // The link comes up four cycles after the reset, as the top's drain
  // holds it down at least that long.
  bit checking;

  initial begin
    repeat (reset_cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(negedge core_clk);
    checking = 1;
    repeat (4) @(posedge core_clk);
    fill_link_up <= 1'b1;
  end

  // Checks
  // Control outputs must be known in every cycle. A data field is checked
  // only while the valid that qualifies it is high.
  int samples;
  int failures;
  int data_samples;
  string first_failure [string];

  task automatic expect_known(string name, logic [255:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (!first_failure.exists(name)) begin
        first_failure[name] = $sformatf("cycle %0d after release", samples - 1);
        $display("unknown %s = %0b at %0.3f ns (%s)", name, value, $realtime, first_failure[name]);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      expect_known("req_ready", req_ready);
      expect_known("rsp_pending", rsp_pending);
      expect_known("rsp_valid", rsp_valid);
      expect_known("miss_valid", miss_valid);
      expect_known("fill_ready", fill_ready);
      expect_known("cfg_inval_busy", cfg_inval_busy);
      expect_known("cfg_hit", cfg_hit);
      expect_known("cfg_miss", cfg_miss);
      expect_known("bist_idle", bist_idle);
      expect_known("bist_done", bist_done);
      expect_known("bist_fail", bist_fail);
      // scan_out is test data, defined only in shift mode
      if (rsp_valid === 1'b1) begin
        data_samples++;
        expect_known("rsp_port", rsp_port);
        expect_known("rsp_data", rsp_data);
      end
      if (miss_valid === 1'b1) begin
        data_samples++;
        expect_known("miss_data", miss_data);
      end
      if (samples == check_cycles)
        finish_check();
    end
  end

  task automatic finish_check();
    $display("tbc_bank after reset (%0d cycles of core_rst_n low): req_ready %b rsp_pending %b rsp_valid %b miss_valid %b fill_ready %b",
             reset_cycles, req_ready, rsp_pending, rsp_valid, miss_valid, fill_ready);
    $display("  cfg_inval_busy %b cfg_hit %b cfg_miss %b bist_idle %b bist_done %b bist_fail %b scan_out %b",
             cfg_inval_busy, cfg_hit, cfg_miss, bist_idle, bist_done, bist_fail, scan_out);
    $display("  data checked in %0d cycles with a valid high (rsp_port, rsp_data, miss_data)", data_samples);
    if (failures == 0) begin
      $display("PASS xcheck tbc_bank: 11 control outputs (24 bits) known in all %0d cycles after reset", samples);
    end else begin
      $display("FAIL xcheck tbc_bank: %0d unknown samples in %0d cycles after reset", failures, samples);
      foreach (first_failure[name])
        $display("FAIL xcheck tbc_bank: %s unknown from %s", name, first_failure[name]);
      $error("control outputs unknown after reset");
    end
    $finish;
  endtask

  // A run that never reaches its last check fails.
  initial begin
    #(PERIOD_NS * 100000);
    $error("FAIL xcheck tbc_bank: time limit reached after %0d checked cycles", samples);
    $finish;
  end

endmodule
