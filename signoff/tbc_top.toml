# Minden-TBC top level: sign-off of the implementation
# The bump map is generated from the die size (make bumps-top), and the
# floorplan checks it against the power grid's M9 straps.
include = ["signoff/tbc_top.limits.toml", "flow/tbc_top/bumps.toml"]
design = "designs/tbc_top.json"

# A run can take the bank's views from elsewhere with -D bank_views=DIR,
# and the top's layout with -D top_build=DIR.
[vars]
bank_views = "build/tbc_bank/results/asap7/tbc_bank/base"
top_build = "build/tbc_top"
top_layout = "6_final"

[files]
synth = "$top_build/synth/tbc_top.v"
def = "$top_build/results/asap7/tbc_top/base/$top_layout.def"
gds = "$top_build/results/asap7/tbc_top/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tbc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbc_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tbc_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tbc_top/bist.sdc"]

# hardened bank and its SRAMs
[[macro]]
name = "tbc_bank"
lef = "$bank_views/tbc_bank.lef"
gds = "$bank_views/6_final.gds"
lib = { slow = "$bank_views/tbc_bank_slow.lib", typical = "$bank_views/tbc_bank_typ.lib", fast = "$bank_views/tbc_bank_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and stitched with the bank segments after the floorplan"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "bist"]
reason = "outside pins, asserted asynchronously into the reset synchronizers of their domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives each domain's reset from its pin"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, which clears the TAP's flops directly as the standard intends; what the TAP sends to core_clk passes through synchronizers"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fill_link.u_request_fifo.wr_gray", "u_fill_link.u_request_fifo.rd_gray",
        "u_fill_link.u_fill_fifo.wr_gray", "u_fill_link.u_fill_fifo.rd_gray"]
reason = "FIFO pointers in Gray code, one tbc_sync a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_request", "u_bist_ctrl.done", "u_bist_ctrl.running"]
reason = "MBIST_RUN request into core_clk, BIST done and running into tck, each a level held for several cycles of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_fill_link.u_request_fifo.g_word[*].data", "u_fill_link.u_fill_fifo.g_word[*].data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.fail"]
to = ["u_tap.dr"]
reason = "fail bits are taken once at the end of a run and then held; the TAP captures them only behind the synchronized done"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func", "capture", "bist"]
reason = "scan shift data: with scan_en at 0 the bank's first scan flop takes its functional input, so nothing captures it in these modes; in shift one scan_clk drives every tree"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitch puts where a chain passes from core_clk to fabric_clk flops"

[[allow]]
what = "constant_output"
names = ["tp0_rsp_data[0]", "tp0_rsp_data[1]", "tp0_rsp_data[2]", "tp0_rsp_data[3]",
         "tp0_rsp_data[4]", "tp0_rsp_data[5]", "tp0_rsp_data[6]", "tp0_rsp_data[7]",
         "tp0_rsp_data[8]", "tp0_rsp_data[9]", "tp0_rsp_data[10]", "tp0_rsp_data[11]",
         "tp0_rsp_data[12]", "tp1_rsp_data[0]", "tp1_rsp_data[1]", "tp1_rsp_data[2]",
         "tp1_rsp_data[3]", "tp1_rsp_data[4]", "tp1_rsp_data[5]", "tp1_rsp_data[6]",
         "tp1_rsp_data[7]", "tp1_rsp_data[8]", "tp1_rsp_data[9]", "tp1_rsp_data[10]",
         "tp1_rsp_data[11]", "tp1_rsp_data[12]", "tp2_rsp_data[0]", "tp2_rsp_data[1]",
         "tp2_rsp_data[2]", "tp2_rsp_data[3]", "tp2_rsp_data[4]", "tp2_rsp_data[5]",
         "tp2_rsp_data[6]", "tp2_rsp_data[7]", "tp2_rsp_data[8]", "tp2_rsp_data[9]",
         "tp2_rsp_data[10]", "tp2_rsp_data[11]", "tp2_rsp_data[12]", "tp3_rsp_data[0]",
         "tp3_rsp_data[1]", "tp3_rsp_data[2]", "tp3_rsp_data[3]", "tp3_rsp_data[4]",
         "tp3_rsp_data[5]", "tp3_rsp_data[6]", "tp3_rsp_data[7]", "tp3_rsp_data[8]",
         "tp3_rsp_data[9]", "tp3_rsp_data[10]", "tp3_rsp_data[11]", "tp3_rsp_data[12]"]
reason = "bits 12 to 0 of a response are zero by the response format"

# power
[power]
workload = "test=workload"
