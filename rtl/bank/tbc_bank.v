// One bank partition of the triangle cache: eight macros, the fixed-latency
// lookup pipeline, the merge table with its waiters and fill assembly, the
// response pool and the March C- engine. Every input is registered before
// use and every output comes from a register.
module tbc_bank #(
  parameter MERGE_ENTRIES = 12
) (
  input  wire         core_clk,
  input  wire         core_rst_n,

  input  wire         req_valid,
  input  wire [1:0]   req_port,
  input  wire [26:0]  req_addr,
  input  wire [2:0]   req_tri,
  input  wire [12:0]  req_tag,
  output wire [3:0]   req_ready,

  input  wire [3:0]   rsp_grant,
  output wire [3:0]   rsp_pending,
  output wire         rsp_valid,
  output wire [1:0]   rsp_port,
  output wire [175:0] rsp_data,

  output wire         miss_valid,
  output wire [36:0]  miss_data,
  input  wire         miss_credit,

  input  wire         fill_valid,
  input  wire [1:0]   fill_beat,
  input  wire         fill_kind,
  input  wire [4:0]   fill_entry,
  input  wire         fill_gen,
  input  wire [29:0]  fill_addr,
  input  wire [127:0] fill_data,
  input  wire         fill_link_up,
  output wire         fill_ready,

  input  wire [6:0]   cfg_vwindow,
  input  wire         cfg_inval,
  output wire         cfg_inval_busy,
  output reg          cfg_hit,
  output wire         cfg_miss,

  input  wire         bist_mode,
  input  wire         bist_start,
  output reg          bist_idle,
  output wire         bist_done,
  output wire [7:0]   bist_fail,

  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out
);

  localparam WAITERS = 2 * MERGE_ENTRIES;
  localparam WAITER_CAP = (3 * WAITERS) / 4;
  localparam WAIT_BITS = (WAITERS > 32) ? 6 : ((WAITERS > 16) ? 5 : 4);
  localparam POOL = 16;
  localparam POOL_CAP = 12;

  // chains are stitched by the flow
  assign scan_out = 2'b00;

  // input registers
  reg       reset;
  reg [6:0] vwindow;
  reg       inval;
  reg       link_up;
  reg       credit_return;
  reg       bist_select;
  reg       bist_go;

  always @(posedge core_clk) begin
    reset <= ~core_rst_n;
    vwindow <= cfg_vwindow;
    inval <= cfg_inval;
    link_up <= fill_link_up;
    credit_return <= miss_credit;
    bist_select <= bist_mode;
    bist_go <= bist_start;
  end

  // scheduler
  wire [3:0]  pool_room;
  wire        take_fill;
  wire        take_wait;
  wire        issue_fill;
  wire        issue_replay;
  wire        issue_retry;
  wire [WAIT_BITS-1:0] issue_widx;
  wire [WAIT_BITS-1:0] next_widx;
  wire [1:0]  issue_buf;
  wire [3:0]  issue_ready;
  wire        sched_busy;
  wire [8:0]  hold_pool;
  wire [7:0]  hold_wait;
  wire [17:0] hold_port;
  wire [4:0]  pool_count;
  wire        pool_leave;
  wire [1:0]  pool_leave_port;
  wire        pool_busy;
  wire [19:0] pool_count_port;
  wire [WAIT_BITS:0] wait_count;
  wire [4*(WAIT_BITS+1)-1:0] wait_count_port;
  wire        fill_cand;
  wire [1:0]  fill_cand_buf;
  wire        wait_cand;
  wire        wait_cand_retry;
  wire [WAIT_BITS-1:0] wait_pick;
  wire [1:0]  wait_pick_port;
  wire        bist_running;
  wire        act_valid;
  wire        act_miss;
  wire [1:0]  act_port;

  tbc_bank_sched #(
    .WAITERS    (WAITERS),
    .WAITER_CAP (WAITER_CAP),
    .WAIT_BITS  (WAIT_BITS),
    .POOL       (POOL),
    .POOL_CAP   (POOL_CAP)
  ) u_sched (
    .clk             (core_clk),
    .reset           (reset),
    .closed          (reset | bist_select | bist_running),
    .hold_pool       (hold_pool),
    .hold_wait       (hold_wait),
    .hold_port       (hold_port),
    .pool_count      (pool_count),
    .pool_count_port (pool_count_port),
    .pool_leave      (pool_leave),
    .pool_leave_port (pool_leave_port),
    .act_valid       (act_valid),
    .act_miss        (act_miss),
    .act_port        (act_port),
    .wait_count      (wait_count),
    .wait_count_port (wait_count_port),
    .fill_cand       (fill_cand),
    .wait_cand       (wait_cand),
    .wait_cand_port  (wait_pick_port),
    .pool_room       (pool_room),
    .take_fill       (take_fill),
    .take_wait       (take_wait),
    .req_ready       (req_ready),
    .issue_fill      (issue_fill),
    .issue_replay    (issue_replay),
    .issue_retry     (issue_retry),
    .issue_widx      (issue_widx),
    .issue_buf       (issue_buf),
    .issue_ready     (issue_ready),
    .busy            (sched_busy),
    .wait_cand_retry (wait_cand_retry),
    .wait_pick       (wait_pick),
    .fill_cand_buf   (fill_cand_buf),
    .next_widx       (next_widx)
  );

  // pipeline
  wire [1:0]   wait_port;
  wire [12:0]  wait_tag;
  wire [2:0]   wait_tri;
  wire [26:0]  wait_addr;
  wire [11:0]  wait_slots;
  wire         wait_vertex;
  wire [4:0]   buf_entry;
  wire         buf_kind;
  wire [26:0]  buf_addr;
  wire         buf_gen;
  wire         gen_cur;
  wire         itag_ce;
  wire         itag_we;
  wire [4:0]   itag_addr;
  wire [45:0]  itag_wd;
  wire [43:0]  itag_rd;
  wire         idata_ce;
  wire         idata_we;
  wire [5:0]   idata_addr;
  wire [1:0]   idata_buf;
  wire [255:0] idata_wd;
  wire [255:0] idata_rd;
  wire         vtag0_ce;
  wire         vtag0_we;
  wire         vtag1_ce;
  wire         vtag1_we;
  wire [4:0]   vtag_addr;
  wire [45:0]  vtag0_wd;
  wire [45:0]  vtag1_wd;
  wire [43:0]  vtag0_rd;
  wire [43:0]  vtag1_rd;
  wire [1:0]   vdata_ce;
  wire         vdata_we;
  wire [5:0]   vdata_addr;
  wire [1:0]   vdata_buf;
  wire [255:0] vdata_wd_low;
  wire [255:0] vdata_wd_high;
  wire [255:0] vdata0_rd;
  wire [255:0] vdata1_rd;
  wire [255:0] vdata2_rd;
  wire [255:0] vdata3_rd;
  wire         search_vertex;
  wire [26:0]  search_addr;
  wire         act_replay;
  wire         act_retry;
  wire [WAIT_BITS-1:0] act_widx;
  wire         act_vertex;
  wire [26:0]  act_addr;
  wire [12:0]  act_tag;
  wire [2:0]   act_tri;
  wire [11:0]  act_slots;
  wire         release_valid;
  wire [4:0]   release_entry;
  wire [1:0]   release_buf;
  wire         fresh_valid;
  wire         fresh_first;
  wire [1:0]   fresh_port;
  wire [12:0]  fresh_tag;
  wire [2:0]   fresh_tri;
  wire [1:0]   fresh_status;
  wire [143:0] fresh_vert;
  wire         pipe_busy;

  tbc_bank_pipe #(
    .WAIT_BITS (WAIT_BITS)
  ) u_pipe (
    .clk           (core_clk),
    .reset         (reset),
    .vwindow       (vwindow),
    .inval         (inval),
    .tag_clear     (bist_go | bist_running),
    .gen_cur       (gen_cur),
    .issue_fill    (issue_fill),
    .issue_replay  (issue_replay),
    .issue_retry   (issue_retry),
    .issue_widx    (issue_widx),
    .issue_buf     (issue_buf),
    .issue_ready   (issue_ready),
    .req_valid     (req_valid),
    .req_port      (req_port),
    .req_addr      (req_addr),
    .req_tri       (req_tri),
    .req_tag       (req_tag),
    .wait_port     (wait_port),
    .wait_tag      (wait_tag),
    .wait_tri      (wait_tri),
    .wait_addr     (wait_addr),
    .wait_slots    (wait_slots),
    .wait_vertex   (wait_vertex),
    .buf_entry     (buf_entry),
    .buf_kind      (buf_kind),
    .buf_addr      (buf_addr),
    .buf_gen       (buf_gen),
    .itag_ce       (itag_ce),
    .itag_we       (itag_we),
    .itag_addr     (itag_addr),
    .itag_wd       (itag_wd),
    .itag_rd       (itag_rd),
    .idata_ce      (idata_ce),
    .idata_we      (idata_we),
    .idata_addr    (idata_addr),
    .idata_buf     (idata_buf),
    .idata_rd      (idata_rd),
    .vtag0_ce      (vtag0_ce),
    .vtag0_we      (vtag0_we),
    .vtag1_ce      (vtag1_ce),
    .vtag1_we      (vtag1_we),
    .vtag_addr     (vtag_addr),
    .vtag0_wd      (vtag0_wd),
    .vtag1_wd      (vtag1_wd),
    .vtag0_rd      (vtag0_rd),
    .vtag1_rd      (vtag1_rd),
    .vdata_ce      (vdata_ce),
    .vdata_we      (vdata_we),
    .vdata_addr    (vdata_addr),
    .vdata_buf     (vdata_buf),
    .vdata0_rd     (vdata0_rd),
    .vdata1_rd     (vdata1_rd),
    .vdata2_rd     (vdata2_rd),
    .vdata3_rd     (vdata3_rd),
    .search_vertex (search_vertex),
    .search_addr   (search_addr),
    .act_valid     (act_valid),
    .act_miss      (act_miss),
    .act_replay    (act_replay),
    .act_retry     (act_retry),
    .act_widx      (act_widx),
    .act_vertex    (act_vertex),
    .act_addr      (act_addr),
    .act_port      (act_port),
    .act_tag       (act_tag),
    .act_tri       (act_tri),
    .act_slots     (act_slots),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .release_buf   (release_buf),
    .rsp_valid     (fresh_valid),
    .rsp_first     (fresh_first),
    .rsp_port      (fresh_port),
    .rsp_tag       (fresh_tag),
    .rsp_tri       (fresh_tri),
    .rsp_status    (fresh_status),
    .rsp_vert      (fresh_vert),
    .hold_pool     (hold_pool),
    .hold_wait     (hold_wait),
    .hold_port     (hold_port),
    .busy          (pipe_busy)
  );

  // merge table
  wire                        act_park;
  wire [4:0]                  act_entry;
  wire                        act_release_now;
  wire                        fill_done;
  wire [4:0]                  fill_done_entry;
  wire [MERGE_ENTRIES-1:0]    entry_issued;
  wire [MERGE_ENTRIES-1:0]    entry_kind;
  wire [MERGE_ENTRIES-1:0]    entry_gen;
  wire [27*MERGE_ENTRIES-1:0] entry_addr;
  wire                        entry_free;
  wire                        entries_idle;

  tbc_bank_merge #(
    .ENTRIES (MERGE_ENTRIES)
  ) u_merge (
    .clk             (core_clk),
    .reset           (reset),
    .inval           (inval),
    .link_up         (link_up),
    .miss_credit     (credit_return),
    .gen_cur         (gen_cur),
    .search_vertex   (search_vertex),
    .search_addr     (search_addr),
    .act_miss        (act_miss),
    .act_vertex      (act_vertex),
    .act_addr        (act_addr),
    .act_park        (act_park),
    .act_entry       (act_entry),
    .act_release_now (act_release_now),
    .release_valid   (release_valid),
    .release_entry   (release_entry),
    .fill_done       (fill_done),
    .fill_entry      (fill_done_entry),
    .entry_issued    (entry_issued),
    .entry_kind      (entry_kind),
    .entry_gen       (entry_gen),
    .entry_addr      (entry_addr),
    .has_free        (entry_free),
    .all_free        (entries_idle),
    .miss_valid      (miss_valid),
    .miss_data       (miss_data),
    .inval_busy      (cfg_inval_busy),
    .alloc_pulse     (cfg_miss)
  );

  // waiter store
  wire waiters_idle = wait_count == {(WAIT_BITS+1){1'b0}};

  tbc_bank_waiters #(
    .PLACES     (WAITERS),
    .INDEX_BITS (WAIT_BITS)
  ) u_waiters (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .act_valid       (act_valid),
    .act_miss        (act_miss),
    .act_replay      (act_replay),
    .act_retry       (act_retry),
    .act_widx        (act_widx),
    .act_port        (act_port),
    .act_tag         (act_tag),
    .act_tri         (act_tri),
    .act_addr        (act_addr),
    .act_slots       (act_slots),
    .act_vertex      (act_vertex),
    .act_park        (act_park),
    .act_entry       (act_entry),
    .act_release_now (act_release_now),
    .release_valid   (release_valid),
    .release_entry   (release_entry),
    .pool_room       (pool_room),
    .entry_free      (entry_free),
    .take            (take_wait),
    .cand            (wait_cand),
    .cand_retry      (wait_cand_retry),
    .pick            (wait_pick),
    .pick_port       (wait_pick_port),
    .read_index      (next_widx),
    .read_port       (wait_port),
    .read_tag        (wait_tag),
    .read_tri        (wait_tri),
    .read_addr       (wait_addr),
    .read_slots      (wait_slots),
    .read_vertex     (wait_vertex),
    .count           (wait_count),
    .count_port      (wait_count_port)
  );

  // fill assembly
  wire fill_idle;

  tbc_bank_fill #(
    .ENTRIES (MERGE_ENTRIES)
  ) u_fill (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .link_up       (link_up),
    .bist_mode     (bist_select),
    .fill_valid    (fill_valid),
    .fill_beat     (fill_beat),
    .fill_kind     (fill_kind),
    .fill_entry    (fill_entry),
    .fill_gen      (fill_gen),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .entry_issued  (entry_issued),
    .entry_kind    (entry_kind),
    .entry_gen     (entry_gen),
    .entry_addr    (entry_addr),
    .done          (fill_done),
    .done_entry    (fill_done_entry),
    .ready         (fill_ready),
    .cand          (fill_cand),
    .cand_buf      (fill_cand_buf),
    .take          (take_fill),
    .take_buf      (fill_cand_buf),
    .release_valid (release_valid),
    .release_buf   (release_buf),
    .issue_buf     (issue_buf),
    .issue_entry   (buf_entry),
    .issue_kind    (buf_kind),
    .issue_addr    (buf_addr),
    .issue_gen     (buf_gen),
    .idata_buf     (idata_buf),
    .idata_wd      (idata_wd),
    .vdata_buf     (vdata_buf),
    .vdata_wd_low  (vdata_wd_low),
    .vdata_wd_high (vdata_wd_high),
    .idle          (fill_idle)
  );

  // response pool
  tbc_bank_pool #(
    .PLACES (POOL)
  ) u_pool (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .grant        (rsp_grant),
    .fresh_valid  (fresh_valid),
    .fresh_port   (fresh_port),
    .fresh_tag    (fresh_tag),
    .fresh_tri    (fresh_tri),
    .fresh_status (fresh_status),
    .fresh_vert   (fresh_vert),
    .rsp_valid    (rsp_valid),
    .rsp_port     (rsp_port),
    .rsp_data     (rsp_data),
    .rsp_pending  (rsp_pending),
    .leave        (pool_leave),
    .leave_port   (pool_leave_port),
    .count        (pool_count),
    .count_port   (pool_count_port),
    .busy         (pool_busy)
  );

  // memory BIST
  wire       bist_ram_ce;
  wire       bist_tag_ce;
  wire       bist_we;
  wire [5:0] bist_addr;
  wire       bist_data;
  wire [7:0] bist_error;

  tbc_bank_bist u_bist (
    .clk     (core_clk),
    .reset   (reset),
    .start   (bist_go),
    .error   (bist_error),
    .running (bist_running),
    .ram_ce  (bist_ram_ce),
    .tag_ce  (bist_tag_ce),
    .we      (bist_we),
    .addr    (bist_addr),
    .data    (bist_data),
    .done    (bist_done),
    .fail    (bist_fail)
  );

  // macros
  // The two spare bits of each tag word are written as zero and never read.
  wire [1:0] itag_spare;
  wire [1:0] vtag0_spare;
  wire [1:0] vtag1_spare;

  tbc_sram_32x46 u_itag (
    .clk        (core_clk),
    .ce         (itag_ce),
    .we         (itag_we),
    .addr       (itag_addr),
    .wd         (itag_wd),
    .rd         ({itag_spare, itag_rd}),
    .bist_sel   (bist_select),
    .bist_ce    (bist_tag_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[4:0]),
    .bist_data  (bist_data),
    .bist_error (bist_error[0])
  );

  tbc_sram_32x46 u_vtag0 (
    .clk        (core_clk),
    .ce         (vtag0_ce),
    .we         (vtag0_we),
    .addr       (vtag_addr),
    .wd         (vtag0_wd),
    .rd         ({vtag0_spare, vtag0_rd}),
    .bist_sel   (bist_select),
    .bist_ce    (bist_tag_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[4:0]),
    .bist_data  (bist_data),
    .bist_error (bist_error[1])
  );

  tbc_sram_32x46 u_vtag1 (
    .clk        (core_clk),
    .ce         (vtag1_ce),
    .we         (vtag1_we),
    .addr       (vtag_addr),
    .wd         (vtag1_wd),
    .rd         ({vtag1_spare, vtag1_rd}),
    .bist_sel   (bist_select),
    .bist_ce    (bist_tag_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[4:0]),
    .bist_data  (bist_data),
    .bist_error (bist_error[2])
  );

  tbc_sram_64x256 u_idata (
    .clk        (core_clk),
    .ce         (idata_ce),
    .we         (idata_we),
    .addr       (idata_addr),
    .wd         (idata_wd),
    .rd         (idata_rd),
    .bist_sel   (bist_select),
    .bist_ce    (bist_ram_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_error (bist_error[3])
  );

  tbc_sram_64x256 u_vdata0 (
    .clk        (core_clk),
    .ce         (vdata_ce[0]),
    .we         (vdata_we),
    .addr       (vdata_addr),
    .wd         (vdata_wd_low),
    .rd         (vdata0_rd),
    .bist_sel   (bist_select),
    .bist_ce    (bist_ram_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_error (bist_error[4])
  );

  tbc_sram_64x256 u_vdata1 (
    .clk        (core_clk),
    .ce         (vdata_ce[0]),
    .we         (vdata_we),
    .addr       (vdata_addr),
    .wd         (vdata_wd_high),
    .rd         (vdata1_rd),
    .bist_sel   (bist_select),
    .bist_ce    (bist_ram_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_error (bist_error[5])
  );

  tbc_sram_64x256 u_vdata2 (
    .clk        (core_clk),
    .ce         (vdata_ce[1]),
    .we         (vdata_we),
    .addr       (vdata_addr),
    .wd         (vdata_wd_low),
    .rd         (vdata2_rd),
    .bist_sel   (bist_select),
    .bist_ce    (bist_ram_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_error (bist_error[6])
  );

  tbc_sram_64x256 u_vdata3 (
    .clk        (core_clk),
    .ce         (vdata_ce[1]),
    .we         (vdata_we),
    .addr       (vdata_addr),
    .wd         (vdata_wd_high),
    .rd         (vdata3_rd),
    .bist_sel   (bist_select),
    .bist_ce    (bist_ram_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_error (bist_error[7])
  );

  // counters and idle
  always @(posedge core_clk) begin
    if (reset) begin
      cfg_hit <= 1'b0;
      bist_idle <= 1'b0;
    end else begin
      cfg_hit <= fresh_valid & fresh_first;
      bist_idle <= ~pipe_busy & ~sched_busy & entries_idle & waiters_idle & fill_idle & ~pool_busy & ~rsp_valid & ~miss_valid;
    end
  end

endmodule
