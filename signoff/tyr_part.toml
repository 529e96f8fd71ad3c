include = "signoff/tyr_part.limits.toml"
design = "designs/tyr_part.json"
patience = 2

[vars]
build = "build/tyr_part"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# our own models: the kit's fakeram7_128x64 model is an empty stub
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tyr_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tyr_part.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tyr_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tyr_part.sdc"]

# port budgets of the partition, split with the top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "bc_*", "cfg_*", "bist_*"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["ifft0_*", "ifft1_*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a low-transparent lockup latch ends each scan chain at its output"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no asynchronous reset or reset synchronizer for test mode to block; the port keeps the chip's test control alike at every level"

# power and IR of the secure eight-stream 320 MHz NDP, whose first and last
# cycles the workload prints
[power]
from_ns = "secure_ndp_start_ns"
to_ns = "secure_ndp_end_ns"
