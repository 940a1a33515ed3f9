# ibc_bank sign-off

include = "signoff/ibc_bank.limits.toml"
design = "designs/ibc_bank.json"

[files]
synth = "build/bank/synth/ibc_bank.v"
def = "build/bank/10_final.def"
gds = "build/bank/10_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ibc_bank.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ibc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibc_bank.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ibc_bank.sdc"]

# Every port is registered inside the partition, so the spine gets 80% of the period
[[timing.port]]
name = "*"
input_pct = [0, 80]
output_pct = [0, 80]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the root clock gate's subtree and the ungated clock"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass; the port keeps every partition alike for chip-level test"

# Partition bench, which drives wake as sparingly as the partition's port rules allow
[[extra_bench]]
top = "ibc_bank_tb"
files = ["tb/ibc_bank_tb.sv"]
plusargs = ["+test=bank_reads", "+test=bank_hazards", "+test=bank_resets", "+test=bank_bist", "+test=bank_random +seed=1"]

# The partition's share of the top's power goal, with the top's own power
# unchanged (Greybull-IBC design specification, section Power recovery: release 2.0)
[[goal]]
figure = "power_mw"
max = 16.7
