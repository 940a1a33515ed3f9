# ibc_top sign-off settings of every release

# Give every tool ten times its time-out
# The timing audit of each mode runs on one thread and searches from each of
# the 967 ports twice, which takes about 70 minutes a mode at SS on a loaded
# machine.
patience = 10

[[macro]]
name = "ibc_bank"
lef = "build/bank/abstract/ibc_bank.lef"
gds = "build/bank/10_final.gds"
lib = { slow = "build/bank/abstract/ibc_bank_ss.lib", typical = "build/bank/abstract/ibc_bank_tt.lib", fast = "build/bank/abstract/ibc_bank_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ibc_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ibc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibc_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ibc_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset, sampled by the three-stage synchronizer u_rst_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "mbist"]
reason = "register ring reset, sampled by the synchronizer u_ring.u_ring_rst_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode selects the raw reset, which the tester drives in step with the clocks"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset into the set/reset flops of u_tap, where TMS is held high while it is released, and as a level into the two-flop synchronizer u_mbist.u_tap_reset_sync, which clears BIST done when a TAP reset starts with no run in progress, and the whole BIST result while the core reset is also asserted"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock root (ungated clk, ring_clk, tck, gated clk)"

[[allow]]
what = "unread_input"
names = ["req_data[8]", "req_data[9]", "req_data[10]", "req_data[11]", "req_data[12]", "req_data[13]", "req_data[14]", "req_data[15]", "req_data[16]", "req_data[17]", "req_data[18]", "req_data[19]", "req_data[20]", "req_data[21]", "req_data[22]", "req_data[23]", "req_data[24]", "req_data[25]", "req_data[26]", "req_data[27]", "req_data[35]", "wr_data[251]", "wr_data[252]", "wr_data[253]", "wr_data[254]", "wr_data[255]"]
reason = "req_data[27:8] and wr_data[255:251] are reserved in the interface specification; req_data[35], the top bit of the vertical block vector, does not change Y mod 128"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.start_ack", "u_mbist.bist_hold", "u_rst_sync.rst_n_out", "u_ring.cfg_valid", "u_ring.config_ack", "u_ring.config_req", "u_ring.snapshot_ack", "u_ring.snapshot_req", "u_tap.start_req"]
reason = "single-bit levels of the BIST start handshake, the BIST status, the core reset status and the ring's configuration and snapshot handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_map", "u_mbist.pass"]
to = ["u_tap.status"]
reason = "set on the edge at which done rises and held until the end of the next BIST run, or cleared only while the core and TAP resets are both asserted, when the TAP takes no copy; the TAP copies them only after the synchronized done has risen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot"]
to = ["u_ring.count_invalid", "u_ring.count_malformed", "u_ring.count_timeout"]
reason = "counter snapshot held on the core side until the synchronized acknowledge lets the ring side copy it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold"]
to = ["u_ring.cfg_req_en", "u_ring.cfg_timeout", "u_ring.cfg_timeout_en", "u_ring.cfg_wr_en", "u_ring.counter_clear"]
reason = "configuration held on the ring side until the core side, after its synchronized request, loads it"
