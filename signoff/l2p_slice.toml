# Peterhead-L2P slice
include = "signoff/l2p_slice.limits.toml"
design = "designs/l2p_slice.json"

[files]
synth = "build/l2p_slice/1_synth.v"
odb = "build/l2p_slice/6_final.odb"
gds = "build/l2p_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/l2p_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/l2p_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/l2p_slice_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/l2p_slice_mbist.sdc"]

# Scan ports, 40% of their clock's period
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Port budgets toward the top: both ends are registers, and the top keeps 35%
# of the period for its register, its wire across the channel and the skew
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/l2p_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by placement after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a chain crosses from one clock branch to another"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode set the reset synchronizers are bypassed, and the tester drives the reset like a scan input, timed against the clock in shift and held steady through the capture cycles"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous engine reset, released through the slice's reset synchronizer"

[power]
mode = "func"
macro_mw.fakeram_256x128 = 7.5
