// Scan shift through every chain of the final tbc_top (SCAN_TOP) or tbc_bank netlist
`timescale 1ns / 1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  // stream layout, in shift cycles
  localparam int LONGEST = max_length();
  localparam int RANDOM_HEAD = 1024;
  localparam int FLUSH = LONGEST;
  localparam int RANDOM_TAIL = LONGEST + 64;
  localparam int CYCLES = RANDOM_HEAD + 2 * FLUSH + RANDOM_TAIL;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_FLOPS[chain] > longest)
        longest = CHAIN_FLOPS[chain];
    return longest;
  endfunction

  // shift mode
  logic                scan_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

`ifdef SCAN_TOP
  tbc_top dut (
    .core_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .fabric_clk     (scan_clk),
    .fabric_rst_n   (1'b1),
    .tck            (1'b0),
    .trst_n         (1'b0),
    .tp0_req_valid  (1'b0),
    .tp0_req_ready  (),
    .tp0_req_data   (48'd0),
    .tp0_rsp_valid  (),
    .tp0_rsp_ready  (1'b0),
    .tp0_rsp_data   (),
    .tp1_req_valid  (1'b0),
    .tp1_req_ready  (),
    .tp1_req_data   (48'd0),
    .tp1_rsp_valid  (),
    .tp1_rsp_ready  (1'b0),
    .tp1_rsp_data   (),
    .tp2_req_valid  (1'b0),
    .tp2_req_ready  (),
    .tp2_req_data   (48'd0),
    .tp2_rsp_valid  (),
    .tp2_rsp_ready  (1'b0),
    .tp2_rsp_data   (),
    .tp3_req_valid  (1'b0),
    .tp3_req_ready  (),
    .tp3_req_data   (48'd0),
    .tp3_rsp_valid  (),
    .tp3_rsp_ready  (1'b0),
    .tp3_rsp_data   (),
    .l2_req_valid   (),
    .l2_req_data    (),
    .l2_req_credit  (1'b0),
    .l2_fill_valid  (1'b0),
    .l2_fill_info   (42'd0),
    .l2_fill_data   (128'd0),
    .l2_fill_credit (),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  tbc_bank dut (
    .core_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .req_valid      (1'b0),
    .req_port       (2'd0),
    .req_addr       (27'd0),
    .req_tri        (3'd0),
    .req_tag        (13'd0),
    .req_ready      (),
    .rsp_grant      (4'd0),
    .rsp_pending    (),
    .rsp_valid      (),
    .rsp_port       (),
    .rsp_data       (),
    .miss_valid     (),
    .miss_data      (),
    .miss_credit    (1'b0),
    .fill_valid     (1'b0),
    .fill_beat      (2'd0),
    .fill_kind      (1'b0),
    .fill_entry     (5'd0),
    .fill_gen       (1'b0),
    .fill_addr      (30'd0),
    .fill_data      (128'd0),
    .fill_link_up   (1'b0),
    .fill_ready     (),
    .cfg_vwindow    (7'd0),
    .cfg_inval      (1'b0),
    .cfg_inval_busy (),
    .cfg_hit        (),
    .cfg_miss       (),
    .bist_mode      (1'b0),
    .bist_start     (1'b0),
    .bist_idle      (),
    .bist_done      (),
    .bist_fail      (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // streams
  bit   stream [CHAINS][1:CYCLES];
  logic seen   [CHAINS][1:CYCLES];

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned seed = 1;

  initial begin
    bit [31:0] state;

    void'($value$plusargs("seed=%d", seed));

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E3779B9 * (chain + 1) ^ seed;
      for (int cycle = 1; cycle <= CYCLES; cycle++) begin
        state = xorshift(state);
        if (cycle <= RANDOM_HEAD)
          stream[chain][cycle] = state[31];
        else if (cycle <= RANDOM_HEAD + FLUSH)
          stream[chain][cycle] = 1'b0;
        else if (cycle <= RANDOM_HEAD + 2 * FLUSH)
          stream[chain][cycle] = 1'b1;
        else
          stream[chain][cycle] = state[31];
      end
    end
  end

  // Shift. Inputs change with the clock low and outputs are strobed just
  // before the next rising edge, after the low phase in which a lockup
  // latch at the end of a chain is open. The bit applied before rising
  // edge n is then strobed after edge n + length - 1.
  initial begin
    #1;
    $display("scan shift: %0d chains, %0d cycles at %0.0f MHz, seed %0d", CHAINS, CYCLES,
             1000.0 / PERIOD_NS, seed);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      #(PERIOD_NS * 0.4) scan_clk = 1'b1;
      #(PERIOD_NS * 0.5) scan_clk = 1'b0;
      #(PERIOD_NS * 0.4);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      #(PERIOD_NS * 0.1);
      if (cycle % 2000 == 0)
        $display("  %0d cycles shifted", cycle);
    end
    check();
    $finish;
  end

  // verdict
  task automatic check();
    int failures = 0;

    $display("stream: %0d random bits, %0d 0s, %0d 1s, %0d random bits", RANDOM_HEAD, FLUSH, FLUSH, RANDOM_TAIL);
    $display("chain  expected length  seen length  expected polarity  seen polarity  compared  wrong  unknown  flush");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length = CHAIN_FLOPS[chain];
      int    first_known = 0;
      int    compared = 0;
      int    wrong = 0;
      int    unknown = 0;
      int    flushed = 0;
      logic  polarity;
      string polarity_seen;
      bit    passed;

      // The chain fills from X, so its output is first known once the first
      // bit has passed every flop.
      for (int cycle = 1; cycle <= CYCLES; cycle++)
        if (!$isunknown(seen[chain][cycle])) begin
          first_known = cycle;
          break;
        end
      polarity = first_known > 0 ? seen[chain][first_known] ^ stream[chain][1] : 1'bx;
      polarity_seen = polarity === 1'b1 ? "inverted" : polarity === 1'b0 ? "true" : "none";

      for (int cycle = length; cycle <= CYCLES; cycle++) begin
        bit in_bit = stream[chain][cycle - length + 1];
        logic expected = in_bit ^ CHAIN_INVERTS[chain];
        compared++;
        if ($isunknown(seen[chain][cycle]))
          unknown++;
        else if (seen[chain][cycle] !== expected)
          wrong++;
        else if (cycle - length + 1 > RANDOM_HEAD && cycle - length + 1 <= RANDOM_HEAD + 2 * FLUSH)
          flushed++;
      end

      passed = first_known == length && polarity === CHAIN_INVERTS[chain] && wrong == 0 && unknown == 0 &&
               flushed == 2 * FLUSH;
      if (!passed)
        failures++;
      $display("%5d  %15d  %11d  %17s  %13s  %8d  %5d  %7d  %5d  %s", chain, length, first_known,
               CHAIN_INVERTS[chain] ? "inverted" : "true", polarity_seen, compared, wrong, unknown, flushed,
               passed ? "PASS" : "FAIL");
    end
    $display("%0d of %0d chains passed", CHAINS - failures, CHAINS);
    $display("%s", failures == 0 ? "PASS" : "FAIL");
  endtask

endmodule
