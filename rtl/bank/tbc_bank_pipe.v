// Bank pipeline, from the issue register to the respond stage.
// Every operation moves one stage a cycle and never stalls. The index tags
// are read in cycle 0 and compared in cycle 2, where the index sector read
// starts; cycle 3 picks the triangle entry, the vertex tags are read in
// cycle 4 and compared in cycle 6, where the vertex sector read starts, and
// cycle 7 picks the three vertices. A fill op reads its tag word at the tag
// stage and writes the merged word two cycles later, in the slot that the
// scheduler keeps empty, and forwards it to the operation in between.
module tbc_bank_pipe #(
  parameter WAIT_BITS = 5
) (
  input  wire         clk,
  input  wire         reset,
  input  wire [6:0]   vwindow,
  input  wire         inval,
  input  wire         tag_clear,
  input  wire         gen_cur,

  input  wire         issue_fill,
  input  wire         issue_replay,
  input  wire         issue_retry,
  input  wire [WAIT_BITS-1:0] issue_widx,
  input  wire [1:0]   issue_buf,
  input  wire [3:0]   issue_ready,
  input  wire         req_valid,
  input  wire [1:0]   req_port,
  input  wire [26:0]  req_addr,
  input  wire [2:0]   req_tri,
  input  wire [12:0]  req_tag,
  input  wire [1:0]   wait_port,
  input  wire [12:0]  wait_tag,
  input  wire [2:0]   wait_tri,
  input  wire [26:0]  wait_addr,
  input  wire [11:0]  wait_slots,
  input  wire         wait_vertex,
  input  wire [4:0]   buf_entry,
  input  wire         buf_kind,
  input  wire [26:0]  buf_addr,
  input  wire         buf_gen,

  output wire         itag_ce,
  output wire         itag_we,
  output wire [4:0]   itag_addr,
  output wire [45:0]  itag_wd,
  input  wire [43:0]  itag_rd,
  output wire         idata_ce,
  output wire         idata_we,
  output wire [5:0]   idata_addr,
  output wire [1:0]   idata_buf,
  input  wire [255:0] idata_rd,
  output wire         vtag0_ce,
  output wire         vtag0_we,
  output wire         vtag1_ce,
  output wire         vtag1_we,
  output wire [4:0]   vtag_addr,
  output wire [45:0]  vtag0_wd,
  output wire [45:0]  vtag1_wd,
  input  wire [43:0]  vtag0_rd,
  input  wire [43:0]  vtag1_rd,
  output wire [1:0]   vdata_ce,
  output wire         vdata_we,
  output wire [5:0]   vdata_addr,
  output wire [1:0]   vdata_buf,
  input  wire [255:0] vdata0_rd,
  input  wire [255:0] vdata1_rd,
  input  wire [255:0] vdata2_rd,
  input  wire [255:0] vdata3_rd,

  output wire         search_vertex,
  output wire [26:0]  search_addr,
  output wire         act_valid,
  output wire         act_miss,
  output wire         act_replay,
  output wire         act_retry,
  output wire [WAIT_BITS-1:0] act_widx,
  output wire         act_vertex,
  output wire [26:0]  act_addr,
  output wire [1:0]   act_port,
  output wire [12:0]  act_tag,
  output wire [2:0]   act_tri,
  output wire [11:0]  act_slots,

  output wire         release_valid,
  output wire [4:0]   release_entry,
  output wire [1:0]   release_buf,

  output wire         rsp_valid,
  output wire         rsp_first,
  output wire [1:0]   rsp_port,
  output wire [12:0]  rsp_tag,
  output wire [2:0]   rsp_tri,
  output wire [1:0]   rsp_status,
  output wire [143:0] rsp_vert,

  output wire [8:0]   hold_pool,
  output wire [7:0]   hold_wait,
  output wire [17:0]  hold_port,
  output wire         busy
);

  localparam STATUS_HIT = 2'd0;
  localparam STATUS_EMPTY = 2'd1;
  localparam STATUS_BAD = 2'd2;

  // stage registers, index k holds the operation in cycle k
  reg  [8:0]   st_valid;
  reg  [7:0]   st_fill;
  reg  [7:0]   st_vside;
  reg  [8:0]   st_replay;
  reg  [7:0]   st_retry;
  reg  [7:3]   st_imiss;
  reg          st_vmiss;
  reg  [13:0]  st_buf;
  reg  [6:0]   st_gen;
  reg  [WAIT_BITS-1:0] st_widx [0:7];
  reg  [1:0]   st_port [0:8];
  reg  [12:0]  st_tag [0:8];
  reg  [2:0]   st_tri [0:8];
  reg  [26:0]  st_addr [0:7];
  reg  [11:0]  st_slots [0:7];
  reg  [1:0]   st_status [0:8];
  reg  [4:0]   st_entry [0:6];
  reg          st_vpair;

  reg  [43:0]  itag_word;
  reg  [43:0]  vtag_word0;
  reg  [43:0]  vtag_word1;
  reg  [143:0] vert_word;
  reg  [1:0]   iset_valid;
  reg          iset_lru;
  reg  [3:0]   vset_valid;
  reg  [2:0]   vset_lru;
  reg  [29:0]  slot_hot;

  // tag state in flops
  reg  [31:0]  ivalid0;
  reg  [31:0]  ivalid1;
  reg  [31:0]  ilru;
  reg  [31:0]  vvalid0;
  reg  [31:0]  vvalid1;
  reg  [31:0]  vvalid2;
  reg  [31:0]  vvalid3;
  reg  [31:0]  vlru_pair;
  reg  [31:0]  vlru_low;
  reg  [31:0]  vlru_high;

  integer k;

  // issue select
  wire new_request = req_valid & issue_ready[req_port];
  wire issue_valid = issue_fill | issue_replay | new_request;

  // cycle 2: index compare and install
  wire        ilook = st_valid[2] & ~st_fill[2] & ~st_vside[2];
  wire [4:0]  iset = st_addr[2][4:0];
  wire [21:0] itag = st_addr[2][26:5];
  wire        iv0 = iset_valid[0];
  wire        iv1 = iset_valid[1];
  wire        ihit0 = iv0 & (itag_word[21:0] == itag);
  wire        ihit1 = iv1 & (itag_word[43:22] == itag);
  wire        ihit = ihit0 | ihit1;
  wire        ivictim = iv0 & (~iv1 | iset_lru);
  wire        iinstall = st_valid[2] & st_fill[2] & ~st_vside[2] & (st_gen[2] == gen_cur);
  wire [45:0] imerged = ivictim ? {2'b00, itag, itag_word[21:0]} : {2'b00, itag_word[43:22], itag};
  wire        iforward = iinstall & (st_addr[1][4:0] == iset);

  assign itag_ce = (st_valid[0] & ~st_vside[0]) | iinstall;
  assign itag_we = iinstall;
  assign itag_addr = iinstall ? iset : st_addr[0][4:0];
  assign itag_wd = imerged;

  assign idata_ce = (ilook & ihit) | iinstall;
  assign idata_we = iinstall;
  assign idata_addr = {iinstall ? ivictim : ihit1, iset};
  assign idata_buf = st_buf[5:4];

  // cycle 3: triangle entry
  wire        ientry_take = st_valid[3] & ~st_fill[3] & ~st_vside[3] & ~st_imiss[3];
  wire [31:0] ientry = idata_rd[st_tri[3]*32 +: 32];

  // cycle 4: slot check and vertex tag read
  wire [3:0] slot0 = st_slots[4][3:0];
  wire [3:0] slot1 = st_slots[4][7:4];
  wire [3:0] slot2 = st_slots[4][11:8];
  wire       slots_empty = (slot0 == 4'hf) & (slot1 == 4'hf) & (slot2 == 4'hf);
  wire       slots_bad = ~slots_empty & ((slot0 > 4'd9) | (slot1 > 4'd9) | (slot2 > 4'd9));
  wire [1:0] slot_status = slots_empty ? STATUS_EMPTY : (slots_bad ? STATUS_BAD : STATUS_HIT);
  wire       vfetch = st_valid[4] & st_vside[4] & (st_fill[4] | (~slots_empty & ~slots_bad));

  // cycle 6: vertex compare and install
  wire        vlook = st_valid[6] & ~st_fill[6] & st_vside[6] & (st_status[6] == STATUS_HIT);
  wire [4:0]  vset = st_addr[6][4:0];
  wire [21:0] vtag = st_addr[6][26:5];
  wire [3:0]  vv = vset_valid;
  wire [3:0]  vhit;
  assign vhit[0] = vv[0] & (vtag_word0[21:0] == vtag);
  assign vhit[1] = vv[1] & (vtag_word0[43:22] == vtag);
  assign vhit[2] = vv[2] & (vtag_word1[21:0] == vtag);
  assign vhit[3] = vv[3] & (vtag_word1[43:22] == vtag);
  wire        vhit_any = |vhit;
  wire [1:0]  vway = {vhit[3] | vhit[2], vhit[3] | vhit[1]};
  wire [1:0]  vlru_way = vset_lru[0] ? {1'b1, vset_lru[2]} : {1'b0, vset_lru[1]};
  reg  [1:0]  vvictim;
  wire        vinstall = st_valid[6] & st_fill[6] & st_vside[6] & (st_gen[6] == gen_cur);
  wire [45:0] vmerged0 = vvictim[0] ? {2'b00, vtag, vtag_word0[21:0]} : {2'b00, vtag_word0[43:22], vtag};
  wire [45:0] vmerged1 = vvictim[0] ? {2'b00, vtag, vtag_word1[21:0]} : {2'b00, vtag_word1[43:22], vtag};
  wire        vforward = vinstall & (st_addr[5][4:0] == vset);
  wire        vtouch = (vlook & vhit_any) | vinstall;
  wire [1:0]  vtouch_way = vinstall ? vvictim : vway;

  always @* begin
    if (~vv[0]) begin
      vvictim = 2'd0;
    end else if (~vv[1]) begin
      vvictim = 2'd1;
    end else if (~vv[2]) begin
      vvictim = 2'd2;
    end else if (~vv[3]) begin
      vvictim = 2'd3;
    end else begin
      vvictim = vlru_way;
    end
  end

  assign vtag_addr = vinstall ? vset : st_addr[4][4:0];
  assign vtag0_ce = vfetch | (vinstall & ~vvictim[1]);
  assign vtag0_we = vinstall & ~vvictim[1];
  assign vtag1_ce = vfetch | (vinstall & vvictim[1]);
  assign vtag1_we = vinstall & vvictim[1];
  assign vtag0_wd = vmerged0;
  assign vtag1_wd = vmerged1;

  assign vdata_ce = {vtouch & vtouch_way[1], vtouch & ~vtouch_way[1]};
  assign vdata_we = vinstall;
  assign vdata_addr = {vtouch_way[0], vset};
  assign vdata_buf = st_buf[13:12];

  assign release_valid = st_valid[6] & st_fill[6];
  assign release_entry = st_entry[6];
  assign release_buf = st_buf[13:12];

  assign search_vertex = st_vside[6];
  assign search_addr = st_addr[6];

  // cycle 7: vertex pick and merge action
  // The slots are decoded in cycle 6, so that the 512-bit read only meets
  // an AND-OR tree on its way to the vertex register.
  wire [511:0] vline = st_vpair ? {vdata3_rd, vdata2_rd} : {vdata1_rd, vdata0_rd};
  reg  [143:0] vpick;
  integer j;
  integer v;

  always @* begin
    vpick = 144'd0;
    for (j = 0; j < 3; j = j + 1) begin
      for (v = 0; v < 10; v = v + 1) begin
        vpick[48*j +: 48] = vpick[48*j +: 48] | (vline[48*v +: 48] & {48{slot_hot[10*j+v]}});
      end
    end
  end

  assign act_valid = st_valid[7] & ~st_fill[7];
  assign act_miss = act_valid & (st_imiss[7] | st_vmiss);
  assign act_replay = st_replay[7];
  assign act_retry = st_retry[7];
  assign act_widx = st_widx[7];
  assign act_vertex = st_vside[7];
  assign act_addr = st_addr[7];
  assign act_port = st_port[7];
  assign act_tag = st_tag[7];
  assign act_tri = st_tri[7];
  assign act_slots = st_slots[7];

  // cycle 8: response
  assign rsp_valid = st_valid[8];
  assign rsp_first = ~st_replay[8];
  assign rsp_port = st_port[8];
  assign rsp_tag = st_tag[8];
  assign rsp_tri = st_tri[8];
  assign rsp_status = st_status[8];
  assign rsp_vert = vert_word;

  // places held by operations in flight
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_hold
      assign hold_pool[g] = st_valid[g] & ~st_fill[g];
      assign hold_port[2*g +: 2] = st_port[g];
    end
    for (g = 0; g < 8; g = g + 1) begin : g_wait
      assign hold_wait[g] = st_valid[g] & ~st_fill[g] & ~st_replay[g];
    end
  endgenerate

  assign hold_pool[8] = st_valid[8];
  assign hold_port[17:16] = st_port[8];
  assign busy = |st_valid;

  // stage advance
  always @(posedge clk) begin
    for (k = 1; k < 9; k = k + 1) begin
      st_port[k] <= st_port[k-1];
      st_tag[k] <= st_tag[k-1];
      st_tri[k] <= st_tri[k-1];
      st_status[k] <= st_status[k-1];
    end
    for (k = 1; k < 8; k = k + 1) begin
      st_widx[k] <= st_widx[k-1];
      st_addr[k] <= st_addr[k-1];
      st_slots[k] <= st_slots[k-1];
    end
    for (k = 1; k < 7; k = k + 1) begin
      st_entry[k] <= st_entry[k-1];
    end
    st_fill <= {st_fill[6:0], issue_fill};
    st_vside <= {st_vside[6:0], issue_fill ? buf_kind : (issue_replay & wait_vertex)};
    st_replay <= {st_replay[7:0], issue_replay};
    st_retry <= {st_retry[6:0], issue_retry};
    st_imiss[7:4] <= st_imiss[6:3];
    st_buf <= {st_buf[11:0], issue_buf};
    st_gen <= {st_gen[5:0], buf_gen};

    // issue register
    st_entry[0] <= buf_entry;
    st_widx[0] <= issue_widx;
    st_status[0] <= STATUS_HIT;
    st_slots[0] <= wait_slots;
    st_port[0] <= issue_replay ? wait_port : req_port;
    st_tag[0] <= issue_replay ? wait_tag : req_tag;
    st_tri[0] <= issue_replay ? wait_tri : req_tri;
    if (issue_fill) begin
      st_addr[0] <= buf_addr;
    end else if (issue_replay) begin
      st_addr[0] <= wait_addr;
    end else begin
      st_addr[0] <= req_addr;
    end

    // index result
    st_imiss[3] <= ilook & ~ihit;
    itag_word <= iforward ? imerged[43:0] : itag_rd;

    // vertex address from the triangle entry
    if (ientry_take) begin
      st_addr[4] <= {vwindow, ientry[31:12]};
      st_slots[4] <= ientry[11:0];
      st_vside[4] <= 1'b1;
    end

    st_status[5] <= slot_status;
    if (vforward & ~vvictim[1]) begin
      vtag_word0 <= vmerged0[43:0];
    end else begin
      vtag_word0 <= vtag0_rd;
    end
    if (vforward & vvictim[1]) begin
      vtag_word1 <= vmerged1[43:0];
    end else begin
      vtag_word1 <= vtag1_rd;
    end

    // vertex result
    st_vmiss <= vlook & ~vhit_any;
    for (j = 0; j < 3; j = j + 1) begin
      for (v = 0; v < 10; v = v + 1) begin
        slot_hot[10*j+v] <= st_slots[6][4*j +: 4] == v[3:0];
      end
    end
    st_vpair <= vway[1];
    vert_word <= vpick;

    if (reset) begin
      st_valid <= 9'd0;
    end else begin
      st_valid <= {st_valid[7] & ~act_miss & ~st_fill[7], st_valid[6:0], issue_valid};
    end
  end

  // The valid bits and replacement state of a set are read in the cycle
  // before the compare, so the compare does not wait for the set's
  // multiplexer. The update made by the operation ahead in the same cycle
  // is forwarded.
  wire [4:0] iset_ahead = st_addr[1][4:0];
  wire       iset_same = iset == iset_ahead;
  wire [4:0] vset_ahead = st_addr[5][4:0];
  wire       vset_same = vset == vset_ahead;
  wire [3:0] vvictim_hot = 4'b0001 << vvictim;

  always @(posedge clk) begin
    if (inval | tag_clear) begin
      iset_valid <= 2'b00;
    end else if (iinstall & iset_same) begin
      iset_valid <= {ivalid1[iset_ahead] | ivictim, ivalid0[iset_ahead] | ~ivictim};
    end else begin
      iset_valid <= {ivalid1[iset_ahead], ivalid0[iset_ahead]};
    end
    if (tag_clear) begin
      iset_lru <= 1'b0;
    end else if (iinstall & iset_same) begin
      iset_lru <= ~ivictim;
    end else if (ilook & ihit & iset_same) begin
      iset_lru <= ~ihit1;
    end else begin
      iset_lru <= ilru[iset_ahead];
    end
    if (inval | tag_clear) begin
      vset_valid <= 4'b0000;
    end else if (vinstall & vset_same) begin
      vset_valid <= {vvalid3[vset_ahead], vvalid2[vset_ahead], vvalid1[vset_ahead], vvalid0[vset_ahead]} | vvictim_hot;
    end else begin
      vset_valid <= {vvalid3[vset_ahead], vvalid2[vset_ahead], vvalid1[vset_ahead], vvalid0[vset_ahead]};
    end
    if (tag_clear) begin
      vset_lru <= 3'b000;
    end else if (vtouch & vset_same) begin
      vset_lru <= {vtouch_way[1] ? ~vtouch_way[0] : vlru_high[vset_ahead], vtouch_way[1] ? vlru_low[vset_ahead] : ~vtouch_way[0], ~vtouch_way[1]};
    end else begin
      vset_lru <= {vlru_high[vset_ahead], vlru_low[vset_ahead], vlru_pair[vset_ahead]};
    end
  end

  // index valid bits and replacement
  always @(posedge clk) begin
    if (reset | inval | tag_clear) begin
      ivalid0 <= 32'd0;
      ivalid1 <= 32'd0;
    end else if (iinstall) begin
      ivalid0[iset] <= ivalid0[iset] | ~ivictim;
      ivalid1[iset] <= ivalid1[iset] | ivictim;
    end
    if (reset | tag_clear) begin
      ilru <= 32'd0;
    end else if (iinstall) begin
      ilru[iset] <= ~ivictim;
    end else if (ilook & ihit) begin
      ilru[iset] <= ~ihit1;
    end
  end

  // vertex valid bits and tree replacement
  always @(posedge clk) begin
    if (reset | inval | tag_clear) begin
      vvalid0 <= 32'd0;
      vvalid1 <= 32'd0;
      vvalid2 <= 32'd0;
      vvalid3 <= 32'd0;
    end else if (vinstall) begin
      vvalid0[vset] <= vvalid0[vset] | (vvictim == 2'd0);
      vvalid1[vset] <= vvalid1[vset] | (vvictim == 2'd1);
      vvalid2[vset] <= vvalid2[vset] | (vvictim == 2'd2);
      vvalid3[vset] <= vvalid3[vset] | (vvictim == 2'd3);
    end
    if (reset | tag_clear) begin
      vlru_pair <= 32'd0;
      vlru_low <= 32'd0;
      vlru_high <= 32'd0;
    end else if (vtouch) begin
      vlru_pair[vset] <= ~vtouch_way[1];
      if (vtouch_way[1]) begin
        vlru_high[vset] <= ~vtouch_way[0];
      end else begin
        vlru_low[vset] <= ~vtouch_way[0];
      end
    end
  end

endmodule
