// Minden-TBC top level: port stage, request and response crossbars, fill
// link, configuration decoder, TAP and BIST controller around eight banks.
// A fetch accepted on tpN_req_ in cycle c is in its port register in c+1,
// at its spine queue head in c+2 and on the bank's req_ in c+3 when the
// bank is ready. A hit leaves the bank ten cycles later, passes the spine
// register and is on tpN_rsp_ in c+15.
module tbc_top (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         fabric_clk,
  input  wire         fabric_rst_n,
  input  wire         tck,
  input  wire         trst_n,

  input  wire         tp0_req_valid,
  output wire         tp0_req_ready,
  input  wire [47:0]  tp0_req_data,
  output wire         tp0_rsp_valid,
  input  wire         tp0_rsp_ready,
  output wire [175:0] tp0_rsp_data,

  input  wire         tp1_req_valid,
  output wire         tp1_req_ready,
  input  wire [47:0]  tp1_req_data,
  output wire         tp1_rsp_valid,
  input  wire         tp1_rsp_ready,
  output wire [175:0] tp1_rsp_data,

  input  wire         tp2_req_valid,
  output wire         tp2_req_ready,
  input  wire [47:0]  tp2_req_data,
  output wire         tp2_rsp_valid,
  input  wire         tp2_rsp_ready,
  output wire [175:0] tp2_rsp_data,

  input  wire         tp3_req_valid,
  output wire         tp3_req_ready,
  input  wire [47:0]  tp3_req_data,
  output wire         tp3_rsp_valid,
  input  wire         tp3_rsp_ready,
  output wire [175:0] tp3_rsp_data,

  output wire         l2_req_valid,
  output wire [39:0]  l2_req_data,
  input  wire         l2_req_credit,
  input  wire         l2_fill_valid,
  input  wire [41:0]  l2_fill_info,
  input  wire [127:0] l2_fill_data,
  output wire         l2_fill_credit,

  input  wire         tms,
  input  wire         tdi,
  output wire         tdo,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // resets
  wire core_reset_n;
  wire link_reset_n;
  wire fabric_reset_n;

  tbc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  tbc_reset_sync u_link_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_n)
  );

  tbc_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_n)
  );

  // Every bank and every top unit takes the synchronized core reset through
  // one register stage of its own, placed beside it, so that all of them
  // leave reset in the same cycle.
  reg [7:0] bank_rst_n;

  always @(posedge core_clk) begin
    bank_rst_n <= {8{core_reset_n}};
  end

  // bank buses
  wire [7:0]    req_valid;
  wire [15:0]   req_port;
  wire [215:0]  req_addr;
  wire [23:0]   req_tri;
  wire [103:0]  req_tag;
  wire [31:0]   req_ready;
  wire [31:0]   rsp_grant;
  wire [31:0]   rsp_pending;
  wire [7:0]    rsp_valid;
  wire [15:0]   rsp_port;
  wire [1407:0] rsp_data;
  wire [7:0]    miss_valid;
  wire [295:0]  miss_data;
  wire [7:0]    miss_credit;
  wire [7:0]    fill_valid;
  wire [1:0]    fill_beat;
  wire          fill_kind;
  wire [4:0]    fill_entry;
  wire          fill_gen;
  wire [29:0]   fill_addr;
  wire [127:0]  fill_data;
  wire          fill_link_up;
  wire [7:0]    fill_ready;
  wire [6:0]    cfg_vwindow;
  wire          cfg_inval;
  wire [7:0]    cfg_inval_busy;
  wire [7:0]    cfg_hit;
  wire [7:0]    cfg_miss;
  wire          bist_mode;
  wire          bist_start;
  wire [7:0]    bist_idle;
  wire [7:0]    bist_done;
  wire [63:0]   bist_fail;
  wire [15:0]   bank_scan_out;

  // traversal ports as buses
  wire [3:0]   tp_req_valid = {tp3_req_valid, tp2_req_valid, tp1_req_valid, tp0_req_valid};
  wire [191:0] tp_req_data = {tp3_req_data, tp2_req_data, tp1_req_data, tp0_req_data};
  wire [3:0]   tp_rsp_ready = {tp3_rsp_ready, tp2_rsp_ready, tp1_rsp_ready, tp0_rsp_ready};
  wire [3:0]   tp_req_ready;
  wire [3:0]   tp_rsp_valid;
  wire [703:0] tp_rsp_data;

  assign tp0_req_ready = tp_req_ready[0];
  assign tp1_req_ready = tp_req_ready[1];
  assign tp2_req_ready = tp_req_ready[2];
  assign tp3_req_ready = tp_req_ready[3];
  assign tp0_rsp_valid = tp_rsp_valid[0];
  assign tp1_rsp_valid = tp_rsp_valid[1];
  assign tp2_rsp_valid = tp_rsp_valid[2];
  assign tp3_rsp_valid = tp_rsp_valid[3];
  assign tp0_rsp_data = tp_rsp_data[175:0];
  assign tp1_rsp_data = tp_rsp_data[351:176];
  assign tp2_rsp_data = tp_rsp_data[527:352];
  assign tp3_rsp_data = tp_rsp_data[703:528];

  // control between the units
  wire         bist_running;
  wire         bist_done_flag;
  wire         bist_done_ever;
  wire [63:0]  bist_result;
  wire         run_request;
  wire [3:0]   port_valid;
  wire [191:0] port_data;
  wire [3:0]   credit_return;
  wire [3:0]   head_valid;
  wire [191:0] head_data;
  wire [3:0]   fetch_taken;
  wire [3:0]   config_take;
  wire [3:0]   hold;
  wire [3:0]   grant_busy;
  wire [35:0]  grant;
  wire [35:0]  select;
  wire [3:0]   arrived;
  wire [3:0]   spine_valid;
  wire [3:0]   spine_room;
  wire [651:0] spine_data;
  wire [3:0]   response_taken;
  wire [3:0]   config_pending;
  wire [3:0]   config_rsp_valid;
  wire [703:0] config_rsp_data;
  wire         config_idle;
  wire         link_idle;

  // port stage, spine queues, grants and spine registers
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_port
      localparam [1:0] PORT = p;

      tbc_req_port u_req_port (
        .core_clk      (core_clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .close         (bist_running),
        .tp_req_valid  (tp_req_valid[p]),
        .tp_req_ready  (tp_req_ready[p]),
        .tp_req_data   (tp_req_data[48*p+47:48*p]),
        .credit_return (credit_return[p]),
        .port_valid    (port_valid[p]),
        .port_data     (port_data[48*p+47:48*p])
      );

      tbc_req_queue u_req_queue (
        .core_clk      (core_clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .port_valid    (port_valid[p]),
        .port_data     (port_data[48*p+47:48*p]),
        .pop           (fetch_taken[p] | config_take[p]),
        .head_valid    (head_valid[p]),
        .head_data     (head_data[48*p+47:48*p]),
        .credit_return (credit_return[p])
      );

      tbc_rsp_grant u_rsp_grant (
        .core_clk       (core_clk),
        .reset_n        (core_reset_n),
        .fetch_taken    (fetch_taken[p]),
        .fetch_bank     (head_data[48*p+18:48*p+16]),
        .bank_pending   ({rsp_pending[28+p], rsp_pending[24+p], rsp_pending[20+p], rsp_pending[16+p],
                          rsp_pending[12+p], rsp_pending[8+p], rsp_pending[4+p], rsp_pending[p]}),
        .config_pending (config_pending[p]),
        .response_taken (response_taken[p]),
        .arrived        (arrived[p]),
        .grant          (grant[9*p+8:9*p]),
        .select         (select[9*p+8:9*p]),
        .hold           (hold[p]),
        .busy           (grant_busy[p])
      );

      tbc_rsp_select #(.PORT(p)) u_rsp_select (
        .core_clk     (core_clk),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .select       (select[9*p+8:9*p]),
        .source_valid ({config_rsp_valid[p], rsp_valid}),
        .source_port  ({PORT, rsp_port}),
        .source_data  ({config_rsp_data[176*p+175:176*p], rsp_data}),
        .spine_room   (spine_room[p]),
        .arrived      (arrived[p]),
        .spine_valid  (spine_valid[p]),
        .spine_data   (spine_data[163*p+162:163*p])
      );

      tbc_rsp_out u_rsp_out (
        .core_clk       (core_clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .spine_valid    (spine_valid[p]),
        .spine_data     (spine_data[163*p+162:163*p]),
        .spine_room     (spine_room[p]),
        .tp_rsp_ready   (tp_rsp_ready[p]),
        .tp_rsp_valid   (tp_rsp_valid[p]),
        .tp_rsp_data    (tp_rsp_data[176*p+175:176*p]),
        .response_taken (response_taken[p])
      );
    end
  endgenerate

  // queue heads as the decoder reads them, without the triangle field
  wire [179:0] head_packet;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_packet
      assign head_packet[45*p+44:45*p] = {head_data[48*p+47:48*p+16], head_data[48*p+12:48*p]};
    end
  endgenerate

  // bank b, port p grant bit
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_grant
      assign rsp_grant[4*b+3:4*b] = {grant[27+b], grant[18+b], grant[9+b], grant[b]};
    end
  endgenerate

  // request crossbar
  tbc_req_xbar u_req_xbar (
    .core_clk       (core_clk),
    .reset_n        (core_reset_n),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .hold           (hold),
    .bank_req_ready (req_ready),
    .taken          (fetch_taken),
    .req_valid      (req_valid),
    .req_port       (req_port),
    .req_addr       (req_addr),
    .req_tri        (req_tri),
    .req_tag        (req_tag)
  );

  // configuration
  tbc_cfg_decoder u_cfg_decoder (
    .core_clk       (core_clk),
    .reset_n        (core_reset_n),
    .head_valid     (head_valid),
    .head_packet    (head_packet),
    .take           (config_take),
    .grant          ({grant[35], grant[26], grant[17], grant[8]}),
    .pending        (config_pending),
    .rsp_valid      (config_rsp_valid),
    .rsp_data       (config_rsp_data),
    .cfg_vwindow    (cfg_vwindow),
    .cfg_inval      (cfg_inval),
    .cfg_inval_busy (cfg_inval_busy),
    .cfg_hit        (cfg_hit),
    .cfg_miss       (cfg_miss),
    .link_up        (fill_link_up),
    .bist_running   (bist_running),
    .bist_done_ever (bist_done_ever),
    .idle           (config_idle)
  );

  // fill link
  tbc_fill_link u_fill_link (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .link_reset_n   (link_reset_n),
    .fabric_clk     (fabric_clk),
    .fabric_reset_n (fabric_reset_n),
    .scan_en        (scan_en),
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
    .idle           (link_idle),
    .l2_req_valid   (l2_req_valid),
    .l2_req_data    (l2_req_data),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_info   (l2_fill_info),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit)
  );

  // test access and BIST
  tbc_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .run_request  (run_request),
    .bist_done    (bist_done_flag),
    .bist_running (bist_running),
    .bist_fail    (bist_result)
  );

  wire top_idle = (port_valid == 4'd0) & (head_valid == 4'd0) & (req_valid == 8'd0)
                & (grant_busy == 4'd0) & config_idle & link_idle;

  tbc_bist_ctrl u_bist_ctrl (
    .core_clk    (core_clk),
    .reset_n     (core_reset_n),
    .run_request (run_request),
    .top_idle    (top_idle),
    .bank_idle   (bist_idle),
    .bank_done   (bist_done),
    .bank_fail   (bist_fail),
    .running     (bist_running),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .done        (bist_done_flag),
    .done_ever   (bist_done_ever),
    .fail        (bist_result)
  );

  // scan: chain k enters segment k mod 2 of bank k/2 at scan_in[k]. The
  // bank ends each segment with its own lockup latch, and the layout flow
  // puts the top's share of chain k between bank_scan_out[k] and
  // scan_out[k], so that every chain ends on a rising-edge flop.
  assign scan_out = bank_scan_out;

  // banks
  tbc_bank u_bank0 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_rst_n[0]),
    .req_valid      (req_valid[0]),
    .req_port       (req_port[1:0]),
    .req_addr       (req_addr[26:0]),
    .req_tri        (req_tri[2:0]),
    .req_tag        (req_tag[12:0]),
    .req_ready      (req_ready[3:0]),
    .rsp_grant      (rsp_grant[3:0]),
    .rsp_pending    (rsp_pending[3:0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_port       (rsp_port[1:0]),
    .rsp_data       (rsp_data[175:0]),
    .miss_valid     (miss_valid[0]),
    .miss_data      (miss_data[36:0]),
    .miss_credit    (miss_credit[0]),
    .fill_valid     (fill_valid[0]),
    .fill_beat      (fill_beat),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_gen       (fill_gen),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_link_up   (fill_link_up),
    .fill_ready     (fill_ready[0]),
    .cfg_vwindow    (cfg_vwindow),
    .cfg_inval      (cfg_inval),
    .cfg_inval_busy (cfg_inval_busy[0]),
    .cfg_hit        (cfg_hit[0]),
    .cfg_miss       (cfg_miss[0]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_idle      (bist_idle[0]),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[7:0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (bank_scan_out[1:0])
  );

  tbc_bank u_bank1 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_rst_n[1]),
    .req_valid      (req_valid[1]),
    .req_port       (req_port[3:2]),
    .req_addr       (req_addr[53:27]),
    .req_tri        (req_tri[5:3]),
    .req_tag        (req_tag[25:13]),
    .req_ready      (req_ready[7:4]),
    .rsp_grant      (rsp_grant[7:4]),
    .rsp_pending    (rsp_pending[7:4]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_port       (rsp_port[3:2]),
    .rsp_data       (rsp_data[351:176]),
    .miss_valid     (miss_valid[1]),
    .miss_data      (miss_data[73:37]),
    .miss_credit    (miss_credit[1]),
    .fill_valid     (fill_valid[1]),
    .fill_beat      (fill_beat),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_gen       (fill_gen),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_link_up   (fill_link_up),
    .fill_ready     (fill_ready[1]),
    .cfg_vwindow    (cfg_vwindow),
    .cfg_inval      (cfg_inval),
    .cfg_inval_busy (cfg_inval_busy[1]),
    .cfg_hit        (cfg_hit[1]),
    .cfg_miss       (cfg_miss[1]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_idle      (bist_idle[1]),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[15:8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (bank_scan_out[3:2])
  );

  tbc_bank u_bank2 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_rst_n[2]),
    .req_valid      (req_valid[2]),
    .req_port       (req_port[5:4]),
    .req_addr       (req_addr[80:54]),
    .req_tri        (req_tri[8:6]),
    .req_tag        (req_tag[38:26]),
    .req_ready      (req_ready[11:8]),
    .rsp_grant      (rsp_grant[11:8]),
    .rsp_pending    (rsp_pending[11:8]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_port       (rsp_port[5:4]),
    .rsp_data       (rsp_data[527:352]),
    .miss_valid     (miss_valid[2]),
    .miss_data      (miss_data[110:74]),
    .miss_credit    (miss_credit[2]),
    .fill_valid     (fill_valid[2]),
    .fill_beat      (fill_beat),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_gen       (fill_gen),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_link_up   (fill_link_up),
    .fill_ready     (fill_ready[2]),
    .cfg_vwindow    (cfg_vwindow),
    .cfg_inval      (cfg_inval),
    .cfg_inval_busy (cfg_inval_busy[2]),
    .cfg_hit        (cfg_hit[2]),
    .cfg_miss       (cfg_miss[2]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_idle      (bist_idle[2]),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[23:16]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (bank_scan_out[5:4])
  );

  tbc_bank u_bank3 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_rst_n[3]),
    .req_valid      (req_valid[3]),
    .req_port       (req_port[7:6]),
    .req_addr       (req_addr[107:81]),
    .req_tri        (req_tri[11:9]),
    .req_tag        (req_tag[51:39]),
    .req_ready      (req_ready[15:12]),
    .rsp_grant      (rsp_grant[15:12]),
    .rsp_pending    (rsp_pending[15:12]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_port       (rsp_port[7:6]),
    .rsp_data       (rsp_data[703:528]),
    .miss_valid     (miss_valid[3]),
    .miss_data      (miss_data[147:111]),
    .miss_credit    (miss_credit[3]),
    .fill_valid     (fill_valid[3]),
    .fill_beat      (fill_beat),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_gen       (fill_gen),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_link_up   (fill_link_up),
    .fill_ready     (fill_ready[3]),
    .cfg_vwindow    (cfg_vwindow),
    .cfg_inval      (cfg_inval),
    .cfg_inval_busy (cfg_inval_busy[3]),
    .cfg_hit        (cfg_hit[3]),
    .cfg_miss       (cfg_miss[3]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_idle      (bist_idle[3]),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[31:24]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (bank_scan_out[7:6])
  );

  tbc_bank u_bank4 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_rst_n[4]),
    .req_valid      (req_valid[4]),
    .req_port       (req_port[9:8]),
    .req_addr       (req_addr[134:108]),
    .req_tri        (req_tri[14:12]),
    .req_tag        (req_tag[64:52]),
    .req_ready      (req_ready[19:16]),
    .rsp_grant      (rsp_grant[19:16]),
    .rsp_pending    (rsp_pending[19:16]),
    .rsp_valid      (rsp_valid[4]),
    .rsp_port       (rsp_port[9:8]),
    .rsp_data       (rsp_data[879:704]),
    .miss_valid     (miss_valid[4]),
    .miss_data      (miss_data[184:148]),
    .miss_credit    (miss_credit[4]),
    .fill_valid     (fill_valid[4]),
    .fill_beat      (fill_beat),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_gen       (fill_gen),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_link_up   (fill_link_up),
    .fill_ready     (fill_ready[4]),
    .cfg_vwindow    (cfg_vwindow),
    .cfg_inval      (cfg_inval),
    .cfg_inval_busy (cfg_inval_busy[4]),
    .cfg_hit        (cfg_hit[4]),
    .cfg_miss       (cfg_miss[4]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_idle      (bist_idle[4]),
    .bist_done      (bist_done[4]),
    .bist_fail      (bist_fail[39:32]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (bank_scan_out[9:8])
  );

  tbc_bank u_bank5 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_rst_n[5]),
    .req_valid      (req_valid[5]),
    .req_port       (req_port[11:10]),
    .req_addr       (req_addr[161:135]),
    .req_tri        (req_tri[17:15]),
    .req_tag        (req_tag[77:65]),
    .req_ready      (req_ready[23:20]),
    .rsp_grant      (rsp_grant[23:20]),
    .rsp_pending    (rsp_pending[23:20]),
    .rsp_valid      (rsp_valid[5]),
    .rsp_port       (rsp_port[11:10]),
    .rsp_data       (rsp_data[1055:880]),
    .miss_valid     (miss_valid[5]),
    .miss_data      (miss_data[221:185]),
    .miss_credit    (miss_credit[5]),
    .fill_valid     (fill_valid[5]),
    .fill_beat      (fill_beat),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_gen       (fill_gen),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_link_up   (fill_link_up),
    .fill_ready     (fill_ready[5]),
    .cfg_vwindow    (cfg_vwindow),
    .cfg_inval      (cfg_inval),
    .cfg_inval_busy (cfg_inval_busy[5]),
    .cfg_hit        (cfg_hit[5]),
    .cfg_miss       (cfg_miss[5]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_idle      (bist_idle[5]),
    .bist_done      (bist_done[5]),
    .bist_fail      (bist_fail[47:40]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (bank_scan_out[11:10])
  );

  tbc_bank u_bank6 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_rst_n[6]),
    .req_valid      (req_valid[6]),
    .req_port       (req_port[13:12]),
    .req_addr       (req_addr[188:162]),
    .req_tri        (req_tri[20:18]),
    .req_tag        (req_tag[90:78]),
    .req_ready      (req_ready[27:24]),
    .rsp_grant      (rsp_grant[27:24]),
    .rsp_pending    (rsp_pending[27:24]),
    .rsp_valid      (rsp_valid[6]),
    .rsp_port       (rsp_port[13:12]),
    .rsp_data       (rsp_data[1231:1056]),
    .miss_valid     (miss_valid[6]),
    .miss_data      (miss_data[258:222]),
    .miss_credit    (miss_credit[6]),
    .fill_valid     (fill_valid[6]),
    .fill_beat      (fill_beat),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_gen       (fill_gen),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_link_up   (fill_link_up),
    .fill_ready     (fill_ready[6]),
    .cfg_vwindow    (cfg_vwindow),
    .cfg_inval      (cfg_inval),
    .cfg_inval_busy (cfg_inval_busy[6]),
    .cfg_hit        (cfg_hit[6]),
    .cfg_miss       (cfg_miss[6]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_idle      (bist_idle[6]),
    .bist_done      (bist_done[6]),
    .bist_fail      (bist_fail[55:48]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (bank_scan_out[13:12])
  );

  tbc_bank u_bank7 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_rst_n[7]),
    .req_valid      (req_valid[7]),
    .req_port       (req_port[15:14]),
    .req_addr       (req_addr[215:189]),
    .req_tri        (req_tri[23:21]),
    .req_tag        (req_tag[103:91]),
    .req_ready      (req_ready[31:28]),
    .rsp_grant      (rsp_grant[31:28]),
    .rsp_pending    (rsp_pending[31:28]),
    .rsp_valid      (rsp_valid[7]),
    .rsp_port       (rsp_port[15:14]),
    .rsp_data       (rsp_data[1407:1232]),
    .miss_valid     (miss_valid[7]),
    .miss_data      (miss_data[295:259]),
    .miss_credit    (miss_credit[7]),
    .fill_valid     (fill_valid[7]),
    .fill_beat      (fill_beat),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_gen       (fill_gen),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_link_up   (fill_link_up),
    .fill_ready     (fill_ready[7]),
    .cfg_vwindow    (cfg_vwindow),
    .cfg_inval      (cfg_inval),
    .cfg_inval_busy (cfg_inval_busy[7]),
    .cfg_hit        (cfg_hit[7]),
    .cfg_miss       (cfg_miss[7]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_idle      (bist_idle[7]),
    .bist_done      (bist_done[7]),
    .bist_fail      (bist_fail[63:56]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (bank_scan_out[15:14])
  );

endmodule
