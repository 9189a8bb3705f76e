# Minden-TBC bank partition: sign-off of the implementation
include = "signoff/tbc_bank.limits.toml"
design = "designs/tbc_bank.json"

[files]
synth = "build/synth/tbc_bank/tbc_bank.v"
def = "build/tbc_bank/results/asap7/tbc_bank/base/6_final.def"
gds = "build/tbc_bank/results/asap7/tbc_bank/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tbc_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbc_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tbc_bank/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tbc_bank/bist.sdc"]

# port budgets
# The bank's own budgets, derived in Minden-TBC timing constraints, Bank
# ports. Shift takes half the scan period, as at the top.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM macros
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
reason = "scan flops are swapped in and stitched in placement order after the floorplan"

# structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no reset synchronizer or test multiplexer of its own; the port keeps the bank's pins equal to the top's wiring"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that end each scan segment, because the segment passes into the top partition"

# power
[power]
workload = "test=workload"
